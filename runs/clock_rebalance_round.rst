Top clock tree balanced again on the routed top
===============================================

The pair of the partition of 544ec3b and the top of d99f38b
(``runs/gate_split_round.rst``) met skew across both levels at 0.5941 ns,
0.005 ns more than the pair of 6c1b532 and 492d538, and the top's own sinks
set both ends of it. This round adds a step to the top's detailed route
that balances the top's leaves again on extracted parasitics and routes the
top again. The partition, the RTL and every stage of the top up to its
global route are those of the previous round.

Cause
-----

The tree stage balances the top's sinks on placement parasitics
(``htree_repaired.rpt``: 5.890 to 6.140 ns after its wire correction).
Once routed they spread from 5.6993 to 6.2934 ns at ss, while the
partitions' registers lay 2.478 to 2.889 ns after their clock pins. A probe
of the top's 1,714 sinks on three databases of d99f38b gave::

    stage            parasitics           top sinks (ns)       taps (ns)
    4_cts            placement estimate   6.253 to 6.503       3.73
    5_1_grt          global route         5.785 to 6.342       3.40
    6_final          sign-off's SPEF      5.699 to 6.293       3.30

Against the routed top, the global route's figure of a sink was off by
-0.10 to +0.135 ns (0.039 ns standard deviation). Its error is not the same
for the taps and the top's sinks: the top root's output net, which feeds
the north and east region buffers over about 600 um, came 0.13 ns slower
once routed than the global route estimated it (the root's output at 2.378
against 2.498 ns, the east region buffer's input at 3.479 against 3.465 ns).
A balance at global route would therefore aim at the wrong window, and the
step was placed after detailed routing.

The late end lay below balance cells that the tree stage had added on its
estimate (``leaf_pad_735`` above ``bank_register[44]``, 6.2934 ns) and
below the north region's upper buffers, whose nets have slow edges
(``clkbuf_1_1_0_clk_core_top_region_north`` drives its loads with 0.60 ns
of slew at ss). The early end was a group of clock gate copies of the
transform and the point queue under two leaves of the east region
(5.6993 to 5.7444 ns).

Fix
---

``flow/route/clock_rebalance.tcl`` runs in the post-route hook. It writes
the routed database, and ``flow/route/clock_rebalance_plan.tcl`` extracts
it in a session of its own (the kit's OpenRCX rules at max RC, as in the
ECO round), reads the taps and every top sink, and sets the window to the
partitions' registers (taps plus 2.478 to 2.889 ns) less 0.02 ns at each
end. A late sink loses the deepest balance cell above it whose removal keeps
that cell's subtree in the window. A subtree that lies wholly before the
window gets a clkbuf_8 ahead of it, if the median clkbuf_8 balance cell's
delay (0.2004 ns) keeps it within the window. On the top of d99f38b the
plan was::

    window with margin 0.020     5.7680 to 6.1390 ns
    top sinks before the partitions' registers: 66, after them: 61
    balance cells to remove: 28
    delay cells to add: 9

Three ways of routing the change were tried, the first two on a copy of the
routed top of d99f38b and the third in the flow (commit 2b79c69):

.. list-table::
   :header-rows: 1

   * - route after the change
     - outcome
   * - incremental: the changed nets only
     - stopped with ``DRT-1231`` (a pin without an access point) at
       ``u_counters.g_counter[20].u_counter.count_gray[3]/RESET_B``, 90 um
       from the nearest change, also after ``pin_access`` for every pin;
       the retry routed every net again and kept 56 shorts and spacing
       violations on the changed clock nets through 64 iterations
   * - every net from a new global route, with the first route's diodes
     - 0 violations; 318 antenna nets after the route (87 after the first
       route), 450 more diodes; top sinks 5.8094 to 6.2941 ns
   * - every net from a new global route, the first route's diodes removed
       and the margin antenna repair of the global route stage
     - 0 violations, 738 diodes (706 before); top sinks 5.7176 to
       6.1697 ns, 3 before and 2 after the partitions' registers; sign-off
       FAIL on two items (below)

The top of 2b79c69 passed 28 sign-off items, with setup +0.194 ns at ss
and hold +0.056 ns at ff, and failed two::

    FAIL  electrical   17 of 19 items passed, 380 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst ANTENNA_1267/DIODE 0.7545 ns (at most 0.75)
    FAIL  clocks       14 of 16 items passed, 584 s
            fail slew/func/tt_025C_1v80: 168.17 ps (at most 150), u_queue.read_stage2$_DFF_PN0_/CLK; 2 of 2767 pins over

The two point queue registers had hung on ``leaf_pad_446``, whose input
edge was 0.25 ns at ss; with the cell gone they joined that net. The slow
net is ``net17305``, a buf_2 into one gate whose long wire took nine diodes
in the margin antenna repair; at global route it read 0.534 ns with them,
and the stage's slew repair runs before that antenna repair. Commit 2f90098
keeps every balance cell whose input edge is slower than 0.15 ns at ss,
and repairs slew and capacitance on the new global route after its margin
antenna repair, before the detailed route.

Results
-------

The top of 2f90098 was built by the flow from the global route of
d99f38b, which the change does not reach. The step planned 24 removals
and 9 new cells, and its new global route's repair resized 94 cells and
added 31 buffers. After the detailed route and the diode rounds (0
violations, 0 antenna nets) the step read::

    earliest top sink           5.7754 ns u_merger.point_valid$_DFF_PN0_/CLK
    latest top sink             6.2859 ns u_transform.segment3[6]$_DFF_P_/CLK
    top sinks before the partitions' registers: 0, after them: 39

The early end is gone, and the late end is now a register that the global
route's useful skew clocks later (``flow/route/useful_skew.tcl``); routing
every net again moved it by +0.016 ns. Sign-off, run from the project's
checkout with ``--record``::

    PASS  electrical   19 of 19 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 345 s
    PASS  lvs          12 of 12 items passed, 1477 s
    SIGNOFF PASS brockville_scp: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing of the partition of 544ec3b with this top::

    clock/insertion                 <= 6.0     6.2859     2.3184     6.2859     2.3184  FAIL
    clock/skew                      <= 0.7     0.5156     0.1817     0.5156     0.1817  ok
    clock/tap_spread                <= 0.1     0.0050     0.0023     0.0050     0.0023  ok
    func ss_100C_1v60  clock/skew 0.5156  earliest u_part2/u_refit/coarse_low4[18]$_DFF_P_/CLK at 5.7703

.. list-table::
   :header-rows: 1

   * - figure
     - top of d99f38b
     - top of 2f90098
   * - top sinks, routed (step's extraction)
     - 5.6993 to 6.2934 ns
     - 5.7754 to 6.2859 ns
   * - skew across both levels (flat, ss)
     - 0.5941 ns
     - 0.5156 ns
   * - insertion (flat, ss)
     - 6.2934 ns
     - 6.2859 ns
   * - flat setup at ss, hold at ff
     - +0.1296 ns, +0.0643 ns
     - +0.1296 ns, +0.0921 ns
   * - top setup at ss, hold at ff (sign-off)
     - +0.165 ns, +0.064 ns
     - +0.106 ns, +0.092 ns
   * - power (tt, workload)
     - 153.88 mW
     - 153.72 mW
   * - diodes, balance cells
     - 706, 1,141
     - 738, 1,113 and 9 new

``make check-budgets`` passed (the link budgets compose with 0.871 and
0.494 ns to spare). ``make check-targets`` passed the IR sums (0.297% on
each rail) and the hold buffers (0.61% and 0.43%) and failed insertion
alone. ``scripts/check_floorplan.py --final`` passed. ``make
scan-shift-top`` passed 11 of 11 chains on the new netlist. ``make
htree-rebuild`` on the top's placement (the same tree stage) compared 140
figures with 0 differences. The top's hand-off views were written again,
and ``make handoff`` wrote the package of commit 32c22b9 (47 files and
``MANIFEST.txt``, tree clean), whose manifest shows both levels' sign-off
as passed.

Not run
-------

``make signoff`` from a clean clone and ``signoff run --release`` were not
run on this top. ``make four-state`` was not run again, because the RTL is
unchanged. The top's late end is set by registers that useful skew clocks
later and by the north region's upper nets, whose edges are slow (0.60 ns
at ss at ``clkbuf_1_1_0_clk_core_top_region_north``), so a new route moves
their arrivals by several hundredths of a nanosecond; the step does not
take useful-skew cells off, and it left both as they were.
