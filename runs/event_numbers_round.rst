Layout round: event numbers on the link, HREADYOUT in the power-up reset, macro-pin repeaters, H-tree match
===========================================================================================================

This round takes both levels through the flow again after four changes:

* copies and end-of-edge records carry their side's count of ``last``
  pulses, the window numbers events by the count of its reference stream,
  finishes an event only once all four streams' done numbers have reached
  it, and holds each tag for one event (commit 6c1b532);
* ``rst_fabric_n`` holds ``ahb_hreadyout`` high through one gate while it is
  low (commit 01215e3);
* the top's far-load repeaters into macro pins follow a path around the
  macros and leave at most 350 um into the pin (commit 810a64b);
* the H-tree's branch match estimates the top branch with the same met4 and
  met5 correction as the taps, and takes the partition's latency from its
  pin (commit c05d6fe).

Function
--------

The model and the cases were written from the interface's new text on their
own branch, apart from the RTL. On the RTL before the change, ``signoff run
signoff/brockville_scp.toml --only design,bench`` failed in 15 of 16 runs on
the new power-up check::

    BENCH FAIL power-up reset: ahb_hreadyout is 0 before the first fabric edge (core cycle 0, 1500)

and ``test=events`` also failed on the new parts: ``segment 1..7 module 1: 0
of 1 expected points read out`` (the copy behind seven others, next event 1
to 7 cycles on), a point of two events with charges 20 and 40 (``0x7ffe46bfe3f40d03``
against ``0x7ffe47cfe3fe0d03``), and an unexpected point where the copy's tag
had passed to a later event. The resets run (random start, seed 7) passed,
because its start state happened to hold the flag low. A first version of
the slave's fix, a flop cleared by the pin, still failed the power-up check
in every run with a zero start state: the slave's ready flag saw no reset
edge before the first fabric edge. The gate on the pin passes.

On the merged RTL, ``make signoff-function-top`` and ``make
signoff-function-partition`` (four jobs each) passed design, bench (16 and
15 runs), coverage and mutants; the partition's survivor 93 stands as before
(review C11). ``make check-cases`` and ``make test-model`` (41 passed) pass.
Synthesis of the partition grew from 309,451 to 310,421 um2.

Partition
---------

``make eco-partition`` built the partition from synthesis with six threads.
The window's new comparisons lengthened its newcomer search: at global route
the repair started from -1.360 ns against the 0.15 ns margin (-1.032 ns on
the partition of 375f517) on ``u_window/pick_a`` and ended at -0.012 ns, with
1,919 cells resized and 225 buffers. The worst path runs from the splitter's
``out_valid``, which selects the newcomer between the local record and the
copy, through the event-number compare into the winner's select. Detailed
routing ended at 0 violations. The ECO round read sign-off's extraction::

    ECO before: setup WNS -0.075 ns TNS -0.105 ns (2 endpoints), hold WNS -0.271 ns TNS -1.623 ns (6 endpoints)
    ECO cells: 31 added, 5 resized, 0 moved, 0 removed
    ECO route: 2 detailed routes, 0 violations, 142 more nets rewired by the router, 2 diodes in 1 antenna repairs
    ECO after: setup WNS 0.102 ns TNS 0.000 ns (0 endpoints), hold WNS 0.051 ns TNS 0.000 ns (0 endpoints)

The hold misses before the round were ``scan_en`` into the output queue's
``SCE`` pins next to the pin, which the flow's repair at global route could
not buffer. ``make signoff-partition`` passed 28 checks and failed only
``record`` (cell area 430,350 um2 against 400,200, power 13.43 mW against
11.28); ``signoff run signoff/scp_partition.toml -j 5 --record`` then ended
**SIGNOFF PASS** with 28 checks and wrote the figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - partition of 375f517
     - this partition
   * - setup at ss
     - +0.118 ns
     - +0.102 ns (``u_front_b.u_splitter.out_valid`` to ``u_window/flush_total_reg[3]``)
   * - hold at ff
     - +0.070 ns
     - +0.077 ns
   * - port registers from their mean at ss
     - 0.191 ns
     - 0.152 ns
   * - cell area
     - 400,205 um2
     - 430,354 um2
   * - power, workload at tt
     - 11.28 mW
     - 13.43 mW
   * - IR drop, VDD and VSS
     - 0.008%
     - 0.006% and 0.008%

The partition's clock tree is shorter: the H-tree script read its latency as
2.720 ns from the pin, registers 2.538 to 3.022 ns (2.890 ns and 2.703 to
3.206 ns before).

Top
---

``make views-top power-sources`` built the top from synthesis on the new
partition's views (six threads). The feed-point file came out unchanged.
The H-tree report of the tree stage (``htree.rpt``, slow corner) reads::

    tap wire correction (clock wires at met4/met5 RC): -0.390
    top branch wire correction (same RC, at the top root): -0.370
    partition latency used         2.720   registers 2.538 to 3.022
    earliest top sink              6.750   u_bridge.command_address[11]$_DFF_P_/CLK
    latest top sink (insertion)    6.970   u_queue.g_bank[0].bank_register[1]$_DFF_P_/CLK
    worst tap + partition          7.082
    skew across both levels        0.494   target 0.7, met

The top's own sinks stood at 5.213 to 6.774 ns before the leaf balance
(4.933 to 6.600 ns on the top of 71a0dda), and the match padded the H-tree
with two ``clkdlybuf4s50_2`` and the top branch with two ``clkbuf_4``.
Global route repaired setup from -1.394 ns (-0.91 ns on 71a0dda) to within
the 0.3 ns margin, ending on ``u_part2/hit_b_data[4]``. The macro-pin step
left no macro input over 350 um from its repeater.

``make signoff-top`` passed 27 checks and failed four:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -0.28388 ns at ss, ``rd_ready`` to ``u_queue.g_spare[1].spare_register[36]/DE``, 117 of 6,895 endpoints
   * - antenna
     - ``u_queue.g_bank[1].g_half[1].u_sram.p1_rdata[3]`` on met3 at ``wire17746/A``, ratio 595.17 against 400
   * - electrical
     - only the two pending slew rows, under which nothing fails now (worst slew 0.3574 ns at ``u_tables.g_table[2]``'s ``addr0[2]``)
   * - record
     - figures moved (setup, power 160.05 mW against 156.1, cell area 291,120 um2 against 300,530)

Hold was +0.044 ns at ff, IR drop 0.289% (VDD) and 0.298% (VSS), DRC and
LVS clean. The failing setup path launches at the port, whose input delay
the sign-off refers to the clock at ``u_transform.z0_3[3]`` (6.93 ns), and
captures at a spare register whose clock arrives at 6.15 ns, behind 0.86 ns
of enable-pin setup. The slew rows were removed from ``signoff/pending`` and
rows for setup, antenna and record were added.

The top's ECO round was tried on sign-off's extraction (``make
eco-round-top``). Its route converged (4 detailed routes, 0 violations), but
its own timing after the round was worse than before::

    ECO before: setup WNS -0.375 ns TNS -22.382 ns (180 endpoints), hold WNS 0.044 ns
    ECO cells: 60 added, 24 resized, 0 moved, 0 removed
    ECO after: setup WNS -0.883 ns TNS -107.063 ns (206 endpoints), hold WNS 0.052 ns, 2 slew and 1 capacitance violations

It was stopped before its final report, and sign-off reads the flow's routed
top.

Both levels
-----------

``make flat-timing`` on the two sign-off folders:

.. list-table::
   :header-rows: 1

   * - figure (ss unless noted)
     - 375f517 with 71a0dda
     - this pair
   * - setup
     - +0.164 ns
     - -0.0875 ns (``rd_ready`` to the spare registers)
   * - hold (ff)
     - +0.075 ns
     - +0.044 ns
   * - insertion
     - 6.722 ns
     - 7.2665 ns at ``u_queue.g_bank[1].bank_register[21]``
   * - skew
     - 0.7782 ns
     - 0.7345 ns, earliest ``u_part2/u_front_a.u_assembler.record_first[7]`` at 6.532 ns
   * - taps
     - 3.47 ns, 0.0052 ns apart
     - 3.99 ns, 0.0054 ns apart

Every link and port group meets setup and hold. The insertion now comes from
the top's own tree, not from the partitions, and the taps follow it. The
branch match's new estimate of the top branch did not hold here: the routed
top sinks came out later than the corrected tree-stage estimate, not earlier
as on the top of 71a0dda, so the top tree itself is what must get shorter.

``make four-state`` passed (48 samples, 0 unknown), ``make
scan-shift-partition`` 2 of 2 chains and ``make scan-shift-top`` 11 of 11.

``make check-budgets`` passed: every share within its budget, and the link
budgets compose with 0.907 ns (data and valid) and 0.019 ns (ready) to
spare. ``make check-targets`` passed the IR sums (0.295% and 0.306%) and the
hold buffers (0.70% in the partition, 0.55% in the top) and failed insertion
and skew. Its floorplan check, run on its own after that failure
(``scripts/check_floorplan.py --final``), passed the channels (79.6 and 81.6
um) and the trunk, H-tree and top branch on met4 and met5 (4,064 of 4,195
um), and failed the partition's utilization: 49.7% placed (45 +/- 3%) and
55.4% after routing (50 +/- 3%), from the window's larger repaired netlist.

Not run in this round: ``make htree-rebuild``, ``make handoff``, ``signoff
run --release`` and ``make signoff`` from a clean clone.

CI (``.ci/run`` on a fresh clone of 0ffbdb7 with an empty HOME) gave 7
passed and 1 failed. The failure is the partition's placed utilization in
the floorplan check (49.7% against 45 +/- 3%), the same miss as above; the
model tests, the cases, the partition's flow through global placement, the
early sign-off of both levels and the function checks of both levels passed.
