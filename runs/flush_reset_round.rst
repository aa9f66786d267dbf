Layout round: event flush, AHB-Lite reset, counter reads, link budgets, H-tree layers
===================================================================================

This round takes both levels through the flow again after five changes:

* the pairing window also flushes tag t once both local sides have ended
  event t + 1 (``scp_pair_window.sv``, the model and the interface);
* the AHB-Lite slave keeps ``ahb_hreadyout`` high in reset and serves an
  address phase that it sampled before its synchronized reset let go;
* the counters' fabric-side synchronizers have no reset, and the slave
  registers the selected Gray count one edge before it samples the
  core-in-reset flag;
* the link budgets compose (``lnk_in_data*`` and ``lnk_in_valid`` 6.0 ns in,
  ``lnk_out_data*`` and ``lnk_out_valid`` 9.0 ns out, ``lnk_out_ready``
  3.4 ns in, ``lnk_in_ready`` 10.6 ns out);
* global routing holds the top's clock nets that drive no register to met4
  and met5, and the top's flow estimates them with those layers' RC.

The function checks ran first on the merged RTL: ``make
signoff-function-partition`` and ``make signoff-function-top`` with four
jobs each, both SIGNOFF PARTIAL with design, bench, coverage and mutants
passed (partition mutants 30 of 30, control 19 of 20 with survivor 93 as
before; top 30 of 30 and 20 of 20).

First partition: the tool's latency chain
------------------------------------------

``make views-partition`` on commit 8998978 routed the partition with setup
+0.200 ns and hold +0.039 ns before its ECO round (+0.061 ns after it), but
the clock report of the routed partition read a wide tree::

    registers  4923
    earliest   3.128 ns  u_window/g_side[0].g_slot[6].s_stored[2]$_DFF_P_/CLK
    latest     3.882 ns  u_refit/u_divider_a/quotient_low[1]$_SDFF_PP0_/CLK
    mean       3.373 ns
    spread     0.753 ns

Its sign-off (``signoff run signoff/scp_partition.toml -j 4``) passed 26
checks and failed ``clocks`` on the port registers' spread at ss::

    port_skew/func/ss_100C_1v60/clk_core  fail  0.3133 ns (at most 0.3),
      u_output_queue.sp_point[18]$_DFFE_PP_/CLK at 4.181, mean 3.867;
      46 of 1576 port registers over

The latest register's clock path showed the cause. The tool had balanced
the refit's third stage gate against its own latest sink with a chain of
four ``clkbuf_16`` cells, 1.48 ns, ahead of the gate::

    13.457 ^ clkbuf_1_1__f_clk_core/X
    13.775 ^ delaybuf_5_clk_core/X
    14.148 ^ delaybuf_4_clk_core/X
    14.570 ^ delaybuf_3_clk_core/X
    14.935 ^ delaybuf_2_clk_core/X
    15.265 ^ u_refit/g_stage_gate[3].u_gate.u_cell/GCLK
    16.012 ^ u_refit/u_divider_a/quotient_low[1]$_SDFF_PP0_/CLK

The leaf balance aims at the arrival that 90% of the registers meet and
leaves later branches alone, so the 370 registers behind such a chain stayed
beyond it. The top's H-tree script already removes the tool's chains; the
partition's balance now does the same before it pads (commit 3b0bfc3), and
the balance pads what is then early. At the tree stage on the same
placement:

.. list-table::
   :header-rows: 1

   * - tree stage, ss, placement parasitics
     - with the chains
     - chains removed
   * - before balance
     - 2.435 to 3.998 ns, 90% by 3.589 ns
     - 2.264 to 3.811 ns, 90% by 3.459 ns
   * - after the balance
     - 3.160 to 3.979 ns, mean 3.431 ns
     - 3.102 to 3.774 ns, mean 3.313 ns
   * - delay cells of the tool's chains removed
     - 0
     - 11

First top: clock nets on met4 and met5, estimated with those layers' RC
-----------------------------------------------------------------------

The top was built on the first partition (``make power-sources``, which
now takes it to its routed database) with global routing holding every clock
net that drives no register to met4 and met5, and with the flow estimating
those nets with met5's RC along and met4's across. At the tree stage the
H-tree report read taps at 2.43 ns, the top's sinks from 4.219 to 5.833 ns
before the leaf balance (6.57 ns latest in the round before), and 1,670
balance cells. Global routing ended with no overflow (13.31% of the routing
resources, met4 4.84%, met5 3.64%). The floorplan check on the routed top
first failed on the H-tree nets' layers::

    FAIL  7 trunk, H-tree and top branch nets on met4/met5 (4751 of 5524 um;
      met1 29 um, met2 117 um, met3 627 um, met4 3668 um, met5 1083 um):
      clk_core_top_branch_root 66.8 um on met2; ... 105.2 um on met3

All of the lower-layer wire but 98 um was on ``clk_core_top_branch_root``,
the root buffer's output, which drives the tool's first buffer and a balance
cell and is not one of the H-tree script's nets; the check now leaves it out
and allows 25 um of pin access (``clk_core_htree_head`` has a 20.6 um met1
jog at its buffer). The trunk, H-tree and top branch then had 4,092 of
4,190 um on met4 and met5. With the check held to met5 alone it failed, as
it should. Detailed routing's antenna repair now keeps the clock layers too.

The top's sign-off (``signoff run signoff/brockville_scp.toml -j 6``) passed
28 checks, among them crossings with the narrowed reset waiver, DRC, LVS,
antenna (0 nets) and IR (0.310% on the regenerated feed points), with setup
+0.333 ns and hold +0.059 ns. It failed ``levels``, because the first
partition's report says FAIL, and ``record``, because it was not run with
``--record``.

Flat timing of these two levels (``make flat-timing FLAT_JOBS=2``) failed
on hold and on the clock::

    all/hold          >= 0   -0.1015  -0.1509   FAIL  (rd_ready to u_queue.spare_write_pointer)
    clock/insertion  <= 6.0   6.7665   2.5381   FAIL  u_queue.g_bank[1].bank_register[17]
    clock/skew       <= 0.7   1.4846   0.5873   FAIL  earliest u_part3/... at 5.2819
    clock/tap/u_part0         2.3638   0.8892

The taps came 0.07 ns before their estimate, but the top's latest register
came 0.84 ns after its own (6.77 against 5.93 ns). The upper levels of the
tool's tree had routed mostly on met3 and met4, not met5 (non-leaf clock
nets: met3 14.3 mm, met4 15.5 mm, met5 3.1 mm, met1 and met2 5.2 mm; why
the router left so much on met3 was not traced), and their estimate with
met5's resistance along (a ninth of met3's and met4's) was far too fast. The balance had padded the top's sinks to match taps that
the same estimate placed correctly, so the two ended 1.48 ns apart. The top's
flow now estimates the taps alone with met4 and met5 (a correction on the
taps, as the flow had before with met4) and keeps the platform's met3
estimate for the tool's tree (commit 600e92f).

Second partition: the chains removed
------------------------------------

The partition built again from its clock-tree stage with the chains removed
(commit d6e2e77, placement of the first partition reused) routed with setup
+0.132 ns and hold +0.085 ns before its ECO round, and its routed tree read
3.137 to 3.764 ns at ss, mean 3.349 ns, spread 0.627 ns (0.753 ns before).
Its sign-off (setup +0.102 ns, hold +0.074 ns, 26 checks passed) failed
``clocks`` again, by more::

    port_skew/func/ss_100C_1v60/clk_core  fail  0.44418 ns (at most 0.3),
      u_config/overlap_d[4]$_DFFE_PN0P_/CLK at 4.399, mean 3.955;
      82 of 1576 port registers over

The late port registers are now the configuration registers behind
``u_config``'s clock gate, which the balance padded ahead of the gate as a
whole. The balance gives early port registers a cell of their own but has no
step for late ones. Balancing the late port registers, or aiming the
configuration gate's pad at the port registers' mean, is the next step; it
was not tried in this round. The second top, built on this partition with
the corrected estimate, was stopped at its clock-tree stage when the partition's
sign-off failed.

Port budgets on the first pair
------------------------------

``make check-budgets FLAT_JOBS=4`` on the sign-off folders of the first
partition and the first top failed. Its new composition step passed in func
(in shift, where the period is 50 ns and the func budgets are kept, it had
compared them with 49.6 ns and failed; it now composes func alone)::

    pair                  mode   in     out    wire   need    margin  longest wire
    link data and valid   func   6.000  9.000  2.136  14.236  0.764   u_part2/output157/X to u_part3/lnk_in_data[27]
    link ready            func   3.400  10.600 1.468  13.568  0.432   u_part3/output137/X to u_part2/lnk_out_ready

Every link share was within its new budget (link in 3.809 against 6.0, link
out 6.824 against 9.0, ready in 2.487 against 3.4, ready out 9.742 against
10.6, setup at ss). Taken again from the same flat figures with the old
link budgets (``--budgets`` on the SDC of commit 23e6701), the step failed
as it should: data and valid 11.500 ns against 14.236 ns, ready 13.500 ns
against 13.568 ns. Two other groups missed on this pair: the reset's setup
share in ``u_part0`` and ``u_part3`` (4.041 and 4.080 ns against 4.0, at the
configuration gate's enable) and the events' hold share in ``u_part1``
(-0.142 ns against 0, ``evt_unpaired`` into a counter's split clock gate).

Third partition: the configuration gate split
---------------------------------------------

A probe of the second partition's tree stage (arrivals at ss with placement
parasitics, ``get_fanout`` and ``get_fanin`` from the ports as in the
balance) listed 142 port registers more than 0.2 ns after the port
registers' mean, all of them in ``u_config``. Their clock gate drives 412
registers spread across the whole block. The tool gave it one subtree, and
to balance that subtree it hung the gate high in the tree (clock pin at
1.301 ns, against about 2.2 ns for the other gates), which left the
registers below it between 3.164 and 3.773 ns::

    u_config/u_gate.u_cell  clk 1.301 gclk 1.808 sinks 412 3.164..3.773

No pad can take that spread out, because the balance pads a gate's subtree
only as a whole. From commit 375f517 the partition runs
``flow/cts/scp_partition_gate_split.tcl`` before its tree, with settings that
split a gate only when it has more than a set number of registers
(``SCP_GATE_GROUP_SIZE``), move no gate, and leave every copy its own
subtree. Only the configuration gate is over the limit. Both limits were run
on copies of the second partition's placed database, with four threads each:

.. list-table::
   :header-rows: 1

   * - run
     - copies
     - registers (ns)
     - mean (ns)
     - port registers, worst from the mean
     - over 0.25 ns
   * - one gate (second partition)
     - 1
     - 3.102 to 3.774
     - 3.313
     - 0.461 ns
     - 138
   * - groups of at most 120
     - 10
     - 3.074 to 3.616
     - 3.232
     - 0.157 ns
     - 0
   * - groups of at most 200
     - 7
     - 2.948 to 3.506
     - 3.156
     - 0.123 ns
     - 0

Both met setup and hold at the tree stage. The build takes 200, which is
closer and gives the earlier latest register. ``make views-partition`` from
the tree stage then routed the partition with 0 violations, and its ECO
round read setup +0.130 ns and hold +0.082 ns before and +0.129 and
+0.081 ns after, with 27 output buffers added. The routed partition's
registers lie between 2.925 and 3.428 ns at ss from its pin, with a mean of
3.112 ns (3.137 to 3.764 ns and 3.349 ns in the second partition).

``make signoff-partition SIGNOFF_JOBS=4`` on that database passed the port
registers' clock::

    port_skew/func/ss_100C_1v60/clk_core  pass  0.19109 ns (at most 0.3),
      u_output_queue.g_entry[5].contents[34]$_DFFE_PP_/CLK at 3.825,
      mean 3.634; 0 of 1576 port registers over

It ended SIGNOFF FAIL with 26 checks passed, setup +0.118 ns and hold
+0.078 ns. ``clocks`` failed only on the pending row that the pass made
stale, which was then removed, and ``record`` on the power and wire length
recorded at commit 1ab3879 (11.277 against 12.084 mW, 1.772e6 against
1.7252e6 um).

Global routing of the second top
--------------------------------

The second top, built on the second partition with the tap-only estimate
of commit 600e92f, stopped in global routing, in the pass that routes the
clock nets on met4 and met5 alone::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_top_branch_1
    [ERROR GRT-0183] Net clknet_4_12_0_clk_core: heap underflow during 3D maze routing.

The router drops a net's non-default rule where it is congested and starts
its overflow iterations again after each drop. On the first top it dropped
a rule five times and then completed. Here it dropped six and failed on a net of the tool's tree that runs
between the queue rows. The same error had stopped the router earlier in
the project on the tool's own rules, which the flow has cleared since. It
matches known global router faults (OpenROAD issues 10156 and 10273). The
database keeps the rule after such a drop, so detailed routing had routed
those nets to their rule all along. From commit 44ac10b global routing plans
the trunk, H-tree and top branch without their rule, and detailed routing
sets it back from a property of each net. The first try set it back before
the global route script's antenna repair, whose reroute dropped it again and
failed on ``net18006``; it is now set back in the detailed routing stage
alone. The second top then routed globally without a drop, and detailed
routing, with the rule on 6 nets, ended at 0 violations and 0 antenna nets.

Third top: sign-off, flat timing and budgets
--------------------------------------------

``make views-top power-sources`` built the third top on the third partition
(its RTL and flow at commit 71a0dda). The H-tree report of its tree stage
estimated the taps at 3.540 ns, the top's sinks at 6.460 to 6.730 ns and the
skew across both levels at 0.508 ns. Global routing kept the rule off the
H-tree's nets (14 rules cleared, 6 kept for detailed routing), detailed
routing put it back on those 6 and ended at 0 violations. The feed points
that ``make power-sources`` wrote were the committed ones.

``make signoff-top SIGNOFF_JOBS=10`` passed 27 checks: setup +0.185 ns,
hold +0.075 ns, IR 0.294% on ``VDD`` and 0.305% on ``VSS``, DRC, LVS,
antenna and clocks. It failed ``electrical`` on one pin::

    slew/func/ss_100C_1v60  1 pins over; worst
      u_tables.g_table[0].u_sram.u_macro/addr0[2] 0.7961 ns (at most 0.75)

That net runs about 500 um from a far-load ``buf_8`` at x = 534 um along the
table SRAM's south edge to its pin at x = 41 um, with 62 antenna diodes that
detailed routing's repair left on it. ``levels`` failed because the
partition's report says FAIL (its stale pending row and ``record``), and
``record`` on figures recorded at 1ab3879.

``make flat-timing FLAT_JOBS=4`` on the two sign-off runs met setup
(+0.164 ns at ss) and hold (+0.075 ns at ff) on every link and port group,
with the taps 0.0052 ns apart, and failed on insertion and skew::

    clock/insertion 6.7220 in func ss_100C_1v60 (<= 6.0): u_part1/u_window/g_side[0].g_slot[2].s_stored[7]$_DFF_P_/CLK
    clock/skew 0.7782 in func ss_100C_1v60 (<= 0.7): earliest u_queue.g_spare[0].spare_register[61]$_DFFE_PP_/CLK at 5.9438

The top's tree came out earlier than its estimate: its sinks lie between
5.944 and 6.562 ns (5 below 6.0 ns, 124 below 6.1 ns, 525 below 6.2 ns,
read on the top alone with sign-off's extraction), against 6.460 to
6.730 ns at the tree stage. The partitions' latest register is 6.722 ns.

``make check-budgets FLAT_JOBS=4`` on the same pair passed. The two groups
that missed on the first pair now hold: the reset's setup share is at most
3.349 ns against 4.0 (its launch register is no longer late, because the
top's tree was balanced on the tap-only estimate), and the events' hold
share is at least +0.285 ns against 0, with the minimum delay of commit
71a0dda through the event pins. The links compose with 0.738 and 0.507 ns
to spare. The tightest shares are the scan input at 7.904 ns against 8.0 and
the space points' hold at +0.063 ns. ``make scan-shift-partition``,
``make scan-shift-top`` (on the flow's routed top) and ``make four-state``
passed: 2 of 2 and 11 of 11 chains, 48 samples with no unknown output.

ECO trial on the third top
--------------------------

The top's ECO round (``make eco-top``, not part of the chain) was tried on
the third top with one more step: every top register whose clock came more
than 0.65 ns before the partitions' latest register (the latest tap plus the
latest latency of the partition's views) got a ``clkbuf_2`` of its own. In
that session the taps read 3.453 ns, not the 3.47 ns of flat timing, and the
step padded far more registers than flat timing puts below the limit::

    [INFO FLW-0979] ECO: 635 registers before 6.231 ns at ss (latest tap 3.453 ns,
      partition latest 3.428 ns) given a clock buffer of their own
    [INFO FLW-0983] ECO cells: 681 added, 46 resized, 0 moved, 0 removed

Its incremental detailed route stayed at 519 violations for the rest of its
iterations and started again at 540 after an antenna repair, so the round
was stopped and the step and the chain change that went with it were taken
out again. The difference between the session's arrivals and flat timing's
was not found. A smaller step, or a buffer beside the one slow SRAM pin
alone, was not tried.

While that trial was being set up, ``make eco-top`` also started the
partition's ECO round again, because ``flow/eco/eco.tcl`` had become newer
than the partition's GDS, and the round deleted the partition's final
database before it was stopped. The round was run again with the same input
(``make eco-round-partition``): 27 cells added and 1 resized as before, the
same netlist and the same SPEF body, with new dates in the GDS and the SPEF
header. The partition's sign-off was run again on it, with ``--record``.

The plain ECO round (``make eco-round-top`` on the same sign-off extraction,
without the padding step) was run next for the slew miss. It started from
setup -0.171 ns on the flow's constraints (the budget limits among them)
and one slew violation, added 45 output buffers and resized 46 cells, and
rerouted 174 nets. One pin had no access point (DRT-1231 on
``u_counters.g_counter[10].u_counter.count_gray[2]``'s ``RESET_B``), so its
net was routed again whole. Detailed routing fell from 11,480 to 203
violations and then stayed at 203 from its 9th to its 64th iteration, so
this round was stopped too, and sign-off, the views and the hand-off still
read the flow's routed top. A buffer placed by hand beside the one slow pin
was not tried.

``make htree-rebuild`` rebuilt the third top's tree on a clean copy of its
placed database: ``scripts/compare_htree.py`` compared 133 figures and
found none that differ.

Not run in this round: the top's sign-off on a database without the slew
miss, the hand-off package and ``make signoff`` from a clean clone.
