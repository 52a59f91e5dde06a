Run 03: first legal placement
=============================

The netlist had 117,087 cells and 20,529 scan flops, with ``SECTION_TAGS`` at 4 and the reduced ``combine``. It ran from synthesis through detailed placement with every entry check fatal. Timing is at the slow corner with ideal clocks, 5% derates and the uncertainties of the constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 263
     - 0.8
   * - scan, floorplan, power grid
     - 13, 18, 95
     - 0.9, 0.7, 2.3
   * - global placement
     - 1,172
     - 2.7
   * - port buffers, electrical and setup repair
     - 234
     - 1.5
   * - detailed placement and reports
     - 135
     - 3.0

.. code-block:: text

   group          WNS (ps)     TNS (ps)   failing
   core_clk         -24.97       -337.2        69
   rx_clk0         1272.53          0.0         0
   rx_clk3         1235.09          0.0         0
   path delay       458.24          0.0         0

The core clock is within 2.7% of its period, inside the plan's 5%. Every worst path ends in ``u_combine``: from ``coarse_shift`` through the shift by exponent bits 3:1, two 3:2 compressor rows and the 38-bit carry-propagate add, to the sign and overflow flags that ``g_bank[N].stored`` keeps (26 cells, 894 ps). The merge loop meets with little margin.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - queue head to ``u_merge.sample_tag`` (key compare and candidate select, 21 cells)
     - 2.2
   * - ``u_merge.sample_tag`` to ``mismatch_event`` (progress key compare and ``emit``, 24 cells)
     - 10.1
   * - ``u_merge.pop_slot`` to the queue entries
     - 96.0
   * - parser to tag queue, the tightest step of the latency chain
     - 3.2
   * - egress to ``m_axis_tdata``
     - 179.7

No slew, capacitance or fanout violation remained. ``scripts/check_floorplan.tcl`` passed on this placement and failed on the copy with one macro turned (``macro g_lane[0].u_rob.u_ram_lo.u_macro is R0, planned R180``). Run 05 repeats the check on its own floorplan.
