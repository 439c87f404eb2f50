# Atrato-BF

Atrato-BF is the coarray receive beamformer of a harbor sonar ASIC, in IHP
SG13G2. Four lane partitions each take one 8b/10b lane of 16 receive elements on
its own recovered clock, cross it into the 134.4 MHz core clock through an
elastic buffer, separate the four projector codes with 64-tap matched filters,
cancel the zero-lag cross-talk between codes, store 64 virtual elements and
form partial beams. The top deskews the lanes by sample index, adds the four
partials, applies a time-varying gain and streams 16-bit I/Q beams on
valid/ready. Configuration comes through a four-phase register port.

![atrato_bf placed: the L of four partitions around the notch, the top's logic in the corner region](runs/atrato_bf_placed.png)

The block is **not signed off**. Both levels are synthesized and placed at
full size with one beam channel. Clock trees, routing, GDS and the whole
sign-off run are still to come, and the top misses timing at placement. The
figures below come from the runs recorded in `runs/`, on the commit that
changed this table.

| target | specification | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass, 15 s | `make bench`, `signoff --only bench` |
| `beam_cycles` | at most 8,400 | 4,374 | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, partition | 85% of 30, 70% of 20 | 24 of 30 (open), 14 of 20 | `signoff --only mutants` |
| four-state outputs after reset | no unknown control output | 42,492 checks pass | `make xcheck` |
| cells, `lane_partition` | 36,000 planned, 54,000 allowed | 45,872 logic, 49,097 in all | runs/size.rst |
| cells, `atrato_bf` own logic | 28,000 planned | 17,138 logic, 18,216 in all | runs/size.rst |
| cells in all, about 86,000 | 86,000 | about 214,600 before clock trees (open) | runs/size.rst |
| partition utilization | 53% | 49.8% at placement | floorplan check |
| placed setup WNS, `lane_partition` | within 0.37 ns (5%) | -0.013 ns | runs/placement.rst |
| placed setup WNS, `atrato_bf` | within 0.37 ns (5%) | -3.88 ns (open) | runs/placement.rst |
| channels, pin sides, macro orientation, chains | the plan's floorplan | check passes | `make check-floorplan-*` |
| clock insertion and skew, Gray bus table, IR drop, DRC, LVS | see `doc/plan.rst` | not run | open |

Open items and their reasons are listed in `signoff/pending` and in
`runs/placement.rst`. `BEAM_CHANNELS` is 1, the legal value nearest the
planned cell count (runs/size.rst).

## Using it

The tools are those installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit under `$PDK_ROOT`. The sign-off command `signoff` is required
as well; it is the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, generated cases, four-state check, `signoff` lock, design, bench and mutants at both levels, the flow through placement of `lane_partition`, `signoff --early` on every level and the floorplan check |
| `make bench` | the twelve bench runs on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place-lane_partition`, `make place-atrato_bf` | synthesis, floorplan and placement of a level |

`build/` holds every result and can be deleted at any time.

## Documents

- `doc/plan.rst`: the design plan, with sizes, memories, clocks and floorplan.
- `doc/interface.rst`: ports, registers, lane format and arithmetic.
- `doc/integration.rst`: what the chip integration must provide.
- `doc/design_review.rst`: the review cases and the runs that cover them.
- `runs/runs.rst`: the table of flow runs and their records.
