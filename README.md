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

The block is **not signed off**. The figures below come from run 31, one
`make signoff` from a clean checkout of commit `58a52a7` (record in
`runs/signoff_record.rst`, sign-off figures in `runs/signoff.csv`), except
where a row names another run. `lane_partition` signs off: SIGNOFF PASS.
`atrato_bf` is routed to GDS with no DRC, LVS, antenna or routing error and
meets setup at every mode and corner (+0.248 ns). Its sign-off run gave
SIGNOFF FAIL on one check, `record`, because `runs/signoff.csv` still held
run 25's figures; they now hold run 31's, and what remains are the two open
rows of `signoff/pending`: shift-mode hold at the lane ports (-0.228 ns) and
the 44 lane ports without a buffer of the top's, whose fix (runs 28 and 29)
overflowed global routing and was not kept. The core tree's block-wide skew
stays open with three attempts recorded (runs 25 to 27 and 30). The picture
is run 25's routed top, whose floorplan run 31 shares.

| target | specification | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass, about 15 s | `make bench`, `signoff --only bench` |
| `beam_cycles` | at most 8,400 | 4,374 | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | partition sign-off run |
| coverage, lines and branches | 90% | partition 99.0% and 97.6%, top 98.6% and 97.1% | `signoff --only coverage` |
| four-state outputs after reset | no unknown control output | 42,492 checks pass | `make xcheck` |
| scan shift, every chain | exact shift | partition: 7,510 flops on 4 chains pass (run 16); block: 32,336 flops on 20 chains pass on the final netlists of runs 16 and 25 | `make scan-sim-lane_partition`, `make scan-sim-atrato_bf` |
| cells, `lane_partition` | 36,000 planned, 54,000 allowed | 45,871 logic, 49,093 synthesized, 61,371 placed | partition sign-off run 16 |
| cells, `atrato_bf` own logic | 28,000 planned | 17,138 logic, 18,216 in all at synthesis | runs/size.rst |
| cells in all, about 86,000 | 86,000 | 270,215 placed (4 x 61,371 in the partitions, 24,731 in the top; open) | run 31 |
| partition utilization | 53% | 54.5% | partition sign-off run |
| `lane_partition` setup / hold, all corners and modes | 0 | +0.052 ns / +0.070 ns, SIGNOFF PASS | partition sign-off, runs 16 and 31 |
| `lane_partition` clock tree | insertion 5.1 ns, skew 0.6 ns | core 2.35 ns mean arrival, skew 0.42 ns | partition sign-off run |
| `lane_partition` DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, 0.09% | partition sign-off run |
| `lane_partition` power | | 61.6 mW in the workload | partition sign-off run |
| `atrato_bf` setup / hold, all corners and modes | 0 | +0.248 ns / -0.228 ns in shift at the lane ports (open), +0.092 ns in func | top sign-off, run 31 |
| top clock tree | insertion 5.1 ns, skew 0.6 ns | top registers 3.78 ns mean arrival, skew 0.23 ns, slew 71 ps | top sign-off, run 31 |
| `atrato_bf` route, DRC, LVS, antennas, IR drop | clean, 2.0% | no overflow, clean, clean, clean, 0.21% | top sign-off, run 31 |
| `atrato_bf` power | | 276 mW with the four partitions | top sign-off, run 31 |
| Gray bus table, partition and all four copies in the block | spread 2.5 ns, delay 5.0 ns | met in the partition and flat at both corners (run 31) | `make gray-table` |
| flat timing across both levels | 0 | met in func at both corners (setup +0.049 ns, hold +0.070 ns at the fast corner) and in shift at both corners | `make flat-timing`, run 31 |
| core clock tree, block-wide | insertion 5.1 ns, skew 0.6 ns in a level, 0.8 ns block-wide | insertion at most 4.739 ns, 0.899 ns block-wide (open, three attempts), slow corner | `make clock-trees`, run 31 |
| notch keep-out | no shape of the block in the notch | run 31 FAIL (fill), run 32 PASS after the fix | `make notch-check` |

Open items and their reasons are listed in `signoff/pending`,
`runs/routing.rst` and `doc/design_review.rst` (cases I6, I8 to I15). `BEAM_CHANNELS` is 1,
the legal value nearest the planned cell count (runs/size.rst). The RTL is
frozen at commit `2b51195` (`doc/plan.rst`).

## Release

Release 1.0 has not been made. `signoff run --release` admits no open item,
and the top has two (`signoff/pending`), so it was not run. The hand-off
views (`make views`), the pin order tables and the integration notes
(`doc/integration.rst`) are written from the best routed databases, which
are those of run 31.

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
| `make notch-check`, `make cell-classes` | no shape of the block in the notch of the top's GDS; placed cells of each level by class |

`build/` holds every result and can be deleted at any time.

## Documents

- `doc/plan.rst`: the design plan, with sizes, memories, clocks and floorplan.
- `doc/interface.rst`: ports, registers, lane format and arithmetic.
- `doc/integration.rst`: what the chip integration must provide.
- `doc/design_review.rst`: the review cases and the runs that cover them.
- `runs/runs.rst`: the table of flow runs and their records.
