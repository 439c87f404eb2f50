# Atrato-BF

Atrato-BF is the coarray receive beamformer of a harbor sonar ASIC, in IHP
SG13G2. Four lane partitions each take one 8b/10b lane of 16 receive elements on
its own recovered clock, cross it into the 134.4 MHz core clock through an
elastic buffer, separate the four projector codes with 64-tap matched filters,
cancel the zero-lag cross-talk between codes, store 64 virtual elements and
form partial beams. The top deskews the lanes by sample index, adds the four
partials, applies a time-varying gain and streams 16-bit I/Q beams on
valid/ready. Configuration comes through a four-phase register port.

![placed atrato_bf](runs/atrato_bf_placed.png)

The block is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the sign-off run are still to come. The table below is true
as of the commit named in its last column.

| target | specification | measured | run, commit |
|---|---|---|---|
| bench, 12 runs on RTL | all pass | all pass, 14 s | `signoff --only bench`, see runs/ |
| `beam_cycles` | at most 8,400 | 4,375 (two channels), 4,348 (one channel) | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, partition | 26 of 30, 14 of 20 | 24 of 30 (open), 14 of 20 | `signoff --only mutants` |
| cells, partition (synthesis) | 36,000 planned, 54,000 allowed | see runs/ | flow synthesis |
| placed setup WNS, slow corner | within 0.37 ns | see runs/ | flow placement |
| clock trees, routing, GDS, IR drop, DRC, LVS | see doc/plan.rst | not run | open |

Open items and their reasons are listed in `signoff/pending` and in
`runs/runs.rst`.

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
