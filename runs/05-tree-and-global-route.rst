Run 05: placement, clock tree and global route
==============================================

The netlist had 116,668 cells and 20,529 scan flops after the merge and reorder buffer changes. The flow ran from scan insertion to global routing, with the macro clocks of run 04. Placement timing uses ideal clocks, and the later stages use the built tree with the port delays read again against it. Setup is at the slow corner, hold at the fast corner, both with placement or global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 268
     - 0.8
   * - scan, floorplan, power grid
     - 13, 18, 95
     - 0.9, 0.7, 2.3
   * - global placement
     - 1,241
     - 2.7
   * - port buffers, electrical and setup repair
     - 213
     - 1.5
   * - detailed placement and reports
     - 130
     - 3.0
   * - clock tree, repair at both corners, legalization
     - 910
     - 4.6
   * - global route and reports
     - 245
     - 3.8

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - TNS (ps)
     - Failing
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
   * - placement
     - -5.3
     - -102
     - 73
     - not timed
     - 117,747
     - 17,554
   * - clock tree
     - -80.7
     - -8,856
     - 614
     - 7.4
     - 124,060
     - 18,575
   * - global route
     - -109.7
     - -89,720
     - 2,974
     - -7.3
     - 124,060
     - 18,575

The ``rx_clkN`` domains keep over 1.2 ns of slack at every stage. SLVT cells are 7.4% of the instances after the tree. Hold repair needed 1,118 buffers and delay cells (0.4% of area), against 14,541 in run 04, and legalization passed.

Clock tree
----------

.. code-block:: text

   clock     registers insertion  earliest    latest      skew   macros  earliest    latest  result
   core_clk      17819     464.4     413.0     518.8     105.8        8     365.9     391.8  FAIL
   rx_clk0         702     174.3     163.5     182.0      18.5        0         -         -  pass
   rx_clk3         702     188.3     168.7     197.8      29.1        0         -         -  pass

The lane trees meet the 350 ps insertion and 80 ps skew targets. The core tree misses both. The builder balances the gated branches by chains of delay buffers ahead of the register tree, which puts the registers 100 ps or more behind the clock gates. The macros are clocked 70 to 100 ps ahead of the registers, as intended.

After repair, the setup misses at the tree are clock gate enables. ``u_merge.u_emit_gate`` is clocked at 268 ps while ``u_merge.sample_tag`` launches its enable at 479 ps, so ``emit``, the end of the decide cone (27 cells), misses by 81 ps. The enables of the tag queue entry gates, from ``g_lane[N].u_parser.slot``, miss by up to 52 ps.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1089909        381398           34.99%             0 /  0 /  0
   M3             1508489        715332           47.42%             0 /  0 /  0
   Total          6776094       1578714           23.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1131622 um

Global routing has no overflow. With its parasitics the worst paths run from ``u_combine.seen_differences`` to ``u_combine.out_prb``, where the launching register is clocked 111 ps after the capturing one and a net of the exponent select reaches 46 loads through 189 ps of wire.

What was not run
----------------

Timing repair at global route, detailed routing and extraction were not run. The scan chains are not stitched, so shift timing covers no chain. Every figure rests on the typical-only macro model and is an estimate. ``scripts/check_floorplan.tcl`` passed on this placement, and ``signoff run --early`` on it gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing.
