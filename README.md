# Atrato-BF

Atrato-BF is the coarray receive beamformer of a harbor sonar ASIC, in IHP
SG13G2. Four lane partitions each take one 8b/10b lane of 16 receive elements on
its own recovered clock, cross it into the 134.4 MHz core clock through an
elastic buffer, separate the four projector codes with 64-tap matched filters,
cancel the zero-lag cross-talk between codes, store 64 virtual elements and
form partial beams. The top deskews the lanes by sample index, adds the four
partials, applies a time-varying gain and streams 16-bit I/Q beams on
valid/ready. Configuration comes through a four-phase register port.

![atrato_bf routed](runs/atrato_bf_routed.png)

Release 1.0 is signed off: `make signoff` from a clean checkout (run 39,
commit `f6db6c0`, record in `runs/signoff_record.rst`) gave SIGNOFF PASS at
`lane_partition` (29 checks) and at `atrato_bf` (30 checks), and
`signoff run --release` passed at both levels on that build with nothing
open. The figures below come from run 39 unless the row names another run;
run 39 repeats, figure for figure and with the same final netlists, the
partition of runs 31 and 33 and the top of runs 37 and 38. The picture is
run 39's routed top, drawn by `flow/common/snapshot.tcl` (DEF of
`build/atrato_bf/final.odb`) and `flow/common/snapshot.py` (KLayout); it is
byte for byte the picture drawn from run 37.
Every own check passed in run 39, with reports equal line for line to run
37's: scan shift of both levels, the four-state check, flat timing in both
modes at both corners, the clock trees, the Gray tables, utilization and
the notch check.

| target | specification | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass, about 15 s | `make bench`, `signoff --only bench` |
| `beam_cycles` | at most 8,400 | 4,374 | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | partition sign-off run |
| coverage, lines and branches | 90% | partition 99.0% and 97.6%, top 98.6% and 97.1% | `signoff --only coverage` |
| four-state outputs after reset | no unknown control output | 42,492 checks pass | `make xcheck`, run 39 |
| scan shift, every chain | exact shift | partition: 7,510 flops on 4 chains pass; block: 32,336 flops on 20 chains pass | `make scan-sim-lane_partition`, `make scan-sim-atrato_bf`, run 39 |
| cells, `lane_partition` | 36,000 planned, 54,000 allowed | 45,871 logic, 49,093 synthesized, 61,371 placed | partition sign-off, run 39 |
| cells, `atrato_bf` own logic | 28,000 planned | 17,138 logic, 18,216 in all at synthesis | runs/size.rst |
| cells in all | 86,000 estimated in the plan; corrected to the measured 270,258 | 270,258 placed at `BEAM_CHANNELS` = 1 (4 x 61,371 in the partitions, 24,774 in the top). The estimate assumed 18,000 cells per partition; the specification's arithmetic (a 14 x 16 delay multiply pair and a three-multiply rotation per VE read, two configuration copies) needs 45,871 logic cells a partition, and synthesis buffers and ties, the clock trees, scan and repair bring it to 61,371 placed (runs/size.rst) | run 39 |
| partition utilization | 53% | 54.5% | partition sign-off, run 39 |
| `lane_partition` setup / hold, all corners and modes | 0 | +0.052 ns / +0.070 ns, SIGNOFF PASS | partition sign-off, run 39 (and runs 16, 31, 33) |
| `lane_partition` clock tree | insertion 5.1 ns, skew 0.6 ns | core 2.35 ns mean arrival, skew 0.42 ns | partition sign-off, run 39 |
| `lane_partition` DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, 0.09% | partition sign-off, run 39 |
| `lane_partition` power | | 61.6 mW in the workload | partition sign-off, run 39 |
| `atrato_bf` setup / hold, all corners and modes | 0 | +0.323 ns / +0.108 ns (shift at the fast corner), SIGNOFF PASS; run 33: +0.248 / -0.228 ns | top sign-off, run 39 |
| lane ports with a buffer of the top's | 44 of 44 | 44 (run 33: none) | top sign-off `electrical`, run 39 |
| top clock tree | insertion 5.1 ns, skew 0.6 ns | top registers 3.78 ns mean arrival, skew 0.23 ns, slew 74 ps | top sign-off, run 39 |
| `atrato_bf` route, DRC, LVS, antennas, IR drop | clean, 2.0% | no overflow, clean, clean, clean, 0.21% | top sign-off, run 39 |
| `atrato_bf` power | | 275.9 mW with the four partitions, in the workload | top sign-off, run 39 |
| Gray bus table, partition and all four copies in the block | spread 2.5 ns, delay 5.0 ns | met in the partition and flat at both corners, every bit in `runs/gray_table.rst` | `make gray-table`, run 39 |
| flat timing across both levels | 0 | met in func at both corners (setup +0.052 ns, hold +0.070 ns at the fast corner) and in shift at both corners | `make flat-timing`, run 39 |
| core clock tree, block-wide | insertion 5.1 ns, skew 0.6 ns in a level, 0.8 ns block-wide | insertion at most 4.398 ns, 0.561 ns block-wide at the slow corner, 0.338 ns at the fast one (run 33: 0.899 ns) | `make clock-trees`, run 39 |
| notch keep-out | no shape of the block in the notch | PASS (runs 33, 37 and 39) | `make notch-check` |

`signoff/pending` is empty. The history of the runs and of the faults met on
the way is in `runs/routing.rst` and `doc/design_review.rst` (cases I6, I8
to I20). `BEAM_CHANNELS` is 1,
the legal value nearest the planned cell count (runs/size.rst). The RTL is
frozen at commit `2b51195` (`doc/plan.rst`).

## Release

Release 1.0 is the design of commit `f6db6c0`: the RTL of commit `2b51195`
and the flow of commit `6bb1daf` (`f6db6c0` adds run 38's figures to
`runs/signoff.csv` and changes nothing else). Its record is run 39, one
`make signoff` from a clean checkout with an empty `build/`
(`runs/signoff_record.rst`): SIGNOFF PASS at both levels, with
`signoff run --release` passing at both levels on the same build. What is
signed off is `lane_partition` and `atrato_bf` with its four partitions,
against the specification's locked limits, in `func` and `shift` at the
slow, typical and fast corners.

The hand-off views (`make views`: GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners, SDC of both modes, each read back) were
built from run 39's build; views are built, never committed. The pin order
tables in `doc/integration.rst` and the Gray bus table come from run 39.

Left open at the release, neither of them a sign-off check: buffers that a
repair left after their need went, which no check tells apart and which
were not removed (`runs/size.rst`), and the items that the block leaves to
chip integration (`doc/integration.rst`).

## Using it

The tools are those installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit under `$PDK_ROOT`. The sign-off command `signoff` is required
as well; it is the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, generated cases, four-state check, `signoff` lock, design, bench, mutants and coverage at both levels, the flow through placement of `lane_partition`, `signoff --early` on every level and the floorplan check |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-lane_partition`, `make place-atrato_bf` | synthesis, floorplan and placement of a level |
| `make final-lane_partition`, `make final-atrato_bf` | a level through clock tree, routing, ECO and GDS |
| `make signoff` | both levels from the checkout to GDS, each level's whole `signoff run`, then the own checks |
| `make views` | the hand-off views of each level in `build/views/`, each read back once (`make views-check`) |
| `make pin-order` | the notch and south-edge pin tables of the top, from its final database |
| `make bench-netlist TEST=skew LEVEL=atrato_bf` | one bench run on the final netlists (about 50 minutes) |
| `make scan-sim-lane_partition`, `make scan-sim-atrato_bf` | scan shift simulation of every chain on the final netlist |
| `make flat-timing`, `make clock-trees`, `make gray-table`, `make utilization` | the own checks across the hierarchy, on sign-off's parasitics |
| `make gray-doc GRAY_RUN=... GRAY_DOC=runs/gray_table.rst` | the Gray bus table of the last `make gray-table` as a document |
| `make notch-check`, `make cell-classes` | no shape of the block in the notch of the top's GDS; placed cells of each level by class |

`build/` holds every result and can be deleted at any time.

## Documents

- `doc/plan.rst`: the design plan, with sizes, memories, clocks and floorplan.
- `doc/interface.rst`: ports, registers, lane format and arithmetic.
- `doc/integration.rst`: what the chip integration must provide.
- `doc/design_review.rst`: the review cases and the runs that cover them.
- `runs/runs.rst`: the table of flow runs and their records.
