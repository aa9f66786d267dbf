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

![Routed top brockville_scp of commit 2f90098, 2,191 x 3,607 um](runs/top_final.png)

*The routed top `brockville_scp` of commit 2f90098 (`runs/clock_rebalance_round.rst`):
the four partitions in a 2x2 array at the south, the band above them, the
three tables in row N3, and the point queue in rows N2 and N1. The
partition's picture is `runs/partition_final.png`, the top's congestion map
after its clock tree `runs/top_congestion.png` (of commit 2a7f3dd).*

The current RTL (commit 0e9f490) keeps each window entry's own event
number, forms the window's charge test on kQ and lets `rd_ready` only
select the point queue's next values. Both levels were laid out on it in
one round (`runs/gate_split_round.rst`), with the partition's window slot
clock gates split by location (commit 544ec3b) and the top's post-route
antenna step (commit d99f38b). Both levels end **SIGNOFF PASS**, recorded
in `runs/signoff.csv`: the partition with 28 checks (setup +0.083 ns, hold
+0.075 ns, port registers within 0.222 ns of the mean, 52.8% utilization
after routing), the top with 30 (setup +0.165 ns at ss, hold +0.064 ns at
ff). Flat timing of the pair meets setup (+0.1296 ns), hold (+0.0643 ns),
skew (0.5941 ns against 0.7 ns), the tap spread and every link and port
group, and misses insertion: 6.2934 ns against 6.0 ns, at a point queue
bank register of the top. That miss stands in `signoff/pending` with its
figure and cause, so the design as a whole is **not signed off**. Rows of
the table below that name no commit are those of commit 1ab3879 and
describe the earlier RTL.

The top's detailed route ends with a step that balances the top's leaves
again on extracted parasitics and routes the top again
(`flow/route/clock_rebalance.tcl`, commit 2f90098,
`runs/clock_rebalance_round.rst`). The top of 2f90098 ends **SIGNOFF PASS**
with 30 checks (setup +0.106 ns at ss, hold +0.092 ns at ff), recorded in
`runs/signoff.csv`, and flat timing of the pair meets skew at 0.5156 ns
(0.5941 ns with the top of d99f38b) and misses insertion at 6.2859 ns. Top
figures in the table below that name d99f38b are of the top before the
step.

On the earlier RTL both levels ended **SIGNOFF PASS** (commit 1ab3879), and
flat timing missed insertion alone (6.629 ns). Release 1.0 (tag v1.0,
figures of commit 41a9f33) was built without the budget limits; `make
signoff` from a clean clone of it gave its figures again
(`runs/clean_clone.rst`).

## Targets and results

Figures from sign-off use its own extraction; "tree stage" figures use
placement parasitics. SRAM figures rest on typical-only views and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| latency, later hit to stored point | 22 cycles at most | 21 (neighbor copy, T = 2) on the RTL and on the routed partition's netlist in the top's RTL (four seeds); 18 split, 16 unsplit | partition sign-off, `bench` and `gatesim` (`final/test=latency`; `FIGURE latency_cycles`) |
| store rate, all partitions backed up | 100 per 100 cycles at least | 100 | partition and top sign-off, `bench` (`FIGURE store_rate_pct`) |
| mutants, partition draw | 85% all, 70% control | 29 of 30 (survivor 18, review D16); control 19 of 20 (survivor 93, review C11) (544ec3b) | partition sign-off, `mutants` |
| mutants, top draw | 85% all, 70% control | 30 of 30; control 20 of 20 (d99f38b) | top sign-off, `mutants` |
| coverage, lines and branches | 90% | pass at both levels (top 99.2% of lines, 98.8% of branches; d99f38b) | sign-off, `coverage` |
| partition size | 16,000 cells planned, 32,000 ceiling | 48,277 cells in the flow's synthesis (area script, needed by the window's timing), 4,807 flops (544ec3b, the same netlist as 2a7f3dd); sign-off's own count passes its ceiling | partition sign-off, `size`; `runs/synthesis_settings.rst` |
| top's own size | 13,000 cells planned, 26,000 ceiling | 12,305 in synthesis (d99f38b) | top sign-off, `size` |
| partition setup at ss, routed, 5% OCV, 0.4 ns | 0 or better | +0.083 ns (544ec3b) | partition sign-off, `slack` |
| partition hold, routed | 0 or better | +0.075 ns (544ec3b) | partition sign-off, `slack` |
| top setup at ss, routed | 0 or better | +0.106 ns (2f90098); +0.165 ns at d99f38b | top sign-off, `slack` |
| top hold, routed | 0 or better | +0.092 ns (2f90098); +0.064 ns at d99f38b | top sign-off, `slack` |
| top antenna | none | 0 nets (2f90098) | top sign-off, `antenna` |
| top DRC, LVS, IR (2.0% share), routing, slew, clocks | clean, within limits | pass; IR 0.288% (VDD), 0.287% (VSS) (2f90098) | top sign-off |
| power | none | 13.29 mW per partition (544ec3b), 153.72 mW for the top with its partitions (2f90098) (tt, workload) | sign-off, `power` |
| partition utilization | 50% | 52.8% of the core after routing, 48.2% placed (die 905.28 x 905.76 um) (544ec3b) | `scripts/check_floorplan.py --final`; partition sign-off, `goals` |
| top die | goal 7,950,000 um2 | 2,191.44 x 3,606.72 um, 7,903,910 um2 | top sign-off, `goals` |
| partition DRC, LVS, antenna, IR (1.0% share), port clock spread | clean, within limits | pass; port registers within 0.222 ns of the mean at ss, IR 0.0094% and 0.0097% (544ec3b) | partition sign-off |
| IR drop of both levels added, per rail | 3% or less | VDD 0.297%, VSS 0.297% (partition 0.009% and 0.010%, top 0.288% and 0.287%; 2f90098) | `make check-targets` |
| insertion delay from the corner pin | 6.0 ns or less | **6.2859 ns** (flat, extracted, 2f90098), at the top's `u_transform.segment3[6]`; taps at 3.28 ns; 6.2934 ns at d99f38b | flat timing |
| skew across both levels | 0.7 ns or less | 0.5156 ns at ss, 0.1817 ns at ff (flat, extracted, 2f90098); 0.5941 ns at d99f38b | flat timing |
| spread of the four taps | 0.1 ns or less | 0.0050 ns at ss (2f90098) | flat timing |
| hold buffers, top | under 8% of cell area | 0.43% (127 hold cells; 416 other delay cells, 288 of them the tree's) (2f90098) | `make check-targets` |
| hold buffers, partition | under 8% of cell area | 0.61% (249 hold cells) (544ec3b) | `make check-targets` |
| channels between partitions | 100 um at most | 79.6 um centre, 81.6 um between the rows (2f90098) | `scripts/check_floorplan.py --final` |
| trunk, H-tree and top branch on met4 and met5 | met4 and met5 | 4,099 of 4,195 um, the rest within the check's allowance for pin access (2f90098) | `scripts/check_floorplan.py --final` |
| H-tree rebuild on a clean copy | equal to the flow's tree | 140 figures compared, 0 differ (tree stage of d99f38b and 2f90098) | `make htree-rebuild`, `scripts/compare_htree.py` |
| scan shift, gate level, final netlists | every chain | partition 2 of 2 (544ec3b); top 11 of 11 (2f90098) | `make scan-shift-partition`, `scan-shift-top` |
| four-state reset simulation | no unknown control output | 0 of 48 samples (d99f38b) | `make four-state` |
| flat setup and hold, both levels, every link and port group | 0 or better | setup +0.1296 ns at ss, hold +0.0921 ns at ff; every link and port group met (2f90098) | flat timing |
| partition budgets in all four placements | every share within its budget | pass (2f90098); the link budgets compose with 0.871 and 0.494 ns to spare | `make check-budgets` |

## What is closed and what is open

Closed: the specification, the interface and the review table (`doc/`), the
reference model, the RTL at `PAIR_DEPTH` 6, the self-checking testbench with
mutants and coverage at both levels, constraints by mode, the flow of both
levels to GDS with the partition's ECO round and hand-off views
(`build/handoff/`), sign-off of both levels on the current RTL (and on the
earlier RTL), the H-tree script and its rebuild on the current top, the
hand-off package of the current layout (`make handoff`,
`runs/clock_rebalance_round.rst`),
and the project's own checks: gate-level scan shift through all eleven chains
(`scripts/scan_shift.py`), the four-state reset simulation
(`scripts/four_state.py`), flat timing across both levels
(`scripts/flat_timing.py`), the port budgets in all four placements
(`scripts/check_budgets.py`), the target checks (`scripts/check_targets.py`)
and the floorplan check. Each was seen to fail on a bad input. The port
budgets hold because the top's flow SDC holds each partition input, scan
output, space-point output and event output to its budget
(`runs/partition_budgets.rst`, `runs/flush_reset_round.rst`).

Open, each with its figure in `signoff/pending` where it is a miss:

- Insertion is 6.2859 ns against 6.0 ns in flat timing. The taps come
  3.28 ns after the corner pin and the partition's own registers 2.48 to
  2.89 ns after its pin, so the partition alone reaches 6.17 ns. The latest
  sink is a top register that the global route's useful skew clocks later.
- The top's rebalance leaves useful-skew cells alone, and the north region's
  upper clock nets keep slow edges (0.60 ns at ss), so a new route moves
  those sinks by a few hundredths of a nanosecond.
- `make signoff` from a clean clone and `signoff run --release` were not
  run on the top of 2f90098; the clean clone of d99f38b passed both
  sign-offs (`runs/gate_split_round.rst`).
- The top's ECO round is not part of the top's chain. Its incremental route
  stopped with DRT-1231 on earlier tops, and on the top of 71a0dda it stayed
  at 203 violations. The top's post-route antenna step in the chain
  (`flow/route/brockville_scp_post_detail_route.tcl`) touches only the
  nets of pins that the router's diode rounds leave.
- Mutants 18 (review D16) and 93 (review C11) survive in the partition's
  draw.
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
`rd_ready` into the spare registers' enable pins (review C12); 2a7f3dd forms
the window's charge test on kQ in place of both scaled charges, because the
routed partition of 6c1b532 missed the utilization target (55.4% against 50%
+/- 3); 0e9f490 forms the queue's read issue and read pointer advance for a
ready cycle and for none and lets `rd_ready` select, because flat timing of
2a7f3dd missed setup by 0.1179 ns from `rd_ready` into the read pointer.
Each has a failing bench case in its commit's branch (`test=events`,
`test=bridge`, `test=resets`, and the power-up check in every run), except
56c0b61, 2a7f3dd and 0e9f490, which change no function (0e9f490 is
sequentially equivalent to the queue before it, by Yosys `equiv_induct`).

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
