Top clock tree rebuilt on its placed database
=============================================

We built the top's clk_core tree again from the top's placed database and
held the result against the tree that the top's own run had built. The
placed database is the one in ``build/brockville_scp`` when this run started.
It comes from the top run of Top to GDS and its first full sign-off
(commits 038d28a and 7a75312), so it is an earlier commit's top. It was
placed at 10:49 and given its tree at 10:58.
The scripts that rebuilt the tree are the current ones.

Commands::

  make htree-rebuild NUM_CORES=4
  python3 scripts/compare_htree.py
  python3 scripts/compare_htree.py --all > build/htree_rebuild/compare_all.txt

The target copies ``3_place.odb`` and ``3_place.sdc`` of the top, together
with the flow's ``htree_repaired.rpt``, ``hold_buffers.rpt`` and
``4_1_cts.log``, into ``build/htree_rebuild`` and runs the flow's cts stage
(``do-cts``) there. The stage needs no other file from the top's run. The
rebuild ran at 4 threads and took 675 s. The top's own stage ran at 5 threads
(ORD-0030 in its log) and took 492 s. Neither used the Makefile's 6.

Outcome
-------

The rebuilt database is the flow's, byte for byte. The closing summaries of
both logs give the same digest of ``4_1_cts.odb``, and ``sha1sum`` agrees on
the whole file and on ``4_cts.sdc``::

  4_1_cts                          492           4489 a5f4412af2ed8cba7251   (flow, 5 threads)
  4_1_cts                          675           4488 a5f4412af2ed8cba7251   (rebuild, 4 threads)

The trunk, the H-tree, the 1,922 leaf pads, the three branch pads and the
128 hold buffers are therefore the same, at 4 threads as at 5. The reports
still differ, because part of what they print is read from the partition's
views in ``build/views`` when the report is written, and those views were
written again after the top's tree was built.

.. list-table::
   :header-rows: 1

   * - figure (ns unless given)
     - flow, 10:58
     - rebuild
   * - partition latency input
     - 3.101
     - 3.023
   * - taps at ss / ff (all four)
     - 4.510 / 1.790
     - 4.480 / 1.780
   * - tap spread at ss / ff
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - earliest top sink at ss / ff
     - 7.320 / 2.880
     - 7.320 / 2.880
   * - latest top sink at ss / ff
     - 7.740 / 3.100
     - 7.740 / 3.100
   * - top sinks less taps at ss
     - not reported
     - 2.840 to 3.260
   * - top sinks less taps at ff
     - not reported
     - 1.100 to 1.320
   * - partition registers at ss
     - mean only
     - 2.530 to 3.427
   * - worst tap + partition at ss / ff
     - 7.611 / 3.021
     - 7.907 / 2.981
   * - insertion, worst of both, ss
     - 7.740
     - 7.907
   * - skew across both levels, ss / ff
     - 0.420 / 0.220
     - 0.897 / 0.220
   * - branch gap after padding (FLW-0955)
     - +0.083
     - -0.023
   * - leaf balance cells
     - 505 clkdlybuf4s50_2, 1,417 clkbuf_8
     - the same
   * - hold buffers
     - 128, 1,281.2 um2, 0.31%
     - the same
   * - delay cells
     - not reported
     - 632, 6,960.4 um2, 1.69%
   * - setup WNS / TNS, hold WNS after repair
     - -0.67 / -1.94 / 0.00
     - the same

The differences and their causes:

* ``scp_partition.clock_latency`` in the views was written again at 11:55 by
  the partition's views run, an hour after the top's tree. The H-tree script
  reads it from the views when it runs, so the rebuild matched the top's
  branch against 3.023 ns instead of 3.101 ns. The branch still took the same
  three pads, because the gap (+0.083 ns then, -0.023 ns now) stays within
  one pad's step either way.
* The partition's Liberty views were written again at the same time. The
  taps arrive 30 ps earlier at ss and 10 ps earlier at ff on the identical
  database, so the difference lies in the views' clock pin. A report of the
  flow's own ``4_cts.odb`` with today's views (``build/htree_rebuild_reporttest``)
  gives 4.480 ns as well.
* The views now also hold ``scp_partition.clock_latency.range``, written at
  12:12, and the current report counts the partition's earliest and latest
  registers where the flow's older report used the mean. That alone moves
  the worst tap + partition to 7.907 ns and the skew across both levels to
  0.897 ns at ss, over the specification's 0.7 ns. The 0.897 ns is the
  partition's own register spread, and flat timing on extracted parasitics
  reads 0.99 ns for the same figure (Flat timing on extracted parasitics).
* The lines that only the rebuild has (threads, view digests, top sinks less
  taps, the cells section and the delay-cell lines of ``hold_buffers.rpt``)
  are new in the report scripts.

No fix was needed in the tree's scripts. We changed the report so that the
next comparison can tell a changed input from a changed tree. It now gives
the thread count and a digest of every view of the project that the stage
reads::

  threads: 4
  view scp_partition_fast.lib: 410322af749a
  view scp_partition_slow.lib: b2447fe6fe71

The flow's report of 10:58 has neither, so the views it used cannot be
recovered, and its figures cannot be reproduced by a report on today's views.

Note that the top's tree in ``build/brockville_scp`` was balanced on 3.101
ns. Its cts stage follows the flow's own file dates, so new partition views
do not rebuild the top's tree by themselves.

Hold and delay cells per level
------------------------------

Hold buffers are repair_timing's ``holdN`` cells. ``scripts/check_targets.py``
also counts as hold cells any delay cell beyond the synthesized netlist's
that no known step named. Other delay cells (``clkdlybuf*``, ``dlygate*``,
``dlymetal*``) are counted apart, with no limit.

.. list-table::
   :header-rows: 1

   * - level, database, source
     - hold buffers
     - other delay cells
     - cell area
   * - top, ``4_cts`` of this rebuild, ``hold_buffers.rpt``
     - 128, 1,281 um2, 0.31%
     - 632, 6,960 um2, 1.69% (507 tree pads, 125 port buffers)
     - 410,704 um2 (taps included)
   * - top, ``6_final``, ``check_targets.py hold``
     - 154, 1,541 um2, 0.40%
     - 630, 6,942 um2, 1.79% (507 tree, 123 port)
     - 388,551 um2
   * - partition, ``6_final``, ``check_targets.py hold``
     - 527, 5,245 um2, 1.35%
     - 185, 1,852 um2, 0.48% (all port buffers)
     - 388,757 um2

Before this change ``check_targets.py`` read 1.87% of hold cells in the top
(154 ``holdN`` cells and 507 other added delay cells). The 507 are the
H-tree's 505 leaf pads and 2 branch pads, which it did not know by name. They
now count as tree cells, so the top's hold figure is 0.40%. The partition's
figure is unchanged. The pads of the partition's own leaf balance
(``clock_pad_N``) are known as tree cells as well, although the partition's
database read here predates them.

Checks of the checks
--------------------

* ``scripts/compare_htree.py`` on a copy of the rebuild's report without its
  ``== fast`` section (``build/htree_rebuild_bad``) stops with exit 2:
  ``FAIL  cannot compare: build/htree_rebuild_bad/htree_repaired.rpt has no
  section fast``. On the rebuild against itself it reads 74 figures, 0
  differ, exit 0. On the flow against the rebuild it reads 38 differing
  figures and 20 changed lines of the tool's clock reports, exit 1.
* ``make htree-rebuild`` with a placed database newer than the flow's
  reports stops before it removes anything: ``htree_repaired.rpt is not
  newer than .../3_place.odb``.
* ``scripts/check_targets.py hold`` with a missing top database reads
  ``FAIL  brockville_scp hold buffers: ... exists`` and exits 1.

Not done or not checked
-----------------------

* The Makefile's 6 threads were not run, because this machine allowed 4.
  Four and five threads gave the same database, and six was not tried.
* The 8% limit was not seen to fail on a real database over it.
* ``hold_buffers.rpt`` counts tap cells in the cell area, which
  ``check_targets.py`` leaves out, so the two shares differ slightly on the
  same database.
* The partition's flow writes no ``hold_buffers.rpt``. Its post-tree hook
  does not call the report, so its figures come from ``check_targets.py`` on
  the final database only.
* The comparison is exact and has no tolerance, so a changed format of a
  report line also shows as a difference.

Rebuild on the top of commit 48e56a5
------------------------------------

``make htree-rebuild`` at six threads on the top placed on the partition's
ECO views (``runs/top_rebuild.rst``), then ``scripts/compare_htree.py``::

  77 figures compared, 0 differ; 0 changed lines in the tool's clock reports

The rebuild's report at ss, placement parasitics, from the corner pin:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - tap spread
     - 0.000 ns
     - 0.1 ns
   * - insertion, worst of both levels
     - 7.931 ns
     - 6.0 ns, missed
   * - skew across both levels
     - 0.461 ns
     - 0.7 ns
   * - hold buffers, top
     - 131 cells, 1,311 um2, 0.43% of cell area
     - under 8%
   * - other delay cells, top
     - 589, 2.13% of cell area
     -

Six threads were run this time, as the Makefile sets, and the flow's and
the rebuild's trees are the same.

Rebuild of the release placement
--------------------------------

Run: ``make htree-rebuild`` on the placed top of commit a1bfcfd (the
placement that 68dd507 and 41a9f33 route), six threads, then
``scripts/compare_htree.py``::

  134 figures compared, 0 differ; 0 changed lines in the tool's clock reports

The rebuild's report at ss, placement parasitics, from the corner pin:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - tap spread
     - 0.000 ns
     - 0.1 ns
   * - insertion, worst of both levels
     - 6.826 ns
     - 6.0 ns, missed
   * - skew across both levels
     - 0.461 ns
     - 0.7 ns
   * - hold buffers, top
     - 64 cells, 640.6 um2, 0.20% of cell area
     - under 8%
   * - other delay cells, top
     - 586, 2.03% of cell area
     -

Flat timing of the routed top on this tree reads 6.68 ns of insertion and
0.583 ns of skew (``runs/top_readout_select.rst``). The hold cells of the
routed top (71, 0.25%) include those of the repairs after the tree stage.
