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

LAYOUT_PICTURE

The design is **not signed off**. Both levels are synthesized and placed;
clock trees, routing, GDS and the full sign-off runs have not been made yet.

## Targets and results

RESULTS_TABLE

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
reference model, the full RTL at `PAIR_DEPTH` 6, the self-checking testbench
with its twelve runs, mutants and coverage, constraints by mode for both
levels and the flow through placement.

Open, each with its figure in `signoff/pending`:

OPEN_LIST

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
