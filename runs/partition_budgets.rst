Partition port budgets in flat timing
=====================================

Run: ``python3 scripts/check_budgets.py --jobs 2``, work folder
``build/budgets``. This is the command of ``make check-budgets`` with two
sessions at a time; the make target itself and ``make signoff`` were not
run. It read the partition's budgets from ``constraints/scp_partition``
(func and shift, as the timer reads them), the budget table of the
specification (Partition port budgets), and for the flat sessions the
sign-off folders that were present on 2026-12-23:
``build/signoff/scp_partition`` (netlist written 12:39, SPEF 12:40, verdict
OPEN) and ``build/signoff/brockville_scp`` (netlist and SPEF 12:48, verdict
FAIL). These are the routed databases of earlier sign-off runs, not of a
run made for this record, and the figures below are only as current as
they are. The mode files of both levels hash the same as when sign-off read
them; sign-off does not record the interface files they source, so those
were not compared. Where a worst path of this check is also one in the
flat timing report on the same folders, the slacks agree (1.7602 ns for the
reset of ``u_part0`` at setup, 1.3658 ns for the ready from ``u_part0`` into
``u_part3``).

Each of the four sessions (func and shift, at ss for setup and at ff for
hold) took 9 to 10 minutes. Every net of both levels was annotated. In every
instance the reference register is the one that the partition's own
sign-off took for ``-reference_pin`` at the same corner:
``u_window/g_side[1].g_slot[10].q_stored[1]`` at ss, where it arrives at
6.31 ns early and 6.98 ns late (mean of the instance's 4,923 registers
6.65 ns), and ``u_front_b.u_splitter.out_hi[6]`` at ff (2.35 and 2.60 ns,
mean 2.48 ns).

Result
------

The check fails. The table and the SDC disagree on one row, and six of the
ten groups and directions miss their budget in at least one placement.
Flat timing on the same folders still meets setup and hold on every link and
port group (its report of 14:30 that day: worst link setup slack 0.73 ns,
``u_part2`` to ``u_part3``, worst port-group hold slack 0.17 ns, ``u_part2``
space points), because the partition's side of these paths is short today.
The budgets no longer describe what the top and the neighbors take, though,
so a partition closed against them alone would not be safe flat.

Shares in ns, worst port of each group. A negative margin is a miss. Shift
gives the same shares as func for every group except scan, whose budget
follows the period, and reset, which is not timed in shift.

.. list-table::
   :header-rows: 1

   * - group
     - check
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - budget
     - margin
   * - hits in
     - setup
     - 6.180
     - 6.994
     - 6.958
     - 6.195
     - 7.1
     - 0.106
   * - link in
     - setup
     - 2.928
     - 3.660
     - 2.904
     - 4.173
     - 3.0
     - -1.173
   * - link out
     - setup
     - 9.357
     - 9.898
     - 9.390
     - 9.983
     - 3.0
     - -6.983
   * - space points in
     - setup
     - 2.807
     - 1.402
     - 1.477
     - 1.999
     - 4.0
     - 1.193
   * - space points out
     - setup
     - 5.054
     - 4.062
     - 3.277
     - 3.536
     - 4.0
     - -1.054
   * - configuration in
     - setup
     - 4.242
     - 2.855
     - 5.200
     - 6.540
     - 4.0
     - -2.540
   * - events out
     - setup
     - 3.774
     - 2.809
     - 2.579
     - 4.158
     - 4.0
     - -0.158
   * - reset in
     - setup (func)
     - 3.847
     - 2.850
     - 3.300
     - 3.847
     - 4.0
     - 0.153
   * - scan in
     - setup, func
     - 5.706
     - 6.079
     - 7.927
     - 6.553
     - 7.5
     - -0.427
   * - scan in
     - setup, shift
     - 20.706
     - 21.079
     - 22.927
     - 21.553
     - 22.5
     - -0.427
   * - scan out
     - setup, func
     - 5.995
     - 5.538
     - 6.654
     - 6.151
     - 7.5
     - 0.846
   * - hits in
     - hold
     - 0.112
     - 0.266
     - 0.305
     - 0.113
     - -0.33
     - 0.442
   * - link in
     - hold
     - 0.588
     - 0.547
     - 0.581
     - 0.533
     - -0.33
     - 0.863
   * - link out
     - hold
     - 0.732
     - 0.519
     - 0.661
     - 0.520
     - 0.0
     - 0.519
   * - space points in
     - hold
     - 0.854
     - 0.437
     - 0.457
     - 0.625
     - -0.33
     - 0.767
   * - space points out
     - hold
     - -0.015
     - -0.202
     - -0.252
     - -0.014
     - 0.0
     - -0.252
   * - configuration in
     - hold
     - 0.580
     - 0.285
     - 0.321
     - 0.842
     - -0.33
     - 0.615
   * - events out
     - hold
     - 0.591
     - 0.239
     - 0.295
     - 0.547
     - 0.0
     - 0.239
   * - reset in
     - hold (func)
     - 1.195
     - 0.885
     - 1.019
     - 1.196
     - -0.33
     - 1.215
   * - scan in
     - hold
     - 0.205
     - 0.279
     - 0.894
     - 0.464
     - -0.33
     - 0.535
   * - scan out
     - hold
     - 0.201
     - 0.180
     - 0.524
     - 0.343
     - 0.0
     - 0.180

Scan out in shift reads 20.995, 20.538, 21.654 and 21.151 ns against
22.5 ns (margin 0.846 ns).

Causes
------

The table gives the scan row a minimum of -0.33 ns in both directions, while
the SDC gives ``scan_out`` 0.0 ns, as it does every other output. The check
reports this for both scan outputs in both modes. The SDC was left as it is,
and the row is for the owner of the budgets to settle.

Link out misses by 6 to 7 ns on ``lnk_in_ready`` alone. The receiving
partition does not register ``lnk_out_ready`` at its pin: from its input
buffer the signal runs through about 7.5 ns of logic in ``u_link_tx`` to
``u_pulse_copy_drop.g_pending.pending[6]``::

    7.926 v u_part0/u_link_rx.lnk_in_ready$_DFF_PN0_/Q
    8.353 v u_part0/output140/X
    9.197 v u_part3/input127/X
   16.728 v u_part3/u_pulse_copy_drop.g_pending.pending[6]$_DFF_PN0_/D

The other link outputs reach 7.5 ns (``lnk_out_data[31]`` of ``u_part2``),
on the data bits that also feed the receiver's skid enable
(``u_link_rx.skid[0][4]/DE``), so that enable logic on ``lnk_in_data`` is a
second place where a port is not registered at the pin. Link in misses by up to 1.2 ns: on the sender's
side the port's flop is followed by a placement buffer and a
``clkdlybuf4s15`` output buffer (1.2 ns together), and the route between
``u_part2`` and ``u_part3`` has four buffers (2.0 ns).

Space points out misses on ``sp_valid``, which the merger uses without a
register: about 4 ns of buffers and nand logic at ss from the pin to
``u_merger.sp_ready[0]``. Configuration in misses on the bridge's command
registers, which sit at the west end of the band: the route to ``u_part3``
has eleven buffers and takes 5.5 ns, well beyond the 2.2 mm of the
derivation. Events out misses by 0.16 ns in ``u_part3`` because the event
is captured by a counter's clock gate (``u_gate.u_cell/GATE``), whose clock
arrives 1.26 ns before the partition's reference. Scan in misses in
``u_part2`` because the top's own input budget of 40% of the period, its
input driver and 2.7 ns of route from the west pins exceed the 2.5 ns that
the partition's budget adds.

Space points out misses hold at ff on ``sp_data``: the partition's output
buffer drives the merger's skid register (``u_merger.g_skid``) over a short
wire, and that register is clocked later than the reference by more than
the wire and its hold time make up, by up to 0.25 ns, where the budget of
0.0 ns allows nothing.

Fixing any of these is a design or budget change at the top, in the
partition or in the specification. None was made here.

Bad input
---------

A copy of the partition's constraints and of the specification was written
under ``build/budgets/bad``, with the hits maximum cut from 7.1 to 6.0 ns in
both, so that the two still agree. The shares do not depend on the
partition's budgets, so the flat figures of the run above were reused::

    python3 scripts/check_budgets.py --budgets build/budgets/bad/constraints \
        --spec build/budgets/bad/specification.rst --out build/budgets/bad \
        --figures-from build/budgets

It fails with the problems of the real run plus eight more, one for each
placement in each mode, for example::

    func ss: u_part1 hits in setup share 6.994 ns above the budget's maximum 6 ns
      (hit_b_data[2]: u_part1/u_front_b.u_assembler.in_charge[2]$_DFF_P_/D from hit_b_data[18], slack 1.0362)

With the cut SDC and the real specification it fails on each of the 40
hit ports in both modes (84 mismatches with the scan row). Pointed at a missing
sign-off folder and at a file without the budget section, it fails on the
missing netlist and SPEFs and on the missing section, and runs no session.
Pointed at the figures of a flat timing run, which hold no shares, it fails
on the missing clock uncertainty and reference registers of every session.
The reports are ``build/budgets/check_budgets.rpt`` (the run above) and
``build/budgets/bad/check_budgets.rpt``.

Not measured
------------

``module_id`` (tied at the top) and ``scan_en`` and ``test_mode`` (case
analysis in both modes) are constant, and ``sp_data[0]`` to ``[7]``, ``[46]``
and ``[47]`` have no load at the top, so these ports have no share. ``rst_n``
has no clk_core path in shift, where the reset comes from the
``rst_core_n`` pin under a ``set_max_delay``. Setup was not taken at ff nor
hold at ss, and the typical corner was not run. The shares count the
partition's stub of wire up to its first cell as outside and leave out the
input driver that the partition's own timing adds, which makes inputs a few
picoseconds pessimistic. The OCV of the clock branches above the partitions
that the two ends do not share is in flat timing's slack, not in the shares.

Run on the routed levels of commit 48e56a5
------------------------------------------

``make check-budgets`` at four sessions on the recorded sign-off runs of
commit 48e56a5 (the partition's ECO round and the top of
``runs/top_rebuild.rst``). Three groups missed, the same in every placement
pattern as in the earlier run's report:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - u_part0
     - u_part1
     - u_part2
     - u_part3
     - budget
   * - link data and valid, out
     - setup at ss
     - 6.494
     - 6.030
     - 6.614
     - 5.978
     - 4.5 max
   * - events, out
     - setup at ss
     - 4.483
     - 2.885
     - 4.662
     - 5.432
     - 4.5 max
   * - space points, out
     - hold at ff
     - 0.017
     - -0.258
     - -0.398
     - -0.118
     - 0 min

The link's outside share is the wire and the receiver's path from
``lnk_in_valid`` to the enables of its skid entries, which the receiver's
own input budget of 4.5 ns allows up to 7.6 ns; the two budgets of one link
did not add up. The events reach the status counters' clock gates in the
band's west end, 2.2 mm from ``u_part3``. Both maxima were raised to the
measured share and a margin (7.0 and 6.0 ns, commit 367b908). The partition
keeps at least 4.5 ns of the period for these registered outputs, and its
sign-off passed with them.

The space points' hold share is open. The top's merger captures them
0.4 ns later than the partitions' mean at ff, because the top's sinks end
late against the partitions after routing (``runs/flat_timing_final.rst``).
A minimum below 0 would ask the partition for more hold delay on ``sp_*``
than its ECO round gave it, and flat hold on these paths passes
(+0.055 ns), so the row stays in ``signoff/pending`` until the top's tree
is balanced on extracted parasitics.

Run again on the recorded sign-off runs of commit 367b908, with those
maxima: every group is within its budget in all four placements except the
space points' hold share (-0.398 ns at ff in ``u_part2``), which stays in
``signoff/pending``.

The top's flow held to the input budgets
----------------------------------------

Run: the top of commit a6e5e7a again from its placement, in a scratch copy
at four threads, with ``constraints/brockville_scp/flow.sdc`` holding each
partition input of the groups that broke their budgets (hits, ``rst_n``,
``scan_in``) to them: a maximum delay to the pin of the partition's mean
register latency plus the budget, with the setup uncertainty and the pin's
own setup in the partition's timing model added back, per edge, because
the timer takes both off the limit. The clock-tree stage's repair reads
the file, so the tree was built again; it came out as the release's tree
(2 cells of branch padding, 1,896 leaf cells). Sign-off's extraction
(``--only parasitics,slack,antenna`` on that database) and ``make
check-budgets`` on it followed. Flat timing, the full sign-off and the rest
of the chain were not run on it.

Cause. The top's own timing sees a partition's input through the
partition's model, from the partition's clock pin, and the hits to the
upper row had 1.3 ns of slack there while their share outside the partition
was over the budget: a ``buf_8`` and three ``buf_4`` repeaters took 1.66 ns
over the 1.18 mm from the south pins (``wire4342``, ``place15250``,
``place15249``, ``macro_pin_buffer_299`` into ``u_part2/hit_b_data[5]``).
Nothing in the flow repaired them.

Global route read -0.79 ns (TNS -25.4 ns) on the new limits before its
repair and 0.00 ns after it. Sign-off's slack on that database was
+0.207 ns for setup and +0.077 ns for hold, with no antenna net.

.. list-table::
   :header-rows: 1

   * - share, worst of the four placements
     - budget
     - release (41a9f33)
     - with the limits in the flow
   * - hits, setup at ss
     - 7.1 ns
     - 7.243 ns
     - 7.046 ns
   * - reset, setup at ss
     - 4.0 ns
     - 4.096 ns
     - 3.535 ns
   * - scan inputs, setup at ss
     - 8.0 ns
     - 8.408 ns
     - 7.882 ns
   * - scan outputs, setup at ss
     - 8.0 ns
     - 8.209 ns
     - 8.282 ns
   * - space points' outputs, hold at ff
     - 0 ns
     - -0.155 ns
     - -0.146 ns

Every input group now keeps to its budget. The two output groups do not,
because the limits cover inputs only: the scan outputs need the same limit
from each partition's output pin to the west pins, and the space points'
hold needs a minimum delay after the pin. The limits are committed after
release 1.0, so that the next run of the top takes them; the release's
databases were built without them.

Limits on the output side, and the full chain
---------------------------------------------

Runs: the top from synthesis to GDS at six threads with the limits of
commit dacb57d, then ``signoff run --record`` at both levels (the
partition's first, with four jobs, the top's after it with twelve), then
``make flat-timing`` and ``make check-budgets`` at four sessions each.

Two more limits came into ``constraints/brockville_scp/flow.sdc``. The
routed top of the scratch run above took 3.34 ns from ``u_part2``'s
``scan_out[1]`` pin to the west pins (a ``buf_4`` at the pin, three more
``buf_4``, a ``clkbuf_16``, a ``buf_16`` and a ``buf_12``), where the
budget leaves 3.0 ns, because the port's own check had 1.95 ns of slack.
A maximum delay through each partition's scan outputs, without clock
latency, of the model's clock-to-output arc (with the 5% derate) plus the
budget now holds them. The space points' hold share is the least delay
from the pin to the merger's skid registers less the lag of their clock
behind the partition's reference register, so a minimum delay through each
``sp_*`` pin adds the model's fastest arc less the partition's early mean
latency at ff from its pin (``scp_partition_fast.clock_latency``,
1.078 ns, new in the partition's views) and the hold uncertainty. On that
scratch database, read with the new file, the two limits gave -0.36 ns on
the scan output and -0.03 ns on the space points, near the shares.

The first start stopped in the flow check after placement::

  [WARNING STA-0363] pin 'u_part0_4/hit_a_*' not found.
  [ERROR FLW-0960] flow checks failed: constraints

``get_cells u_part*`` also took the floorplan's tie cells, which are named
after their loads. The limits now take the instances whose master is
``scp_partition`` (commit 8178a7d). The placement was kept, since at
synthesis, where the flow writes the SDC that the floorplan and placement
read, those cells do not exist yet.

Both levels signed off (top +0.253 ns setup, +0.085 ns hold). Every share
was within its budget but one:

.. list-table::
   :header-rows: 1

   * - share, worst of the four placements
     - budget
     - release (41a9f33)
     - dacb57d
   * - hits, setup at ss
     - 7.1 ns
     - 7.243 ns
     - 7.108 ns (``u_part2``)
   * - reset, setup at ss
     - 4.0 ns
     - 4.096 ns
     - 3.834 ns
   * - scan inputs, setup at ss
     - 8.0 ns
     - 8.408 ns
     - 7.797 ns
   * - scan outputs, setup at ss
     - 8.0 ns
     - 8.209 ns
     - 6.989 ns
   * - space points' outputs, hold at ff
     - 0 ns
     - -0.155 ns
     - +0.078 ns

The hits missed because the input limits counted from the latency that the
H-tree balances with, 3.251 ns, which the partition's own session measures
behind the ``clkbuf_8`` that its flow SDC puts on the clock port (0.191 ns
at ss). At the top that port is driven by the H-tree's row buffer, whose
delay is already in the tap's arrival. The limits now read the late mean at
ss from the pin, 3.061 ns (``scp_partition_slow.clock_latency``, commit
12150e8). The H-tree keeps its input, so the tree and its balance do not
move.

The same report listed a problem in every run since the check was written:
``events and module in has no measured port``. That group holds only
``module_id``, which the top ties, so it can never have a share.
``scripts/check_budgets.py`` now lists such a group as not measured when
every one of its ports is held constant, and still fails a group with no
measured port for any other reason. Run again on the figures of this run
(``--figures-from``), it failed on the two hits rows alone, so the over-budget
input still fails it.

Run again with the limits counted from the pin
----------------------------------------------

Runs: the top from synthesis to GDS on commit 12150e8 (six threads), then
``signoff run --record`` of the partition (four jobs) and, after it had
finished, of the top (twelve jobs), both on commit 1ab3879, whose build
inputs are those of 12150e8. Then ``make flat-timing``, ``make
check-budgets``, ``make check-targets``, both scan shifts, the four-state
check and ``make htree-rebuild``.

Global route repaired 224 setup endpoints on the tighter input limits and
ended at 0.00 ns; detailed route left no antenna net. Both levels ended
SIGNOFF PASS (top setup +0.243 ns, hold +0.082 ns, cell area 300,530 um2).
``make check-budgets`` passed::

  hits                         in   func   setup     6.321    6.968    6.961    6.328      7.1    0.132  ok
  scan                         in   func   setup     5.879    6.467    7.657    7.241        8    0.343  ok
  scan                         out  func   setup     5.922    5.976    7.032    6.962        8    0.968  ok
  space points                 out  func   hold      0.309    0.202    0.085    0.149        0    0.085  ok
  Every measured share is within its budget, and the table agrees.
  PORT BUDGETS PASS

.. list-table::
   :header-rows: 1

   * - share, worst of the four placements
     - budget
     - release (41a9f33)
     - dacb57d
     - 1ab3879
   * - hits, setup at ss
     - 7.1 ns
     - 7.243 ns
     - 7.108 ns
     - 6.968 ns
   * - reset, setup at ss
     - 4.0 ns
     - 4.096 ns
     - 3.834 ns
     - 3.253 ns
   * - scan inputs, setup at ss
     - 8.0 ns
     - 8.408 ns
     - 7.797 ns
     - 7.657 ns
   * - scan outputs, setup at ss
     - 8.0 ns
     - 8.209 ns
     - 6.989 ns
     - 7.032 ns
   * - space points' outputs, hold at ff
     - 0 ns
     - -0.155 ns
     - +0.078 ns
     - +0.085 ns

The tightest margins left are the link outputs (6.820 ns against 7.0) and
the link ready input (2.884 ns against 3.0), which no limit holds. Flat
timing fails on insertion alone (6.629 ns against 6.0 ns); skew rose from
0.583 to 0.652 ns against 0.7, and setup +0.127 ns and hold +0.082 ns hold
over both levels. Hold cells at the top rose from 71 to 131 (0.43% of the
cell area); where they stand was not traced. The row ``partition_budgets``
left ``signoff/pending``.

Worst paths of the sign-off runs of 1ab3879, func mode:

.. list-table::
   :header-rows: 1

   * - level and check
     - slack
     - path
   * - top, setup at ss
     - +0.243 ns
     - ``u_tables.g_table[2].u_sram.u_macro/dout1[10]`` to ``u_bridge.rdata[10]``
   * - top, hold at ff
     - +0.082 ns
     - ``u_transform.x_sum4[32]`` to ``u_merger.point_segment[4]`` (SCD)
   * - partition, setup at ss
     - +0.127 ns
     - ``u_front_a.u_splitter.out_valid`` to ``u_window/g_side[0].unmatched_reg``
   * - partition, hold at ff
     - +0.076 ns (+0.061 ns over every mode)
     - ``lnk_in_data[8]`` to ``u_link_rx.skid[1][8]``

``make congestion-top`` on the tree of this run: 0 overflow on every layer,
13.59% of the routing resources used (met2 the fullest at 18.09%); the map
is ``runs/top_congestion.png``.
