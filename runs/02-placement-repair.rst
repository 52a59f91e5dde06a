Run 02: repair at placement, supplies and constant nets
=======================================================

The netlist had 121,172 cells with ``SECTION_TAGS`` at 4, before the area change in ``combine``. Global placement took 1,482 s with one timing reweight, of which most went to 11 routability iterations. Setup repair then ran before legalization.

.. code-block:: text

      Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
        0* | ... | -117.588 |   -13660.6 |   -31655.3 |   1303
     final | ... |  -34.001 |    -8991.9 |    -1403.7 |    225
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause
-----

The supply check ran before detailed placement, when no cell sits on a row, so every cell was reported unconnected. A trial report on the same database then listed over 20,000 slew violations, 126 ns at worst, on nets that the resizer had skipped: ``scan_en`` (20,473 loads), the ``scan_en | test_mode`` net into 300 clock gates, and single tie cells with up to 157 loads. The first two are held by case analysis in functional mode and the last are constant.

Fix
---

The supply check moved behind legalization. The repair stage now gives every tie load its own tie cell (``repair_tie_fanout``) and releases the case analysis on ``scan_en`` and ``test_mode`` while ``repair_design`` runs, so that both nets get a buffer tree. The timing reports no longer nest output redirections (UTL-0102).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - core_clk WNS (ps)
     - -117.6
     - -34.0
   * - core_clk TNS (ps)
     - -31,655
     - -1,404
   * - failing endpoints
     - 1,303
     - 225
   * - slew violations after the fix (run 03)
     - over 20,000
     - 0

Legalization did not run in this run, so its figures are before detailed placement.
