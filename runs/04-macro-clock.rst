Run 04: macro clock pins and hold after the tree
================================================

The clock tree stage ran on the placed database of run 03. The macro clock pins were taken off ``core_clk`` before the tree was built and then joined to the leaf net of the nearest register on the same free clock net. Setup and hold repair followed at both corners.

.. code-block:: text

      Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol | Worst
        0* | ... | -245.008 |   -46611.1 |   -29431.0 |  1228 | u_merge.u_emit_gate.u_icg/ENA
     final | ... |  -70.804 |   -22561.0 |    -2231.7 |    59 | u_merge.u_emit_gate.u_icg/ENA
   Iteration | ... |   WNS    |    TNS      | Endpoint
           0 | ... | -142.145 | -105903.344 | g_lane[0].u_rob.u_ram_lo.u_macro/wd_in[42]
   [INFO RSZ-0032] Inserted 14541 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 117 instances:
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

Each macro clock pin lies at the outer end of its macro, by the die edge, and no register on the free core clock is nearer than 29 to 59 um. The pin loads 25 fF, so the leaf buffer reached it 91 ps late. At the fast corner the macro was clocked at 381 ps while the gated registers of its write data were clocked at 251 ps, and each of the 935 failing macro inputs needed about 140 ps of delay. The hold buffers then crowded the pair channels, and 117 of them could not be legalized.

The stage was tried three more ways on the same database, stopping before repair.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Macro input hold WNS (ps)
     - Failing macro inputs
     - Their TNS (ns)
   * - leaf of the nearest free register
     - -142.1
     - 935
     - -102.7
   * - left on the tree builder's own macro tree
     - -52.0
     - 884
     - -28.5
   * - own buffer at the source of the write-data clock gate, beside that gate
     - -18.6
     - 485
     - -3.6

Fix
---

Every macro now has a clock buffer of its own beside its clock pin, driven from the free clock net that feeds the gate of its write-data registers. The macro is then clocked about one gate and subtree ahead of the registers that drive it. Its inputs need 50 ps of hold, and its read data (218 ps after the clock in its model) leaves ample hold at the read registers, which were at -8 ps or better in every trial. The platform's delay cells (``HB1xp67`` to ``HB4xp67``) were freed for hold repair only. The builder's ``-balance_levels`` flag is obsolete in this version and was dropped, since latency balancing of gated branches is its default.

The setup misses after the tree are clock gate enables, which the next run records. All figures rest on the typical-only macro model and are estimates.
