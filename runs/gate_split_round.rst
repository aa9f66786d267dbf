Layout round: window slot gates split by location, the read pointer's ready select, and a buffer for the antenna pin that diodes leave
======================================================================================================================================

This round takes both levels through the flow again for three misses of the
round of 2a7f3dd (``runs/entry_number_round.rst``): insertion (6.4622 ns)
and skew (0.7739 ns) in flat timing, flat setup from ``rd_ready`` into the
point queue's read pointer (-0.1179 ns), and one antenna net on the routed
top. The function is unchanged, and every bench run passes.

Partition clock tree
--------------------

The partition's registers spread from 2.815 to 3.412 ns at ss after its
clock port (``clock_report.tcl`` on the routed partition of 2a7f3dd, the
range file beside the latency views). Grouping every register by the clock
gate above it showed where the tail came from: 24 of the 31 latest
registers hang on one side-b window slot gate, and seven of the eleven
side-b slot gates drive their registers through three buffer levels where
every other gate has two::

    u_window/g_side[1].g_slot[9].u_gate    69 registers  3.176 to 3.412 ns  3 levels
    u_window/g_side[1].g_slot[1].u_gate    69 registers  3.153 to 3.356 ns  3 levels
    u_window/g_side[1].g_slot[4].u_gate    69 registers  3.178 to 3.285 ns  3 levels
    u_window/g_side[0].g_slot[8].u_gate    69 registers  2.990 to 3.077 ns  2 levels
    u_config/u_gate.u_cell_split3         102 registers  2.815 to 2.834 ns  2 levels

A slot's registers are placed with the compare matrix that reads them, so
they lie across most of the block: 1,038 to 1,339 um of half perimeter on
side b and 816 to 1,033 um on side a, measured on the placed partition. The
partition's balance pads the early subtrees up to the arrival that 90% of
the registers meet and cannot take a late subtree back, so the deep slot
subtrees set the partition's latest register.

The gate split before the tree (``flow/cts/scp_partition_gate_split.tcl``)
now also splits every gate whose registers spread over 700 um, into groups
within 700 um. That split 26 gates into 30 more (the 22 window slots, the
pair gate and both link receive gates, besides the configuration gate as
before). The placement is the same database as before the change.

.. list-table::
   :header-rows: 1

   * - figure
     - partition of 2a7f3dd
     - partition of 544ec3b
   * - registers after the balance (tree stage, placement parasitics)
     - 2.838 to 3.389 ns, 90% by 3.117 ns
     - 2.812 to 3.137 ns, 90% by 3.083 ns
   * - setup and hold after the tree's repair
     - +0.150 ns, +0.100 ns
     - +0.151 ns, +0.100 ns
   * - registers, routed, from the clock port (ss)
     - 2.815 to 3.412 ns, mean 2.984 ns
     - 2.742 to 3.153 ns, mean 2.930 ns
   * - registers, routed, from the clock pin (latency views)
     - 2.525 to 3.122 ns, mean 2.694 ns
     - 2.478 to 2.889 ns, mean 2.666 ns
   * - port registers from the mean (sign-off, ss)
     - 0.165 ns
     - 0.222 ns (at most 0.3)
   * - setup at ss, hold at ff (sign-off)
     - +0.098 ns, +0.071 ns
     - +0.083 ns, +0.075 ns
   * - utilization, placed and routed
     - 48.2%, 52.9%
     - 48.2%, 52.8%
   * - power (tt, workload)
     - 12.92 mW
     - 13.29 mW

The partition was built in a worktree of 544ec3b from the placement of
2a7f3dd, which the change does not reach (the placed databases of both are
the same file), through ``make eco-partition``. The ECO round read +0.091 ns
of setup on sign-off's extraction, under its 0.1 ns margin, added 18 cells
and ended at +0.089 ns and +0.085 ns. Sign-off, run from the project's
checkout on that build with ``--record``::

    PASS  clocks       10 of 10 items passed, 803 s
    PASS  mutants      2 of 2 items passed, 1015 s
            note: survivor 18 (all): rtl/partition/scp_pair_window.sv:445: u_window.new_finished[0] stuck at 0
            note: survivor 93 (control): rtl/partition/scp_link_tx.sv:201: u_link_tx.tail_valid is never reset
    SIGNOFF PASS scp_partition: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

IR drop is 0.0094% (VDD) and 0.0097% (VSS).

Top
---

The top was built in the same worktree, at d99f38b, on that partition's
views (``make final-top``). Its RTL differs from 2a7f3dd in the point
queue alone: the read issue and the read pointer's advance are formed for a
ready cycle and for none, and ``rd_ready`` selects (0e9f490), which Yosys's
``equiv_induct`` found sequentially equivalent to the queue before it (and
not equivalent once the room term was dropped from the held advance). The
H-tree report of the tree stage, beside the previous round's::

                                   2a7f3dd    this round
    partition latency used         2.694      2.666   registers 2.478 to 2.889
    tap spread                     0.000      0.010
    insertion, worst of both       6.487      6.242   target 6.0, MISSED
    skew across both levels        0.637      0.421   target 0.7, met

The global route's repair ended at -0.143 ns on ``u_part1/hit_b_data[13]``,
the flow SDC's limit on the hits' share outside the partition, and its
useful skew gave 17 registers a later edge, the read pointer's top bits
among them (``u_queue.read_pointer[10]`` by 0.168 ns). The detailed
router's diode rounds ended with no antenna net, so the new post-route
step (``flow/route/brockville_scp_post_detail_route.tcl``) found nothing to
do (``FLW-0960 no antenna net left after the diode rounds``). That step was
tried on the routed top of 2a7f3dd, whose one net the router had left: a
buf_8 beside ``u_ahb.held_address[13]``'s SCD pin, two nets routed again,
and then no antenna net, no route violation and every net routed.

The top's sign-off (``signoff run signoff/brockville_scp.toml --record``)
first failed on its antenna item alone, because the pending row for the
previous round's net still stood (``nothing fails under the pending row
brockville_scp:antenna:nets: remove the row``). With the row removed it
passed::

    PASS  slack        45 of 45 items passed
    PASS  antenna      2 of 2 items passed
    SIGNOFF PASS brockville_scp: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top of 2a7f3dd
     - top of d99f38b
   * - setup at ss, hold at ff (sign-off)
     - +0.0042 ns, +0.0837 ns
     - +0.165 ns (``u_bridge.rdata[27]`` from a table SRAM), +0.064 ns
   * - antenna nets
     - 1
     - 0
   * - IR drop, VDD and VSS
     - 0.286%, 0.285%
     - 0.288%, 0.287%
   * - power (tt, workload)
     - 151.99 mW
     - 153.88 mW
   * - cells in synthesis
     - 12,275
     - 12,305

``make htree-rebuild`` rebuilt the tree on a copy of the placed top, and
``scripts/compare_htree.py`` found it equal to the flow's (140 figures
compared, 0 differ), with 121 hold buffers of 1,206.2 um2 against
301,088.8 um2 of standard cells (0.40%).

Flat timing and the project's checks
------------------------------------

Flat timing of the pair (``make flat-timing``)::

    func ss_100C_1v60  all/setup 0.1296  u_part0/u_window/pick_a[1]$_DFF_P_/D from u_part0/u_link_rx.copy_q[9]$_DFF_P_/Q
    func ff_n40C_1v95  all/hold 0.0643  u_queue.g_spare[2].spare_register[60]$_DFF_P_/SCD from u_queue.g_spare[1].spare_register[60]$_DFF_P_/Q
    func ss_100C_1v60  clock/insertion 6.2934  u_queue.g_bank[0].bank_register[44]$_DFF_P_/CLK
    func ss_100C_1v60  clock/skew 0.5941  earliest u_queue.g_bank[0].bank_register[61]$_DFF_P_/CLK at 5.6993

The path from ``rd_ready`` is no longer the worst, and every link and port
group meets setup and hold. The partition's latest register now lies
2.89 ns after its pin, so the top's own tree sets both clock figures. Its
sinks spread from 5.70 to 6.29 ns on sign-off's extraction, where the tree
stage had estimated 5.89 to 6.14 ns, and both ends are bank-0 read
registers of the point queue. Their gate copies hang on two of the top
tree's regions: ``bank_register[44]`` below the north region's buffers,
whose second level drives 0.39 pF at 0.40 ns of slew, and
``bank_register[61]`` below the east strip's, which the leaf balance had
padded as a whole. Insertion stays over 6.0 ns and remains listed. Skew
meets 0.7 ns, and is 0.005 ns more than the 0.5889 ns of the pair of
6c1b532 and 492d538, because it now comes from the top's own regions.

.. list-table::
   :header-rows: 1

   * - figure
     - pair of 2a7f3dd
     - this pair
   * - flat setup at ss, hold at ff
     - -0.1179 ns, +0.0837 ns
     - +0.1296 ns, +0.0643 ns
   * - insertion at ss
     - 6.4622 ns (partition register)
     - 6.2934 ns (top register)
   * - skew at ss
     - 0.7739 ns
     - 0.5941 ns
   * - taps, spread
     - 3.31 ns, 0.006 ns
     - 3.30 ns, 0.005 ns
   * - link budgets, margin
     - 0.879 and 0.495 ns
     - 0.890 and 0.356 ns

``make check-budgets`` passed. ``make check-targets`` passed the IR sums
(0.297% on each rail) and the hold buffers (0.61% of the partition's
standard-cell area, 0.43% of the top's) and failed insertion at ss alone.
``scripts/check_floorplan.py --final`` passed (partition 52.8% after
routing, channels 79.6 and 81.6 um, 4,083 of 4,195 um of the trunk, H-tree
and top branch on met4 and met5). ``make scan-shift-partition`` passed 2 of
2 chains, ``make scan-shift-top`` 11 of 11, and ``make four-state`` 48
samples with no unknown.

``make handoff`` wrote the package of commit afa659b (47 files and
``MANIFEST.txt``, tree clean), whose manifest shows both levels' sign-off
as passed.

CI (``.ci/run`` on a fresh clone of afa659b with an empty HOME) gave 8
passed and 0 failed in 17 minutes; its own placement of the partition came
to 48.2%.

make signoff from a clean clone
-------------------------------

``make signoff`` was run in a fresh clone of d99f38b with an empty build
folder. It built both levels from synthesis to GDS (the partition with its
ECO round), the views and the power sources, and its placed partition was
the same file as the worktree's. Its first pass of the sign-off steps
failed the partition's ``record`` item alone (``power_mw: 13.289, recorded
as 12.918``), because ``runs/signoff.csv`` still held the previous round's
figures. It was stopped there, the clone was brought to ed83ec0, which
changes only ``signoff/pending`` and ``runs/signoff.csv``, and ``make
signoff`` was run again on the built levels (85 minutes; the flow stages
were up to date)::

    SIGNOFF PASS scp_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS brockville_scp: 31 passed; not applicable: frozen, rebuilt, faults
    FLAT TIMING FAIL              (clock/insertion 6.2934 ns alone)
    PORT BUDGETS PASS
    FAIL  clock/insertion func/ss 6.293 ns, at most 6.0 ns
    scan shift: PASS (2 of 2, then 11 of 11)
    four-state: PASS
    failed: flat-timing check-targets

Its flat timing report equals the worktree's apart from run times, and both
sign-off runs passed their ``record`` item against the figures recorded
from the worktree's build.

Not run
-------

``signoff run --release`` was not run on this round. The top's ECO round
(``make eco-top``) was not run, as its route is not part of the chain.
