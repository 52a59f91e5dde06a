Run 16: SLVT clock buffers and clock gates
==========================================

Run 16 takes the present RTL (commit a915528) through the flow of commit d0bb794, whose tree stage differs from run 15's in two ways: every ``ICGx1`` clock gate is swapped to its SLVT cell before the tree is built, and the tree builder uses SLVT buffers (root ``BUFx16f``, list ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``). The machine that held runs 12 to 15 was replaced before this run, and their databases went with it, so run 16 starts again from synthesis, with ``make`` on 8 threads, in ``build/flowF``.

Why the tree changed
--------------------

Run 15's worst paths at global route ran from the combine's product registers into the bank registers of lane 2, with the products clocked about 98 ps after the banks (446.7 ps against 348.4 ps at SS). ``scripts/cts_trial.tcl`` builds the tree of ``flow/cts.tcl`` on a stitched database and prints the registers' late clock arrival at SS on placement parasitics, by clock, by distance from the port and by clock gate, and writes nothing. On run 15's stitched database, for the ``core_clk`` registers:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Clock gates
     - Mean (ps)
     - Spread (ps)
     - Min (ps)
     - Max (ps)
   * - LVT
     - LVT
     - 421.9
     - 128.3
     - 352.2
     - 480.5
   * - SLVT
     - LVT
     - 374.4
     - 100.8
     - not recorded
     - not recorded
   * - SLVT
     - SLVT
     - 361.4
     - 91.6
     - 308.6
     - 400.2

The mean arrival does not grow with distance from the port: the spread lies between gated branches and within them, and most of it is the delay of the clock gates and of the small buffers under them. With SLVT buffers and gates the combine's product registers sit about 25 ps after lane 2's bank registers instead of about 100 ps. These arrivals are the trial's measure (late arrival at each register's clock pin, averaged); the tree stage's own report of run 15 read 388.5 ps for the same tree on its repaired database.

Through placement
-----------------

Every stage up to stitching repeated run 15 exactly at the same thread count: placement read -14.39 ps of setup with ideal clocks on 100 endpoints, as run 15 did (-14.4 ps on 100), with 125,054 cells and 9,477 taps (``place_timing.txt``).

After the tree
--------------

The tree stage took 59 minutes (``excerpts/16-tree.txt``). Beside run 15, at SS setup and FF hold on placement parasitics:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 15 (LVT tree)
     - Run 16 (SLVT tree)
   * - setup WNS (ps), failing endpoints
     - -37.7, 288
     - -31.6, 534 (TNS -4.5 ns)
   * - hold WNS (ps)
     - +3.1
     - +4.1
   * - mean arrival, ``core_clk`` and ``rx_clk0`` (ps), tree stage report
     - 388.5, 271.8
     - 333.1, 238.8
   * - ``core_clk`` registers' late arrival, min, mean and max (ps), ``scripts/gate_branch_arrivals.tcl``
     - not run on run 15's tree; the trial gave 352.2, 421.9, 480.5
     - 306.1, 358.5, 397.8
   * - cells (without taps), SLVT share
     - 131,531, not recorded
     - 131,316, 10.2%

The tree came out as the trial said: 91.7 ps of spread at the registers against the trial's 91.6 ps, and the stage's own mean 55 ps lower than run 15's, now within the 350 ps of insertion delay on placement parasitics. The 80 ps skew target is still missed on this measure. The timing repair after the tree started from -136.1 ps and ended at -33.4 ps in its own view.

The worst endpoint is the same as in run 15, ``u_combine.g_bank[2].stored[26]``, from ``coarse_keep[0]``: launched at 356.3 ps and captured at 294.3 ps with the early derate, which is still about 60 ps against the path. By clock gate, the bank registers of lane 2 are the earliest of the combine (mean 344.9 ps) and those of lanes 0, 1 and 3 the latest (368.1 to 371.3 ps), with the difference registers at 361.4 ps and the products at 366.6 ps. In run 15's worst path at global route the product register was clocked 98 ps after lane 2's bank register; here the two branches' means are 22 ps apart, as the trial gave (about 25 ps).

The second group of failing endpoints is new at the top: lane 3's tag-queue entry 1, from the parser's ``frame_id``, at -30.8 ps. Its path passes a hold buffer (``HB4xp67``, 68.9 ps) that the hold repair put on ``frame_id[1]``'s output, which also feeds a short path, and a ``BUFx24`` from the placement repair that drives 176 loads and adds about 150 ps with the gate after it. Both are for the repair at global route to undo, and the record below says whether it did.
