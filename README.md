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

The block is **not signed off**. Two builds stand behind the figures below.
Run 33 is one `make signoff` from a clean checkout of commit `08ebf63`
(record in `runs/signoff_record.rst`): `lane_partition` gave SIGNOFF PASS
and `atrato_bf` SIGNOFF OPEN on the two rows then pending, shift-mode hold at
the lane ports (-0.228 ns) and 44 lane ports without a buffer of the top's,
with the core clock's block-wide skew at 0.899 ns against 0.8 ns. Commit
`6bb1daf` fixes all three in the top's flow: every lane port gets a buffer
beside its notch pin, a delay cell on each code group, and the ECO stage
balances the partition clock pins again on the routed top's extraction.
Run 37 built that top to GDS in the working build, on run 31's partition
(the partition of run 33, figure for figure). Its whole sign-off run passed
27 checks, `slack` and `electrical` among them, and every own check passed,
but it gave SIGNOFF FAIL on `drc`, `lvs` and `levels`, the checks that read
the partition's own sign-off: the top's run was started before the
partition's run in that build had ended (it then passed), so the partition's
GDS counted as unsigned, and the DRC findings (TopMetal2 fill and Metal1 pin
grid) lie over the partitions. That cause is inferred and not yet shown by a
rerun. No `make signoff` from a
clean checkout of that commit has run yet, so release 1.0 has not been made.
The picture is run 37's routed top.

| target | specification | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass, about 15 s | `make bench`, `signoff --only bench` |
| `beam_cycles` | at most 8,400 | 4,374 | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | partition sign-off run |
| coverage, lines and branches | 90% | partition 99.0% and 97.6%, top 98.6% and 97.1% | `signoff --only coverage` |
| four-state outputs after reset | no unknown control output | 42,492 checks pass | `make xcheck` |
| scan shift, every chain | exact shift | partition: 7,510 flops on 4 chains pass (run 16); block: 32,336 flops on 20 chains pass on the final netlists of runs 16 and 37 | `make scan-sim-lane_partition`, `make scan-sim-atrato_bf` |
| cells, `lane_partition` | 36,000 planned, 54,000 allowed | 45,871 logic, 49,093 synthesized, 61,371 placed | partition sign-off run 16 |
| cells, `atrato_bf` own logic | 28,000 planned | 17,138 logic, 18,216 in all at synthesis | runs/size.rst |
| cells in all, about 86,000 | 86,000 | 270,258 placed (4 x 61,371 in the partitions, 24,774 in the top; open) | run 37 |
| partition utilization | 53% | 54.5% | partition sign-off run |
| `lane_partition` setup / hold, all corners and modes | 0 | +0.052 ns / +0.070 ns, SIGNOFF PASS | partition sign-off, runs 16, 31 and 33 |
| `lane_partition` clock tree | insertion 5.1 ns, skew 0.6 ns | core 2.35 ns mean arrival, skew 0.42 ns | partition sign-off run |
| `lane_partition` DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, 0.09% | partition sign-off run |
| `lane_partition` power | | 61.6 mW in the workload | partition sign-off run |
| `atrato_bf` setup / hold, all corners and modes | 0 | +0.323 ns / +0.108 ns (shift at the fast corner); run 33: +0.248 / -0.228 ns | top sign-off, run 37 |
| lane ports with a buffer of the top's | 44 of 44 | 44 (run 33: none) | top sign-off `electrical`, run 37 |
| top clock tree | insertion 5.1 ns, skew 0.6 ns | top registers 3.78 ns mean arrival, skew 0.23 ns, slew 74 ps | top sign-off, run 37 |
| `atrato_bf` route, DRC, LVS, antennas, IR drop | clean, 2.0% | no overflow, routing and antennas clean, IR 0.21%; DRC and LVS failed with the partition unsigned in that build (see the record) | top sign-off, run 37 |
| `atrato_bf` power | | 276 mW with the four partitions (run 33); run 37 counted no partition power without the partition's own run | top sign-off, run 37 |
| Gray bus table, partition and all four copies in the block | spread 2.5 ns, delay 5.0 ns | met in the partition and flat at both corners, every bit in `runs/gray_table.rst` | `make gray-table`, run 37 |
| flat timing across both levels | 0 | met in func at both corners (setup +0.052 ns, hold +0.070 ns at the fast corner) and in shift at both corners | `make flat-timing`, run 37 |
| core clock tree, block-wide | insertion 5.1 ns, skew 0.6 ns in a level, 0.8 ns block-wide | insertion at most 4.398 ns, 0.561 ns block-wide at the slow corner, 0.338 ns at the fast one (run 33: 0.899 ns) | `make clock-trees`, run 37 |
| notch keep-out | no shape of the block in the notch | PASS (runs 33 and 37) | `make notch-check` |

Open items and their reasons are listed in `signoff/pending`,
`runs/routing.rst` and `doc/design_review.rst` (cases I6, I8 to I20). `BEAM_CHANNELS` is 1,
the legal value nearest the planned cell count (runs/size.rst). The RTL is
frozen at commit `2b51195` (`doc/plan.rst`).

## Release

Release 1.0 has not been made. Its design is to be the top of commit
`6bb1daf` or later, whose figures stand in run 37 of the working build, and
its record a `make signoff` from a clean checkout of that commit with
`signoff run --release` on both levels; that run has not been made. The
pin order tables, the Gray table and the integration notes
(`doc/integration.rst`) come from run 37. The hand-off views (`make views`)
were last built from the clean rebuild of run 25; run 37's stopped on the
missing sign-off parasitics of the partition and was not repeated.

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
