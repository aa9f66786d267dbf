# Brockville-SCP

Brockville-SCP is the stereo strip cluster processor of a forward-tracker
readout chip, in sky130 (sky130hd cells) at 80 MHz. Four copies of the
hardened partition `scp_partition`, one per stereo strip module, cluster the
hits of both sensor sides, split wide clusters, pair sub-clusters across the
sides and refit the crossing point. The top level `brockville_scp` merges the
four space-point streams, applies each sensor segment's transform from three
256x32 SRAMs and queues the global points, 1,024 deep, in four 512x32 SRAMs
for a 64-bit readout port. Control and status use an AHB-Lite slave on a
40 MHz fabric clock.

![Routed top brockville_scp of commit 3026a2f, 2,191 x 3,607 um](runs/top_final.png)

*The routed top `brockville_scp` (`runs/top_clock_antenna.rst`): the four
partitions in a 2x2 array at the south, the band above them, the three
tables in row N3 with 300 um gaps, and the point queue in rows N2 and N1,
180 um in from the west edge. The partition's picture is
`runs/partition_final.png`, the top's congestion map after its clock tree
`runs/top_congestion.png`.*

The design is **not signed off**. The latest sign-off runs are of commit 2d475a3. The partition `scp_partition` ends **SIGNOFF PASS** with 28 checks. The top, routed again on the same clock tree with repeaters halfway along critical long runs and a 0.3 ns setup margin at global route, ends **SIGNOFF OPEN** with two items open (`runs/top_clock_antenna.rst`): setup misses by 0.015 ns on one of 6,778 endpoints, from the readout's `rd_ready` port to the queue's level counter, and 1 net breaks the antenna ratio (7,223 against 5,756 on met3). The table-address path that missed by 0.058 ns at commit 3026a2f now meets, and both of that commit's antenna nets are clean. Flat timing on 2d475a3 meets hold (+0.085 ns), every link and port group, and misses setup on that rd_ready path (-0.256 ns, as its input delay counts from another reference register there), insertion (6.88 ns) and skew (0.741 ns); `make check-budgets` still finds the hits, reset and scan shares and the space points' hold share over their budgets. The table below is of commit 3026a2f, the last commit whose figures were all taken again together. The open items
stand in `signoff/pending` with their figures and attempts. The figures
below name the run and commit that made them; sign-off figures are from the
recorded runs in `runs/signoff.csv`.

## Targets and results

Figures from sign-off use its own extraction; "tree stage" figures use
placement parasitics. SRAM figures rest on typical-only views and are
estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| latency, later hit to stored point | 22 cycles at most | 21 (neighbor copy, T = 2) on the RTL and on the routed partition's netlist in the top's RTL (four seeds); 18 split, 16 unsplit | partition sign-off, `bench` and `gatesim` (`final/test=latency`; `FIGURE latency_cycles`) | 3026a2f |
| store rate, all partitions backed up | 100 per 100 cycles at least | 100 | partition sign-off, `bench` (`FIGURE store_rate_pct`) | 3026a2f |
| mutants, partition draw | 85% all, 70% control | all caught; control 19 of 20 (survivor 93, review C11) | partition sign-off, `mutants` | 3026a2f |
| mutants, top draw | 85% all, 70% control | pass | top sign-off, `mutants` | 3026a2f |
| coverage, lines and branches | 90% | pass at both levels | sign-off, `coverage` | 3026a2f |
| partition size | 16,000 cells planned, 32,000 ceiling | 47,174 cells in the flow's synthesis (area script, needed by the window's timing), 4,923 flops; sign-off's own count passes its ceiling | partition sign-off, `size`; `runs/synthesis_settings.rst` | 3026a2f |
| top's own size | 13,000 cells planned | 11,926 (flat synthesis) | top sign-off, `size` | 3026a2f |
| partition setup at ss, routed, 5% OCV, 0.4 ns | 0 or better | +0.127 ns | partition sign-off, `slack` | 3026a2f |
| partition hold, routed | 0 or better | +0.061 ns | partition sign-off, `slack` | 3026a2f |
| top setup at ss, routed | 0 or better | -0.058 ns on 1 of 6,778 endpoints (table SRAM address); +0.068 ns at 367b908 | top sign-off, `slack` | 3026a2f |
| top hold, routed | 0 or better | +0.059 ns | top sign-off, `slack` | 3026a2f |
| top DRC, LVS, IR (2.0% share), routing | clean, within share | pass | top sign-off | 3026a2f |
| top antenna | none | 2 nets over (11,863 against 9,581 and 11,501 against 11,320 on met3, into or2 inputs); 30 at 367b908 | top sign-off, `antenna` | 3026a2f |
| top clock slew at tt | 150 ps | 0 of 2,666 register clock pins over (worst 115 ps); 90 over at 367b908 | top sign-off, `clocks` | 3026a2f |
| top slew at ss | Liberty and SDC | 0 pins over (worst 0.51 ns); 41 over at 367b908 | top sign-off, `electrical` | 3026a2f |
| partition utilization | 50% | 51.6% of the core after routing (die 905.28 x 905.76 um, 819,966 um2 against the goal of 825,000) | `scripts/check_floorplan.py --final`; partition sign-off, `goals` | 3026a2f |
| top die | goal 7,950,000 um2 | 2,191.44 x 3,606.72 um, 7,903,910 um2 | top sign-off, `goals` | 3026a2f |
| partition port registers, clock spread | 0.3 ns from the mean | pass; clock slew pass | partition sign-off, `clocks` | 3026a2f |
| partition DRC, LVS, antenna, IR (1.0% share) | clean, within share | pass | partition sign-off | 3026a2f |
| IR drop of both levels added, per rail | 3% or less | VDD 0.292%, VSS 0.306% | `make check-targets` | 3026a2f |
| partition's own clock tree at ss | plan 1.3 ns | 3.06 to 3.52 ns, mean 3.25 ns (routed) | `flow/report/clock_report.tcl` on the ECO round's `6_final` | 3026a2f |
| insertion delay from the corner pin | 6.0 ns or less | 6.88 ns (flat, extracted); 7.05 ns at the tree stage | flat timing; H-tree report | 3026a2f |
| skew across both levels | 0.7 ns or less | 0.725 ns (flat, extracted); 0.471 ns at the tree stage | same | 3026a2f |
| spread of the four taps | 0.1 ns or less | 0.005 ns at ss (flat, extracted) | same | 3026a2f |
| hold buffers, top | under 8% of cell area | 0.20% (56 hold cells; 502 other delay cells, 379 of them the tree's) | `make check-targets` | 3026a2f |
| hold buffers, partition | under 8% of cell area | 1.04% (416 hold cells) | `make check-targets` | 3026a2f |
| channels between partitions | 100 um at most | 79.6 um centre, 81.6 um between the rows | `scripts/check_floorplan.py --final` | 3026a2f |
| top global route after the tree (R9) | no overflow | 0 overflowed gcell edges | `make congestion-top` | 3026a2f |
| H-tree rebuild on a clean copy | equal to the flow's tree | 133 figures compared, 0 differ | `make htree-rebuild`, `scripts/compare_htree.py` | 3026a2f |
| scan shift, gate level, final netlists | every chain | partition 2 of 2; top 11 of 11 | `make scan-shift-partition`, `scan-shift-top` | 3026a2f |
| four-state reset simulation | no unknown control output | 0 of 48 samples | `make four-state` | 3026a2f |
| hold on links and partition-to-top ports, OCV | 0 or better | links +1.008 ns at ff, worst port group +0.259 ns at ff (`u_part2` space points) | flat timing | 3026a2f |
| flat setup and hold, both levels | 0 or better | setup -0.058 ns at ss (the top's table-address endpoint), hold +0.059 ns at ff | flat timing | 3026a2f |
| partition budgets in all four placements | every share within its budget | hits 7.306 ns against 7.1, reset 4.304 against 4.0, scan 8.250 against 8.0 (setup, ss); space points' hold -0.085 ns against 0 (ff); the rest within | `make check-budgets` | 3026a2f |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the
reference model, the RTL at `PAIR_DEPTH` 6, the self-checking testbench with
mutants and coverage at both levels, constraints by mode, the flow of both
levels to GDS with the partition's ECO round and hand-off views
(`build/handoff/`), the H-tree script and its rebuild, and the project's own
checks: gate-level scan shift through all eleven chains
(`scripts/scan_shift.py`), the four-state reset simulation
(`scripts/four_state.py`), flat timing across both levels
(`scripts/flat_timing.py`), the port budgets in all four placements
(`scripts/check_budgets.py`), the target checks (`scripts/check_targets.py`)
and the floorplan check. Each was seen to fail on a bad input.

Open, each with its figure in `signoff/pending`:

- The top's setup: -0.058 ns on one endpoint, from the merger's
  `point_valid` through 10.9 ns of logic and a 945 um run with 34 antenna
  diodes into a table SRAM's address. A buffer beside that SRAM pin (0.45 ns)
  had made it -0.186 ns, so pins with under 1.0 ns of slack at placement now
  go without one.
- The top's antennas: 2 nets, both 945 um runs in the band into or2 inputs
  on that critical path, with 34 and 44 diodes (30 nets at 367b908). A
  repeater halfway along such a run is the next step; it was not run.
- The top's ECO round stops with DRT-1231 in its incremental route, so it is
  not part of the top's chain.
- Insertion (6.88 ns) and skew across both levels (0.725 ns) in flat
  timing. The taps, now balanced with met4's wire RC, matched extraction
  within 0.02 ns, but the top's earliest sink came 0.45 ns earlier than its
  estimate. The partition's own tree (3.06 to 3.52 ns) leaves the taps 2.5 ns
  for 6.0 ns of insertion; they take 3.51 ns.
- Partition budgets: the top's share of the hits (7.306 ns against 7.1), the
  reset (4.304 against 4.0) and the scan inputs (8.250 against 8.0) at ss,
  and of the space points' hold (-0.085 ns against 0) at ff, exceed the
  budgets, while flat timing meets those paths.
- Mutant 93 survives (review C11).
- The partition is about three times its planned 16,000 cells at the
  smallest accepted `PAIR_DEPTH`; no function was cut.
- Release 1.0 is not made and no tag is set: the top's sign-off is open.
  `make signoff` from a clean clone was last run on commit 73c747c, which
  rebuilt every figure of that commit exactly (`runs/clean_clone.rst`); it
  was not run on 3026a2f.

## RTL freeze

The RTL is frozen at commit 0088ff9, whose change (the point queue keeps
`rd_ready` off clock-gate enables, review C5) was called for by the top's
sign-off report. A later RTL change needs a reason from a report, a review or
a failing test, given in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common` | wrappers: clock gate (kit `sdlclkp`), synchronizers, reset synchronizer, SRAMs |
| `rtl/partition` | `scp_partition` and its units |
| `rtl/top` | `brockville_scp` and its units |
| `model` | Python reference model and the case generator |
| `tests` | generated cases (`tests/cases`) and the model's own tests |
| `tb` | top-level testbench and SRAM simulation models |
| `constraints` | SDC by level and mode (`func`, `shift`) |
| `flow` | OpenROAD-flow-scripts settings and the project's hooks, by stage |
| `designs`, `signoff` | sign-off configuration of each level; `*.limits.toml` are the specification's locked limits |
| `scripts` | the project's own checks |
| `runs` | table of runs and a record of each run that decided something |
| `doc` | specification, interface, review table |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs a level off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenSTA, KLayout, Python 3 with pytest, and the sky130A kit
with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make test` | model tests, generated cases up to date, `signoff --only lock,design,bench,mutants,coverage` at both levels |
| `make cases` | regenerates `tests/cases` from the model |
| `make place-partition`, `make place-top` | synthesis, floorplan, power grid, taps, placement and placed timing |
| `make early-partition`, `make early-top` | `signoff run --early` on the placed databases |
| `make check-floorplan` | holds the placed databases and flow settings to the floorplan and scan plan |
| `make final-partition`, `make views-partition` | the partition's tree, routing, GDS and hand-off views (Liberty at ss, tt and ff, LEF, netlist, SPEF, SDC) under `build/handoff` |
| `make final-top`, `make views-top` | the top's H-tree, routing, GDS and hand-off views under `build/handoff` |
| `make handoff` | the integration package in `build/handoff/integration` from the sign-off runs of both levels and the H-tree rebuild, with `MANIFEST.txt` (commit, verdicts, checksums); runs no flow step (`doc/integration.rst`) |
| `make htree-rebuild` | rebuilds the top's clock tree on a clean copy of the placed top and writes its report beside the flow's (`scripts/compare_htree.py` compares them) |
| `make check-budgets` | the partition's port budgets against the outside shares of its port paths in flat timing of all four placements, and against the specification's table |
| `make eco-partition`, `make eco-top` | an ECO round on a routed level (repair on extracted parasitics, incremental routing), written as the variant `eco`; the partition's round, on sign-off's parasitics, is its last stage and is what sign-off and the top read |
| `make congestion-top` | global route of the top after its clock tree and the congestion map `runs/top_congestion.png` |
| `make images` | the layout pictures in `runs/` |
| `make signoff` | both levels from the checkout to GDS, then `signoff run` at both levels, flat timing, the target checks, scan shift and the four-state check |
| `bash .ci/run` | what CI runs |
