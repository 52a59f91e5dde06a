Run 06: tree settings and a global-route stop
=============================================

Run 05 left the core tree at 464 ps of insertion and 106 ps of register skew. The tree was built again on the placement of run 05 with other settings, stopping before repair, and the register arrivals were compared at the slow corner.

.. list-table::
   :header-rows: 1

   * - Settings
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - builder defaults, root ``BUFx12``
     - 468.0
     - 415.2
     - 522.0
     - 106.8
   * - clusters of 30 sinks within 60 um, a buffer every 80 um, ``BUFx16f`` allowed, root ``BUFx24``
     - 408.1
     - 368.4
     - 440.2
     - 71.9
   * - clusters of 40 sinks within 80 um, a buffer every 120 um, same buffers
     - 388.6
     - 346.0
     - 441.0
     - 95.1

The second setting was taken, since it alone met the skew target. The whole stage then gave the following at the slow corner after repair and legalization, against run 05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - core_clk WNS (ps)
     - -80.7
     - -60.9
   * - core_clk TNS (ps)
     - -8,856
     - -3,254
   * - failing endpoints
     - 614
     - 303
   * - hold WNS at the fast corner (ps)
     - 7.4
     - -2.5 (3 endpoints)
   * - hold buffers
     - 1,118
     - 995
   * - core_clk mean insertion (ps)
     - 464.4
     - 402.8

Global routing then stopped.

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (208, 101) usage=3617 limit=3400

The gcell lies at about (168, 82) um, beside the north-east corner of the lane 1 high macro, among 69 cells. One of them is a ``BUFx24``, which the builder had used as its root buffer for the subtree of the gated ``u_combine.gain_clk`` (``clkbuf_3_2__f_u_combine.gain_clk``). The same stage had routed without overflow in run 05 with ``BUFx12`` in that role, so the root buffer was changed to ``BUFx16f`` and the stage run again (run 07). The cause inside the router was not traced further.
