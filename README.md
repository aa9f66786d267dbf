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

![Routed top brockville_scp of commit 48e56a5, 2,191 x 3,607 um](runs/top_final.png)

*The routed top `brockville_scp` (`runs/top_rebuild.rst`): the four
partitions in a 2x2 array at the south, the band above them, the three
tables in row N3 with 300 um gaps, and the point queue in rows N2 and N1,
180 um in from the west edge. The partition's picture is
`runs/partition_final.png`, the top's congestion map after its clock tree
`runs/top_congestion.png`.*

The design is **not signed off**. The partition `scp_partition` is: its full
sign-off ends **SIGNOFF PASS** with 28 checks on its ECO round
(`runs/partition_eco.rst`). The top, routed on that partition's views, ends
**SIGNOFF OPEN** with 27 checks passed: setup, hold, routing, DRC, LVS, IR
drop, macros and levels pass, and antenna (30 nets), clock slew (90 register
pins at tt) and signal slew on clock nets (41 pins at ss) are open
(`runs/top_rebuild.rst`). Flat timing across both levels meets setup and
hold on every path and misses insertion (7.76 ns) and skew (0.95 ns)
(`runs/flat_timing_final.rst`). The open items stand in `signoff/pending`
with their figures and attempts. The figures below name the run and commit
that made them; sign-off figures are from the recorded runs in
`runs/signoff.csv`.

## Targets and results

Figures from sign-off use its own extraction; "tree stage" figures use
placement parasitics. SRAM figures rest on typical-only views and are
estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| latency, later hit to stored point | 22 cycles at most | 21 (neighbor copy, T = 2) on the RTL and on the routed partition's netlist in the top's RTL (four seeds); 18 split, 16 unsplit | partition sign-off, `bench` and `gatesim` (`final/test=latency`; `FIGURE latency_cycles`) | 367b908 |
| store rate, all partitions backed up | 100 per 100 cycles at least | 100 | partition sign-off, `bench` (`FIGURE store_rate_pct`) | 367b908 |
| mutants, partition draw | 85% all, 70% control | all caught; control 19 of 20 (survivor 93, review C11) | partition sign-off, `mutants` | 367b908 |
| mutants, top draw | 85% all, 70% control | pass | top sign-off, `mutants` | 367b908 |
| coverage, lines and branches | 90% | pass at both levels | sign-off, `coverage` | 367b908 |
| partition size | 16,000 cells planned, 32,000 ceiling | 47,174 cells in the flow's synthesis (area script, needed by the window's timing), 4,923 flops; sign-off's own count passes its ceiling | partition sign-off, `size`; `runs/synthesis_settings.rst` | 367b908 |
| top's own size | 13,000 cells planned | 11,926 (flat synthesis) | top sign-off, `size` | 367b908 |
| partition setup at ss, routed, 5% OCV, 0.4 ns | 0 or better | +0.129 ns (-0.128 before the ECO round) | partition sign-off, `slack` | 367b908 |
| partition hold, routed | 0 or better | +0.061 ns | partition sign-off, `slack` | 367b908 |
| top setup at ss, routed | 0 or better | +0.068 ns | top sign-off, `slack` | 367b908 |
| top hold, routed | 0 or better | +0.065 ns | top sign-off, `slack` | 367b908 |
| top DRC, LVS, IR (2.0% share), routing | clean, within share | pass | top sign-off | 367b908 |
| top antenna | none | 30 nets over (worst 18,478 against 7,851 on met4 into `u_part3/cfg_addr[5]`) | top sign-off, `antenna` | 367b908 |
| top clock slew at tt | 150 ps | 90 of 2,666 register clock pins over (worst 414 ps) | top sign-off, `clocks` | 367b908 |
| top slew at ss | Liberty and SDC | 41 clock-net pins over 0.75 ns (worst 1.295 ns) | top sign-off, `electrical` | 367b908 |
| partition utilization | 50% | 51.6% of the core after routing (die 905.28 x 905.76 um, 819,970 um2 against the goal of 825,000) | `scripts/check_floorplan.py --final`; partition sign-off, `goals` | 367b908 |
| top die | goal 7,950,000 um2 | 2,191.44 x 3,606.72 um, 7,903,900 um2 | top sign-off, `goals` | 367b908 |
| partition port registers, clock spread | 0.3 ns from the mean | pass; clock slew pass | partition sign-off, `clocks` | 367b908 |
| partition DRC, LVS, antenna, IR (1.0% share) | clean, within share | pass | partition sign-off | 367b908 |
| IR drop of both levels added, per rail | 3% or less | VDD 0.276%, VSS 0.281% | `make check-targets` | 48e56a5 |
| partition's own clock tree at ss | plan 1.3 ns | 3.06 to 3.52 ns, mean 3.25 ns (routed) | `flow/report/clock_report.tcl` on the ECO round's `6_final` | 48e56a5 |
| insertion delay from the corner pin | 6.0 ns or less | 7.76 ns (flat, extracted); 7.93 ns at the tree stage | flat timing; H-tree report | 48e56a5 |
| skew across both levels | 0.7 ns or less | 0.949 ns (flat, extracted); 0.461 ns at the tree stage | same | 48e56a5 |
| spread of the four taps | 0.1 ns or less | 0.004 ns at ss (flat, extracted) | same | 48e56a5 |
| hold buffers, top | under 8% of cell area | 0.61% (171 hold cells; 586 other delay cells, 467 of them the tree's) | `make check-targets` | 48e56a5 |
| hold buffers, partition | under 8% of cell area | 1.04% (416 hold cells) | `make check-targets` | 48e56a5 |
| channels between partitions | 100 um at most | 79.6 um centre, 81.6 um between the rows | `scripts/check_floorplan.py --final` | 48e56a5 |
| top global route after the tree (R9) | no overflow | 0 overflowed gcell edges (303 before the queue rows moved) | `make congestion-top` | cc18972 |
| H-tree rebuild on a clean copy | equal to the flow's tree | 77 figures compared, 0 differ | `make htree-rebuild`, `scripts/compare_htree.py` | 48e56a5 |
| scan shift, gate level, final netlists | every chain | partition 2 of 2; top 11 of 11 | `make scan-shift-partition`, `scan-shift-top` | 48e56a5 |
| four-state reset simulation | no unknown control output | 0 of 48 samples | `make four-state` | 48e56a5 |
| hold on links and partition-to-top ports, OCV | 0 or better | links +0.907 ns at ff, worst port group +0.055 ns at ff (`u_part2` space points) | flat timing | 48e56a5 |
| flat setup and hold, both levels | 0 or better | setup +0.129 ns at ss, hold +0.055 ns at ff | flat timing | 48e56a5 |
| partition budgets in all four placements | every share within its budget | space points' hold share -0.398 ns against 0 (`u_part2`); the rest within | `make check-budgets`, `runs/partition_budgets.rst` | 367b908 |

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

- The top's clock slews. The tool's tree below the root in the band has two
  levels above its leaves, and the split copies of slow leaves stand beside
  their buffer, so one second-level net spans 1,400 x 1,100 um and some
  queue registers hang 1,550 um from their buffer. Branch points on those
  nets fixed the slews at the tree stage only partly or at 1.4 to 2.8 ns
  more insertion.
- The top's antennas: 30 nets, 14 of them into partition input pins and 8 into SRAM inputs, after
  jumpers, 1,679 diodes at global route and 533 in detailed routing.
- Insertion (7.76 ns) and skew across both levels (0.95 ns). The H-tree is
  balanced on placement parasitics, which read it 0.5 ns slower than
  extraction, so the top's sinks end late against the partitions.
- The partition's space-point outputs need a hold share of -0.398 ns at the
  top, against the budget's minimum of 0; flat hold on those paths passes
  (+0.055 ns).
- Mutant 93 survives (review C11).
- The partition is about three times its planned 16,000 cells at the
  smallest accepted `PAIR_DEPTH`; no function was cut.
- Release 1.0 is not made and no tag is set: `signoff run --release`
  passes for the partition (29 checks) and fails for the top on its three
  open items. `make signoff` from a clean clone of commit 73c747c rebuilt
  every figure above exactly, and failed where this table does, plus the
  top's `record`, because that commit still held the previous top's
  records (`runs/clean_clone.rst`).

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
