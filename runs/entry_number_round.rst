Layout round: window entries with their own event numbers, the charge test on kQ, and the read-ahead's spare ring
====================================================================================================================

This round takes both levels through the flow again on new RTL. Three
changes are functional or were called for by a report:

* every window entry keeps its own 8-bit event number and leaves only by
  pairing, by eviction or by the flush of its own finished event (commits
  c82460b and 04b6d38, review D15). Each tag had held one event, so a
  newcomer of a later event with the same tag flushed the event holding it,
  finished or not, and a copy that had waited on the link behind its
  sender's other copies lost its pair;
* the charge-fraction test is formed as ``16 |Qa - Qb| <= kQa + kQb`` from the
  charge difference of the compare matrix, so entries keep kQ (15 bits) in
  place of both scaled charges (32 bits) (commit 2a7f3dd);
* the read-ahead's spares are a ring of three slots, so ``rd_ready`` no
  longer reaches the 192 spare registers' enable pins (commit 56c0b61,
  review C12).

The first is a function change, tested by ``test=events``: the check "copy
behind a later event of its tag on the link still pairs in its own event"
fails on the RTL of 6c1b532 (``BENCH FAIL segment 11 module 1: 0 of 1
expected points read out``) and passes after it. The other two keep the
function, and every bench run passes on each of them.

Partition placement
-------------------

The previous record read the partition's placement at -4.80 ns and took it
for the window's search path. That figure is the flow SDC's path from
``scan_en`` through a chain of slew buffers into the SCE pins, which no
sign-off mode times. With ``scan_en`` and ``test_mode`` held at 0, as in the
func mode, the placed partition of 6c1b532 read -1.186 ns on
``u_front_a.u_splitter.out_valid`` into ``u_window/pick_a``, and -0.832 ns
into ``flush_total_reg``, where a newcomer of a later event flushed the
event holding its tag.

Four partitions were placed on the way, each on the RTL of the commit named.
The figures are the floorplan check's utilization (cells, taps and macros
over the core) at each stage and the worst func-mode setup at placement,
estimated with placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - synthesis (um2)
     - placed
     - worst setup, placed
     - after the tree
     - after global route
   * - 6c1b532 (previous round)
     - 310,881
     - 49.7%
     - -1.186 ns
     -
     - 55.4% routed
   * - entry numbers alone
     - 305,537
     - 48.1%
     - -2.062 ns
     - 52.4%, -0.58 ns
     - stopped at -0.44 ns, +2.5% area
   * - with six copies of the side's valid (c82460b)
     - 306,204
     - 48.5%
     - -1.710 ns
     - 52.6%, -0.36 ns
     - 54.4%, -0.221 ns
   * - with the lowest done number registered (04b6d38)
     - 326,130
     - 48.9%
     - +0.085 ns
     - 52.9%, met
     - 53.7%, met
   * - with kQ in place of the scaled charges (2a7f3dd)
     - 315,066
     - 48.2%
     - -0.173 ns
     - 52.1%, met
     - 52.9%, met

The runs that could not close were stopped at global route or in detailed
routing. In the first two the window's search path set the repair's pace,
and the flush count read -0.44 ns after the minimum of four done numbers.
Registering that minimum from the done numbers' next values put every
slot's flush compare behind a flop, and the area script then mapped the
window 20,000 um2 larger, but faster: setup met at every stage. Forming the
charge test on kQ took 374 flops out of the window's slots and two 16-bit
compares of the newcomer's muxed scaled charges out of the search, and the
placed partition then missed setup on only three endpoints.

The tree adds 3.9 points (722 clkbuf_16 cells, most on the slot clocks,
whose 80 registers each spread across the partition) and the global route
0.8 points, of which 1,389 antenna diodes are about half. A sink buffer of
clkbuf_8 (``-sink_clustering_buffer``) was tried on the tree stage of
04b6d38 and gave 53.0% against 52.9%, with setup at -0.20 ns, so the tool's
choice stays.

The partition's flow SDC now also leaves ``scan_en`` and ``test_mode``
without a hold check, as the top's does, because both are held by case
analysis in every sign-off mode. The repair after the tree had put delay
cells on the ``scan_en`` tree for a hold miss of -0.28 ns that no mode
times.

Partition of 2a7f3dd
--------------------

The partition was built in a fresh worktree of commit 2a7f3dd with ``make
eco-partition`` and signed off from the project's checkout on that build
(``signoff run signoff/scp_partition.toml --record``)::

    PASS  slack        42 of 42 items passed, 506 s
    PASS  mutants      2 of 2 items passed, 1060 s
            note: survivor 18 (all): rtl/partition/scp_pair_window.sv:445: u_window.new_finished[0] stuck at 0
            note: survivor 93 (control): rtl/partition/scp_link_tx.sv:201: u_link_tx.tail_valid is never reset
    SIGNOFF PASS scp_partition: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Sign-off's extraction of the flow's routed partition read +0.115 ns of
setup and +0.087 ns of hold before the ECO round, and the round changed no
cell. The new survivor is listed as review D16.

.. list-table::
   :header-rows: 1

   * - figure
     - partition of 6c1b532
     - partition of 2a7f3dd
   * - flops
     - 5,116
     - 4,807
   * - synthesis area
     - 310,881 um2
     - 315,066 um2
   * - utilization, placed and routed
     - 49.7%, 55.4%
     - 48.2%, 52.9%
   * - setup at ss, hold at ff (sign-off)
     - +0.102 ns, +0.077 ns
     - +0.098 ns, +0.071 ns
   * - port registers from the mean arrival
     - 0.152 ns
     - 0.165 ns
   * - power (tt, workload)
     - 13.43 mW
     - 12.92 mW

The floorplan check's placed target followed the measured growth: 4.7
points on this partition, where the partition of 375f517 had given 5.1. On
2a7f3dd both utilization checks pass and the ``partition_utilization`` row
is gone; on the partition of 6c1b532 both still fail::

    ok    placed utilization 48.2% within 45.3 +/- 3% (50% after routing)
    ok    final utilization 52.9% within 50 +/- 3%
    floorplan checks passed

    FAIL  placed utilization 49.7% within 45.3 +/- 3% (50% after routing)
    FAIL  final utilization 55.4% within 50 +/- 3%
    2 failed

Top of 2a7f3dd
--------------

The top was built in the same worktree on the partition's views (``make
final-top``), and its H-tree rebuilt on a copy of its placed database
(``make htree-rebuild``). The tree stage read, from the H-tree report::

    partition latency used         2.694   registers 2.525 to 3.122
    tap spread                     0.000   target 0.1, met
    insertion, worst of both       6.487   target 6.0, MISSED
    skew across both levels        0.637   target 0.7, met

``scripts/compare_htree.py`` found the rebuild equal to the flow's tree (142
figures compared, 0 differ), with 138 hold buffers of 1,358.8 um2 against
294,745 um2 of standard cells.

The global route's useful skew gave eight registers a later edge, among
them the read pointer and the level of the point queue, and its repair
ended at -0.07 ns on ``u_queue.read_pointer[10]``. The top's sign-off
(``signoff run signoff/brockville_scp.toml --record``) found setup met:
+0.0042 ns at ss on the same register, so the pending row for setup was
removed. Hold is +0.0837 ns at ff. Sign-off failed on one antenna net::

    FAIL  antenna      0 of 1 items passed, 164 s
            fail nets: 1 nets break an antenna rule: u_bridge.hold_wdata[12] on met1 at u_ahb.held_address[13]$_DFFE_PP_/SCD (ratio 692.56, at most 400.00)

The detailed router's fifth antenna round had ended on that net
(``ANT-0002 Found 1 net violations``). No ECO round was run on the routed
top, so the net stands in ``signoff/pending``.

Flat timing of the pair (``make flat-timing``)::

    func ss_100C_1v60  all/setup -0.1179  u_queue.read_pointer[10]$_DFFE_PN0P_/D from rd_ready
    func ff_n40C_1v95  all/hold 0.0837  u_transform.result_data[46]$_DFF_P_/SCD from u_transform.result_data[57]$_DFF_P_/Q
    func ss_100C_1v60  clock/insertion 6.4622  u_part1/u_window/g_side[1].g_slot[9].first_stored[3]$_DFF_P_/CLK
    func ss_100C_1v60  clock/skew 0.7739  earliest u_transform.x0_3[0]$_DFF_P_/CLK at 5.6883

The taps are 3.31 ns after the corner pin and 0.006 ns apart, and every link
and port group meets setup and hold. Skew and insertion got worse with this
partition. Its own registers spread from 2.53 to 3.12 ns after its pin, and
the top's tree is balanced to the partition's mean latency (2.69 ns), so the
top's earliest registers sit 0.77 ns before the partitions' latest. The
read pointer's path takes ``rd_ready`` through the pop into the pointer's
increment, where the level counter already selects between two values
formed from registers; the read pointer does not yet.

.. list-table::
   :header-rows: 1

   * - figure
     - pair of 6c1b532 and 492d538
     - pair of 2a7f3dd
   * - top setup at ss, hold at ff (sign-off)
     - -0.0967 ns, +0.028 ns
     - +0.0042 ns, +0.0837 ns
   * - top antenna nets
     - 0
     - 1
   * - flat setup at ss
     - -0.0481 ns
     - -0.1179 ns
   * - insertion at ss
     - 6.3453 ns
     - 6.4622 ns
   * - skew at ss
     - 0.5889 ns
     - 0.7739 ns
   * - taps, spread
     - 3.25 ns, 0.005 ns
     - 3.31 ns, 0.006 ns

The project's own checks on the pair: ``make check-budgets`` passed (link
budgets composed with 0.879 and 0.495 ns to spare), ``make check-targets``
passed the IR sums (0.293% on each rail) and the hold buffers (0.74% in the
partition, 0.50% in the top) and failed insertion and skew,
``scripts/check_floorplan.py --final`` passed (channels 79.6 and 81.6 um,
4,083 of 4,195 um of the trunk, H-tree and top branch on met4 and met5),
``make scan-shift-partition`` passed 2 of 2 chains, ``make scan-shift-top``
11 of 11 and ``make four-state`` 48 samples with no unknown. ``make
handoff`` wrote the package, whose manifest names the top's sign-off as
failed.

Not run in this round: ``signoff run --release``, ``make signoff`` from a
clean clone, and an ECO round on the routed top for the antenna net. The
levels were built in a fresh worktree of commit 2a7f3dd with ``make
eco-partition``, ``make final-top`` and ``make htree-rebuild``, and the
sign-off steps were run one by one from the checkout on that build.

CI (``.ci/run`` on a fresh clone of 0f844de with an empty HOME) gave 8
passed and 0 failed; its own placement of the partition came to 48.2%, as
above.
