Run 01: lane reset endpoints unconstrained
==========================================

The netlist had 137,204 cells with ``SECTION_TAGS`` at 8. Synthesis, scan, floorplan and power grid ran, and global placement stopped at its entry check.

.. code-block:: text

   Warning: There are 4 unconstrained endpoints.
     g_lane[0].u_lane_rst_core.stage1$_DFF_P_/D
     g_lane[1].u_lane_rst_core.stage1$_DFF_P_/D
     g_lane[2].u_lane_rst_core.stage1$_DFF_P_/D
     g_lane[3].u_lane_rst_core.stage1$_DFF_P_/D

Cause
-----

Each ``rxN_rst_n`` port reaches the first flop of ``u_lane_rst_core`` in ``core_clk`` directly. The constraint was a ``set_max_delay`` from the port, which had no input delay. The path was timed (678 ps of slack against the 700 ps bound), but the installed OpenSTA calls a setup endpoint constrained only when a clocked arrival reaches it. A path delay from an unclocked port gives none, and naming the port explicitly in ``-from`` changed nothing.

Fix
---

The functional constraints now give each lane reset port an input delay of 0 against ``core_clk`` at its mean arrival, keep the 700 ps ``set_max_delay -ignore_clock_latency`` from the port to the first stage, and cut hold there. The clock only supplies the reference. The bound that is checked is the 700 ps delay, and no hold requirement is placed on an asynchronous level. The paths from the same port into its ``rx_clkN`` synchronizer keep their own bound and hold cut. The shift constraints name the port in the same way. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - flow entry check (``check_setup``)
     - 4 unconstrained endpoints
     - clean
   * - ``signoff run --early`` on the power-grid database, constrained
     - not run
     - 19 of 19 items, ``port_hold`` 0 ports
   * - same, exceptions
     - not run
     - 3 of 3 items

The early run failed its ``sdc`` group on items that belong to the sign-off configuration. No ``[[timing.port]]`` entry gives a driver or a load, and the shift mode has no port entries. These were not changed here.
