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

![Routed top brockville_scp of the flow of commit 492d538, 2,191 x 3,607 um](runs/top_final.png)

*The routed top `brockville_scp` (`runs/region_tree_round.rst`): the four
partitions in a 2x2 array at the south, the band above them, the three
tables in row N3 with 300 um gaps, and the point queue in rows N2 and N1,
180 um in from the west edge. The partition's picture is
`runs/partition_final.png`, the top's congestion map after its clock tree
`runs/top_congestion.png`.*

The RTL, the partition's link budgets and the top's clock routing changed
after commit 1ab3879 (event numbers carried on the link, the AHB-Lite slave
in and after reset, the counters' reads, link budgets that compose, and the
trunk and H-tree held to met4 and met5). On that RTL (commits 6c1b532 and
01215e3) the partition ends **SIGNOFF PASS** with 28 checks, recorded in
`runs/signoff.csv` (setup +0.102 ns, hold +0.077 ns, port registers within
0.152 ns of the mean; `runs/event_numbers_round.rst`). In the latest round
(`runs/region_tree_round.rst`, flow of 492d538) the top builds its own
clock tree in three regions and adds useful skew at its global route.
On the partition of 6c1b532 this top passes every
sign-off check but `slack` and `record`: setup misses by 0.0967 ns at ss from
`rd_ready` into the point queue's spare registers (34 endpoints; -0.284 ns
on the top of b044717), with hold +0.028 ns, no antenna net and DRC and LVS
clean. Flat timing of the pair meets skew (0.5889 ns against 0.7 ns) and
every link and port group, brings insertion to 6.3453 ns (7.2665 ns before,
6.629 ns at 1ab3879, against 6.0 ns), and misses setup on the same path
(-0.0481 ns). So the current RTL is **not signed off** at the top or as a
whole. Each miss stands in `signoff/pending` with its figure and cause. Rows
of the table below that name no commit are those of commit 1ab3879 and
describe the earlier RTL.

On the earlier RTL both levels ended **SIGNOFF PASS** (commit 1ab3879; the
top's figures in `runs/signoff.csv` are still those of that run), and flat timing missed
insertion alone (6.629 ns). Release 1.0 (tag v1.0, figures of commit
41a9f33) was built without the budget limits; `make signoff` from a clean
clone of it gave its figures again (`runs/clean_clone.rst`). On the build of
1ab3879, `signoff run --release` passed at both levels (29 and 31 checks)
and `make handoff` wrote the package of commit e1e9575
(`runs/handoff.rst`); that build has not been made from a clean clone.

## Targets and results

Figures from sign-off use its own extraction; "tree stage" figures use
placement parasitics. SRAM figures rest on typical-only views and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| latency, later hit to stored point | 22 cycles at most | 21 (neighbor copy, T = 2) on the RTL and on the routed partition's netlist in the top's RTL (four seeds); 18 split, 16 unsplit | partition sign-off, `bench` and `gatesim` (`final/test=latency`; `FIGURE latency_cycles`) |
| store rate, all partitions backed up | 100 per 100 cycles at least | 100 | partition and top sign-off, `bench` (`FIGURE store_rate_pct`) |
| mutants, partition draw | 85% all, 70% control | 30 of 30; control 19 of 20 (survivor 93, review C11) | partition sign-off, `mutants` |
| mutants, top draw | 85% all, 70% control | 30 of 30; control 20 of 20 | top sign-off, `mutants` |
| coverage, lines and branches | 90% | pass at both levels (top 99.3% of lines, 98.5% of branches) | sign-off, `coverage` |
| partition size | 16,000 cells planned, 32,000 ceiling | 47,174 cells in the flow's synthesis (area script, needed by the window's timing), 4,923 flops; sign-off's own count passes its ceiling | partition sign-off, `size`; `runs/synthesis_settings.rst` |
| top's own size | 13,000 cells planned, 26,000 ceiling | 11,991 in synthesis, 11,445 by sign-off's count | top sign-off, `size` |
| partition setup at ss, routed, 5% OCV, 0.4 ns | 0 or better | +0.102 ns (6c1b532) | partition sign-off, `slack` |
| partition hold, routed | 0 or better | +0.077 ns (6c1b532) | partition sign-off, `slack` |
| top setup at ss, routed | 0 or better | **-0.0967 ns** from `rd_ready` (flow of 492d538); -0.284 ns at b044717, +0.185 ns at 71a0dda | top sign-off, `slack` |
| top hold, routed | 0 or better | +0.028 ns (492d538) | top sign-off, `slack` |
| top antenna | none | 0 nets (492d538); 1 net at b044717 | top sign-off, `antenna` |
| top DRC, LVS, IR (2.0% share), routing, slew, clocks | clean, within limits | pass; worst slew 0.347 ns at ss, IR 0.286% (VDD), 0.285% (VSS) (492d538) | top sign-off |
| power | none | 13.43 mW per partition (6c1b532), 154.09 mW for the top with its partitions (492d538) (tt, workload) | sign-off, `power` |
| partition utilization | 50% | **55.4%** of the core after routing, 49.7% placed (die 905.28 x 905.76 um) (6c1b532); 51.7% at 375f517 | `scripts/check_floorplan.py --final`, listed in `signoff/pending`; partition sign-off, `goals` |
| top die | goal 7,950,000 um2 | 2,191.44 x 3,606.72 um, 7,903,910 um2 | top sign-off, `goals` |
| partition DRC, LVS, antenna, IR (1.0% share), port clock spread | clean, within limits | pass; port registers within 0.152 ns of the mean at ss, IR 0.006% and 0.008% (6c1b532) | partition sign-off |
| IR drop of both levels added, per rail | 3% or less | VDD 0.293%, VSS 0.293% (partition 0.006% and 0.008%, top 0.286% and 0.285%; 6c1b532 and 492d538) | `make check-targets` |
| insertion delay from the corner pin | 6.0 ns or less | **6.3453 ns** (flat, extracted, 492d538), at the top's `u_transform.result_data[23]`; taps at 3.25 ns; 7.2665 ns at b044717, 6.629 ns at 1ab3879 | flat timing |
| skew across both levels | 0.7 ns or less | 0.5889 ns at ss, 0.208 ns at ff (flat, extracted, 492d538); 0.7345 ns at b044717, 0.652 ns at 1ab3879 | flat timing |
| spread of the four taps | 0.1 ns or less | 0.005 ns at ss (492d538) | flat timing |
| hold buffers, top | under 8% of cell area | 0.51% (142 hold cells; 423 other delay cells, 291 of them the tree's) (492d538) | `make check-targets` |
| hold buffers, partition | under 8% of cell area | 0.70% (300 hold cells) (6c1b532) | `make check-targets` |
| channels between partitions | 100 um at most | 79.6 um centre, 81.6 um between the rows (492d538) | `scripts/check_floorplan.py --final` |
| trunk, H-tree and top branch on met4 and met5 | met4 and met5 | 4,090 of 4,195 um, the rest within the check's allowance for pin access (492d538) | `scripts/check_floorplan.py --final` |
| H-tree rebuild on a clean copy | equal to the flow's tree | 133 figures compared, 0 differ (71a0dda) | `make htree-rebuild`, `scripts/compare_htree.py` |
| scan shift, gate level, final netlists | every chain | partition 2 of 2; top 11 of 11 (6c1b532 and 492d538) | `make scan-shift-partition`, `scan-shift-top` |
| four-state reset simulation | no unknown control output | 0 of 48 samples (d32a1ca's RTL) | `make four-state` |
| flat setup and hold, both levels, every link and port group | 0 or better | **setup -0.0481 ns** at ss (`rd_ready` into the top's spare registers), hold +0.028 ns at ff; every link and port group met (492d538) | flat timing |
| partition budgets in all four placements | every share within its budget | pass (492d538); the link budgets compose with 0.852 and 0.063 ns to spare; 0.907 and 0.019 ns at b044717 | `make check-budgets` |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the
reference model, the RTL at `PAIR_DEPTH` 6, the self-checking testbench with
mutants and coverage at both levels, constraints by mode, the flow of both
levels to GDS with the partition's ECO round and hand-off views
(`build/handoff/`), sign-off of both levels on the earlier RTL and of the
partition on the current one, the H-tree script and its rebuild, the
hand-off package of the earlier RTL (`make handoff`, `runs/handoff.rst`),
and the project's own checks: gate-level scan shift through all eleven chains
(`scripts/scan_shift.py`), the four-state reset simulation
(`scripts/four_state.py`), flat timing across both levels
(`scripts/flat_timing.py`), the port budgets in all four placements
(`scripts/check_budgets.py`), the target checks (`scripts/check_targets.py`)
and the floorplan check. Each was seen to fail on a bad input. The port
budgets hold because the top's flow SDC holds each partition input, scan
output, space-point output and event output to its budget
(`runs/partition_budgets.rst`, `runs/flush_reset_round.rst`).

Open, each with its figure in `signoff/pending`:

- The top of the current RTL (flow of 492d538) misses setup by 0.0967 ns at
  ss from `rd_ready` into the point queue's spare registers (34 endpoints).
  The port's input delay counts from the registers' mean clock arrival, and
  the path has nine levels of logic into an enable pin with 0.88 ns of
  setup. The global route's useful skew moved the spare registers up to the
  top's latest register and no further, because a later edge would raise
  insertion. Flat timing reads the same path at -0.0481 ns.
- Insertion, 6.3453 ns at ss against 6.0 ns (7.2665 ns on the top of
  b044717, 6.629 ns at 1ab3879). The top's own tree is now built in three
  regions, and its latest sink is at about the partitions' latest register;
  the taps come 3.25 ns after the corner pin, with one delay cell, and the
  partition's own tree adds up to 3.02 ns from its pin.
- The partition's utilization after routing is 55.4% against 50% (49.7%
  placed). Its repaired netlist is 430,354 um2 of cells, mostly the window's
  timing repair: placement reads the window's search path at -4.80 ns, and
  the repairs that close it resize cells and add buffers for about 88,000
  um2 on top of the 310,900 um2 of synthesis. The
  outline is at the locked die area. A placement without the placer's kept
  repair moved the area after placement without reducing it, and setup then
  did not close (`runs/region_tree_round.rst`). The floorplan check, in CI
  too, reports the miss as listed under its row in `signoff/pending`.
- Not run on the current RTL: the hand-off package, `signoff run
  --release`, `make htree-rebuild`, and `make signoff` from a clean clone.
  `make check-targets` fails on insertion; the rest passes, and the floorplan
  check lists the partition's utilization.
- The top's ECO round is not part of the top's chain. Its incremental route
  stopped with DRT-1231 on earlier tops, and on the top of 71a0dda it stayed
  at 203 violations.
- Mutant 93 survives (review C11).
- The partition is about three times its planned 16,000 cells at the
  smallest accepted `PAIR_DEPTH`; no function was cut.

## RTL freeze

The RTL is frozen at commit 0088ff9, whose change (the point queue keeps
`rd_ready` off clock-gate enables, review C5) was called for by the top's
sign-off report. A later RTL change needs a reason from a report, a review
or a failing test, given in its commit. There have been these: a1bfcfd forms
the queue's level and the read-ahead's loads from registers for a pop and
for none and lets the pop select, because the top's sign-off of 2d475a3
missed setup by 0.015 ns from `rd_ready` through the level counter's adder;
db2d3d1 keeps `ahb_hreadyout` high in reset and serves an access sampled
before the slave's reset let go, and registers the selected count one edge
before the core-in-reset flag is sampled; a272b80 leaves the counters'
fabric-side synchronizers without reset; 6c1b532 numbers events by the count
of `last` pulses that copies and end-of-edge records carry and finishes an
event only when all four streams' done numbers have reached it, because a
copy still queued on the link lost its pair and one held four events on
paired with a later event (this replaces f6d4a3d, which had flushed an event
once both local sides had ended the next one); 01215e3 holds `ahb_hreadyout`
high through a gate on `rst_fabric_n`, because it followed a flop without
reset from power-up to the third fabric edge; c82460b and 04b6d38 keep each
window entry's own event number in place of one event per tag, because a
copy that waited on the link while the receiving sides ended four events
lost its pair to the flush of the later event of its tag (review D15);
56c0b61 makes the read-ahead's spares a ring of three slots, because the
top's sign-off of the flow of 492d538 missed setup by 0.0967 ns from
`rd_ready` into the spare registers' enable pins (review C12). Each has a
failing bench case in its commit's branch (`test=events`, `test=bridge`,
`test=resets`, and the power-up check in every run), except 56c0b61, which
changes no function.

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
