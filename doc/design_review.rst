Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added N1 to
N5, the design work itself added D1 to D16, and a reading of the first
routed levels added C1 to C8, and its follow-ups C10 to C12. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sub-clusters of one track reaching the window in the same cycle were
       never compared. Side a strips 200 and 201 with side b 201 and 202, both
       ending with ``last``, gave no point and two unpaired entries.
     - serious
     - Each newcomer's candidates include the other side's newcomer. Side a
       decides first; if it takes side b's newcomer, side b does not search.
     - ``test=window``, check "R1: side a 200,201 and side b 201,202 in one event give one point"
   * - R2
     - Edge sub-clusters were not paired locally and foreign entries could
       not pair with each other, so a track with both sides in the edge zone
       (strips 1019 and 1021) was lost, as was one straddling the zone's
       border.
     - serious
     - Edge sub-clusters pair locally as usual and a copy goes to the
       neighbor, which pairs copies only with its own high-edge sub-clusters
       of the other side.
     - ``test=edge``, check "R2: tracks inside the high-edge zone and across its border pair locally"
   * - R3
     - Edge copies reached the neighbor after it had flushed the event.
       With equal 40-hit events the copy arrived at about edge 45, after the
       flush at about edge 43.
     - serious
     - Strip 0 is the edge shared with the clockwise neighbor, so copies
       leave at the start of the sender's event and wait in four foreign
       entries per side that local eviction does not touch. An event is
       flushed when the neighbor's end-of-edge records, which follow its
       copies, show it finished (D12).
     - ``test=edge``, checks "R2 and R3: a copy from module 0 waits for module 1's high-edge partner" and "R3: a short event in module 1 stores its high-edge entry before the copy"
   * - R4
     - Entries had no event tag, so a side-b sub-cluster of event N paired
       with a side-a one of event N+1 and the flush removed the wrong
       entries.
     - serious
     - A 2-bit event tag on every entry and link record; only equal tags
       pair; flush by tag; a gap of two events is counted.
     - ``test=events``, check "R4: side a one event ahead"
   * - R5
     - A fabric reset 10 ns after a bridge request cleared the address and
       data while the core still saw the request, so the core wrote 0 to
       angle region 0. A core reset cleared read data that the fabric then
       returned as OKAY.
     - serious
     - Hold registers have no reset; each side's synchronizer of the other's
       handshake signal resets to busy; a side leaving reset waits for an
       idle handshake; a core reset ends a pending access with ERROR; each
       reset is at least 200 ns.
     - ``test=bridge`` and ``test=resets``: core and fabric reset swept over every cycle of a table write, table read back
   * - R6
     - Latency was counted from the hit that closes a cluster. With the next
       side-a hit 40 cycles later, a point stored 59 cycles after the pair's
       later hit still passed.
     - serious
     - A cluster's strips arrive in consecutive cycles, a cluster closes in
       the first cycle with no adjacent hit, and latency counts from the
       pair's later hit, in edges.
     - ``test=latency``: each probe counts from the later hit of its pair, against the model
   * - R7
     - With ready registered again at the sender, the space-point port's
       round trip was four edges and a 2-entry skid gave half rate. A 24-pair
       burst from one partition stored 20 points and dropped 4.
     - serious
     - The receiver drives ready from a flop and the sender uses it
       directly, so a 2-entry skid covers the round trip. The same on the
       link.
     - ``test=burst`` (one pair a cycle for 48 cycles from module 0) and ``test=workload`` (store rate 100 per 100 cycles)
   * - R8
     - One pending register was too few for the splitter. With W = 1 and
       T = 1, a three-strip cluster had three sub-clusters due in one cycle.
     - serious
     - Tolerance 0 to 2 strips, a four-record splitter queue released one a
       cycle, and the latency table carries the wait.
     - ``test=split``: W 1, T 2, six-strip clusters back to back on both sides
   * - R9
     - The centre channel could not carry the 243 signals that the first
       plan put through it, against about 259 tracks in 80 um.
     - serious
     - Space points, configuration, events and scan leave the partition's
       north edge near the outer end and use the side channels; the centre
       channel keeps the clock, the reset and the links.
     - not run yet: needs the top's global route with the congestion map
   * - R10
     - The window's compare and select in one cycle took about 15.6 ns at ss
       against 11.5 ns.
     - serious
     - One compare level: an all-pairs matrix of the candidates' charge
       differences.
     - placed timing of the partition at ss (runs/ records)
   * - R11
     - With the root at the centre of the array, the farthest SRAM clock pin
       was about 0.9 ns later than the partitions' flops, breaking the skew
       target or the half-cycle queue read.
     - serious
     - The root is at the centre of the band, halfway up the die, and the
       queue's read data is registered beside each bank.
     - not run yet: needs the clock tree and flat timing
   * - R12
     - The latency table left out the link, about 3 cycles for a pair
       completed by a neighbor's copy.
     - minor
     - A column for that case; 21 cycles with T = 2 and two-record copies.
     - ``test=latency``, probes 2 and 3 cross the link (21 cycles with T = 2)
   * - N1
     - An event with no hits on one side never advanced that side's tag, so
       every later event paired one event off without a gap error.
     - serious
     - Every event ends with one ``last`` on each side, with ``valid`` low
       when the side has no further hit; tags come from the event number.
     - ``test=events``, check "N1: side b ends an event with no hits"
   * - N2
     - With W = 1 and T = 0 a sender made eight copies against four foreign
       entries, and the fifth waited with the end-of-edge record behind it.
       With local arrivals every cycle, the end-of-edge record met a full
       queue and was dropped, so the event never flushed.
     - serious
     - An unmatched copy that finds its side's foreign entries full is
       dropped and counted. End-of-edge records are never dropped: each waits
       pending in the sender until no copy is queued.
     - ``test=edge``, checks "N2: copies back up" and "more copies than foreign entries ... still flushes"
   * - N3
     - A sub-cluster copy needs 36 bits (first strip 3, width 5, charge sum
       11, weighted offset sum 14, side 1, tag 2), but a link record has 32.
     - serious
     - A copy is sent as a head and a tail record; the neighbor case takes
       21 of the 22 cycles and the transmit queue has 8 entries.
     - ``test=edge``: a 17-strip copy with W 15 and T 2, rounds of eight queued copies, copies with Q up to 1,071
   * - N4
     - A core reset released while side a sent event 9 and side b finished
       event 8 gave both the same tag for different events, misaligning the
       sides until the next lucky reset.
     - serious
     - Each hit stream carries a 2-bit event number, used as the tag; after
       a core reset each side discards hits until its first ``last``.
     - ``test=resets``, check "N4: core reset in mid-traffic with module 0 side a one event ahead of side b"
   * - N5
     - Three unpaired entries flushed together raised the count by one; a
       counter stepping by three would break its Gray code and the fabric's
       per-bit synchronizers.
     - serious
     - The partition keeps a pending count for each kind of event and sends
       one pulse a cycle until it is empty, so each Gray counter steps by
       one.
     - ``test=window`` (three unpaired entries flushed together) and ``test=events`` (two gap errors in one cycle), counters read back exactly
   * - D1
     - A side that ends two events a few cycles apart can be counted as a gap
       error at its neighbor, because the neighbor's end-of-edge record for
       the first event is still on the link, although the hit streams keep
       within one event. Seen first in the reference model.
     - minor
     - The RTL's rule is kept and now specified: each done-tag update is
       judged against the other done tags as they stand after its edge and
       counts once, and a neighbor's record counts only when it updates its
       done tag. The counter over-counts within the link's delay; pairing is
       not affected.
     - ``test=events``, checks "D1: module 1 side a ends the next event after 1 (4, 5) cycles", gap counters read after each: one in modules 1 and 2, one in module 1, none
   * - D2
     - The core reset was low from the start of simulation, so registers
       behind a closed clock gate never saw a reset edge and kept random
       values; the partition's configuration came up as zero.
     - serious (simulation and gate-level)
     - Each clock gate with resettable registers behind it opens while its
       reset is low.
     - every bench run starts from reset; ``test=resets`` from a random
       state
   * - D3
     - An AHB access whose address phase started in the first fabric cycle
       after ``rst_fabric_n`` rose was taken while the slave's synchronized
       reset still held it, and returned 0 with OKAY.
     - serious
     - An address phase sampled while the slave is in reset is held, with
       ``ahb_hreadyout`` low, and carried out after the release.
     - ``test=resets`` and ``test=bridge``: an access in the first cycle
       after each reset
   * - D4
     - With the split decision registered after strip W+T had been
       accumulated, a split cluster's first sub-cluster waited T+1 cycles,
       giving 19 and 22 cycles against the budget's 18 and 21.
     - minor
     - The decision is registered as strip W+T extends the cluster.
     - ``test=latency``, probe 1 (split cluster, T = 2): 18 cycles
   * - D5
     - The plan's partition tree of 1.3 ns at ss is 2.51 to 3.59 ns on the
       routed partition, because 4,089 of the 4,923 registers sit behind 67
       clock gates with wide subtrees. With the trunk and H-tree the
       insertion at the partitions' flops is well over 6.0 ns.
     - serious
     - none that the tool's settings give (seven tried); the clock pin is
       driven by a clock buffer in the SDC, which took 0.6 ns off. The
       gates' placement and a tree built above the gates are open.
     - ``runs/partition_clock_tree.rst``; H-tree report; flat timing
   * - D6
     - The tables are read on port 1 by the control side, so all seven
       SRAMs take ``clk_core`` on both ports: 14 SRAM clock pins, not the
       eleven of the plan. The farthest from the root is not port 1 of the
       east queue SRAM in row N1 but port 0 of the west one
       (``u_queue.g_bank[1].g_half[0]``, clock pin on its west edge), about
       2,140 um from the root.
     - minor
     - the top's tree balances all 14 with its flops
     - H-tree report (``htree.rpt``: 14 SRAM clock pins among the top's
       sinks)
   * - D7
     - The top's port budgets count from the mean clock arrival at its
       registers, which is about 9 ns once the top's tree is matched to the
       partitions. The flow SDC's ``scan_en`` and ``test_mode``, free so that
       shift paths get hold repair, then started 9 ns late on their paths
       into the fabric domain's one-period bound: -8.1 ns after the tree,
       and timing repair could not converge.
     - minor (flow only: both sign-off modes hold the pins by case analysis)
     - the flow SDC counts the two pins from the clock edge and checks no
       hold on them
     - top clock-tree stage, ``4_1_cts.log``
   * - D8
     - With the clock split at the root in the band, the partitions' clock
       ran 2,800 um up and along the band and 1,550 um back down the centre
       channel, and the taps came 4.5 ns after the corner pin before any
       padding. The tool's tree below the root, built from the corner pin and
       moved, left its sinks over 2 ns apart, and its own delay chains made it
       4 ns deep. Insertion was 8.84 ns against 6.0, and the leaf balance
       below the clock gates cost their enables up to 1.19 ns of setup.
     - serious
     - split at the array's centre, with a branch up the centre channel to
       the top's root in the band; the tool builds the top's tree from the
       root (the port's pin is moved there for the call); its delay chains
       are removed and the script pads each early subtree at its highest
       point, ahead of the clock gates
     - H-tree report (``htree.rpt``, ``htree_repaired.rpt``);
       ``runs/top_floorplan_clock.rst``; flat timing
   * - D9
     - The tables stood 60 um apart in row N3, so every wire between the band
       and the east gap or the queue rows crossed the row through two narrow
       gaps or around its east end, and the SRAM rows started at the core's
       west edge, where their port-0 control pins face. Global routing after
       the tree overflowed 2,609 gcells in the band and over the tables, and
       detailed routing ended at 6,201 markers.
     - serious
     - 300 um between the tables, which take logic, and every SRAM row 30 um
       east of the core's edge
     - top global route (``5_1_grt_own.log``), ``runs/top_floorplan_clock.rst``
   * - D10
     - A review of D8 found the H-tree report adding only the partition's
       mean latency to each tap. With the partition's registers at 2.51 to
       3.59 ns the true insertion was 8.10 ns, not 7.78, and the skew across
       both levels 1.08 ns, not the 0.46 ns that the report called met. The
       partition-to-top paths now share only the trunk, about 6 ns of each
       side is unshared at ss, and the port budgets' minimum delay was
       derived for 2.3 ns.
     - serious
     - the partition's views carry its earliest and latest register
       (``scp_partition.clock_latency.range``) and the report uses them; the
       skew miss is listed; hold on links and port groups is taken from flat
       timing
     - H-tree report; flat timing (``scripts/flat_timing.py``)
   * - C1
     - The flow's synthesis gave the partition 47,174 cells and the top's own
       logic 39,148, against 24,915 and 12,009 from a plain synthesis. Kept as
       modules, the top's carry-save trees took their constant rows as ports,
       and 3,666 tie cells and the gates behind them stood in the routed top;
       one such gate, placed 1.2 mm from its loads, gave a 16.2 ns slew.
     - serious
     - The top is synthesized flat with the delay script and Yosys's carry
       map (11,937 cells). The partition keeps the area script and the fast
       carry map, because with the delay script the window's compare misses
       the period by 4.44 ns at placement.
     - runs/synthesis_settings.rst, module by module
   * - C2
     - The partition's port registers lay up to 0.439 ns from the mean clock
       arrival (at most 0.3 ns) and one register saw 288 ps of clock slew at
       tt; flat timing read 7.47 ns of insertion and 0.99 ns of skew against
       6.0 and 0.7.
     - serious
     - Partition: slow leaves split, early subtrees padded whole and early
       port registers given a cell of their own
       (``flow/cts/scp_partition_clock_balance.tcl``), and every clock gate
       whose registers spread over 700 um split by location before the
       tree, so that no window slot's subtree is a buffer level deeper. Top:
       the clock gates split into groups of at most six that they drive
       directly, the tool's
       gate and SRAM clusters held within 50 um, its buffers left where its
       tree puts them and then moved to their loads' side of any SRAM, slow
       leaves split at their groups' centres, a clock buffer for each register
       still slow, repeaters on clock wires over 850 um, and the clock nets that
       drive no register routed on met4 and met5 and estimated with those
       layers' RC. The insertion budget by stage stands in the
       specification and the H-tree report.
     - partition sign-off, clocks item passes; top sign-off, clocks item
       passes (was 90 register pins over 150 ps) (runs/top_clock_antenna.rst);
       skew 0.5156 ns in flat timing of 544ec3b with 2f90098, met; open:
       insertion 6.2859 ns there (runs/clock_rebalance_round.rst), 6.2934 ns
       and 0.5941 ns of skew with d99f38b, 6.4622 ns
       and 0.7739 ns of skew at 2a7f3dd, 6.722 ns and 0.778 ns at 375f517
       and 71a0dda, insertion 6.629 ns at 1ab3879 (6.68 ns at 41a9f33,
       7.76 and 0.949 ns at 367b908) (runs/flush_reset_round.rst, runs/partition_budgets.rst,
       runs/top_tree_buffer_distance.rst)
   * - C3
     - The top's 950 slew pins after routing came from a repair on
       global-route parasitics, and the partition's ECO round stopped with
       DRT-1010. ``clk_fabric``'s port drove 214 fF against 198.7.
     - serious
     - The worst slew was the tie-fed gate of C1, gone with flat synthesis.
       Repeaters every 1,000 um at the top's global route, a clock buffer at
       ``clk_fabric``'s port, and an ECO target for each level. The
       partition's ECO round, on sign-off's parasitics, is its last stage and
       now also puts a buffer beside each output port whose driver stands
       over 50 um away (the top read 0.77 to 0.83 ns on four event outputs).
       The top's round stopped twice with DRT-1231 in its incremental route
       and is not part of the top's chain.
     - top sign-off, electrical item passes (was 41 pins over at ss)
       (runs/top_clock_antenna.rst); open: the top's ECO stage
   * - C4
     - 42 top nets over the antenna ratio in the GDS (worst 11,615 against
       5,756 on met3), nearly all into the partitions' input pins.
     - serious
     - Repeaters every 1,000 um at the top's global route; a buffer beside
       every partition and SRAM pin whose net reaches over 100 um away
       (these pins have a gate area of 0.06 um2 in their LEF); a ``buf_8``
       beside every small gate over 700 um from its driver where the path has
       1.0 ns of slack; three repair rounds in detailed routing. The
       global-route repair may leave congestion to the detailed router.
     - closed: top sign-off of 41a9f33 finds no net over the ratio, with a
       repeater halfway along each critical run over 350 um into a macro pin
       and over 700 um into a small gate (was 30 nets at 367b908)
       (runs/top_readout_select.rst)
   * - C5
     - Full sign-off of the top gave -0.041 ns of setup at ss from the
       ``rd_ready`` port (input delay 6.25 ns of the 12.5 ns period) into the
       enable of ``u_queue.u_head_gate``. A gate's enable is checked at the
       gate's own clock pin, which is earlier than its registers' clocks. The
       spare gates' enables also depended on ``rd_ready`` through the head's
       load.
     - serious
     - The head and spare gates open whenever a point could be loaded, and
       the registers behind them load through a mux selected by the head's
       load and the spare's push, so ``rd_ready`` reaches only data pins. The
       arrival data is selected by the bank read alone. Sign-off of 2d475a3
       still missed by 0.015 ns from ``rd_ready`` through the level
       counter's adder, so the level's next value and the loads of the head
       and spares are now formed from registers for both outcomes and the
       pop only selects.
     - every bench run, with mutants and coverage (latency 21 cycles, store
       rate 100, as before); back-pressure in ``test=workload``,
       ``test=resets`` and ``test=arith``; closed: top sign-off of 68dd507,
       setup +0.169 ns (runs/top_readout_select.rst)
   * - C6
     - The top was placed on a superseded partition abstract and its
       sign-off started before the partition's had finished, so macros,
       levels and LVS failed.
     - serious
     - The top's floorplan is redone when the partition's views change in
       content (a checksum stamp in the Makefile), a run-time view is
       replaced only when its content changes, and ``make signoff`` runs the
       partition's sign-off before the top's.
     - the top's sign-off on the partition's ECO views: macros and LVS pass
       (runs/top_rebuild.rst)
   * - C7
     - The partition reached 53.0% utilization after routing against 50%.
     - minor
     - Outline 905.28 x 905.76 um (the limit's goal is 825,000 um2);
       utilization is measured on the routed database, as the specification
       states. The repair margins stay at 0.15 ns and 40%: sign-off's only
       setup miss was on a budget that was then corrected, so the comparison
       does not yet argue for smaller ones.
     - ``check_floorplan.py --final``: 51.8% (runs/partition_closure.rst)
   * - C8
     - The top had 154 hold cells and 507 other delay cells, the partition
       527 hold cells, with no report of either per level.
     - minor
     - The H-tree report and ``check_targets.py`` give hold buffers and other
       delay cells per level.
     - ``make check-targets`` (runs/htree_rebuild.rst, runs/partition_closure.rst)
   * - C10
     - The partition rebuilt from the signed-off commit on another machine
       gave a different placement and tree, and sign-off read setup
       -0.128 ns on one endpoint and three pins over the slew limit.
     - serious
     - An ECO round on sign-off's own parasitics of the routed partition is
       the partition's last stage, with a setup margin of 0.1 ns because
       sign-off read that endpoint 0.049 ns worse than the round does.
     - the partition's sign-off of the round's result (runs/partition_eco.rst)
   * - C11
     - Mutant 93 (``u_link_tx.tail_valid`` without its reset) survives. The
       reset synchronizer holds a partition's reset for at least two clock
       edges, and the register clears at the first of them because the
       link register is cleared, so no bench at the top's pins can tell the
       mutant from the design. Partition-level equivalence calls it
       different only because there a reset may come with no clock edge.
     - minor
     - None in the design. The core-reset case with a backed-up link was
       added to ``test=resets``. A partition-level bench that stops the
       clock during a reset would catch it and was not written.
     - listed survivor in the partition's mutant draw (control 19 of 20)
   * - C12
     - The top's sign-off of the flow of 492d538 missed setup by 0.0967 ns
       at ss from ``rd_ready`` into the spare registers' enable pins
       (``sedfxtp``, 0.88 ns of setup), because each spare loaded only when
       the pop had decided the push.
     - serious
     - The spares are a ring of three slots for up to two points, so the
       slot at the write pointer is always free and takes every arrival,
       and the push only decides whether the point counts. The read issue
       and the read pointer's advance are formed for a ready cycle and for
       none, and ``rd_ready`` selects between them, because flat timing of
       2a7f3dd still missed setup by 0.1179 ns into the read pointer.
     - every bench run; top sign-off of d99f38b, setup +0.165 ns; flat
       timing of 544ec3b with d99f38b, setup +0.1296 ns
       (runs/gate_split_round.rst)
   * - D11
     - The queue rows started 30 um from the core's west edge with 60 um
       between a bank's SRAMs, so every wire from the band to row N1
       passed bank 0 through those two channels or past the row's east
       end. Global routing after the tree overflowed 303 gcell edges at the
       west end of row N2, and the repair's route stopped with GRT-0232.
     - serious
     - The queue rows start 180 um in with 140 um between a bank's SRAMs;
       they use 1,426 of the core's 2,171 um, so the east gap keeps 485 um.
     - top global route after the tree: 0 overflow
       (``runs/top_congestion.png``, runs/top_rebuild.rst)
   * - D12
     - An event tag was finished only while all four done tags stood at the
       tag or the next one. The neighbor's done tags trail its hit streams by
       the link's delay, four edges or more, so with shorter events the local
       tags moved on first and the tag was never finished. Its entries stayed
       until the event four later reused the tag: a lone side-a strip 500 of
       one event paired with side b's strip 500 four events on, and 200 short
       events a few idle cycles apart gave 77 such pairs in the model.
     - serious
     - Events are numbered by each stream's count of ``last`` pulses, which
       copies and end-of-edge records carry, mapped onto the count of one
       reference stream. An event is finished once all four done numbers have
       reached it, and every entry keeps its own event number until it pairs,
       is evicted or is flushed with its finished event (interface, Events and
       flushing).
     - ``test=events``, checks "module 0 (1, 2, 3): lone side-a strip, then
       four events in five cycles" and "short events a few idle cycles apart",
       every point and counter against the model, which fails any pair of two
       events; "side a one event ahead", "copy from a neighbor one event
       ahead" and "copy of tag 3 ... after a core reset"
   * - D13
     - With a tag also finished once both local sides had ended the next
       event, a copy still queued on the link found its partner flushed.
       Module 0's side-b copy of strip 6, behind seven other copies, lost its
       pair with module 1's strips 1022 and 1023 whenever the next event
       ended one to seven cycles later, and a copy held four events on paired
       with a sub-cluster of the later event (charge field 12 for 10).
     - serious
     - As D12. No event is finished before the neighbor's end-of-edge
       records, which follow each of its copies, and a copy pairs only with
       an entry of its own event, also while entries of a later event carry
       its tag.
     - ``test=events``, checks "copy behind seven others on the link, next
       event 1 (to 8) cycles on, still pairs", "copy pairs in its own event,
       not with the strip four events on", "copy behind a later event of its
       tag on the link still pairs in its own event" and "side b is the
       reference, the neighbor's first last ends the next event"
   * - D14
     - ``ahb_hreadyout`` followed the valid flag of the address phase held
       over the slave's reset, which had no reset, so from a random power-up
       state it could be low until the third fabric edge of the first reset.
     - serious
     - The ``rst_fabric_n`` pin holds ``ahb_hreadyout`` high through one
       gate while it is low.
     - every bench run checks ``ahb_hreadyout`` from the start of the
       power-up reset; ``gatesim`` repeats each run from random and all-ones
       starts
   * - D15
     - Each tag held one event number, and a newcomer of a later event with
       the same tag flushed the entries of the event holding it, finished or
       not. A copy waits on the link behind its sender's other copies, and
       the sender's end-of-edge records wait behind it, so the receiving
       sides could end four events first. Module 1's sub-cluster at strips
       1020 and 1021 of event 2 was flushed by its event-6 sub-cluster, and
       module 0's side-b copy of event 2 then arrived and was counted
       unpaired, with no point.
     - serious
     - Every entry stores its own 8-bit event number and leaves the window
       only by pairing, by eviction or by the flush of its own finished
       event (interface, Events and flushing).
     - ``test=events``, check "copy behind a later event of its tag on the
       link still pairs in its own event", which fails on the window with
       one event per tag; the link backlog check counts copies that meet a
       later event's entries under their tag and pair
   * - D16
     - The window's mutant that holds ``new_finished[0]`` at 0 survives (18
       in the partition's draw of 2a7f3dd). It drops the correction for an
       entry that a side-a newcomer claims in the cycle in which its event is
       flushed. That needs a newcomer of an event that is already finished,
       and a neighbor sends a copy ahead of its end-of-edge record for the
       same event, so no bench at the top's pins can reach it.
     - minor
     - None in the design. The rule is checked in the model's own tests (a
       copy of a finished event is stored and flushed one edge later); a
       partition-level bench that drives the link pins out of order would
       reach it and was not written.
     - listed survivor in the partition's mutant draw (all)
