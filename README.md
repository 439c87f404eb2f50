# Atrato-BF

Atrato-BF is the coarray receive beamformer of a harbor sonar ASIC, in IHP
SG13G2. Four lane partitions each take one 8b/10b lane of 16 receive elements on
its own recovered clock, cross it into the 134.4 MHz core clock through an
elastic buffer, separate the four projector codes with 64-tap matched filters,
cancel the zero-lag cross-talk between codes, store 64 virtual elements and
form partial beams. The top deskews the lanes by sample index, adds the four
partials, applies a time-varying gain and streams 16-bit I/Q beams on
valid/ready. Configuration comes through a four-phase register port.

![lane_partition routed](runs/lane_partition_routed.png)

The block is **not signed off**. `lane_partition` is routed to GDS, and its
whole sign-off run is OPEN with one item pending: every check passes but one
SRAM input slew, 1.4 ps over its limit. `atrato_bf` has reached its clock tree
with the routed partition's views, and its global route still overflows along
the top's south-edge ports; its routing, GDS and whole sign-off run are open. The figures below come from the runs recorded in
`runs/` (the partition's sign-off figures are in `runs/signoff.csv`), on the
commit that changed this table.

| target | specification | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass, about 15 s | `make bench`, `signoff --only bench` |
| `beam_cycles` | at most 8,400 | 4,374 | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | partition sign-off run |
| coverage, lines and branches | 90% | partition 99.0% and 97.6%, top 98.6% and 97.1% | `signoff --only coverage` |
| four-state outputs after reset | no unknown control output | 42,492 checks pass | `make xcheck` |
| scan shift, every chain | exact shift | partition: 4 chains (203, 2,436, 2,436, 2,435 flops) pass on the final netlist | `make scan-sim-lane_partition` |
| cells, `lane_partition` | 36,000 planned, 54,000 allowed | 45,871 logic, 49,093 synthesized, 61,372 placed | partition sign-off run |
| cells, `atrato_bf` own logic | 28,000 planned | 17,138 logic, 18,216 in all at synthesis | runs/size.rst |
| cells in all, about 86,000 | 86,000 | about 270,000 (4 x 61,372 placed in the partitions and about 24,000 in the placed top; open) | runs/size.rst, runs/routing.rst |
| partition utilization | 53% | 54.5% | partition sign-off run |
| `lane_partition` setup / hold, all corners and modes | 0 | +0.052 ns / +0.070 ns | partition sign-off run |
| `lane_partition` clock tree | insertion 5.1 ns, skew 0.6 ns | core 2.35 ns mean arrival, skew 0.42 ns | partition sign-off run |
| `lane_partition` DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, 0.09% | partition sign-off run |
| `lane_partition` power | | 61.6 mW in the workload | partition sign-off run |
| setup WNS, `atrato_bf` | within 0.37 ns (5%) | -1.05 ns after the clock tree, hold +0.15 ns (open) | runs/routing.rst, run 14 |
| top clock tree insertion | 5.1 ns block-wide | top registers up to 5.43 ns (open) | runs/routing.rst, run 14 |
| top global route overflow | 0 | 462 gcells along the south-edge ports, not converging (open) | runs/routing.rst, run 14 |
| flat timing, Gray bus table, block clock trees | see `doc/plan.rst` | scripts written, not yet run on a routed top | open |

Open items and their reasons are listed in `signoff/pending`,
`runs/routing.rst` and `doc/design_review.rst` (case I6). `BEAM_CHANNELS` is 1,
the legal value nearest the planned cell count (runs/size.rst). The RTL is
frozen at commit `2b51195` (`doc/plan.rst`).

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
| `make views` | the hand-off views of each level in `build/views/` |
| `make scan-sim-lane_partition`, `make scan-sim-atrato_bf` | scan shift simulation of every chain on the final netlist |
| `make flat-timing`, `make clock-trees`, `make gray-table`, `make utilization` | the own checks across the hierarchy, on sign-off's parasitics |

`build/` holds every result and can be deleted at any time.

## Documents

- `doc/plan.rst`: the design plan, with sizes, memories, clocks and floorplan.
- `doc/interface.rst`: ports, registers, lane format and arithmetic.
- `doc/integration.rst`: what the chip integration must provide.
- `doc/design_review.rst`: the review cases and the runs that cover them.
- `runs/runs.rst`: the table of flow runs and their records.
