Brockville-SCP specification
============================

Brockville-SCP turns the strip hits of four stereo strip modules into global
space points for a forward-tracker readout chip. Each module has its own
copy of the hardened partition ``scp_partition``, which clusters the hits of
both sensor sides, splits wide clusters, pairs sub-clusters across the sides
and refits the crossing point. The top level ``brockville_scp`` merges the
four partitions' space points, applies each sensor segment's transform from
three 256x32 SRAMs and queues the results, 1,024 deep, in four 512x32 SRAMs
for a 64-bit readout port. Control and status use an AHB-Lite port on the
40 MHz fabric clock; everything else runs on the 80 MHz core clock. The
process is sky130 with the sky130hd cells and the kit's
``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros.

The ports, formats, arithmetic and the outcome wherever requests meet are
defined in the interface document. This document gives the pipeline, its
timing, the clocking, resets and modes, the floorplan and the derivation of
sizes and margins.

Pipeline and timing
-------------------

Edge 0 is the rising edge of ``clk_core`` that samples a hit into the
partition's input register. Every figure below is an edge number relative to
it, and the reference model follows these rules cycle by cycle.

Side front end
~~~~~~~~~~~~~~

Each side has an input register, a cluster assembler and a splitter. A hit
sampled at edge t is added to its cluster at edge t+1. The assembler decides
in the cycle after that whether the next sample extends the cluster, so a
cluster whose last strip was sampled at edge t is closed at edge t+2.

The splitter delivers one record a cycle into its output register, in the
order the records were closed. A record holds at most one sub-cluster and an
end-of-event flag with its event tag. The end-of-event flag travels with the
final sub-cluster of its event, or alone in a record of its own when a
``last`` arrives with ``valid`` low (closed at edge t+2 for a ``last`` sampled
at edge t).

* An unsplit cluster is ready at its closing edge c = t_last + 2.
* A split cluster with its first hit sampled at edge t0 is known to be split
  in the cycle in which its strip W+T (counting from 0) is in the input
  register and extends it, so the decision is registered at edge
  t0 + W + T + 1. Its sub-cluster j of full width is ready at edge
  max(t0 + (j+1)W + 1, t0 + W + T + 1); a shorter final sub-cluster is ready
  at the cluster's closing edge.
* A record is loaded into the output register at edge
  max(ready + 1, previous record's edge + 1).

The splitter's queue holds up to four records, and with at most one hit a
cycle it cannot overflow. For an unsplit cluster the sub-cluster is in the
output register at edge t_last + 3. A split cluster's earlier sub-clusters
wait for the decision, which costs them at most T cycles against an unsplit
cluster of the same hits. For example, with W = 1 and T = 2 and four strips
sampled at edges 0 to 3, strip 3 shows the cluster to be wider than W + T at
edge 4, so sub-cluster 0 is ready at edge 4 and in the output register at
edge 5. A one-strip cluster sampled at edge 0 would have been there at edge 3,
so the wait is T = 2 cycles.

Window and queues
~~~~~~~~~~~~~~~~~

The record in a side's output register at edge o is that side's newcomer in
the cycle from o to o+1, and its end-of-event flag updates the side's done tag
and done number at edge o+1. Pairing, eviction and flushing are decided in that cycle and take
effect at edge o+1. An entry is freed at the edge after the first cycle in
which its own event is finished, and one that pairs in that cycle is not
counted as unpaired. The window's reference stream is set at the edge of the first
end-of-event flag after a core reset.

Each entry keeps its sub-cluster's event number (8 bits), first and last
strip, Q, S and the charge spread kQ. The interface's charge-fraction test,
each Q(16 - k) at most the other's Q(16 + k), is the same as
``16 |Qa - Qb| <= kQa + kQb``, so the window forms it from the charge difference
that its compare matrix needs anyway and keeps kQ (15 bits) in place of both
scaled charges.

A pair formed at edge e enters the refit at edge e when the pair queue is
empty, and otherwise joins the queue, whose head enters the refit at each
edge. The refit takes five cycles, and its result is written into the output
queue at edge e+6, from which ``sp_valid`` shows it when the queue was empty.

Link
~~~~

The link transmit register is loaded in parallel with the splitter's output
register: a copy whose record reaches the output register at edge o goes to
``lnk_out`` at edge o as a head record when the transmit queue is empty, no
tail is waiting and the link register is free (empty, or its record is taken
at that edge). The tail follows at the next free edge. Side a's copy goes
first when both sides bring one. Anything else is queued at edge o, or dropped
if the queue is full. An end-of-edge record becomes pending at edge o+1 and is
sent at the first free edge with no copy queued or half sent.

The receiver holds up to two records in a skid register and drives
``lnk_in_ready`` high exactly while the skid holds fewer than two. Behind the
skid, an assembly stage holds one record: it takes a copy's head, then its
tail, computes the charge spread kQ with the receiver's own k, and turns the
record's event count into the window's event number. The skid's oldest record
moves into the stage at an edge where the window has its reference stream and
the stage is empty, waits for that tail, or is emptied at that edge. A complete copy in the stage at
edge e is its side's newcomer in the cycle from e to e+1 unless that side has
a local record with a sub-cluster in its output register, and leaves at e+1 if
it was the newcomer. An end-of-edge record in the stage at edge e updates the
neighbor side's done tag and done number and leaves at edge e+1.

The space-point port into the top works the same way: a 2-entry skid with
``sp_ready`` high while it holds fewer than two points.

Top
~~~

A point shown on ``sp_valid`` at edge r is taken into the top's skid at r+1,
chosen by the merger at r+2 (the three table SRAMs capture its segment at the
same edge), its table words are captured at r+3, the transform takes r+4 and
r+5, and the point is written into the queue at r+6. An empty queue writes
through to the read-ahead, so ``rd_valid`` shows the point from edge r+6.

The read-ahead is a head register, which drives ``rd_data``, and a ring of
three spare slots that holds up to two points. The head's clock gate opens
whenever a point could be loaded, and the head takes the new point through a
mux only when it is actually loaded, so ``rd_ready`` reaches its data pins and
never a gate's enable. We keep it off the enables because a gate's enable is
checked at the gate's own clock pin, which the tree reaches earlier than the
registers behind it. The spare slot at the write pointer is always free, so it
takes every arrival, and the push only decides whether the point counts. That
keeps ``rd_ready`` off the 192 spare registers, whose enable pins would take
0.88 ns of setup at ss. ``rd_ready`` arrives 6.25 ns into the cycle, so the
head's load, the spares' push and the level counter's next value are each
formed from registers for both outcomes, and the pop (``rd_valid`` and
``rd_ready``) only selects between them. The read issue and the read
pointer's advance go one step further: their values for a ready cycle are
formed with ``rd_valid`` beforehand, so ``rd_ready`` itself drives the last
select, ahead of the read pointer's 11 registers.

Latency budget
--------------

The requirement is 22 cycles at most, without contention, from the later hit
of a pair to its stored point. We count from the edge that samples the later
hit to the edge that writes the point, from which ``rd_valid`` shows it.

.. list-table::
   :header-rows: 1

   * - span (edges)
     - local pair
     - pair completed by a neighbor's copy
   * - accumulate and close
     - 2
     - 2 (in the sender)
   * - split, plus the wait of a split cluster's early sub-clusters
     - 1 + T
     - 1 + T
   * - link: head, tail and assembly stage
     - 0
     - 3
   * - window
     - 1
     - 1
   * - refit
     - 5
     - 5
   * - output queue
     - 1
     - 1
   * - top: skid, merger with table address, table read, transform 2, write
     - 6
     - 6
   * - total with T = 2
     - 18
     - 21

A copy takes two link records because it needs 44 bits (first strip 3, width
5, charge sum 11, weighted offset sum 14, side 1, tag 2, event count 8). The
tail costs the neighbor case one of the two spare cycles, and leaves one.

Clocks, resets and modes
------------------------

``clk_core`` (80 MHz, 12.5 ns) enters at the southwest corner and clocks the
partitions, the merger, transform, point queue, the core half of the
configuration bridge and the status counters. ``clk_fabric`` (40 MHz, 25 ns)
clocks only the AHB-Lite slave, the fabric half of the bridge and the
counters' synchronizers and read register, at the west end of the top band.
The two clocks are asynchronous. Every crossing is one of three kinds: a
two-flop synchronizer on a level signal (the bridge's request and
acknowledge, the core reset state seen by the fabric), a Gray-coded counter
bit with a two-flop synchronizer, or data held steady by the handshake
(bridge address, write data and read data). The data paths carry a ``set_max_delay`` of one core period.

Resets
~~~~~~

Both resets are asynchronous and active low. Each is asserted at once and
released through a two-flop synchronizer in its own domain. The core reset is
synchronized once at the top and drives every partition's ``rst_n``.

The minimum length of either reset is 200 ns (16 core cycles, 8 fabric
cycles). That covers the two fabric cycles in which the fabric's synchronizer
sees a core reset, the two cycles of the synchronizer's own release, and the
round trip of the bridge handshake, with margin, so that a reset at its
minimum length always leaves both sides of the bridge idle.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - fabric domain
   * - core reset alone
     - every partition and top pipeline, queue and counter is cleared;
       hits are ignored and ``rd_valid`` is low; each side then discards
       hits until its first ``last``
     - registers keep their values; counters read as 0; a core-side access
       in progress or started while the fabric sees the core in reset ends
       with ERROR; the next access after the fabric sees the release is
       served normally
   * - fabric reset alone
     - unaffected; a bridge access already seen by the core completes from
       the held address and data, and the core then waits for the request to
       fall
     - the AHB-Lite slave holds an access sampled before its synchronized
       release and carries it out after the release (interface, AHB-Lite
       register map); the fabric half then waits for the acknowledge to be
       idle before the next core-side access, which is served normally
   * - both
     - as for a core reset
     - as for a fabric reset

The hold registers of the bridge have no reset, so a reset on one side never
changes data that the other side can still take. Each side's synchronizer of
the other side's handshake signal resets to busy. The counters' synchronizers
have no reset, so that a fabric reset alone leaves the counts readable.

A core reset clears every counter at once and starts the core reset flag
through ``u_bridge.u_core_reset_sync``. Each path has a two-flop synchronizer,
and either can resolve one fabric edge late. To avoid a read that mixes old
and cleared bits, the read registers the selected Gray value one fabric edge
before it samples the flag, so the flag leads the cleared bits by one fabric
period (25 ns). That margin covers one synchronizer resolving late and the
skew between the paths. The cleared bits pass through the counters' own clear
first, so they can lead the flag into the first stages by at most the flag's
own path, which the SDC bounds to one core period (12.5 ns).

Modes
~~~~~

``func`` has ``scan_en`` and ``test_mode`` at 0. ``shift`` runs both clocks at
20 MHz (50 ns) with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses
the reset synchronizers, so the tester drives the resets from the pins.
Scan is full: every flop is a scan flop. Each chain stays in one clock
domain, so no lockup latch is needed. There are 11 chains: two in each
partition, two in the top's core domain and one in the fabric domain. No
chain ends on a synchronizer's first stage. Clock gates are the kit's
``sdlclkp`` behind ``scp_clock_gate``, with ``scan_en`` on SCE.

Floorplan
---------

The die is a rectangle of 2,191.44 x 3,606.72 um (7,903,969 um2, against the
limit's goal of 7,950,000), sized around the 905 um partition outline (the
first plan had about 1,640 x 3,120 um). The four partitions form a 2x2 array
at the south, with 80 um channels (100 um at most):

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - place
     - orientation
   * - ``u_part0``
     - 0
     - southwest
     - R0
   * - ``u_part1``
     - 1
     - northwest
     - R0
   * - ``u_part2``
     - 2
     - northeast
     - MY
   * - ``u_part3``
     - 3
     - southeast
     - MY

The ring then runs clockwise, and each partition's inner edge faces the
centre channel. One partition master serves all four placements. Its hits
enter on the south edge near the outer end; space points, configuration,
events and scan leave on the north edge near the outer end; the clock, reset
and links are on the inner (east) edge, with the clock at its middle. The
centre channel carries only the clock, the reset and the links, which keeps
it well inside its 259 vertical tracks on met2 and met4.

Side channels of about 150 um run west and east of the array. The west one
carries the clock trunk, the AHB-Lite and scan pins and the west partitions'
traffic; the east one the readout and the east partitions' traffic. A band of
about 240 um above the array holds the merger at its centre and the control
logic at its west end. Above the band, row N3 holds the three 256x32 tables
(R0, port-0 pins facing the band) with 300 um gaps between them, and rows N2
and N1 the point queue's two banks, with 60 um channels between the rows and
at the north edge for the port-1 pins. The table row starts 30 um east of the
core's west edge, where the SRAMs' port-0 address and control pins face. The
queue rows start 180 um in, with 140 um between the two SRAMs of a bank,
because every wire from the band to row N1 runs up the west strip, through
that gap or past the rows' east end. The transform fills the table gaps and
the east gap beside the queue, with the readout logic.

The table gaps began at 60 um. The top's 39,000 cells then spread from the
band into the east gap, and every wire between the band and the east gap or
the queue rows crossed row N3 through two narrow gaps or around its east end.
Global routing after the clock tree overflowed 2,609 gcells in the band and
over the tables, and detailed routing ended at 6,201 markers. With 300 um gaps
the same netlist overflowed 173 (``runs/top_floorplan_clock.rst``).

Hits enter on the south edge, the readout leaves on the east edge, and the
AHB-Lite, scan, resets and ``clk_fabric`` are on the west edge. Partitions route
met1 to met4; the top adds met5 for its power straps and the H-tree.

Clock tree
----------

A scripted trunk takes ``clk_core`` from the corner pin up the west side
channel and along the channel between the partition rows to the centre of
the array, where the clock splits. One branch is the H-tree: up and down the
centre channel to the middle of each row, where one buffer drives the two
partitions' ``clk_core`` pins beside it. The other branch runs up the centre
channel to the top's root at the centre of the band, halfway up the die,
where the tool's tree for the top's flops and SRAM clock pins starts. That
tree's latency is matched to the tap latency plus the partition's own
insertion delay. The trunk, the H-tree and the top's branch use double-width,
double-spacing routing rules on met4 and met5. Global routing holds every
clock net that drives no register to those two layers
(``TOP_CLOCK_ROUTING_LAYERS``), which takes in the upper levels of the tool's
tree as well. Only the row buffers' last hop into the partitions' ``clk_core``
pins may drop to the pins' own layer, and pin access uses short wires on the
lower layers.

The first version split the clock at the root in the band, as the plan had
it. The partitions' clock then went 2,800 um up and along the band and
1,550 um back down to the taps, and the taps came 4.5 ns after the corner pin
before any padding. Splitting at the array's centre takes the taps about
2,000 um from the pin. The root of the top's tree stays in the band, so the
farthest SRAM clock pin is no farther from it than before (review item R11).

All seven SRAMs take ``clk_core`` on both ports, because the tables are read
on port 1 by the control side, so the top's tree has 14 SRAM clock pins, not
the eleven of the first plan.

The H-tree script (``flow/cts/brockville_scp_htree.tcl``) runs in two steps
of the flow's clock-tree stage. Before the tool's call it takes the
partitions' clock pins off the net and moves the clock port's pin to the root
in the band. The tool balances latency only along paths that start on the
clock's port net, so it must build the top's tree from the port, and with the
pin at the root it builds it from there. Before that call the top's clock
gates are also split: each gate whose registers spread wider than 80 um or
number more than six gets a copy for each compact group of at most six, and
drives them directly (``flow/cts/scp_partition_gate_split.tcl``; 49 gates
and 422 copies), and the tool clusters the gates' and SRAMs' clock pins at
most eight within 100 um without moving its buffers off the SRAMs. The sinks
above the table row hang on two clock buffers of their own, one for the
queue rows and one for the strip east of them (spare and read-ahead
registers), so the tool builds a tree for each of the three regions. With
one tree, the tool put its root at the centre of the sinks' box, among the
queue rows, while more than half of the sinks lie in the band, and every
band register's clock went about 700 um north and back through nine buffers.
After the call the script moves the two region buffers onto the root's net,
in the channel above the table row. After the
call the script puts the pin back at the corner, places the trunk buffers at
most 800 um apart and the split and row buffers in the centre channel, and
hangs the tool's tree on the top's branch. It then removes the tool's own
latency chains (``delaybuf`` cells), moves any clock buffer that stands on
or across an SRAM from its loads to the SRAM's edge on their side, splits
slow leaves, gives each register still slower than 0.18 ns at ss a clock
buffer of its own, puts repeaters on the tool's clock wires longer than
850 um, and balances the top's sinks itself. Every part of the tree that is
early gets delay cells at the highest point whose whole subtree is early by
at least a cell's delay, so a clock gate is delayed with its registers and
its clock pin stays close to theirs. Last, whichever branch is early at the
split is padded until the top's sinks arrive with the taps plus the
partition's latency. For that match the taps are estimated with the RC of
met5 along and met4 across, the layers that the trunk and H-tree are routed
on, and the top's own sinks keep the platform's met3 estimate, because the
upper levels of the tool's tree route mostly on met3 and met4. Estimating
the whole tree with met4 and met5 put the top's latest register 0.84 ns
early against extraction (``runs/flush_reset_round.rst``).

The top's global route adds useful skew ahead of its timing repair
(``flow/route/useful_skew.tcl``). A register that misses the repair's margin
at its D or enable pin, while every path that it launches has room, gets a
delay cell of its own on its clock pin: the smallest that meets the margin,
or the largest that keeps the launched paths at the margin, at most 0.3 ns,
and never later than the top's latest register, so insertion does not grow.
Registers whose D or Q lies next to a port are left alone, because the port
budgets count from the mean arrival. The point queue's read pointer and
level, which take ``rd_ready`` through the pop and sit below the mean
arrival to which the port budget refers, are the main users.

.. list-table::
   :header-rows: 1

   * - figure
     - plan at ss
     - measured at ss
     - target
   * - corner pin to the taps
     - 2.95 ns
     - 3.30 ns (flat, extracted), with one delay cell and one buffer to meet the top's tree
     - taps within 0.1 ns (0.005 ns)
   * - partition's own tree
     - 1.3 ns
     - 2.48 to 2.89 ns from its pin, 2.67 ns used for the match (routed partition)
     -
   * - top's own sinks before balancing, from the corner pin
     -
     - 4.56 to 6.38 ns (tree stage)
     -
   * - insertion at any flop or SRAM pin
     - about 4.3 ns
     - 6.29 ns (flat, extracted)
     - 6.0 ns or less
   * - skew across both levels
     -
     - 0.516 ns (flat, extracted)
     - 0.7 ns or less

The partition's figures are from its routed database with extracted
parasitics (``flow/report/clock_report.tcl`` on the ECO round's
``6_final``) of commit 544ec3b, the rest from flat timing of that partition
with the routed top of commit 2f90098 (``runs/clock_rebalance_round.rst``)
and from the top's H-tree report after the
clock-tree stage (``htree.rpt``, placement parasitics). The
partition's own tree is more than twice the plan's estimate, because most
of its 4,807 registers sit behind clock gates whose subtrees each spread
over much of the block, and its balance delays the early subtrees to match
(``flow/cts/scp_partition_clock_balance.tcl``: slow leaves split, every
early subtree delayed ahead of its gate or buffer, early port registers
given a cell of their own). Before the tree is built, every gate whose
registers spread over 700 um (half perimeter) is split by location into
copies whose groups stay within 700 um, and the configuration gate, whose
410 registers lie across the whole block, into copies of at most 200
registers. A window slot's registers are placed with the compare matrix
that reads them, across most of the block. With one gate per slot, the tool
gave seven of the side-b slots a buffer level more than every other gate,
and their registers ended up to 0.27 ns after the arrival that 90% of the
registers meet, which set the partition's latest register. The port
registers must lie within 0.3 ns of the mean at sign-off.

Most of the top's registers sit behind clock gates. With each gate split
into copies that drive at most six registers within 80 um, and the tool's
tree built in three regions, the top's own sinks span 4.56 to 6.38 ns from
the corner pin before balancing (5.21 to 6.77 ns with one tree), and the
split takes one delay cell and one buffer on the H-tree to meet them.
The taps come 3.28 ns after the corner pin and the partition's own tree
adds 2.48 to 2.89 ns from its pin. The top's tree is balanced to the
partition's mean latency (2.67 ns from its pin) at the tree stage, and
once routed its sinks spread wider than the partitions' registers, because
placement parasitics misjudge the routed tree (on the top of d99f38b the
sinks came 5.70 to 6.29 ns). The top's detailed route therefore ends with
a second leaf balance on extracted parasitics
(``flow/route/clock_rebalance.tcl``): a late sink loses the deepest
balance cell above it whose subtree stays within the partitions' registers
without it, unless that cell's input edge is slower than 0.15 ns at ss, an
early subtree gets a clkbuf_8 ahead of it, and the top is routed again from
a new global route. After it the top's sinks lie 5.78 to 6.29 ns from the
corner pin, and the latest is a register that useful skew clocks later. So
insertion misses 6.0 ns by 0.29 ns and is listed in ``signoff/pending``,
and skew across both levels meets 0.7 ns at 0.516 ns.

The insertion limit is shared out by stage, and the H-tree report holds
each stage to its share after the clock-tree stage, before routing:

.. list-table::
   :header-rows: 1

   * - stage
     - budget at ss
     - top of d99f38b, tree stage
   * - corner pin to the taps
     - 2.4 ns
     - 3.35 ns (one delay cell and one buffer to meet the top's sinks)
   * - tap to the partition's latest register
     - 3.6 ns
     - 2.89 ns
   * - corner pin to the top's root in the band
     - 2.6 ns
     - 2.46 ns
   * - top's root to its latest sink
     - 3.4 ns
     - 3.68 ns

The corner pin to the taps and the top's own tree miss their shares
(``runs/top_rebuild.rst``, ``runs/top_clock_antenna.rst`` and
``runs/region_tree_round.rst`` list the trials on the top's tree).

The links and the partition-to-top ports launch and capture on different
branches below the split. About 2.3 ns of each branch is not shared in the
plan, so 5% OCV early and late costs about 0.23 ns of hold, to which the
0.1 ns tap spread and 50 ps of uncertainty add. The partition's port budgets
therefore carry a minimum delay on every clocked input, met by the
partition's own hold cells, so that one set of budgets holds in all four
placements. With the measured tree a link between the rows shares the path
down to the H-tree's head, but a partition-to-top path shares only the trunk,
and about 6 ns of each side is not shared at ss (about 0.6 ns of derate, and
0.25 ns at ff). The budgets were derived for 2.3 ns, so flat timing is the
check of hold on every link and port group.

Power
-----

The partition has met1 rails and met4 straps, with its supply pins on the met4
straps. The top has met4 straps in its own areas and met5 straps across the
die, joined to the partitions' met4 pins and the SRAMs' met4 supply pins
(``vccd1``, ``vssd1``) by macro grids. The top's supplies are fed at the west
and east ends of its met5 straps. The 3% static drop per rail is shared
between the levels because their drops add: 1.0% inside a partition and 2.0%
at the top, taking 8 mW for each 512x32 and 6 mW for each 256x32 SRAM.
SRAM figures rest on typical-only models and are estimates.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - main contents
   * - ``scp_partition``
     - 16,000
     - pairing window and refit, about half
   * - ``brockville_scp`` own logic
     - 13,000
     - transform multipliers, status counters and synchronizers, point
       queue, control
   * - all
     - 77,000 placed, seven SRAMs
     -

``PAIR_DEPTH`` is set within 6 to 12 at the first synthesis to bring the
partition nearest 16,000 cells.

At the first synthesis the partition came to 47,174 cells at ``PAIR_DEPTH``
6 (4,923 flops, 67 clock gates), about three times the plan. The window's
slot storage alone is about 2,100 flops at depth 6, so no accepted depth
brings the partition near 16,000. We keep depth 6, the nearest, and list the
miss rather than cut function. The partition is mapped with the flow's area
script and fast carry map, because the window's one-cycle compare misses the
period by 4.4 ns with the smaller delay-script netlist (30,997 cells). The
top's own logic is synthesized flat, so the transform's constant inputs fold
away, and comes to 11,926 cells (sign-off's count). runs/synthesis_settings.rst gives the
figures module by module.

The partition's outline is 905.28 x 905.76 um (820,000 um2, against the
limit of 825,000). Utilization is measured on the routed database, as the
cell area against the core area (``scripts/check_floorplan.py --final``).
The clock tree's balance cells and the repairs after placement come on top
of the placed cells, so the outline is set from the routed figure, not from
placement. They added 4.7 points on the partition of 2a7f3dd (48.2% placed,
52.9% routed after its ECO round), so the floorplan check holds the placed
partition to 45.3% +/- 3 and the routed one to 50% +/- 3.

Partition port budgets
----------------------

Each budget is the outside share of a flop-to-flop path with the top or a
neighbor, and one set holds in all four placements. Most ports are registered
at the pin. Two inputs are not: a sender uses ``lnk_out_ready`` and
``sp_ready`` directly in its pop logic (about 7.5 ns in the link transmitter),
so the receiver's ``lnk_in_ready`` output gets the rest of the period, and the
top's use of ``sp_valid`` in its merger is part of that output's share. The
budgets count from the mean clock arrival at the partition's registers. The
first set was derived from wire lengths; the maxima below were raised where
flat timing of the routed levels measured more (``make check-budgets``,
runs/partition_budgets.rst), never cut. Every clocked input also carries a
minimum delay of -0.33 ns: the tap spread under OCV (0.23 ns on the 2.3 ns of
each branch that the two ends do not share) plus the 0.1 ns between taps.
The partition meets it with its own hold cells, so hold between taps closes
whichever tap launches.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - max (ns)
     - min (ns)
     - derivation
   * - ``hit_*``
     - in
     - 7.1
     - -0.33
     - the top's 5.6 ns input budget plus up to 1.3 mm of wire to an upper
       partition, about 1.5 ns with buffers (6.99 ns measured)
   * - ``lnk_in_data*``, ``lnk_in_valid``
     - in
     - 6.0
     - -0.33
     - the neighbor's output flop, about 2.3 ns to its pin, and up to 0.9 mm
       across or along the centre channel
   * - ``lnk_out_ready``
     - in
     - 3.4
     - -0.33
     - the neighbor's ready flop, about 1.4 ns to its pin, and the same wire,
       kept short because the pop logic follows it
   * - ``lnk_out_data*``, ``lnk_out_valid``
     - out
     - 9.0
     - 0.0
     - the wire and the receiver's path from ``lnk_in_valid`` to its skid
       entries' enables, about 5.7 ns
   * - ``lnk_in_ready``
     - out
     - 10.6
     - 0.0
     - the wire and the sender's pop logic, about 8.6 ns
   * - ``sp_ready``, ``module_id``, ``rst_n``
     - in
     - 4.0
     - -0.33
     - the top's flops in the band and up to 2.2 mm through a side channel
   * - ``cfg_*``
     - in
     - 7.0
     - -0.33
     - the bridge's command registers at the west end of the band, up to
       3 mm of wire to the far partition (6.54 ns measured)
   * - ``sp_*``
     - out
     - 5.5
     - 0.0
     - the wire to the band and the merger's use of ``sp_valid`` (5.05 ns
       measured)
   * - ``evt_*``
     - out
     - 6.0
     - 0.0
     - the wire to the status counters, captured at their clock gates, up to
       2.2 mm from the far partition (5.43 ns measured)
   * - ``scan_in*``, ``scan_en``, ``test_mode``
     - in
     - 0.4 of the period plus 3.0
     - -0.33
     - the top's west pins and up to 2.3 mm of wire with its repeaters
   * - ``scan_out*``
     - out
     - 0.4 of the period plus 3.0
     - 0.0
     - the same path towards the west pins

The budgets leave the partition at least 3.5 ns of the 12.5 ns period (1.9 ns
on ``lnk_in_ready``) for the path from its pin to its first flop or from its
last flop to its pin, which holds only a buffer and the pin's own wire, apart
from the link's receiving paths named in the table.

A link joins two copies of the partition, so its two budgets must compose.
A sender that meets its output maximum takes up to T - U - out from its flop
to its pin, and a receiver that meets its input maximum takes up to
T - U - in from its pin to its flop, so both can be met on one link only
while in + out >= T - U + W, with W the link's wire between the two
partitions. With T - U = 12.1 ns this needs W <= 2.9 ns for data and valid
(6.0 + 9.0) and W <= 1.9 ns for ready (3.4 + 10.6). The partition's own paths
on these ports took about 2.3 ns (sender) and 5.7 ns (receiver) for data and
valid, and 1.4 ns (ready flop to pin) and 8.6 ns (pop logic) for ready, in
the global route of the partition's flow, which sets how the period was
shared out. ``make check-budgets`` measures W on the worst setup path into
each link input in all four placements and fails if either pair does not
compose.

The SDC writes each budget as a delay against the register nearest the mean
(``at_mean_arrival``), and the timer counts such a delay from that register's
late clock arrival when it looks for the latest data and from its early
arrival when it looks for the earliest. The outside share of a port path is
the delay that, set against the same register, would give the partition's
side of the pin the arrival (an input) or the required time (an output) that
the flat design gives it. We measure it in flat timing on the worst path
through each pin that clk_core launches and captures, with the reference
register R chosen among the instance's own registers in the same way:

.. list-table::
   :header-rows: 1

   * - port
     - setup, at ss, at most the max
     - hold, at ff, at least the min
   * - input
     - A(P) - R\ :sub:`late`
     - A(P) - R\ :sub:`early`
   * - output
     - T + R\ :sub:`late` - U\ :sub:`setup` - Q(P)
     - R\ :sub:`early` + U\ :sub:`hold` - Q(P)

P is the first cell pin inside the instance on an input's net, or the driver
inside on an output's net. A is the path's arrival at P and Q its required
time there, which is A plus the setup slack or A minus the hold slack. T is
the clk_core period and U the clock uncertainty. For an input the share is
therefore the launch clock's latency and all data delay up to P, less the
reference's arrival. For an output it is the data delay from P to the capture
flop plus its setup time, less the capture clock's lead over the reference.
The wire inside the partition up to P counts as outside, and so does the
pessimism removal that the timer credits on the path. The OCV of the clock
branches above the two ends that they do not share is not part of the share;
flat timing's slack holds it.

A group's share is the worst over its ports, in func and in shift. A port
whose net is held constant (``module_id``, and ``scan_en`` and ``test_mode``
in both modes) or that has nothing on the far side of its pin is not
measured. ``make check-budgets`` takes the budgets from the partition's SDC as
the timer reads it in each mode, fails if any number in the table above
differs from them, and fails on any share beyond its budget in any of the four
placements.

The top's own timing sees a partition's port path through the partition's
timing model from the tap, so it can pass a path whose share is over the
budget. The top's flow SDC therefore holds the shares that the routed top
had broken. Each input of the hits, ``rst_n`` and ``scan_in*`` gets a
maximum delay of the partition's mean latency from its pin plus the budget,
each ``scan_out*`` a maximum delay from the pin to the west pins of the
model's arc plus the budget, and each ``sp_*`` output a minimum delay that
keeps its hold share at 0 or above. The derivation is in the SDC's comments
(``constraints/brockville_scp/flow.sdc``).
