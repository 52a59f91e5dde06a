Project measurements
====================

Five targets of guava_ulc are not judged by the sign-off command, so the project measures them with scripts of its own: the Gray pointer buses of the elastic buffers, the clock trees, the share of SLVT cells, the state of the control outputs after reset and the scan chains. ``make own-checks`` runs the first four and ``make scan-sim`` the scan shift simulation, each target has its own make target, and ``make signoff`` runs them all after the sign-off command. Every script prints a table and ends with a line that starts with ``PASS`` or ``FAIL``. A miss, a missing input, a file that cannot be read or an object that is not found gives a ``FAIL`` line and a nonzero exit status. The full logs are kept in ``build/own/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Limit
   * - ``gray-buses``
     - ``scripts/gray_bus_report.tcl``
     - routed database, SPEF at SS and FF
     - delay at most 700 ps, spread at most 100 ps
   * - ``clock-trees``
     - ``scripts/clock_tree_report.tcl``
     - database after clock tree synthesis, SPEF at SS and FF
     - insertion delay at most 350 ps, skew at most 80 ps
   * - ``slvt-share``
     - ``scripts/slvt_share.tcl``
     - database
     - SLVT at most 25% of the standard cells
   * - ``xprop``
     - ``scripts/xprop_sim.sh``
     - RTL files of ``design.json``, ``tb/xprop_tb.sv``, ``tb/cells``
     - no unknown control output after reset
   * - ``scan-sim``
     - ``scripts/scan_shift_sim.sh``
     - final netlist, ``scan_chains.txt`` of the stitching stage
     - every chain shifts its pattern through exactly its listed flops

The database defaults to ``build/flow/final.odb`` and the parasitics to the SPEF files that sign-off extracts (``build/signoff/guava_ulc/parasitics/SS.spef`` and ``FF.spef``). Make variables ``OWN_ODB`` and ``OWN_PARASITICS`` select others, for example ``make gray-buses OWN_ODB=build/flow/place.odb OWN_PARASITICS=--estimate`` on the placed design. With ``--estimate`` the parasitics are estimated from placement, and the report says that every figure is an estimate. The timing scripts load the libraries and corners of ``flow/setup.tcl`` and run OpenROAD with two threads.

Gray pointer buses
------------------

Each lane has two 4-bit Gray pointer buses: the write pointer from ``rx_clkN`` into ``core_clk`` and the read pointer from ``core_clk`` into ``rx_clkN``. Every bit is found by its first synchronizer stage, ``g_lane[N].u_eb.u_wr_gray_sync[B].stage1`` or ``g_lane[N].u_eb.u_rd_gray_sync[B].stage1``, and its launching register is the start of the timed path into that stage's D pin. The delay of a bit is the data arrival at the D pin on the path that the functional constraints bound with ``set_max_delay -ignore_clock_latency``, so it counts from the launching clock pin through the register's output and ignores clock latency. The 5% late derate of the constraints is included. Clocks are propagated once a tree is built and ideal before. The spread of a bus is its largest bit delay less its smallest. Both are judged on every bus in both directions, for every lane, at SS and at FF.

The script fails when fewer than 32 bits are found, when a bit has no bound in the constraints, when a path is launched or captured by a clock other than the expected one, and when a limit is missed. It also fails when a SPEF is missing, cannot be read or names a net or pin that the database does not hold, and when a net on a measured path has no parasitics at either corner.

Clock trees
-----------

The insertion delay of a clock is the mean arrival of its active edge at the clock pins of its registers, at SS in mode ``func`` with propagated clocks. Each arrival lies midway between the early and the late arrival, as in the mean that the port budgets of the constraints use, and it is taken from the same helper. Clock gates are not counted as registers. The skew of a domain is its latest register arrival less its earliest. The clock pins of the macros are reported in separate columns and are not counted in either figure. The insertion delay of 350 ps is judged as an upper bound.

Before it measures, the script checks that a tree is built. It fails if any clock root net drives register clock pins directly, which is the case on every database before clock tree synthesis. The SPEF files are checked as for the Gray buses, and a clock net without parasitics is a failure.

Slew on the clock tree is judged only where the constraints of the mode limit it with ``set_max_transition -clock_path``. Every pin from the root to the register and macro clock pins is then read, through buffers, inverters, clock gates and multiplexers, and the larger of its rise and fall slew at SS and at FF is compared with the limit. The make target runs the script once in mode ``func`` and once in mode ``shift``. Neither constraint file sets such a limit at present, and the report says so.

SLVT share
----------

Instances are counted by the threshold flavour at the end of their cell name (``_SL``, ``_L``, ``_R`` or ``_SRAM``). Fill, decap and tap cells (LEF class ``CORE SPACER`` or ``CORE WELLTAP``) carry no logic and are left out, and so are the macros. The script fails if more than 25% of the remaining instances are SLVT or if a cell name gives no flavour.

Control outputs after reset
---------------------------

Icarus cannot build the RTL, so the script elaborates it with Yosys and simulates the netlist of Yosys generic gates in Icarus (``-g2012``). This is a simulation of the elaborated design, not of the RTL. The files of ``design.json`` are read with ``read_slang``, then ``proc``, ``flatten``, ``opt`` and ``synth -nofsm -noabc`` lower the design to gates. The macros and clock gates stay black boxes and are simulated with the models in ``tb/cells``, the gates with ``simcells.v`` and ``simlib.v`` of Yosys. Flip-flops with an enable or a synchronous reset are unmapped into a plain flip-flop and a multiplexer, because their Yosys models keep the state on an unknown enable. The Yosys step fails if such a flip-flop or a latch remains. Initial values are removed. ABC is not run, since it may restructure logic in a way that changes how an unknown propagates. The netlist is written to ``build/own/xprop/guava_ulc.v``. Elaboration takes about 40 s, and building and running the simulation about 30 s.

The clocks run at their periods (941 ps and 2559.7 ps), the lanes at distinct phases. Every reset is asserted at 1 ns for 60 ns with all clocks running and is released for all domains at once. The lanes carry idle characters, ``st_time`` is constant, and scan and test mode are off. ``m_axis_tready`` is held at 0 during reset, so that the output handshake cannot clear a register that lacks its reset, and takes a random value in each core cycle after the release. The rules below hold for 2 us from the release.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
     - Sampled
   * - ``m_axis_tvalid``
     - 0, since no frame arrives
     - at each change and each falling edge of ``core_clk``
   * - ``m_axis_tlast``, ``m_axis_tkeep``, ``scan_out``
     - never unknown or high impedance
     - at each change and each falling edge of ``core_clk``
   * - ``ENA`` of every ``ICGx1_ASAP7_75t_L``
     - known
     - at each rising edge of its ``CLK``
   * - ``ce_in`` of every ``fakeram_256x128``
     - known
     - at each rising edge of its ``clk``
   * - ``we_in`` and ``addr_in`` of every ``fakeram_256x128``
     - known while ``ce_in`` is 1
     - at each rising edge of its ``clk``
   * - ``rd_out`` of every ``fakeram_256x128``
     - unknown in every bit
     - at 0.1 ns, before the first clock edge

The pins of the cell models are checked because the models hide an unknown there. An unknown clock enable gives unknown clock pulses that Icarus counts as edges, so the registers behind the gate load as usual. The macro model treats an unknown ``ce_in`` or ``we_in`` as 0 and drops a write to an unknown address. Its output and its words start unknown, which the check of ``rd_out`` guards. The script generates the pin checks from the netlist (``build/own/xprop/cell_inputs.sv``) and fails when it finds no clock gate or no macro, when Yosys or Icarus cannot build the design (their errors are printed) and when any sample breaks a rule. ``--replace rtl/FILE=COPY`` runs the simulation with a copy in place of one design file.

A multiplexer of the netlist gives an unknown output for an unknown select wherever its inputs differ, which is more pessimistic than an ``if`` in the RTL. A register without reset still shows only when its unknown reaches a checked output or pin, and one that the idle inputs bring to a known value during reset is not found at all. Unknown data on ``m_axis_tdata`` is not judged. The simulation is therefore not a proof that every register is reset.

Each of the following faults, planted in a copy of one RTL file, makes the script fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - reset of ``m_axis_tvalid`` and ``skid_valid`` removed in ``egress.sv``
     - ``m_axis_tvalid`` unknown from the release, 8 samples, and clock gate enables unknown, 22 samples
   * - reset term removed from the output register enable in ``egress.sv``
     - ``m_axis_tkeep`` and ``m_axis_tlast`` unknown, 4248 samples
   * - reset of ``buffer_count`` removed in ``reorder_buffer.sv``
     - outputs stay known, but enables of the reorder buffer clock gates and ``ce_in`` of every macro are unknown, 33916 samples

Scan shift
----------

The chains are flushed through the gate-level netlist in Icarus, because the sign-off command does not trace them. ``make scan-sim`` runs ``scripts/scan_shift_sim.sh`` on ``build/flow/final.v`` and the chain file of the ``stitch`` stage, ``build/flow/scan_chains.txt``. Each line of that file is ``CHAIN POSITION INSTANCE``, and position 0 is the flop whose ``SI`` takes ``scan_in[CHAIN]``. Make variables ``SCAN_NETLIST``, ``SCAN_CHAINS`` and ``SCAN_DIR`` select other files, for example ``make scan-sim SCAN_NETLIST=build/flow/stitch.v`` on the stitched design before the clock tree. The testbench, the cell models and the logs are written to ``build/own/scan``.

``scripts/scan_testbench.py`` reads the netlist and the chain file and writes the testbench, the pattern and the cell models. The combinational cells take the ASAP7 Verilog models of the PDK where they lie, which exist in the R flavour only, so each L and SL cell gets the R model under its own name. The clock gate ``ICGx1_ASAP7_75t_L`` and the macro take the models in ``tb/cells``. The flops, latches and any other clock gate size take behavioural models that the script writes in place of the PDK's models, which are built from user-defined primitives. Every cell has zero delay. A flop model updates its output with a nonblocking assignment, which takes effect only after every clock buffer of the time step has settled, so a flop behind more clock buffers than its neighbour still captures the neighbour's old value.

The inputs are held in shift mode for the whole run.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - ``scan_en``, ``test_mode``
     - 1
   * - ``core_rst_n``, ``rx0_rst_n`` to ``rx3_rst_n``
     - 1, released
   * - lane words, ``st_time``, ``m_axis_tready``
     - 0
   * - ``core_clk``
     - 10 ns period, rising 5 ns into each period
   * - ``rx_clkN``
     - 10 ns period, rising N + 1 ns after ``core_clk``
   * - ``scan_in[N]``
     - a pseudo-random bit, changed on the falling edge of the chain's clock

Chains 0 to 3 shift on ``rx_clk0`` to ``rx_clk3`` and chains 4 to 11 on ``core_clk``. The lane clocks are staggered so that a chain which passes from one root into a root that rises later in the period loses a bit there and shows as one flop short. A chain that leaves its own root and comes back always does this at one of its two crossings. A chain that only ends in a root that rises earlier is not found this way.

The shift runs for twice the longest chain plus 128 cycles (4,572 cycles for chains of 2,222 flops). Every chain therefore passes more than its own length plus 128 bits of the pattern. ``scan_out[N]`` is sampled 0.5 ns before each rising edge of the chain's clock.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Length
     - ``scan_out[N]`` repeats ``scan_in[N]`` delayed by exactly as many cycles as the chain file lists flops for chain N, and inverted once per flop, because ``SDFHx1`` has only ``QN``
   * - Unknown
     - no unknown or floating value at ``scan_out[N]`` once the chain is full
   * - Order
     - in each of the last 32 cycles, ``QN`` of the flop at position P holds the bit applied P + 1 cycles earlier, inverted P + 1 times

The seen length is found by comparing the output with the pattern at every delay from 1 cycle to the run length less 64, at either polarity, so a chain that is longer or shorter than its list reports its real length. A swap of two flops in the chain file or in the netlist leaves the length unchanged and is found by the order check. The script prints one line per chain and fails when any chain misses a check. It also fails when the netlist or the chain file is missing or cannot be parsed, when the netlist holds a module besides ``guava_ulc`` or a cell without a model, when a chain is missing or its positions are not 0 to its length less 1, when a listed instance is not a scan flop of the netlist or is listed twice, and when a scan flop of the netlist is in no chain. Icarus errors, any warning or error of the simulation and a run past ``SCAN_TIMEOUT`` (3,600 s) fail as well.

The simulation checks the connection of the chains, not their timing. Cells and wires have no delay, so hold between neighbouring flops in shift is left to the shift mode of sign-off. Capture is not simulated, the resets stay released, and the logic ahead of the ``D`` pins is driven but not checked. The L and SL cells are simulated with the function of the R model only.

``make scan-sim-bad`` shows that the check fails on a bad input. ``tests/cases/scan_faults.py`` writes a copy of the chain file in which the two middle flops of chain 2 are listed the wrong way round, and a copy of the netlist in which the middle flop of chain 7 takes the ``SI`` net of its predecessor, which leaves the predecessor out of the chain. The target passes only if the simulation fails on chains 2 and 7 and on no other.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
     - Build
     - Simulation
     - Peak memory
     - Result
   * - ``build/flow/stitch.v``
     - 127,181
     - 10 s, 1.2 GB
     - 593 s, 0.53 GB
     - pass, every chain at its listed length
   * - copy of ``stitch.v`` with the faults of ``scan-sim-bad``
     - 127,181
     - 10 s, 1.2 GB
     - 671 s, 0.53 GB
     - fail on chain 2 (2 flops misplaced) and chain 7 (2,220 flops seen, 2,221 listed)
   * - ``build/flow/cts.odb`` after clock tree synthesis, written with ``write_verilog``
     - 140,955
     - 31 s, 1.3 GB
     - 846 s, 0.55 GB
     - pass, every chain at its listed length

The simulation runs on one thread. ``build/flow/final.v`` has not been simulated yet.
