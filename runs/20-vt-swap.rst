Run 20: threshold-voltage swaps on the routed database, with no new route
=========================================================================

Run 20 starts from run 19's detailed route (``build/flowF/eco.odb``: the present RTL of commit a915528, run 16's flow of commit d0bb794 to its detailed route, and run 19's two-pass repair and route). That route met hold on every clock and missed ``core_clk`` setup by 23.7 ps on 173 endpoints at SS (``excerpts/19-route.txt``). Every repair so far has needed a new detailed route of over four hours, and each new route moved the timing by tens of picoseconds from the view that the repair had worked on (runs 16 to 19). The last violations are therefore repaired here with the one move that leaves every wire in place.

The stage
---------

An ASAP7 cell and its twin of another threshold voltage have the same size, the same pins and the same pin shapes; only the name and the implant differ. ``make eco_vt`` (``flow/eco_vt.tcl``, then ``flow/eco_vt_apply.tcl``) does the following:

- reads the routed database and the extraction of its wires that ``make eco_route`` wrote (``eco.spef``), both corners;
- repairs setup with ``repair_timing -setup -sequence vt_swap`` and a 2 ps margin, with every other move turned off (last gasp, pin swaps, cloning, buffering, buffer removal, size-down), and with the SLVT scan flops allowed, which the dont-use list had kept from synthesis together with their LVT twins;
- swaps the driver of each net over its slew limit to its next faster twin;
- stops unless every changed cell is a VT twin of its old master, of the same width and height, with the same pin shapes, on the same nets, and no cell was added;
- writes the list of swaps, and applies it in a second session to a fresh copy of the routed database with nothing else loaded;
- stops unless every routed net still has its wire, hold at FF is met on every clock and no clock's worst setup slack at SS got worse than in the routed database's own report, all on the routed wires' extraction, and writes ``eco_vt.odb``.

``make finish`` and ``make gds`` start from ``eco_vt.odb`` by default now (``FINISH_FROM`` in ``flow/flow.mk``).

Trials
------

The stage took four trials on ``build/flowF``, each on 4 threads beside other work:

1. ``repair_timing`` stopped with signal 11 in the global router's database callback (``grt::GlobalRouter::addDirtyNet``) at its first swap, since no global route was loaded. The session now opens the global router's incremental mode from the database's guides and never closes it.
2. The VT swaps took setup from -23.7 ps to -5.0 ps, and the resizer's last phase then made a size-up of one NAND2 and three pin swaps for +2.1 ps. The footprint check stopped the stage on the size-up (``_120101_ NAND2x1_ASAP7_75t_SL -> NAND2x2_ASAP7_75t_SL``), the first time that it was seen to fail on a real change. A pin swap would have put each net's wire on the other pin; the check did not yet look at nets, and now does, and every other move is now turned off.
3. With every other move off, 175 VT swaps (and one driver for slew) took setup to +0.91 ps in the resizer's view with hold unchanged, in 503 s at 6.1 GB. ``make finish`` on that database then stopped on 551 nets without wires: in the repair's session, with the global router's incremental mode open, the nets of the swapped cells had lost their wires. An odb swap in a session with nothing else loaded kept the wires of one NAND2's three nets. The swaps are therefore applied in a second session (``flow/eco_vt_apply.tcl``), which checks every net's wire.
4. The second session applied the 176 swaps of trial 3 in 194 s at 4.7 GB, and every routed net kept its wire.

``make eco_vt_bad`` runs the committed stage on two planted faults after its repair, a size-up of one inverter (``INVx2`` to ``INVx3``) and an exchange of the nets on the two inputs of one NAND2, and stopped on each, naming the cell (``excerpts/20-vt-swap.txt``, last part). A first run of it, with the script as it stood between trials 3 and 4, ended the pin fault on a Tcl parse error (invalid command name ``}``) instead, whose cause was not found; the committed script parses whole in ``tclsh``, and the run above is with it.

Result
------

On the routed wires' extraction, after the swaps (``excerpts/20-vt-swap.txt``):

- ``core_clk`` setup at SS +0.91 ps, no failing endpoint (from -23.7 ps on 173 endpoints, TNS -1.07 ns); every lane clock as before, more than 899 ps.
- Hold at FF as before: +2.7 ps on ``core_clk``, +3.4 to +11.0 ps on the lane clocks.
- 26 pins over the 0.32 ns slew limit at SS, worst 0.352 ns, from 28. The stage found no faster twin for the drivers of the other nets over the limit, and buffering needs a new route.
- 133,274 cells and 9,477 taps as before; 12.2% of them SLVT, from 12.1%.

This is the first database of the project whose ``core_clk`` setup and hold both meet in the flow's own extraction of its routed wires. The margin is 0.9 ps: the sign-off command's extraction and timing decide.

Fill, GDS and sign-off
----------------------

``make gds FINISH_FROM=eco_vt FLOW_THREADS=8`` filled the database in 449 s (the filled database reads the same +0.91 ps and +2.7 ps in ``final_setup.txt`` and ``final_hold.txt``) and wrote the GDS. ``signoff run signoff/guava_ulc.toml --only`` every check but ``bench``, ``coverage`` and ``mutants``, whose RTL and bench have not changed since run 16's whole run, ``-j 12 --out build/signoff20`` (``excerpts/20-signoff.txt``) then read:

- ``slack`` passes in both modes at every corner: worst setup +0.9 ps (func, SS), +174.8 ps at TT and +237.0 ps at FF, +449.9 ps in shift; worst hold +19.3 ps at SS, +9.5 ps at TT and +2.7 ps at FF, the same in both modes. Its one failing item asked that the pending row for ``slack`` be removed, and it was, with the project's own timing row.
- ``lock``, ``size``, ``structure``, ``design``, ``equiv``, ``lvs``, ``gatesim``, ``drc`` (122 of 609 windows), ``rtl``, ``crossings``, ``power``, ``placement``, ``grid``, ``ir``, ``macros``, ``parasitics`` and ``corners`` pass, and ``antenna`` is N/A.
- ``electrical`` stays open as listed: 6 pins over the slew limit at SS, 24 at TT and 26 at FF, in both modes. The flow's slow-corner report reads the same 26 pins and the same worst 0.352 ns as the sign-off run's FF table, where the sign-off run's SS table reads 6 pins at worst 0.322 ns; the corner setups of the flow and of the sign-off command were not compared here, and this is listed as a question for the next session.
- ``clocks`` passes every item: all 20,517 clock pins within the 60 ps slew limit at TT (worst 51.9 ps, at ``u_control.section``), and the port registers within their skew bounds. Its one failing item asked that its pending row be removed, and it was.
- ``sdc``, ``constrained``, ``exceptions`` and ``routing`` pass; power is 79.4 mW.
- ``goals`` could not run: its two figures come from the bench, which the run left out.

The run took 6,251 s and ended SIGNOFF FAIL on ``slack``, ``clocks`` and ``goals``, for the reasons above. It was not recorded in ``runs/signoff.csv``, which holds whole runs.

What comes next
---------------

- A whole sign-off run with ``--record`` on run 20's GDS, with the pending list as it now stands.
- The 26 pins over the slew limit sit on nets whose drivers the stage could not make faster; their repair needs buffers and so a new route of those nets, which the machine's memory has so far allowed only as a route of the whole design (``flow/eco_route.tcl``).
- ``rx_clk0``'s register skew is 0.1 ps over its target (``excerpts/20-own-checks.txt``). The same stage could move its earliest leaf driver to its slower twin, which keeps the wires and delays only the earliest registers; this is not yet tried, and every lane path has more than 899 ps of setup slack and ``rx_clk0`` 7.2 ps of hold at FF.
- ``core_clk``'s register skew (114.3 ps against 80 ps) needs work on the tree itself, not on the routed database.
