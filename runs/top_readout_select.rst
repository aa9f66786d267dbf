Readout ready off the adders, and the last antenna net
======================================================

Runs: the top from synthesis to sign-off on commit 68dd507 (RTL change
a1bfcfd), six threads for the flow and twelve sign-off jobs, after the
partition's sign-off of the same commit; then the top's global and detailed
route again on the same clock tree with the change to the far-load buffers.

Cause
-----

At 2d475a3 the top's only setup miss ran from the readout's ``rd_ready``
port (6.25 ns outside) into ``u_queue.level[7]`` through the level counter's
adder, and the loads of the head and spare registers had only 0.018 to
0.06 ns to spare on the same port::

  12.578  input external delay
  13.622  v _08996_/Y (nand2b_4)        pop
  14.263  v _09000_/X (mux2_2)          0.64 ns
  15.497  ^ _09028_/Y (a21oi_4)         head_load
  16.876  v clone18033/X (bufbuf_16)    fanout 14 of 64
  16.879  v u_queue.rd_data[39]$_DFFE_PP_/DE
  16.897  data required time            slack +0.018 ns

The pop went through ``write_through`` and ``arrival_valid`` before it
reached the head's load, and through the carry chain of ``level + write_valid
- pop``. The queue's registers are clocked 0.67 ns before the reference
register of the port's input delay, so these paths have 5.1 ns inside the
top, not 5.8.

Fix
---

The point queue now forms the head's load, the spares' push and the level's
next value from registers for both outcomes, and the pop only selects
(``rtl/top/scp_point_queue.sv``). The function is unchanged: a Yosys
equivalence run of the old module against the new one, with the SRAMs and
clock gates as black boxes, proved all 581 compare points, and sign-off's
equivalence proves the new netlist against the new RTL. The bench, coverage
and mutants pass on the RTL (latency 21 cycles, store rate 100), and so does
the four-state check.

A failed run
------------

The first route of the new tree stopped in the flow's own global route::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_core_trunk_2

``make route-top`` compared the dates of ``5_1_grt.odb`` and ``4_cts.odb``,
but the flow copies the tree's ``4_1_cts.odb`` to ``4_cts.odb`` only on its
way to routing. The stale copy was older than the last global route, so our
script was skipped and the flow's stock global route ran on the new tree and
stopped on the H-tree's nets. The target now has the flow make that copy
first (commit 68dd507).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 2d475a3
     - 68dd507
   * - global route: overflow, WNS
     - 0, -0.12 ns
     - 0, 0.00 ns
   * - top setup at ss (sign-off)
     - -0.015 ns
     - +0.169 ns
   * - top hold at ff (sign-off)
     - +0.085 ns
     - +0.066 ns
   * - antenna nets (sign-off)
     - 1
     - 1
   * - cell area
     - 286,262 um2
     - 302,972 um2
   * - power
     - 152.9 mW
     - 157.16 mW
   * - top sign-off
     - OPEN: slack, antenna
     - FAIL: the pending row of ``slack`` no longer fails; open: antenna

The partition's sign-off of 68dd507 ended SIGNOFF PASS with the same
figures as before (setup +0.127 ns, hold +0.061 ns, 12.08 mW). Scan shift
passed through all chains at both levels on these netlists, and the H-tree
rebuild on a clean copy of this placement matched the flow's tree (134
figures, 0 differ).

The remaining antenna net is ``net20582``, an 836 um run from the repeater
``wire20583`` (``buf_16``) into ``addr0[2]`` of the table SRAM ``g_table[0]``,
20,147 against 13,589 on met5 with 55 diodes beside the pin. The macro pin
buffers leave that pin alone because its path is critical (a buffer beside a
table address pin had cost 0.45 ns at 3026a2f). The far-load buffers now
take such macro pins too and put their repeater halfway along the run, as
they do for small gates on critical paths.

The repeater halfway along (``far_load_buffers``) took the critical macro
pins from 700 um (commit ff13f4b). Four pins got one and ``net20582`` was
clean, but sign-off then found ``net14972``, a 634 um run from ``place14973``
(``buf_12``) into ``addr0[3]`` of the same SRAM, 13,792 against 7,990 on
met3. That is about 22 of ratio per um, so a run of some 350 um is at risk
into these pins, and the distance for critical macro pins is now 350 um
(``TOP_FAR_MACRO_PIN_DISTANCE``, commit 41a9f33). Five pins got the
repeater, and sign-off found no net over the ratio.

Final runs
----------

.. list-table::
   :header-rows: 1

   * - figure
     - 2d475a3
     - 41a9f33
   * - top sign-off
     - OPEN: slack, antenna
     - **SIGNOFF PASS**, 30 checks
   * - top setup at ss, hold at ff (sign-off)
     - -0.015 ns, +0.085 ns
     - +0.165 ns, +0.065 ns
   * - antenna nets
     - 1
     - 0
   * - top cell area, power
     - 286,262 um2, 152.9 mW
     - 302,669 um2, 157.17 mW
   * - flat setup at ss, hold at ff
     - -0.256 ns, +0.085 ns
     - +0.127 ns (the partition's own worst), +0.065 ns
   * - insertion, skew, tap spread (flat, ss)
     - 6.88, 0.741, 0.005 ns
     - 6.68, 0.583, 0.005 ns
   * - hits, reset, scan in, scan out shares (ss)
     - 7.306, 4.260, 8.237, within
     - 7.243, 4.096, 8.408, 8.209 (7.1, 4.0, 8.0, 8.0)
   * - space points' hold share (ff)
     - -0.080 ns
     - -0.155 ns (0)

The partition's sign-off is that of 68dd507 (SIGNOFF PASS); nothing that it
reads changed after that commit. ``make check-targets`` on 41a9f33 fails
only on insertion: hold buffers 0.25% of cell area at the top (71 cells) and
1.04% in the partition, IR drop 0.293% (VDD) and 0.307% (VSS) of both levels
added. Scan shift passed through all eleven chains of the top's netlist.

The taps now come 3.31 ns after the corner pin (3.51 ns at 2d475a3): the
tree of the new placement needed two cells of branch padding rather than
three. This took skew from 0.741 to 0.583 ns and insertion from 6.88 to
6.68 ns, and it moved every budget share by about 0.2 ns the other way,
because the shares count from the partitions' clocks. The scan outputs'
share now breaks its budget too.

Not valid: a scratch route of 68dd507 with the budgets written into the
flow's constraints (a max delay to each partition input) read the tree
stage's saved constraints at global route, so it ran without them and
matched the flow's own route exactly. It was not repeated.
