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

![Top level at global route: congestion over the four partitions (south), the
band, the three tables and the point queue (north)](runs/top_global_route.png)

*Top level at a trial global route on the placed top, congestion map
(`flow/report/congestion_image.tcl`); the partitions and SRAMs are the dark
blocks. No overflow in any layer in that trial; the latest placement's route has 28 overflowed gcells outside the channels.*

The design is **not signed off**. Both levels are synthesized and placed;
clock trees, routing, GDS and the full sign-off runs have not been made yet.

## Targets and results

Figures marked "placed" are estimates from placement parasitics with ideal
clocks; SRAM figures rest on typical-only views.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| latency, later hit to stored point | 22 cycles at most | 21 (neighbor copy, T = 2); 18 split; 16 unsplit | `signoff --only bench` (`FIGURE latency_cycles`) | 3c04177 |
| store rate, all partitions backed up | 100 per 100 cycles at least | 100 | `signoff --only bench` (`FIGURE store_rate_pct`) | 3c04177 |
| bench runs | all pass | 12 of 12 | `signoff --only bench` | 3c04177 |
| mutants, top draw | 85% all, 70% control | 30 of 30, 20 of 20 | `signoff --only mutants` | 3c04177 |
| mutants, partition draw | 85% all, 70% control | 24 of 30 (open), control passes | `make signoff-function-partition` | 3c04177 |
| coverage, lines and branches | 90% | 99.3%, 98.5% | `signoff --only coverage` | 3c04177 |
| partition size | 16,000 cells planned, 32,000 ceiling | 47,174 cells, 4,923 flops (ORFS synthesis with `-noabc`) | `make synth-partition` | 3c04177 |
| top's own size | 13,000 cells planned | 12,009 (smoke synthesis, partitions and SRAMs as black boxes) | unit synthesis of `rtl/top` | fa018e2 |
| `PAIR_DEPTH` | 6 to 12 | 6, the nearest to the planned size | | 3c04177 |
| partition placed setup at ss, scan, clock gates, 5% OCV, 0.4 ns | -0.63 ns or better | -0.017 ns (window compare, R10) | `make place-partition` | 3c04177 |
| partition placed hold at ff | 0 or better | 0.00 ns | `make place-partition` | 3c04177 |
| partition utilization after placement | 50% | 49% | `make place-partition` | 3c04177 |
| top placed setup at ss | -0.63 ns or better | -0.425 ns (AHB counter read select, fabric clock); core -0.027 ns | `make place-top`, second run in `runs/top_place.rst` | 3c04177 RTL |
| early sign-off, partition | pass | sdc, constrained, exceptions, taps pass | `make early-partition` | 3c04177 |
| top channels at global route (R9) | no overflow | none in the channels; 28 overflowed gcells in the SRAM rows and band | `make route-top` | 3c04177 RTL |
| insertion delay, skew, tap spread, hold buffers, IR drop | 6.0 ns, 0.7 ns, 0.1 ns, 8%, 3% | not run: no clock tree or routing yet | | |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
reference model, the full RTL at `PAIR_DEPTH` 6, the self-checking testbench
with its twelve runs, mutants and coverage, constraints by mode for both
levels and the flow through placement.

Open, each with its figure in `signoff/pending`:

- The partition is about three times its planned 16,000 cells at the
  smallest accepted `PAIR_DEPTH`. The pairing window alone is about 11,600
  cells at depth 6. The figure stands as it is; no function was cut.
- The partition's own mutant draw catches 24 of 30 (`signoff/pending`).
- No clock tree, routing, GDS, abstracts for hand-off, flat timing, scan
  shift simulation or four-state simulation yet, so every layout, timing,
  IR-drop and deck check of the full sign-off is still to be run.
- The top's global route has 28 overflowed gcells in the SRAM rows and the
  band (none in the partition channels), and its worst placed path is the
  fabric-side counter read select at -0.425 ns.
- The die is 2,141.76 x 3,557.76 um, larger than the plan, because the
  partition outline is 880 um.

RTL is not frozen.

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

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Python 3 with pytest, and the sky130A kit with `sky130_fd_sc_hd` and
`sky130_sram_macros` under `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make test` | model tests, generated cases up to date, `signoff --only lock,design,bench,mutants` at both levels |
| `make cases` | regenerates `tests/cases` from the model |
| `make place-partition`, `make place-top` | synthesis, floorplan, power grid, taps, placement and placed timing |
| `make early-partition`, `make early-top` | `signoff run --early` on the placed databases |
| `make check-floorplan` | holds the placed databases and flow settings to the floorplan and scan plan |
| `bash .ci/run` | what CI runs |
