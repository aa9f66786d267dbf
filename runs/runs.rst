Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - bench, mutants, coverage
     - 3c04177
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - bench_mutants.rst
   * - first partition placement, PAIR_DEPTH 8
     - before a9dd5fb
     - partition
     - placement
     - -0.83
     -
     - 0.00
     -
     -
     - 43% utilization
     - partition_place_pd6.rst
   * - partition placement, PAIR_DEPTH 6
     - 3c04177
     - partition
     - placement
     - -0.017
     - -0.02
     - 0.00
     -
     -
     - 369,293 um2, 49%
     - partition_place_pd6.rst
   * - top placement
     - 3c04177
     - top
     - placement
     - 0.00 (func), -1.00 (flow SDC, test pins free)
     - 0.00 (func)
     -
     - 0 (trial global route, earlier placement)
     -
     - 5,153,137 um2, 69%
     - top_place.rst
   * - top placement, test pins without budget
     - after 5de0326
     - top
     - global route
     - -0.425
     - -1.80
     - 0.00
     - 28 gcells, none in the partition channels
     -
     - 69%
     - top_place.rst
   * - partition clock tree, first
     - 3e11b5c
     - partition
     - clock tree
     - 0.00 (flow SDC)
     - 0.00
     - 0.00
     -
     -
     - registers at 3.16 to 4.12 ns
     - partition_clock_tree.rst
   * - partition clock tree, seven trials
     - 3e11b5c
     - partition
     - clock tree
     - 0.00 (a)
     -
     - 0.00
     -
     -
     - best: 2.57 to 3.54 ns (a)
     - partition_clock_tree.rst
   * - partition route and GDS
     - 3e11b5c
     - partition
     - GDS
     - +0.001 (flow, global route)
     -
     - 0.00
     - 0
     - 0
     - 386,776 um2 cells, 50%
     - partition_route.rst
   * - partition sign-off, first
     - 3e11b5c
     - partition
     - sign-off
     - -0.108
     - -0.19
     - +0.064
     -
     - 0 (DRC, LVS pass)
     -
     - partition_route.rst
   * - partition sign-off, second (recorded)
     - ae1dd96
     - partition
     - sign-off
     - -0.108
     - -0.19
     - +0.064
     -
     - 0 (DRC, LVS pass)
     - 9.72 mW
     - partition_route.rst
   * - partition ECO round
     - ae1dd96
     - partition
     - detailed route (stopped)
     - +0.051 before routing
     -
     -
     -
     - DRT-1010
     -
     - partition_route.rst
   * - top placement, new RTL (AND-OR counter select)
     - 3e11b5c
     - top
     - placement
     - -0.06 (test pins); functional met
     - -0.06
     - 0.00
     - 3,350 gcells with 0.45/0.35 on met1/met2
     -
     - 39,148 synthesized cells
     - top_route.rst
   * - top clock tree, scan_en from the mean arrival
     - 99b8bb4
     - top
     - clock tree (stopped)
     - -8.1
     - -105
     -
     -
     -
     -
     - top_route.rst
   * - top clock tree
     - ae1dd96
     - top
     - clock tree
     - -1.19 (clock-gate enables)
     - -4.2
     - 0.00
     -
     -
     - insertion 8.84 ns, skew 0.21 ns
     - top_route.rst
   * - top global route with the tree's rules
     - ae1dd96
     - top
     - global route (stopped)
     -
     -
     -
     - rules dropped one net at a time
     -
     -
     - top_route.rst
   * - partition sign-off, third (recorded, buf_2 on every input)
     - 2c04add
     - partition
     - sign-off, OPEN
     - -0.118
     - -0.44
     - +0.046
     -
     - 0 (DRC, LVS pass)
     - 9.72 mW
     - partition_route.rst
   * - top global route, flow stage without repair
     - d1cd3c4
     - top
     - global route (GRT-0116)
     -
     -
     -
     - 2,609 gcells, none in the channels
     -
     -
     - top_route.rst
   * - top global route, own script
     - 17cb4d7
     - top
     - global route
     - -4.02 (global-route parasitics)
     - -220
     - -0.73
     - 2,609 gcells, none in the channels
     - 1,082 antenna nets
     -
     - top_route.rst
   * - flat timing estimate, both levels
     - ae1dd96
     - both
     - flat, placement parasitics
     - -0.91
     -
     - +0.089 (links +1.13)
     -
     -
     - insertion 8.89 ns, skew 1.01 ns
     - flat_timing_estimate.rst
   * - CI, fresh clone
     - d1cd3c4
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed
     -
   * - top detailed route, first
     - 17cb4d7
     - top
     - detailed route (ODB-0373 in antenna repair)
     -
     -
     -
     -
     - 5,235 markers after 8 rounds; 914 antenna nets
     -
     - top_route.rst
   * - top detailed route, second, and a partial sign-off
     - e28a146
     - top
     - GDS (dirty)
     - -3.46 (sign-off)
     -
     - -0.64 (sign-off, ss)
     - 2,609 gcells
     - 6,201 markers after the antenna round
     - 130.6 mW
     - top_floorplan_clock.rst
   * - top clock tree, split at the array centre (T1, T3)
     - 038d28a
     - top
     - clock tree, global route
     - -0.13 (T3, after the tree)
     - -0.28
     - 0.00
     - 2,164 gcells (T3)
     -
     - insertion 7.98 ns (T3)
     - top_floorplan_clock.rst
   * - top with tables 300 um apart (F2, top2)
     - 038d28a
     - top
     - global route
     - 0.00 (after repair at global route)
     - 0.00
     - 0.00
     - 0 gcells
     -
     - insertion 7.74 ns at the taps' mean
     - top_floorplan_clock.rst
   * - partition clock-gate split trials
     - 038d28a
     - partition
     - clock tree
     - -0.06 (trial 6)
     - -0.30
     - 0.00
     -
     -
     - latest register 2.95 ns (3.54 stock)
     - partition_clock_tree_split.rst
   * - partition, fourth routing, sign-off
     - 7a75312
     - partition
     - GDS, SIGNOFF OPEN (26 pass, clocks open)
     - +0.074
     -
     - +0.082
     - 0 gcells
     - 0
     - 388,760 um2, 9.69 mW
     - partition_route.rst
   * - top to GDS, first full sign-off
     - 7a75312
     - top
     - GDS, SIGNOFF FAIL (23 pass, 7 in pending)
     - -0.041
     -
     - +0.072
     - 0 gcells
     - 0 (router and sign-off DRC); 42 antenna nets
     - 388,550 um2, 91.0 mW
     - top_final.rst
   * - scan shift and four-state, final netlists
     - 7a75312
     - both
     - own checks
     -
     -
     -
     -
     -
     - 13 of 13 chains; 0 unknown of 48
     -
   * - flat timing, extracted parasitics
     - e306a1c
     - both
     - flat
     - +0.116
     -
     - +0.072 (links +1.03, ports +0.167)
     -
     -
     - insertion 7.47 ns, skew 0.99 ns
     - flat_timing_final.rst
   * - synthesis settings, both levels
     - 93aeb36
     - both
     - synthesis and placement
     - partition -0.08 (flow's mapping), -4.44 (delay script); top -0.23
     -
     -
     -
     -
     - partition 47,174 / 30,997 cells; top 39,148 / 11,937 cells
     - synthesis_settings.rst
   * - partition clock balance, three trials
     - c1e0633 (trials on the previous placement)
     - partition
     - clock tree
     - 0.00 (trial 3)
     -
     - -0.34 (scan_en, not timed in sign-off modes)
     -
     -
     - port registers 0.27 to 0.37 ns from the mean
     - partition_closure.rst
   * - partition to GDS, 905 um outline
     - c1e0633
     - partition
     - GDS
     - +0.084 (global route)
     -
     - 0.00
     - 0
     - 0 (78 min), 16 antenna nets repaired
     - 414,782 um2, 51.8%
     - partition_closure.rst
   * - partition sign-off, first (stopped in DRC)
     - 25ee026
     - partition
     - sign-off, SIGNOFF FAIL (slack, pending row)
     - -0.077 (scan_in in func)
     -
     - +0.083
     -
     -
     - port registers passed
     - partition_closure.rst
   * - partition sign-off, recorded
     - 822799c
     - partition
     - sign-off, SIGNOFF PASS (28 checks)
     - +0.105
     -
     - +0.083
     - 0
     - 0 (DRC, LVS pass)
     - 401,529 um2, 12.3 mW; port skew 0.283 ns
     - partition_closure.rst
   * - partition budgets in four placements
     - 25ee026 (on the 7a75312 sign-off folders)
     - both
     - flat
     -
     -
     - sp_* hold share -0.252 against 0
     -
     -
     - six groups over before the budgets were corrected
     - partition_budgets.rst
   * - top rehearsal on the placed partition's abstract
     - ea0b65a
     - top
     - global route, GRT-0232
     - -1.74 (placed abstract)
     -
     - 0.00
     - stopped
     -
     - tool's tree 4.25 to 7.80 ns
     - top_closure.rst
   * - top on the signed-off partition
     - ea0b65a
     - top
     - global route, GRT-0232
     - -2.92 (global route, before repair)
     - -47.9
     - 0.00
     - 303 gcell edges, west end of the table row
     -
     - insertion 9.26 ns, skew 0.85 ns at the tree stage
     - top_closure.rst
   * - scan shift, signed-off partition netlist
     - a927363
     - partition
     - own check
     -
     -
     -
     -
     -
     - 2 of 2 chains (2,461 and 2,462 flops), 131 s
     -
   * - partition rebuilt on a new machine, flow to GDS
     - 4cea648
     - partition
     - GDS
     -
     -
     -
     -
     - 0
     - clock 3.056 to 3.517 ns
     - partition_eco.rst
   * - partition sign-off of the rebuilt flow database
     - 4cea648
     - partition
     - sign-off, SIGNOFF FAIL
     - -0.128
     - -0.128
     - +0.062
     -
     - 0 (DRC, LVS pass)
     - 3 slew pins, 1 capacitance pin
     - partition_eco.rst
   * - partition ECO round on sign-off's parasitics
     - 1529e43
     - partition
     - ECO, routed
     - +0.129 (round's STA)
     - 0
     - +0.071
     -
     - 0
     - 2 cells resized
     - partition_eco.rst
   * - partition sign-off of the ECO round
     - 1529e43
     - partition
     - sign-off, 28 passed, record failed
     - +0.129
     -
     - +0.061
     -
     - 0
     - 399,470 um2, 12.08 mW
     - partition_eco.rst
   * - partition sign-off, recorded
     - 48e56a5
     - partition
     - sign-off, SIGNOFF PASS (28 checks)
     - +0.129
     -
     - +0.061
     -
     - 0
     - 51.6% routed
     - partition_eco.rst
   * - top rehearsal on the placed abstract, queue rows moved
     - e107d00 (before)
     - top
     - global route, GRT-0232 in antenna repair
     - -0.36
     - -0.61
     - 0.00
     - 0 after the tree
     -
     - 1,302 diodes in the first round
     - top_rebuild.rst
   * - top tree-stage trials on one placed top (8 trials)
     - e107d00 (before)
     - top
     - clock tree
     -
     -
     -
     -
     -
     - latest top sink 7.35 to 10.40 ns
     - top_rebuild.rst
   * - top antenna repair with -allow_congestion, copies of the rehearsal
     - e107d00 (before)
     - top
     - global route
     - -0.36
     - -0.61
     - 0.00
     - congestion left to detailed routing
     -
     - 10 nets over the margin
     - top_rebuild.rst
   * - top on the partition's ECO views, flow to GDS
     - e107d00
     - top
     - GDS
     - 0.00 (global route)
     - 0.00
     - 0.00
     - 0, then 8 edges after repair
     - 0 (detailed route)
     - insertion 7.93 ns, skew 0.461 ns at the tree stage
     - top_rebuild.rst
   * - top sign-off, first
     - cc18972
     - top
     - sign-off, SIGNOFF FAIL
     - +0.068
     -
     - +0.065
     -
     - 0 (DRC, LVS pass)
     - 30 antenna nets, 161 slew pins, 90 clock pins
     - top_rebuild.rst
   * - top sign-off, recorded
     - 48e56a5
     - top
     - sign-off, SIGNOFF OPEN (27 passed)
     - +0.068
     -
     - +0.065
     -
     - 0
     - 280,910 um2, 140.3 mW
     - top_rebuild.rst
   * - top tree-stage trials for clock slew (branch points)
     - 48e56a5 (scratch)
     - top
     - clock tree
     -
     -
     -
     -
     -
     - insertion 8.15 to 10.74 ns
     - top_rebuild.rst
   * - H-tree rebuild on a clean copy
     - 48e56a5
     - top
     - clock tree
     -
     -
     -
     -
     -
     - 77 figures equal
     - htree_rebuild.rst
   * - flat timing, extracted parasitics
     - 48e56a5
     - both
     - flat
     - +0.129
     -
     - +0.055
     -
     -
     - insertion 7.76 ns, skew 0.949 ns
     - flat_timing_final.rst
   * - partition budgets in four placements
     - 48e56a5
     - both
     - flat
     -
     -
     - sp_* hold share -0.398
     -
     -
     - link out 6.61 and evt out 5.43 ns over 4.5
     - partition_budgets.rst
   * - target checks
     - 48e56a5
     - both
     - own check
     -
     -
     -
     -
     -
     - hold buffers 1.04% and 0.61%, IR 0.276% and 0.281%
     - flat_timing_final.rst
   * - scan shift, final netlists
     - 48e56a5
     - both
     - own check
     -
     -
     -
     -
     -
     - 2 of 2 and 11 of 11 chains
     -
   * - four-state reset simulation
     - 48e56a5
     - top
     - own check
     -
     -
     -
     -
     -
     - 0 of 48 samples unknown
     -
   * - make signoff in a clean clone
     - bbf50a0
     - both
     - stopped at the top's synthesis (no partition Liberty)
     -
     -
     -
     -
     -
     - fixed in 73c747c
     - clean_clone.rst
   * - partition sign-off, recorded again
     - 367b908
     - partition
     - sign-off, SIGNOFF PASS (28 checks)
     - +0.129
     -
     - +0.061
     -
     - 0
     - budgets lnk_out 7.0, evt 6.0
     - partition_budgets.rst
   * - top sign-off, recorded again
     - 367b908
     - top
     - sign-off, SIGNOFF OPEN (27 passed)
     - +0.068
     -
     - +0.065
     -
     - 0
     - antenna, clocks, electrical open
     - top_rebuild.rst
   * - flat timing and budgets on the 367b908 runs
     - 367b908
     - both
     - flat
     - +0.129
     -
     - +0.055
     -
     -
     - sp_* hold share -0.398 open
     - flat_timing_final.rst
   * - hand-off package
     - a28540c
     - both
     - hand-off
     -
     -
     -
     -
     -
     - 43 files and manifest
     - handoff.rst
   * - sign-off --release, partition
     - a4d826d
     - partition
     - SIGNOFF PASS (29 checks)
     - +0.129
     -
     - +0.061
     -
     - 0
     -
     - handoff.rst
   * - sign-off --release, top
     - a4d826d
     - top
     - SIGNOFF FAIL (28 passed)
     - +0.068
     -
     - +0.065
     -
     - 0
     - antenna, clocks, electrical
     - top_rebuild.rst
   * - CI on a fresh clone, empty HOME
     - a28540c
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed
     -
   * - make signoff in a clean clone
     - 73c747c
     - both
     - every step; top, flat, budgets, targets fail
     - +0.068 (top)
     -
     - +0.055 (flat)
     -
     - 0
     - figures equal to the working build
     - clean_clone.rst
   * - top tree trials m1 to m9 (scratch, tree stage)
     - after 871f81d
     - top
     - tree stage
     - 0.00
     - 0.00
     - 0.00
     -
     -
     - insertion 7.93 to 7.00 ns; register pins over 0.18 ns 106 to 1
     - top_clock_antenna.rst
   * - top global route and detailed route trial m7 (scratch)
     - after 871f81d
     - top
     - detailed route
     - 0.00 (GRT, 1,000 um); -0.27 (GRT, 400 um)
     -
     - 0.00
     -
     - 0
     - 12 antenna nets
     - top_clock_antenna.rst
   * - first full top route on the new scripts, sign-off without record
     - before 3026a2f
     - top
     - sign-off, SIGNOFF OPEN
     - -0.186
     - -0.51
     - +0.093
     - 0
     - 0
     - antenna 2 nets, electrical 3 clock pins, setup 3 endpoints; clocks pass
     - top_clock_antenna.rst
   * - ECO round on that top (two attempts)
     - before 3026a2f
     - top
     - ECO, stopped
     -
     -
     -
     -
     - 127 (after DRT-1231 retry)
     - not taken into the chain
     - top_clock_antenna.rst
   * - partition ECO round with port buffers
     - 3026a2f
     - partition
     - ECO
     - +0.127
     - 0.00
     - +0.072
     -
     - 0
     - 50 output ports buffered
     - top_clock_antenna.rst
   * - tree trials c850 to c850h (scratch, tree stage)
     - before 3026a2f
     - top
     - tree stage
     - 0.00
     - 0.00
     - 0.00
     -
     -
     - insertion 6.66 to 7.57 ns
     - top_clock_antenna.rst
   * - sign-off --record, partition
     - 3026a2f
     - partition
     - SIGNOFF PASS (28 checks)
     - +0.127
     -
     - +0.061
     -
     - 0
     - 12.08 mW
     - top_clock_antenna.rst
   * - top flow from the tree to GDS
     - 3026a2f
     - top
     - GDS
     - 0.00 (GRT)
     - 0.00 (GRT)
     -
     - 0
     - 0
     - 2 antenna nets after three rounds
     - top_clock_antenna.rst
   * - sign-off --record, top
     - 3026a2f
     - top
     - SIGNOFF OPEN (28 passed; antenna, slack open)
     - -0.058
     -
     - +0.059
     -
     - 0
     - clocks and electrical pass
     - top_clock_antenna.rst
   * - flat timing, budgets, targets, scan, four-state, H-tree rebuild
     - 3026a2f
     - both
     - own checks
     - -0.058 (flat)
     -
     - +0.059 (flat)
     -
     -
     - insertion 6.88, skew 0.725 ns; budgets miss on hits, reset, scan, sp hold
     - top_clock_antenna.rst
   * - hand-off package
     - 3026a2f
     - both
     - hand-off
     -
     -
     -
     -
     -
     - 45 files and manifest
     - top_clock_antenna.rst
   * - CI on a fresh clone, empty HOME, system paths only
     - 997f339
     - both
     - CI
     -
     -
     -
     -
     -
     - 7 passed, 1 failed (model tests: pip refused by the system Python)
     -
   * - CI on a fresh clone, empty HOME, system paths only
     - ed6f05b
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed
     -
   * - midpoint repeaters on critical far loads (scratch, global and detailed route)
     - after fa3f1c8
     - top
     - detailed route
     - -0.14 (GRT)
     - -0.19 (GRT)
     - 0.00
     -
     - 0
     - 0 antenna nets; sign-off not run
     - top_clock_antenna.rst
   * - sign-off slack and antenna on the midpoint trial (scratch database)
     - after fa3f1c8
     - top
     - sign-off checks
     - -0.023
     -
     - +0.081
     -
     -
     - 0 antenna nets
     - top_clock_antenna.rst
   * - top routed again: midpoint repeaters, 0.3 ns setup margin at global route
     - 2d475a3
     - top
     - final
     - -0.12 (GRT)
     - -2.35 (GRT)
     - 0.00 (GRT)
     - 0
     -
     - 1 antenna net after detailed route
     - top_clock_antenna.rst
   * - sign-off --record, partition
     - 2d475a3
     - partition
     - sign-off
     - +0.127
     - 0.00
     - +0.061
     -
     - 0
     - SIGNOFF PASS, 28 checks
     - top_clock_antenna.rst
   * - sign-off --record, top
     - 2d475a3
     - top
     - sign-off
     - -0.015
     - -0.015
     - +0.085
     -
     - 0
     - SIGNOFF OPEN, 28 passed; open: slack, antenna (1 net); cell area 286,260 um2
     - top_clock_antenna.rst
   * - flat timing, budgets, targets
     - 2d475a3
     - both
     - flat
     - -0.256
     -
     - +0.085
     -
     -
     - insertion 6.88 ns, skew 0.741 ns; budgets fail on hits, reset, scan, space points' hold
     - top_clock_antenna.rst
   * - bench, mutants, coverage (pop-selected loads)
     - a1bfcfd
     - top
     - RTL
     -
     -
     -
     -
     -
     - bench, coverage, mutants pass; latency 21, store rate 100
     - top_readout_select.rst
   * - top from synthesis, route on a stale 4_cts.odb
     - a1bfcfd
     - top
     - global route
     -
     -
     -
     -
     -
     - failed: ODB-0373 in the flow's stock global route
     - top_readout_select.rst
   * - top tree and route
     - 68dd507
     - top
     - routed
     - 0.00 (GRT)
     - 0.00 (GRT)
     - 0.00 (GRT)
     - 0
     - 0
     - H-tree report: insertion 6.826, skew 0.461 ns at the tree stage
     - top_readout_select.rst
   * - sign-off --record, partition
     - 68dd507
     - partition
     - sign-off
     - +0.127
     - 0.00
     - +0.061
     -
     - 0
     - SIGNOFF PASS, 28 checks
     - top_readout_select.rst
   * - sign-off --record, top
     - 68dd507
     - top
     - sign-off
     - +0.169
     - 0.00
     - +0.066
     -
     - 0
     - SIGNOFF FAIL: slack's pending row no longer fails; antenna 1 net (met5, table SRAM address); cell area 302,972 um2
     - top_readout_select.rst
   * - flat timing and budgets
     - 68dd507
     - both
     - flat
     - +0.127
     -
     - +0.066
     -
     -
     - insertion 6.68 ns, skew 0.589 ns, taps 0.005 ns; budgets: hits 7.263, reset 4.046, scan in 8.386, scan out 8.183, space points' hold -0.155
     - top_readout_select.rst
   * - top route, halfway repeater for critical macro pins over 700 um
     - ff13f4b
     - top
     - sign-off
     - +0.182
     - 0.00
     - +0.070
     - 0
     - 0
     - SIGNOFF OPEN: antenna 1 net (net14972, met3, 634 um into a table SRAM address pin)
     - top_readout_select.rst
   * - top route, halfway repeater for critical macro pins over 350 um
     - 41a9f33
     - top
     - sign-off
     - +0.165
     - 0.00
     - +0.065
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; cell area 302,669 um2, 157.17 mW
     - top_readout_select.rst
   * - flat timing, budgets, targets
     - 41a9f33
     - both
     - flat
     - +0.127
     -
     - +0.065
     -
     -
     - insertion 6.68 ns (fails), skew 0.583 ns, taps 0.005 ns; budgets fail: hits 7.243, reset 4.096, scan in 8.408, scan out 8.209, space points' hold -0.155
     - top_readout_select.rst
   * - congestion map after the top's tree (make congestion-top)
     - a5b9b54
     - top
     - global route
     -
     -
     -
     - 0
     -
     - 13.74% of routing resources used; runs/top_congestion.png
     - top_readout_select.rst
   * - sign-off --release, partition
     - a6e5e7a
     - partition
     - sign-off
     - +0.127
     - 0.00
     - +0.061
     -
     - 0
     - SIGNOFF PASS, 29 checks
     - handoff.rst
   * - sign-off --release, top
     - a6e5e7a
     - top
     - sign-off
     - +0.165
     - 0.00
     - +0.065
     -
     - 0
     - SIGNOFF PASS, 31 checks
     - handoff.rst
   * - make signoff from a clean clone
     - a6e5e7a
     - both
     - sign-off
     - +0.127 (flat)
     -
     - +0.065 (flat)
     - 0
     - 0
     - both levels SIGNOFF PASS; fails on flat insertion, budgets, targets; every figure as in the working build
     - clean_clone.rst
   * - input budget limits in the top's flow, from the tree stage (scratch)
     - 5a98f90
     - top
     - sign-off checks (parasitics, slack, antenna)
     - +0.207
     -
     - +0.077
     -
     -
     - budgets: hits 7.046, reset 3.535, scan in 7.882 within; scan out 8.282 and space points' hold -0.146 over
     - partition_budgets.rst
   * - top tool tree with 600 and 800 um buffer steps (scratch, tree stage)
     - 10758f8
     - top
     - tree stage
     -
     -
     -
     -
     -
     - insertion estimate 6.826 and 7.046 ns against 6.826 at 250 um; not taken
     - top_tree_buffer_distance.rst
   * - top from synthesis with the input and output budget limits, flow check
     - 10758f8
     - top
     - placement
     -
     -
     -
     -
     -
     - failed: 56 unmatched pins, the limits also took the floorplan's tie cells (u_part0_4)
     - partition_budgets.rst
   * - sign-off --record, partition
     - dacb57d
     - partition
     - sign-off
     - +0.127
     - 0.00
     - +0.061
     -
     - 0
     - SIGNOFF PASS, 28 checks; figures as at 68dd507
     - partition_budgets.rst
   * - top from synthesis with the budget limits, to GDS
     - dacb57d
     - top
     - GDS
     - 0.00 (GRT)
     - 0.00 (GRT)
     - 0.00 (GRT)
     - 0
     - 0
     - H-tree report: insertion 6.826, skew 0.461 ns; 124 hold buffers at the tree
     - partition_budgets.rst
   * - sign-off --record, top
     - dacb57d
     - top
     - sign-off
     - +0.253
     - 0.00
     - +0.085
     -
     - 0
     - SIGNOFF PASS, 30 checks; cell area 299,650 um2, 156.10 mW
     - partition_budgets.rst
   * - flat timing and budgets
     - dacb57d
     - both
     - flat
     - +0.127
     -
     - +0.085
     -
     -
     - insertion 6.636 ns (fails), skew 0.629 ns, taps 0.005 ns; budgets fail on u_part2's hits alone, 7.108 ns against 7.1
     - partition_budgets.rst
   * - sign-off --record, partition
     - 1ab3879
     - partition
     - sign-off
     - +0.127
     - 0.00
     - +0.061
     -
     - 0
     - SIGNOFF PASS, 28 checks; figures as at 68dd507
     - partition_budgets.rst
   * - top from synthesis with the limits counted from the partition's pin, to GDS
     - 1ab3879
     - top
     - GDS
     - 0.00 (GRT)
     - 0.00 (GRT)
     - 0.00 (GRT)
     - 0
     - 0
     - H-tree report: insertion 6.826, skew 0.461 ns; 0 antenna nets after detailed route
     - partition_budgets.rst
   * - sign-off --record, top
     - 1ab3879
     - top
     - sign-off
     - +0.243
     - 0.00
     - +0.082
     -
     - 0
     - SIGNOFF PASS, 30 checks; cell area 300,530 um2, 156.10 mW
     - partition_budgets.rst
   * - flat timing, budgets, targets, scan shift, four-state, H-tree rebuild
     - 1ab3879
     - both
     - own checks
     - +0.127 (flat)
     -
     - +0.082 (flat)
     -
     -
     - budgets PASS (hits 6.968, space points' hold +0.085); flat fails on insertion alone, 6.629 ns; skew 0.652 ns; scan 2/2 and 11/11; H-tree rebuild 132 figures, 0 differ
     - partition_budgets.rst
   * - hand-off package
     - e1e9575
     - both
     - hand-off
     -
     -
     -
     -
     -
     - 47 files and manifest, both verdicts SIGNOFF PASS
     - handoff.rst
   * - sign-off --release, partition and top
     - d54f271
     - both
     - sign-off
     - +0.243 (top)
     - 0.00
     - +0.082 (top)
     -
     - 0
     - SIGNOFF PASS, 29 and 31 checks
     - handoff.rst
   * - congestion map after the top's tree (make congestion-top)
     - 1ab3879
     - top
     - global route
     -
     -
     -
     - 0
     -
     - 13.59% of routing resources used; runs/top_congestion.png
     - partition_budgets.rst
   * - CI on a fresh clone, empty HOME, system paths only
     - 2173a27
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed
     -
   * - function checks on the merged RTL (flush, AHB-Lite reset, counters)
     - 87cf22e
     - both
     - RTL
     -
     -
     -
     -
     -
     - design, bench, coverage, mutants pass at both levels
     - flush_reset_round.rst
   * - partition, link budgets that compose, first tree
     - 8998978
     - partition
     - sign-off
     - +0.143
     - 0
     - +0.078
     - 0
     - 0
     - 406,161 um2; clocks fail, port skew 0.3133 ns (0.3)
     - flush_reset_round.rst
   * - top on it, clock nets at met4/met5 RC
     - 8998978
     - top
     - sign-off, flat timing
     - +0.333
     - 0
     - +0.059 (flat -0.151)
     - 0
     - 0
     - 291,356 um2; flat skew 1.48 ns, insertion 6.77 ns
     - flush_reset_round.rst
   * - partition, the tool's latency chains removed
     - d6e2e77
     - partition
     - sign-off
     - +0.102
     - 0
     - +0.074
     - 0
     - 0
     - 399,530 um2; clocks fail, port skew 0.44418 ns (0.3)
     - flush_reset_round.rst
   * - port budgets on the first pair of the round
     - 8998978
     - both
     - flat timing
     -
     -
     -
     -
     -
     - links compose (0.764, 0.432 ns); reset setup 4.080 ns (4.0), events hold -0.142 ns
     - flush_reset_round.rst
   * - CI on a fresh clone, empty HOME, system paths only
     - afdbbe3
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed
     -
   * - partition tree stage, configuration gate split (groups of 120 and 200)
     - 375f517
     - partition
     - clock tree
     - 0.00
     - 0.00
     - 0.00
     -
     -
     - port registers within 0.157 and 0.123 ns of the mean (0.461 with one gate)
     - flush_reset_round.rst
   * - third partition of the round, routed and ECO round
     - 375f517
     - partition
     - ECO round
     - +0.129
     - 0
     - +0.081
     - 0
     - 0
     - registers 2.925 to 3.428 ns at ss, mean 3.112
     - flush_reset_round.rst
   * - third partition, sign-off
     - 375f517
     - partition
     - sign-off
     - +0.118
     - 0
     - +0.078
     - 0
     - 0
     - 26 checks pass; port skew 0.19109 ns (0.3); record fails on power and wire length
     - flush_reset_round.rst
   * - second top (on the second partition), global route
     - 600e92f
     - top
     - global route
     -
     -
     -
     -
     -
     - GRT-0183 heap underflow after six rule drops, twice
     - flush_reset_round.rst
   * - second top, rules kept out of global routing
     - 44ac10b
     - top
     - routed
     -
     -
     -
     -
     - 0
     - flat: setup +0.156, hold +0.037, skew 0.6894, insertion 6.8485 ns
     - flush_reset_round.rst
   * - third top (on the third partition), sign-off
     - 71a0dda
     - top
     - sign-off
     - +0.185
     - 0
     - +0.075
     - 0
     - 0
     - 27 checks pass; slew 0.7961 ns at one table SRAM pin (0.75); IR 0.294% and 0.305%
     - flush_reset_round.rst
   * - flat timing and port budgets on the third pair
     - 71a0dda
     - both
     - flat timing
     - +0.164
     -
     - +0.075
     -
     -
     - skew 0.7782 ns (0.7), insertion 6.722 ns (6.0); check-budgets passes, links compose (0.738, 0.507 ns)
     - flush_reset_round.rst
   * - scan shift and four-state on the third pair
     - 71a0dda
     - both
     - gate level
     -
     -
     -
     -
     -
     - partition 2 of 2 chains, top 11 of 11; 48 samples, 0 unknown
     -
   * - top ECO round with a clock buffer for 635 early registers
     - 71a0dda
     - top
     - ECO route, stopped
     -
     -
     -
     -
     - 519
     - not converging; step not kept
     - flush_reset_round.rst
   * - top ECO round, plain
     - 71a0dda
     - top
     - ECO route, stopped
     - -0.171 before
     - -0.425 before
     - +0.075 before
     -
     - 203
     - 45 port buffers, 46 resized; 203 violations from iteration 9 to 64
     - flush_reset_round.rst
   * - H-tree rebuild of the third top
     - 71a0dda
     - top
     - clock tree
     -
     -
     -
     -
     -
     - 133 figures compared, 0 differ
     -
   * - third partition, sign-off again with --record
     - 375f517
     - partition
     - sign-off
     - +0.118
     - 0
     - +0.078
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
     - flush_reset_round.rst
   * - CI on a fresh clone, empty HOME
     - 0dbef4c
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed
     -
   * - bench, coverage, mutants on event numbers and the HREADYOUT gate
     - d61c169
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - event_numbers_round.rst
   * - partition, event numbers round, ECO round and sign-off
     - 6c1b532 (RTL)
     - partition
     - signed off
     - +0.102
     - 0
     - +0.077
     - 0
     - 0
     - 430,354 um2
     - event_numbers_round.rst
   * - top, event numbers round
     - b044717 (flow)
     - top
     - routed, sign-off fails slack and antenna
     - -0.284
     - -19.77
     - +0.044
     - 0
     - 0
     - 291,120 um2
     - event_numbers_round.rst
   * - top ECO round on that top
     - b044717
     - top
     - stopped (setup -0.883 ns after the round)
     - -0.883
     - -107.06
     - +0.052
     -
     - 0
     -
     - event_numbers_round.rst
   * - flat timing of that pair
     - b044717
     - both
     - flat
     - -0.0875
     -
     - +0.044
     -
     -
     - insertion 7.2665 ns, skew 0.7345 ns
     - event_numbers_round.rst
   * - CI on a fresh clone, empty HOME
     - 0ffbdb7
     - both
     - CI
     -
     -
     -
     -
     -
     - 7 passed, 1 failed: the partition's placed utilization, 49.7% against 45 +/- 3%
     - event_numbers_round.rst
   * - partition placement, placer's repair virtual (GPL_KEEP_OVERFLOW = 0)
     - 5c2fa79
     - partition
     - placement
     - -5.14
     - -2614.86
     - -0.58
     -
     -
     - 47.8% placed
     - region_tree_round.rst
   * - the same with 20% slew and capacitance margins
     - 5c2fa79
     - partition
     - placement
     - -5.95
     - -1653.37
     - -0.50
     -
     -
     - 47.3% placed (scan_en on a chain of 34 buffers)
     - region_tree_round.rst
   * - the same with buffer trees for nets over 400 loads
     - 7b27ab3
     - partition
     - placement
     - -5.97
     - -248.27
     - 0.00
     -
     -
     - 47.6% placed
     - region_tree_round.rst
   * - the same with buffer trees for nets over 64 loads
     - 7b27ab3
     - partition
     - placement
     - -5.74
     - -235.48
     - 0.00
     -
     -
     - 48.1% placed
     - region_tree_round.rst
   * - partition of 7b27ab3's placement, routed
     - 7b27ab3
     - partition
     - routed
     - -0.755 (sign-off's extraction)
     - -15.16
     - +0.065
     - 0
     - 0
     - 55.6% after routing; global route ended at -0.773 ns
     - region_tree_round.rst
   * - its ECO round with useful skew (not kept)
     - 7b27ab3 and a first useful-skew step
     - partition
     - ECO
     - -1.289
     - -19.81
     - +0.058
     -
     - 0
     - 8 slew and 3 capacitance misses after the reroute
     - region_tree_round.rst
   * - CI on a fresh clone, empty HOME
     - 7b27ab3
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed (47.6% placed)
     - region_tree_round.rst
   * - top with region trees, routed, on the partition of 6c1b532
     - a56f00f (five antenna rounds)
     - top
     - routed, sign-off timing, antenna, electrical, clocks
     - -0.153
     - -9.72
     - +0.062
     -
     -
     - antenna 0 nets; setup from rd_ready into the spare registers' enable pins
     - region_tree_round.rst
   * - CI on a fresh clone, empty HOME
     - 58c3198
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed (49.7% placed, listed in signoff/pending)
     - region_tree_round.rst
   * - top, region trees and useful skew at global route, on the partition of 6c1b532
     - 492d538
     - top
     - routed, sign-off (29 pass; slack and record open)
     - -0.0967
     - -1.695
     - +0.028
     -
     - 0
     - 281,699 um2 of cells; antenna 0 nets
     - region_tree_round.rst
   * - flat timing of that pair
     - 492d538
     - both
     - flat
     - -0.0481
     -
     - +0.028
     -
     -
     - insertion 6.3453 ns, skew 0.5889 ns, taps 0.005 ns apart
     - region_tree_round.rst
   * - CI on a fresh clone, empty HOME
     - 84ccc77
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed (49.7% placed, listed in signoff/pending)
     - region_tree_round.rst
   * - partition placement, entry event numbers alone
     - c82460b without the valid copies
     - partition
     - global route (stopped)
     - -0.44 (global route)
     - -29.9
     -
     -
     -
     - 48.1% placed, 52.4% after the tree
     - entry_number_round.rst
   * - partition placement, with six copies of the side's valid
     - c82460b
     - partition
     - detailed route (stopped)
     - -0.221 (global route)
     - -7.8
     -
     -
     -
     - 48.5% placed, 54.4% after global route
     - entry_number_round.rst
   * - partition, lowest done number registered
     - 04b6d38
     - partition
     - detailed route (stopped)
     - +0.071 (global route)
     - 0
     -
     -
     -
     - 48.9% placed, 53.7% after global route
     - entry_number_round.rst
   * - partition, charge test on kQ, scan_en without hold check
     - 2a7f3dd
     - partition
     - routed, ECO round, sign-off (SIGNOFF PASS, 28)
     - +0.098
     - 0
     - +0.071
     -
     - 0
     - 48.2% placed, 52.9% routed; 410,262 um2 (sign-off's count)
     - entry_number_round.rst
   * - top of 2a7f3dd on that partition
     - 2a7f3dd
     - top
     - routed, sign-off (29 pass; antenna failed, 1 net)
     - +0.0042
     - 0
     - +0.0837
     -
     - 0
     - 280,753 um2 of cells; power 151.99 mW
     - entry_number_round.rst
   * - flat timing of that pair
     - 2a7f3dd
     - both
     - flat
     - -0.1179
     -
     - +0.0837
     -
     -
     - insertion 6.4622 ns, skew 0.7739 ns, taps 0.006 ns apart
     - entry_number_round.rst
   * - H-tree rebuild on a copy of the top's placement
     - 2a7f3dd
     - top
     - clock tree
     -
     -
     -
     -
     -
     - 142 figures compared, 0 differ
     - entry_number_round.rst
   * - CI on a fresh clone, empty HOME
     - 0f844de
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed (48.2% placed, within the floorplan check)
     - entry_number_round.rst
   * - post-route antenna step on the routed top of 2a7f3dd
     - 2a7f3dd (step of d99f38b)
     - top
     - detailed route, changed nets only
     -
     -
     -
     -
     - 0
     - 1 buf_8 beside the violating SCD pin; 0 antenna nets left (1 before)
     - gate_split_round.rst
   * - partition, clock gates split over 700 um
     - 544ec3b
     - partition
     - routed, ECO round, sign-off (SIGNOFF PASS, 28)
     - +0.083
     - 0
     - +0.075
     -
     - 0
     - 48.2% placed, 52.8% routed; 409,090 um2 (sign-off's count)
     - gate_split_round.rst
   * - top of d99f38b on that partition
     - d99f38b
     - top
     - routed, sign-off (SIGNOFF PASS, 30)
     - +0.1646
     - 0
     - +0.0643
     -
     - 0
     - 289,678 um2 of cells; power 153.88 mW
     - gate_split_round.rst
   * - flat timing of that pair
     - d99f38b
     - both
     - flat
     - +0.1296
     -
     - +0.0643
     -
     -
     - insertion 6.2934 ns, skew 0.5941 ns, taps 0.0053 ns apart
     - gate_split_round.rst
   * - H-tree rebuild on a copy of the top's placement
     - d99f38b
     - top
     - clock tree
     -
     -
     -
     -
     -
     - 140 figures compared, 0 differ
     - gate_split_round.rst
   * - CI on a fresh clone, empty HOME
     - afa659b
     - both
     - CI
     -
     -
     -
     -
     -
     - 8 passed, 0 failed in 17 min (48.2% placed, within the floorplan check)
     - gate_split_round.rst
   * - make signoff in a clean clone
     - d99f38b (sign-off steps at ed83ec0)
     - both
     - GDS, sign-off, own checks
     - +0.083 (partition), +0.1646 (top)
     -
     - +0.075, +0.0643
     -
     - 0
     - SIGNOFF PASS at both levels; flat timing and check-targets failed on insertion alone (6.2934 ns)
     - gate_split_round.rst
   * - rebalance of the top's leaves on a copy of the routed top, incremental route
     - d99f38b (step before 2b79c69)
     - top
     - detailed route, stopped
     -
     -
     -
     -
     - 56
     - DRT-1231 at an untouched reset pin; the retry routed every net and kept 56 violations
     - clock_rebalance_round.rst
   * - the same, every net routed again, first route's diodes kept
     - d99f38b (step before 2b79c69)
     - top
     - detailed route
     -
     -
     - +0.061 (own extraction, flow SDC)
     -
     - 0
     - top sinks 5.8094 to 6.2941 ns; 318 antenna nets after the route, 450 more diodes
     - clock_rebalance_round.rst
   * - top, leaves balanced again after routing, routed again
     - 2b79c69
     - top
     - routed, sign-off (SIGNOFF FAIL: clocks, electrical)
     - +0.194
     - 0
     - +0.056
     -
     - 0
     - top sinks 5.7176 to 6.1697 ns (step's plan); 2 register clock pins at 168 ps at tt, one net at 0.7545 ns at ss; 738 diodes
     - clock_rebalance_round.rst
   * - top with the rebalance step, slew rule and repair
     - 2f90098
     - top
     - routed, sign-off (SIGNOFF PASS, 30)
     - +0.1061
     - 0
     - +0.0921
     -
     - 0
     - 290,363 um2 of cells; power 153.72 mW; top sinks 5.7754 to 6.2859 ns
     - clock_rebalance_round.rst
   * - flat timing of the partition of 544ec3b with that top
     - 2f90098
     - both
     - flat
     - +0.1296
     -
     - +0.0921
     -
     -
     - insertion 6.2859 ns, skew 0.5156 ns, taps 0.0050 ns apart; budgets pass (0.871 and 0.494 ns to spare)
     - clock_rebalance_round.rst
