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

Release 1.1 is signed off: run 40 (commit `23d4d52`, record in
`runs/signoff_record.rst`), the steps of `make signoff` in the build of run
39, passed `signoff run --release` at `lane_partition` (29 checks) and at
`atrato_bf` (30 checks) with nothing open, and every own check. Release 1.1
is release 1.0 (run 39, a clean `make signoff` of commit `f6db6c0`) less
the repair buffers whose need went: 2 in each partition and 19 in the top
(`runs/size.rst`). The figures below come from run 40 unless the row names
another run; where run 40 moved a figure, the row says so. The picture is
run 40's routed top with its partitions, SRAMs, the top's units, the lane
port buffers and the TopMetal2 straps, drawn by `make
snapshot-final-atrato_bf` (`flow/common/snapshot.tcl` and
`flow/common/snapshot.py`).

The main branch now holds the design for release 1.2, which is not signed
off: clock gates on the register banks that hold (commit `e7281ed`) and a
partition clock tree of `sg13g2_buf_8` (commit `9821123`) take the
partition's workload power from 61.6 to 16.5 mW (run 42,
`runs/signoff_record.rst`), against a power budget of 40 mW for each
partition and 184 mW for the block (`doc/plan.rst`, Power). Run 42's
partition sign-off fails on two clock nets over the fanout limit, two SRAM
data pins over their capacitance limit, six clock pins over the 150 ps slew
limit and `record`; the flow fixes of commits `f0802f8` and `d10d661` are
checked at the clock tree but not yet run to sign-off. The top's clock-tree
step crashed in run 42 and passes with the fix of commit `bd4a8f5`, but
ends at -1.43 ns of setup (review case I28), so the top has not been routed
on the gated RTL and the block's power on it is not measured yet.

| target | specification | measured | run |
|---|---|---|---|
| bench, 12 runs on the RTL | all pass | all pass, about 15 s; gated RTL: all pass, 41 s in a CI run, where sign-off notes that over 40 s slows its gate-level and mutant runs; 47 s beside other runs where release 1.1's RTL took 34 s | `make bench`, `signoff --only bench` |
| `beam_cycles` | at most 8,400 | 4,374 | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` |
| mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | partition sign-off run |
| coverage, lines and branches | 90% | partition 99.0% and 97.6%, top 98.6% and 97.1% | `signoff --only coverage` |
| four-state outputs after reset | no unknown control output | 42,492 checks pass | `make xcheck`, run 40 |
| scan shift, every chain | exact shift | partition: 7,510 flops on 4 chains pass; block: 32,336 flops on 20 chains pass | `make scan-sim-lane_partition`, `make scan-sim-atrato_bf`, run 40 |
| cells, `lane_partition` | 36,000 planned, 54,000 allowed | 45,871 logic, 49,093 synthesized, 61,369 placed (61,371 in run 39) | partition sign-off, run 40 |
| cells, `atrato_bf` own logic | 28,000 planned | 17,138 logic, 18,216 in all at synthesis | runs/size.rst |
| cells in all | 86,000 estimated in the plan; corrected to the measured 270,237 | 270,237 placed at `BEAM_CHANNELS` = 1 (4 x 61,369 in the partitions, 24,761 in the top; release 1.0: 270,258). The estimate assumed 18,000 cells per partition; the specification's arithmetic (a 14 x 16 delay multiply pair and a three-multiply rotation per VE read, two configuration copies) needs 45,871 logic cells a partition, and synthesis buffers and ties, the clock trees, scan and repair bring it to 61,369 placed (runs/size.rst) | run 40 |
| partition utilization | 53% | 54.5% | partition sign-off, run 40 |
| `lane_partition` setup / hold, all corners and modes | 0 | +0.052 ns / +0.070 ns, SIGNOFF PASS | partition sign-off, run 40 (and runs 16, 31, 33, 39) |
| `lane_partition` clock tree | insertion 5.1 ns, skew 0.6 ns | core 2.35 ns mean arrival; skew 0.42 ns in run 39, whose tree run 40 kept unchanged | partition sign-off, run 40 |
| `lane_partition` DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, 0.09% | partition sign-off, run 40 |
| `lane_partition` power | at most 40 mW, the plan's share of 184 mW | release 1.1: 61.6 mW in the workload; gated RTL: 16.5 mW (clock 6.6, sequential 7.1, combinational 2.1, SRAMs 0.7), goal met, sign-off FAIL on other checks | partition sign-off, runs 40 and 42 |
| `atrato_bf` setup / hold, all corners and modes | 0 | +0.324 ns / +0.108 ns (shift at the fast corner), SIGNOFF PASS; run 39: +0.323 / +0.108 ns; run 33: +0.248 / -0.228 ns | top sign-off, run 40 |
| lane ports with a buffer of the top's | 44 of 44 | 44 (run 33: none) | top sign-off `electrical`, run 40 |
| top clock tree | insertion 5.1 ns, skew 0.6 ns | top registers 3.78 ns mean arrival, slew 74 ps; skew 0.23 ns in run 39 (`make clock-trees` in run 40: 0.240 ns over the top's 2,208 core pins at the slow corner) | top sign-off, run 40 |
| `atrato_bf` route, DRC, LVS, antennas, IR drop | clean, 2.0% | no overflow, clean, clean, clean, 0.21% fed over the whole TopMetal2 straps | top sign-off, run 40 |
| `atrato_bf` power | at most 184 mW | release 1.1: 275.9 mW with the four partitions, in the workload; gated RTL: not measured, the top's clock-tree step crashed in run 42 | top sign-off, runs 40 and 42 |
| static IR drop per rail, partition plus top | 3% per rail (1.0% partition, 2.0% top) | VDD 0.061% + 0.205% = 0.27%, VSS 0.092% + 0.182% = 0.27%, with the top fed over the whole TopMetal2 straps, which leaves out the drop along them. Fed only at the strap ends on the west and east edges, where the chip can feed them, the top's share is estimated at 1.64% at 276 mW and 0.70% at 100 mW (`doc/integration.rst`, Power) | both sign-offs, run 40; estimate on the gated design's placed top |
| Gray bus table, partition and all four copies in the block | spread 2.5 ns, delay 5.0 ns | met in the partition and flat at both corners, every bit in `runs/gray_table.rst` | `make gray-table`, run 40 |
| flat timing across both levels | 0 | met in func at both corners (setup +0.052 ns, hold +0.070 ns at the fast corner) and in shift at both corners | `make flat-timing`, run 40 |
| core clock tree, block-wide | insertion 5.1 ns, skew 0.6 ns in a level, 0.8 ns block-wide | insertion at most 4.398 ns, 0.561 ns block-wide at the slow corner, 0.338 ns at the fast one (run 33: 0.899 ns) | `make clock-trees`, run 40 |
| lane clock trees | insertion 4.6 ns, skew 0.5 ns | insertion at most 0.632 ns, skew 0.182 ns at the slow corner (0.286 ns and 0.095 ns at the fast one), each lane | `make clock-trees`, run 40 |
| channels between partitions | 40 um | 40.00 um between `u_lane1` and `u_lane0`, `u_lane1` and `u_lane2`, `u_lane2` and `u_lane3`; 120 um edge channels | `make utilization`, run 40 |
| notch keep-out | no shape of the block in the notch | PASS (runs 33, 37, 39 and 40) | `make notch-check` |

`signoff/pending` lists run 42's three partition failures, each with its
fix and what has not run. The history of the runs and of the faults met on
the way is in `runs/routing.rst` and `doc/design_review.rst` (cases I6, I8
to I28). `BEAM_CHANNELS` is 1,
the legal value nearest the planned cell count (runs/size.rst). The RTL of
release 1.1 was frozen at commit `2b51195`; the freeze is lifted for the
power work and set again at the release commit of 1.2 (`doc/plan.rst`).
The flow repeats exactly on the build machine from the committed files
(`runs/repeatability.rst`).

## Release

Release 1.2 (the clock gates and the power budget) is not made yet. Its
design is on the main branch; it will be released once a `make signoff` from
an empty `build/` passes at both levels with the block within 184 mW, and
is recorded in `runs/signoff_record.rst`. Releases 1.1 and 1.0 stay
buildable at their commits.

Release 1.1 is the design of commit `23d4d52`: the RTL of commit `2b51195`
and the flow of release 1.0 with the ECO stage's removal of the repair
buffers whose need went and its antenna repair after routing. Its record is
run 40 (`runs/signoff_record.rst`): the steps of `make signoff` on commit
`23d4d52` in the build of run 39, where every stage of the partition up to
routing was up to date (the same inputs as run 39's) and every later stage
of both levels was built again; no `make signoff` from an empty `build/`
has been run on it. `signoff run --release` passed at
`lane_partition`, and at `atrato_bf` after `signoff run --record` wrote run
40's figures to `runs/signoff.csv` (the commit that records run 40 changes
only that file, the documents and the layout picture), and every own check passed. What is
signed off is `lane_partition` and `atrato_bf` with its four partitions,
against the specification's locked limits, in `func` and `shift` at the
slow, typical and fast corners. The skew and offset bench passed on run
40's final netlists (`runs/bench_netlist.rst`).

Release 1.0 is the design of commit `f6db6c0` (the flow of commit
`6bb1daf`); its record is run 39, one `make signoff` from a clean checkout
with an empty `build/`, SIGNOFF PASS and `--release` PASS at both levels.
Release 1.1 differs from it by 2 buffers in each partition and 19 in the
top, and by 6 antenna diodes in the top.

The hand-off views (`make views`: GDS, LEF, Liberty at three corners,
netlist, SPEF at three corners, SDC of both modes, each read back) were
built from run 40's build (`runs/views.rst`); views are built, never
committed. The pin order tables in `doc/integration.rst` and the Gray bus
table come from run 40.

Left open at the release, not a sign-off check: the items that the block
leaves to chip integration (`doc/integration.rst`).

## Using it

The tools are those installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit under `$PDK_ROOT`. The sign-off command `signoff` is required
as well; it is the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, generated cases, the 21 bench runs, four-state check, `signoff` lock, design, bench, mutants and coverage at both levels, the flow through placement of `lane_partition`, `signoff --early` on every level and the floorplan check |
| `make bench` | the 21 bench runs on the RTL (sign-off's bench takes the first twelve) |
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
| `make power-breakdown` | each level's power by unit and class, and each register bank's load share, from a sign-off run (`runs/power_breakdown.rst`) |
| `make power-estimate LEVEL=lane_partition STAGE=cts` | the workload power of a placed, tree-built, routed or final database, from its own gate-level run (about an hour) |
| `make snapshot-final-atrato_bf` | the README's picture of the routed top |
| `make notch-check`, `make cell-classes` | no shape of the block in the notch of the top's GDS; placed cells of each level by class |

`build/` holds every result and can be deleted at any time.

## Documents

- `doc/plan.rst`: the design plan, with sizes, memories, clocks and floorplan.
- `doc/interface.rst`: ports, registers, lane format and arithmetic.
- `doc/integration.rst`: what the chip integration must provide.
- `doc/design_review.rst`: the review cases and the runs that cover them.
- `runs/runs.rst`: the table of flow runs and their records.
- `runs/power_breakdown.rst`, `runs/power_estimate.rst`: release 1.1's power by unit and class, and the estimate before routing.
- `runs/repeatability.rst`: repeated builds from the same inputs.
