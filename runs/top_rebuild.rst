Top routed on the partition's ECO views
=======================================

Runs: the top's flow in ``build/brockville_scp`` at six threads from
synthesis to GDS on the views of the partition's ECO round
(``runs/partition_eco.rst``), with the scripts of commit e107d00, and its
full sign-off. Before it, scratch runs at two to six threads on the placed
abstract and on copies of the placed top (``WORK_HOME`` outside ``build``)
tried the floorplan, the tree and the antenna repair at the stage where
each acts. The flow ran twice on the same inputs, because a rewritten view
sent it back to synthesis (fixed in the Makefile); the two builds gave the
same database hashes at every stage (``4_1_cts`` 494826df, ``5_2_route``
5b2f42d0).

Global route at the west end of the queue
-----------------------------------------

The top of commit ea0b65a overflowed 303 gcell edges at the west end of
row N2. Every wire between the band and row N1 has to pass the two queue
SRAMs of bank 0, which block met1 to met4, through the 40 um west strip,
the 60 um gap between them, or past the row's east end, and the port-0
pins of both rows face that strip and that gap. The queue rows use only
1,426 um of the 2,171 um core width, so they now start 180 um from the
core's west edge with 140 um between the two SRAMs of a bank, and the east
gap keeps 485 um for the transform and the readout.

.. list-table::
   :header-rows: 1

   * - stage
     - commit ea0b65a
     - this floorplan
   * - global route of the placed top
     - not recorded
     - 0 overflow (abstract rehearsal)
   * - global route after the tree
     - 303 edges, then GRT-0232 in repair
     - 0 overflow
   * - after repair_design
     - stopped
     - 8 edges on met3 (1 at most on one edge)

``runs/top_congestion.png`` is the map after the tree.

Antenna repair
--------------

The first global route leaves 976 nets over the antenna ratio at the
repair's margin of 30%, and the repair's jumpers cure 767 of them. The rest
took 1,203 diodes in the first round, and the incremental route after them
stopped with GRT-0232 on the abstract rehearsal. With ``-allow_congestion``
(``flow/route/brockville_scp_post_global_route.tcl``) the repair ends with
2 nets over the margin after 1,679 diodes, and detailed routing resolves the
congestion that the diodes leave::

  [INFO GRT-0012] Found 976 antenna violations.
  [INFO GRT-0302] Inserted 830 jumpers for 767 nets.
  [INFO GRT-0015] Inserted 1203 diodes.
  ...
  [INFO ANT-0002] Found 2 net violations.
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Detailed routing took 9 minutes to 0 violations. Its antenna check found
103 nets, its one repair round added 533 diodes and left 30, all into
partition input pins. Sign-off reads the same 30.

Clock tree
----------

The tool's tree below the root in the band has only two levels above its
leaves, because most of the top's registers sit behind clock gates. One net
of its second level (``clknet_1_1_0_clk_core``) reached 20 loads across
1,500 x 1,550 um, and its stage took 1.5 to 1.8 ns. Most of those loads were
the split copies of slow leaves, which stood at their groups' centres and
so lengthened the net above them. Tree-stage trials on one placed top
(latest top sink before balancing, ss, placement parasitics):

.. list-table::
   :header-rows: 1

   * - trial
     - top sinks before balancing
     - insertion after balancing
   * - as at commit ea0b65a
     - 4.42 to 8.40 ns
     - 9.23 ns
   * - repeaters every 400 um on the tool's nets
     - 5.93 to 8.92 ns
     -
   * - 250 um buffer distance
     - 4.64 to 8.08 ns
     -
   * - 250 um, leaves not split
     - 4.57 to 7.44 ns
     -
   * - 250 um, copies below the leaf buffer
     - 5.10 to 9.99 ns
     -
   * - 250 um, copies beside the leaf buffer (taken)
     - 4.21 to 7.45 ns
     - 7.93 ns, skew 0.461 ns
   * - branch points on the tool's upper nets
     - 4.64 to 7.83 ns
     - 8.15 ns, skew 0.50 ns
   * - branch points on every clock net over 500 um
     - 5.51 to 10.40 ns
     - 10.74 ns, skew 0.88 ns

The taken tree's report on the routed partition's views (``htree_repaired.rpt``)::

  tap spread                     0.000   target 0.1, met
  earliest top sink              7.490   u_merger.count[0]$_DFF_PN0_/CLK
  latest top sink (insertion)    7.930   u_merger.g_skid[2].g_entry[0].value[21]$_DFF_P_/CLK
  insertion, worst of both       7.931   target 6.0, MISSED
  skew across both levels        0.461   target 0.7, met
  budget: corner pin to taps             4.410   budget 2.4, MISSED
  budget: tap to partition's latest      3.521   budget 3.6, met
  budget: corner pin to top root         3.040   budget 2.6, MISSED
  budget: top root to latest top sink    4.890   budget 3.4, MISSED

The copies beside their buffer cut the insertion by 1.3 ns, but after
routing they and the tool's long second level give the clock slews that
sign-off fails below. The branch points fixed the slews at the tree stage
only partly (9 clock pins over 0.75 ns and 28 register pins over 0.18 ns at
ss, against 19 and 105) or at 2.8 ns more insertion, and were not taken to
routing in this run.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - tree (``4_1_cts``)
     - 0.00
     - 0.00
     - 0.00
   * - global route, before repair
     - -0.53
     - -21.99
     - -0.00
   * - global route, after repair (439 buffers, 40 hold buffers)
     - 0.00
     - 0.00
     - 0.00

The scan path into ``u_part3`` that missed by 2.76 ns at commit ea0b65a's
tree stage is now met: it followed the 9 ns tree's OCV and the queue
row's detours.

Sign-off
--------

The top's sign-off on this database (first run, before the pending rows
were brought up to date) passed setup (+0.068 ns) and hold (+0.065 ns) in
both modes and corners, routing, DRC, LVS, IR drop, macros, equivalence,
crossings, bench, mutants and coverage. It failed on:

- ``antenna``: the 30 nets above, worst 18,478 against 7,851 on met4 at
  ``u_part3/cfg_addr[5]``.
- ``electrical``: 161 clock pins over the SDC's 0.75 ns at ss (worst
  1.295 ns at ``leaf_pad_510/A``, on ``clknet_1_1_0_clk_core`` with its
  diodes), and the SRAMs' input pins against the typical view's 0.04 ns at
  tt and ff. The SRAM pins are now listed under ``[[timing.macro_pin]]``
  and held to the SDC's 0.75 ns.
- ``clocks``: 90 of 2,666 register clock pins over 150 ps at tt (worst
  414 ps at ``u_queue.g_bank[1].bank_register[59]``), behind split copies
  up to 1,550 um from their registers.
- ``levels`` and ``record``: the partition's run of the same hour had
  failed only on its power record, and the figures had changed.

The worst paths of the recorded run (commit 367b908, func mode)::

  setup at ss  +0.0675 ns  rd_ready to u_queue.level[10]$_DFF_PN0_
  hold at ff   +0.0654 ns  u_transform.segment4[3]$_DFF_P_ to u_transform.segment3[5]$_DFF_P_

The recorded run (``runs/signoff.csv``) ended SIGNOFF OPEN with 27 checks
passed and antenna, clocks and electrical open, with the SRAM pins under
``[[timing.macro_pin]]``: 41 clock-net pins over 0.75 ns at ss and 33 at
tt remain in ``electrical``.

Figures: 11,926 synthesized cells, die 7,903,900 um2 (goal 7,950,000),
cell area 280,910 um2, power 140.3 mW, 10 exceptions over 5,388 endpoints
(5,300 recorded before; the increase was not traced to single endpoints).

Not run on this database: the ECO round of the top. Its repair would not
touch the clock nets or cure the antenna nets into partition pins, which
need a tree without far copies and a buffer beside each far partition
input.
