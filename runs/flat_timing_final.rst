Flat timing on extracted parasitics
===================================

Run: ``make flat-timing`` (``scripts/flat_timing.py``, four sessions: func
and shift at ss and ff) on the final netlists and sign-off's SPEF of both
levels: the partition's ECO round and the top of ``runs/top_rebuild.rst``,
from their recorded sign-off runs (commit 48e56a5; repeated on the runs of
commit 367b908, whose netlists and parasitics are the same). Each
partition's SPEF is read on its instance, under 5% OCV. No net of either
level was left without parasitics. Each session took about 75 s.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ss
     - ff
     - previous flat run (commit e306a1c), ss / ff
   * - setup, all paths
     - 0 or better
     - +0.129 ns (func, inside ``u_part1``)
     - +3.76 ns
     - +0.116 / +3.58 ns
   * - hold, all paths
     - 0 or better
     - +0.312 ns
     - +0.055 ns (``u_part2`` space point into the merger)
     - +0.388 / +0.072 ns
   * - hold, worst link
     - 0 or better
     - +2.91 ns
     - +0.907 ns (``u_part3`` to ``u_part0``)
     - +3.32 / +1.03 ns
   * - hold, worst partition-to-top port group
     - 0 or better
     - +0.417 ns
     - +0.055 ns (``u_part2`` space points)
     - +0.68 / +0.167 ns
   * - insertion from the corner pin
     - 6.0 ns or less
     - 7.76 ns (``u_merger.g_skid[2].g_entry[1].value[20]``)
     - 2.85 ns
     - 7.47 / 2.76 ns
   * - skew across both levels
     - 0.7 ns or less
     - 0.949 ns (earliest ``u_part0/u_config/angle_w[32]`` at 6.81 ns)
     - 0.334 ns
     - 0.99 / 0.36 ns
   * - tap spread
     - 0.1 ns or less
     - 0.004 ns (taps at 3.91 ns)
     - 0.002 ns
     - 0.002 ns

Every link and partition-to-top port group meets setup and hold in both
modes; the table in ``build/flat/flat_timing.rpt`` lists each of the 64
groups. Worst paths::

  func ss_100C_1v60  all/setup 0.1291  u_part1/u_window/g_side[0].unmatched_reg$_DFF_PN0_/D from u_part1/u_front_a.u_splitter.out_valid$_DFF_PN0_/Q
  func ff_n40C_1v95  all/hold 0.0548  u_merger.g_skid[2].g_entry[1].value[21]$_DFF_P_/D from u_part2/u_output_queue.sp_point[29]$_DFFE_PP_/Q

Insertion and skew
------------------

The run fails on insertion and skew only. The taps arrive at 3.91 ns in
flat timing against 4.41 ns in the H-tree report after the tree stage: the
report's placement parasitics make the double-width trunk and H-tree about
0.5 ns slower than extraction does, while the top's own tree, on ordinary
wires, moved much less. The top's sinks were balanced to the tap latency of
the report, so after routing they come late against the partitions: the
partitions' earliest register at 6.81 ns, the top's latest sink at 7.76 ns.
At the tree stage the report read 0.461 ns of skew. Estimating the H-tree's
nets with the RC of their own layer and width at the tree stage is the next
step; it was not tried.

Not run: setup at ff and hold at ss are printed but not targets; flat
timing at tt.
