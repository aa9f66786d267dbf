Top clock tree, long wires and the ECO stage
============================================

Runs: copies of the top's placed database of commit 871f81d (same hash,
``0774ff08``, as the placement that the flow rebuilt for this record) taken
through the flow's ``cts`` stage alone at four threads in scratch folders
outside ``build``, one change at a time; then global and detailed route of one
of them; then the top's flow in ``build/brockville_scp`` at six threads from
its floorplan (``flow/brockville_scp/config.mk`` had changed) to GDS, the new
ECO round on it, and full sign-off. The figures of the tree stage are at ss
with placement parasitics, from ``htree_repaired.rpt`` and from a script that
reads every clock net's pins (clock pins over the SDC's 0.75 ns, register
clock pins over 0.18 ns, the proxy at ss for sign-off's 150 ps at tt, and
clock nets with a load over 150 um from their driver).

What sign-off of 367b908 showed
-------------------------------

* ``electrical``: 33 of the 41 pins over 0.75 ns at ss hang on one net,
  ``clknet_1_1_0_clk_core``. The tool builds the clock gates' and SRAMs'
  clock pins a tree of their own ("macro" sinks), and without
  ``-macro_clustering_max_diameter`` it grouped four of them across up to
  1,811 um (``CTS-0029 ... maximum cluster diameter of 1811.5 um``). The other
  8 pins are the event outputs of ``u_part0`` and ``u_part1``
  (``evt_point``, ``evt_unpaired``), each driving 1,100 um of wire to the
  event counters, at 0.78 to 0.84 ns.
* ``clocks``: the 90 register pins over 150 ps at tt sit on leaves whose
  buffer stands up to 1,430 um from its registers. The tool's
  obstruction-aware placement moves a buffer whose place falls on an SRAM
  to the 140 um channel between the queue's halves, and the bank gates each
  drive 64 registers spread over 1,500 x 1,000 um of SRAM rows. The strips
  beside the SRAMs were nearly empty (6% and 2% of their area in cells), so
  room was not the cause.
* ``antenna``: every one of the 30 nets already had 1 to 22 diodes, and the
  router's repair adds none to such a net (``GRT-0243 Unable to repair
  antennas on net with diodes``). 22 of them end in a partition or SRAM
  input, whose LEF gate area is 0.06 um2, after a single run of 500 to
  950 um; the other 8 are runs of 870 to 1,000 um in the band into gates of
  0.126 to 0.25 um2.

Tree trials
-----------

.. list-table::
   :header-rows: 1

   * - trial
     - change (each row keeps the ones above unless said)
     - clock gates
     - top sinks before balance (ns)
     - insertion (ns)
     - clock pins over 0.75 ns
     - register pins over 0.18 ns (worst)
     - far nets
   * - m1
     - macro clusters of 4 within 50 um
     - 49
     - 4.45 to 7.21
     - 7.93
     - 0
     - 106 (0.64)
     - 191
   * - m2
     - m1 and ``-no_obstruction_aware``
     - 49
     - 4.52 to 6.83
     - 7.20
     - 0
     - 28 (0.68)
     - 132
   * - m3
     - m1 and clock gates split, 8 registers within 100 um
     - 354
     - 5.05 to 6.34
     - 7.00
     - 0
     - 177 (0.27)
     - 108
   * - m5
     - m3 and ``-no_obstruction_aware``
     - 354
     - 5.10 to 6.35
     - 7.00
     - 0
     - 156 (0.27)
     - 97
   * - m4
     - m5 with 6 registers within 80 um
     - 475
     - 5.09 to 6.47
     - 7.00
     - 0
     - 6 (0.26)
     - 95
   * - m6
     - m4, split copies at their group's centre
     - 475
     - 5.16 to 6.58
     - 7.03
     - 0
     - 1 (0.27)
     - 86
   * - m7
     - m6, and nets into clock gates split over 0.5 ns
     - 475
     - 5.18 to 6.48
     - 7.03
     - 0 (worst 0.62)
     - 2 (0.27)
     - 87

The baseline tree of 367b908 had its latest top sink at 7.35 ns before
balance and 7.93 ns of insertion at this stage. m7's settings are the
script's: ``-macro_clustering_size 4 -macro_clustering_max_diameter 50
-no_obstruction_aware`` in ``CTS_ARGS``, the clock gates split by
``flow/cts/scp_partition_gate_split.tcl`` (``SCP_GATE_GROUP_SIZE`` 6,
``SCP_GATE_GROUP_EXTENT`` 80, ``SCP_GATE_DIRECT_SINKS`` 6, in
``flow/cts/brockville_scp.mk``), and ``clock_split_slow_nets 0.18 8
clock_split centre 0.5``. The partition's own trials of the gate split
(``runs/partition_clock_tree_split.rst``) lost setup; at the top the tree
stage ended with setup and hold WNS 0.00.

Balance against the taps
------------------------

Flat timing of 367b908 put the taps at 3.91 ns extracted against 4.41 ns
estimated, while the top's latest sink matched its estimate (7.76 against
7.75 ns): the clock's estimate uses met3's RC, and the trunk and H-tree are
routed with double width and spacing on met3 to met5. The same database,
estimated with each layer's RC for clock wires:

.. list-table::
   :header-rows: 1

   * - clock wire RC
     - taps (ns)
     - top root (ns)
   * - met3 (the platform's)
     - 4.411
     - 2.589
   * - met4
     - 4.025
     - 2.220
   * - met5
     - 4.044
     - 2.235
   * - extracted (flat timing)
     - 3.91
     -

A first correction moved both the taps and the top's sinks by their
branch's change (m8): the two moved by 0.385 and 0.370 ns and the gap at the
split did not change, against the flat run, where only the taps came
early. The script now moves only the taps, by the met4 estimate less the
met3 one (``htree_wire_correction`` in ``flow/report/htree_report.tcl``,
-0.380 ns at ss, -0.155 ns at ff), in the balance and in the report, and
says so in the report. The branch pad then moved from the top's branch to
the taps' (one cell less on the top's side).

Long wires
----------

``flow/route/macro_pin_buffers.tcl`` puts a ``buf_4`` beside every partition
and SRAM pin whose net reaches over 100 um away, before the top's first
global route: 653 inputs and 28 outputs. A first trial also cut every wire
to 400 um (``repair_design -max_wire_length 400``): 1,835 more repeaters,
and the port path from ``rd_ready`` (east edge, y 2,655 um) to
``u_queue.level`` (x 720 um) crossed four of them and ended at -0.27 ns
after repair at global route. At 1,000 um, as before, repair at global
route ended at WNS 0.00 with 1,221 diodes and no antenna net over the
margin.

Detailed route of that trial (m7, four threads) left 12 nets over the
antenna ratio, none into a macro: 6 runs in the band into ``or2`` inputs
(gate area 0.126 um2), the event nets from the far partitions to the event
counters, each with diodes (9,839 to 11,668 against 5,756 to 7,668 on met3),
and 6 without a diode, up to 3.6 times over 400 on met1 and met2. The top's
first full route on these scripts left 13 such nets (6 with diodes).

An ECO round on the routed top (``flow/eco/eco.tcl``, on sign-off's
parasitics) gave each violating pin of a net with diodes a ``buf_8``. Its
incremental route stopped with ``DRT-1231`` (no access point on a counter
flop's reset pin beside a new buffer); destroying that net's wire and routing
again made the router rework 9,934 nets and end, after 64 iterations, with
127 violations (spacing of the double-width trunk on met3, and shorts in the
band). The round keeps the retry, but the top does not take the round into
its chain. Instead:

* ``far_load_buffers`` (``flow/route/macro_pin_buffers.tcl``) puts a
  ``buf_8`` (0.7425 um2) beside every gate under 0.25 um2 whose driver
  stands over 700 um away, after the repeaters of global route and ahead of
  the timing repair. On all 302 such loads the repair ended at -0.12 ns;
  leaving the 15 with under 1.0 ns of setup slack alone, it ended at 0.00
  (287 buffers, m7).
* The flow's detailed route repairs antennas in three rounds
  (``MAX_REPAIR_ANTENNAS_ITER_DRT``), for nets that have no diode yet.

Clock nets after routing
------------------------

Sign-off's extraction of that first full route (ss) put 6 clock pins over
0.75 ns, all on one net of the tool's third level: from the gap below the
queue (628, 2,629 um) to split copies at the top edge, 930 um up and around
bank 0's SRAMs, 0.98 ns at the far copy where the placement estimate had
read 0.62 ns. ``repair_clock_nets`` had used its own limit of 3,160 um. The
script now repeats it after the leaf split with ``-max_wire_length 850``
(above the trunk's and H-tree's own segments of at most 690 um, because the
repair stops with ``RSZ-3006`` on a ``dont_touch`` net instead of passing
it): one long wire found, worst clock pin at the tree stage 0.51 ns.

The trials after the first full route, on copies of the placed top (the
first four on the placement of 871f81d, the last three on the placement that
followed the partition's new views), with the same measures:

.. list-table::
   :header-rows: 1

   * - trial
     - change against m7
     - top sinks before balance (ns)
     - insertion (ns)
     - worst clock pin (ns)
     - register pins over 0.18 ns (worst)
   * - c850
     - ``repair_clock_nets -max_wire_length 850`` after the split
     - 5.18 to 6.48
     - 6.66
     - 0.51
     - 2 (0.27)
   * - c850b
     - c850, split buffers moved to their group's centre
     - 5.22 to 6.99
     - 7.57
     - 0.46
     - 2 (0.25)
   * - c850c
     - c850, a third round of the split
     - 5.18 to 6.84
     - 7.57
     - 0.53
     - 2 (0.32, SRAM clock pins)
   * - c850d
     - c850, a third round in groups of one
     - 5.18 to 6.89
     - 7.48
     - 0.55
     - 4 (0.31)
   * - main
     - c850 on the new placement
     - 5.14 to 6.52
     - 6.84
     - 0.44
     - 4 (0.20)
   * - c850e
     - main, and a clock buffer beside each register still over 0.18 ns
     - 5.14 to 6.52
     - 6.84
     - 0.44
     - 0 (0.18)
   * - c850h
     - c850e, and clock buffers on or across a macro moved to their loads'
       side, before and after the split
     - 5.14 to 6.73
     - 7.05
     - 0.49
     - 0 (0.17)

Two registers stayed at 0.27 ns at ss on a leaf whose buffer stood 336 and
624 um from them. Further rounds of the split were tried and dropped: a
third round in groups of eight, or of one, moved the top's latest sink
before balance from 6.48 to 6.84 and 6.89 ns, and the branch balance then
padded both branches (insertion 7.57 and 7.48 ns); moving split buffers to
their group's centre did the same (6.99 ns). The script instead gives each
register still over 0.18 ns a ``clkbuf_4`` of its own ahead of the balance
(``leaf_fix_*``): on the final placement 2 registers, 0 left over 0.18 ns,
and the same latest sink and insertion as without it.

Partition outputs
-----------------

Sign-off of the first full route read the event outputs of ``u_part0`` and
``u_part1`` at 0.77 to 0.83 ns at ss with a load 57 to 70 um away. The
partition's timing model gives ``evt_point`` a pin capacitance of 0.0916 pF:
its output buffer (``buf_2``) stood 218 um from the port (up to 358 um for
other outputs) and drove that wire. The partition's ECO round now puts a
``buf_4`` beside every output port whose driver stands over 50 um away: 50
ports, routed clean, setup +0.127 ns and hold +0.072 ns after the round. The
partition's views changed, so the top was synthesized and placed again.

First full route on the new placement
-------------------------------------

With the leaf fix (c850e) and macro pin buffers on every far pin, global
route repaired to WNS -0.16 ns (``u_queue.level[10]`` from ``rd_ready``),
detailed routing left 2 antenna nets, and sign-off without record (output in
a folder of its own) read: clocks pass (the pending row no longer needed),
electrical 3 pins at ss on one net whose buffer stood across bank 0's SRAM
from its loads (0.94 ns), antenna 2 nets, setup -0.186 ns on three
endpoints into a table SRAM's address (a ``buf_4`` beside the pin took
0.45 ns). The ECO round on it stopped with ``DRT-1231`` as before. The move
of clock buffers across macros (run twice, c850h) and the slack gate of
1.0 ns on macro pin buffers (14 pins left alone) followed.

Final run (commit 3026a2f)
--------------------------

The top's flow from its clock tree to GDS at six threads on the placement
that the partition's new views gave, then ``signoff run
signoff/brockville_scp.toml --record`` (``runs/signoff.csv``); the partition
was recorded again on the same commit.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree (``htree_repaired.rpt``, placement parasitics)
     - 49 clock gates split into 471; 7 clock buffers moved to their loads'
       side of an SRAM; 2 registers given a buffer of their own; top sinks
       5.14 to 6.73 ns before balance; insertion 7.05 ns, skew 0.47 ns;
       worst clock pin 0.49 ns, no register pin over 0.18 ns at ss
   * - global route after the tree
     - 0 overflow (``runs/top_congestion.png``)
   * - global route and repair
     - 631 inputs and 164 outputs of macros buffered, 14 pins left alone;
       301 far small gates buffered, 7 left alone; WNS 0.00, 3 antenna nets
       over the margin
   * - detailed route, three antenna rounds
     - 0 violations; 11, then 2 antenna nets
   * - sign-off, top
     - SIGNOFF OPEN, 28 passed: setup -0.058 ns on 1 of 6,778 endpoints
       (``u_merger.point_valid`` to ``u_tables.g_table[0]`` ``addr0[3]``),
       hold +0.059 ns, clock slew at tt 115 ps at worst (0 of 2,666 pins
       over 150 ps), slew at ss 0.51 ns at worst (0 pins over), antenna 2
       nets, DRC, LVS, IR, macros, levels and the rest pass; 152.9 mW
   * - sign-off, partition
     - SIGNOFF PASS, 28 passed; setup +0.127 ns, hold +0.061 ns, 12.08 mW
   * - H-tree rebuild at six threads
     - 133 figures compared, 0 differ
   * - scan shift, gate level
     - partition 2 of 2 chains, top 11 of 11
   * - four-state reset simulation
     - 0 of 48 samples unknown

The failing path runs through net12473, one of the two antenna nets: a
945 um run from ``place12474`` (``buf_12``) to ``_10676_`` (``or2_2``) with
34 diodes on it. The gates on both antenna nets
had under 1.0 ns of slack, so ``far_load_buffers`` left them alone. A
repeater halfway along each such run, in place of a buffer beside the gate,
would halve the wire into the gate and leave fewer diodes on the path; it
was not run.

Flat timing and the own checks (commit 3026a2f)
-----------------------------------------------

``make flat-timing``, ``make check-budgets`` and ``make check-targets`` on
the sign-off runs above, and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - 3026a2f
     - 367b908
     - target
   * - flat setup at ss
     - -0.058 ns (the top's table-address endpoint)
     - +0.129 ns
     - 0 or better
   * - flat hold at ff
     - +0.059 ns
     - +0.055 ns
     - 0 or better
   * - links, hold at ff
     - +1.008 ns at worst
     - +0.907 ns
     - 0 or better
   * - port groups, hold at ff
     - +0.259 ns at worst (``u_part2`` space points)
     - +0.055 ns
     - 0 or better
   * - insertion at ss
     - 6.88 ns (``u_part1``)
     - 7.76 ns
     - 6.0 ns
   * - skew across both levels at ss
     - 0.725 ns (the top's earliest sink at 6.15 ns)
     - 0.949 ns
     - 0.7 ns
   * - taps at ss, spread
     - 3.504 to 3.509 ns, 0.005 ns
     - 3.91 ns, 0.004 ns
     - 0.1 ns
   * - hold buffers, top and partition
     - 0.20% (56 cells) and 1.04% (416)
     - 0.61% and 1.04%
     - under 8%
   * - IR drop of both levels added
     - VDD 0.292%, VSS 0.306%
     - 0.276%, 0.281%
     - 3% per rail
   * - partition utilization, channels
     - 51.6%; 79.6 and 81.6 um
     - same
     - 50% (+/- 3); 100 um
   * - budgets, setup shares at ss
     - hits 7.306 ns (7.1), reset 4.304 ns (4.0), scan 8.250 ns (8.0)
     - within
     -
   * - budgets, space points' hold share at ff
     - -0.085 ns
     - -0.398 ns
     - 0

The taps, estimated with met4's wire RC at the tree stage (3.525 ns), came
within 0.02 ns of extraction (3.508 ns); the top's earliest sink came at
6.15 ns against 6.60 ns estimated, so skew misses by 0.025 ns where the
report read 0.47 ns. On the tree of 367b908 the top's latest sink had
matched its estimate; with the split clock gates driving their registers
directly, the estimate of the top's tree is about 0.45 ns slow. The budget
misses on hits, reset and scan come from the buffers beside the partitions'
input pins and from the new tree; flat timing meets each of those paths by
0.27 ns or more. The budgets were not changed.

``make handoff`` wrote 45 files and ``MANIFEST.txt`` from these runs
(partition PASS, top OPEN) at commit 3026a2f, with the records of this
section not yet committed.

Trial after the records: a repeater halfway on critical far loads
----------------------------------------------------------------

A scratch copy of ``far_load_buffers`` put the buffer halfway between driver
and gate for the loads with under 1.0 ns of slack (7 loads), in place of
leaving them alone, and ran the top's global route and detailed route of
commit 3026a2f at eight threads from the final ``4_cts`` database. Detailed
routing with its three antenna rounds left 0 antenna nets (2 in the final
run), but the repair at global route ended at WNS -0.14 ns
(``u_queue.level[10]`` from ``rd_ready``, against 0.00 in the final run).
Sign-off was not run on it, so its setup after extraction is not known; the
change is not in the flow.

Midpoint repeaters and a wider setup margin at global route (commit 2d475a3)
---------------------------------------------------------------------------

Sign-off's slack check on the scratch trial above (its database, with
``-D variant`` pointing at it, ``--only parasitics,slack,antenna``) found 0
antenna nets, and setup at -0.023 ns on ``addr0[4]`` of ``g_table[0]`` from
``u_merger.point_valid``, 3 endpoints in all. The rd_ready path that global
route had read at -0.14 ns met after extraction. The address path still
carried an ``or4_1`` at 1.33 ns and an ``a2111o_4`` at 1.28 ns that the
repair had not touched, because global route saw 0.15 ns or more of slack
on it, and sign-off read it 0.21 ns worse than that (-0.058 ns at 3026a2f).

The flow now puts the repeater halfway along the run for far loads on
critical paths, and the timing repair at global route on the top takes a
setup margin of 0.3 ns (``TOP_SETUP_SLACK_MARGIN``, 0.15 ns on the
partition). The top was routed again from the clock tree of 3026a2f, which
did not change. Global route ended with 0 overflow and the repair left
-0.12 ns (TNS -2.35 ns) on ``rd_ready`` to ``u_queue.level``.

.. list-table::
   :header-rows: 1

   * - figure
     - 3026a2f
     - 2d475a3
   * - antenna nets after detailed route (sign-off)
     - 2
     - 1 (``net12489`` into ``_10383_/A``, 7,223 against 5,756 on met3)
   * - worst setup at ss (sign-off)
     - -0.058 ns, ``point_valid`` to ``addr0[3]``
     - -0.015 ns, ``rd_ready`` to ``u_queue.level[7]``
   * - worst hold at ff (sign-off)
     - +0.093 ns
     - +0.085 ns
   * - table-address path from ``point_valid``
     - -0.058 ns
     - met

The remaining setup path runs from the readout's ready port through the
level counter's adder (``level <= level + write_valid - pop``) with an
``or4_4`` of 1.02 ns::

  12.578  input external delay
  13.701  v place14509/X (buf_16)
  14.103  v far_load_buffer_18317870/X (buf_16)
  15.675  v _09278_/X (or4_4)
  17.113  v u_queue.level[7]$_DFF_PN0_/D
  17.098  data required time

Choosing between two sums of registered values with ``pop`` would take
``rd_ready`` off the adder. That RTL change was not made in this run. The new
antenna net was not traced. Flat timing, the budgets and the targets were
not run again on this commit.

Flat timing and the own checks on 2d475a3: ``make flat-timing`` reads setup
-0.256 ns at ss on the same ``rd_ready`` path, 0.24 ns worse than the top's
sign-off, because flat timing counts the port's input delay from another
reference register. Hold is +0.085 ns, every link and port group meets,
insertion is 6.88 ns and skew 0.741 ns (the top's earliest sink at 6.14 ns).
``make check-budgets``: hits 7.306 ns against 7.1, reset 4.260 against 4.0,
scan 8.237 against 8.0, space points' hold -0.080 ns against 0.
``make check-targets``: hold buffers 0.20% (top) and 1.04% (partition), IR
0.292% and 0.306%, insertion and skew fail. The H-tree rebuild, scan shift,
four-state check and hand-off were not run again on this commit.
