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
(`runs/size.rst`). The picture is run 46's routed top with its partitions,
SRAMs, the top's units, the lane port buffers and the TopMetal2 straps,
drawn by `make snapshot-final-atrato_bf` (`flow/common/snapshot.tcl` and
`flow/common/snapshot.py`).

The main branch holds the repaired design (`runs/signoff_record.rst`, run
45): the partitions' clock gates with the mends of review cases D1 to D5,
which are the configuration commit's index before any due index, the raw
history's writes of a lost frame, the start decision's stale due index, a
partition's pending load of taps and coefficients, and `CODE_ERR` at a
reset. Each mend has a directed bench run that fails on the RTL of commit
`e5dce12`. The partitions keep their clock gates (16.3 mW each in the
workload, release 1.1: 61.6 mW), and the top's registers are on the free
clock, as in release 1.1 (review case I28). Each partition balances its
core clock after the tree step (`flow/common/clock_balance.tcl`, review case
I30) and is sized for 53% utilization within the specification's die goal
(review case I31). Run 46 built both levels in an empty `build/`, each
stage to the files of commit `16f151d` (commit `00ea861` changes only
documents and records), with the layout rules of review cases I32 and I33
that sign-off does not check: antenna diodes at the partition's SRAM
inputs and at the gates of its inputs, no TopMetal2 fill in the partition,
and the top's TopMetal2 straps at an offset of 19.8 um.
It gave SIGNOFF PASS at `lane_partition` (30 checks) and at `atrato_bf`
(31 checks), `signoff run --record` passed at both levels, and every own
check passed, the project's strict antenna count and top-metal rule check
of each level's GDS among them. Release 1.2 is not made: run 46 is not a
`make signoff` in one go, and no `signoff run --release` has been run on
this design. The figures below come from run 46 where the row says so.

| target | specification | measured | run |
|---|---|---|---|
| bench on the RTL | all pass | all 21 runs pass: the twelve of sign-off's bench and nine directed runs for review cases D1 to D5, each failing on the RTL of commit `e5dce12`; 40 to 52 s for all 21 with four build threads | `make bench` (in `make ci`); sign-off's bench takes the first twelve |
| `beam_cycles` | at most 8,400 | 4,374 | workload run |
| `outputs_missed` | 0 | 0 | workload run |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (release 1.1: 27 of 30, 17 of 20) | top sign-off, run 46 |
| mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | partition sign-off, run 46 |
| coverage, lines and branches | 90% | partition 99.0% and 97.6%, top 98.6% and 97.2% | both sign-offs, run 46 |
| four-state outputs after reset | no unknown control output | 42,574 checks pass on the repaired RTL | `make xcheck` |
| scan shift, every chain | exact shift | partition: 8,314 flops on 4 chains pass; block: 35,554 flops on 20 chains pass | `make scan-sim-lane_partition`, `make scan-sim-atrato_bf`, run 46 |
| cells, `lane_partition` | 36,000 planned, 54,000 allowed | 44,006 logic, 47,027 synthesized, 64,738 placed with 1,254 antenna diodes (run 45: 63,777; release 1.1: 61,369) | partition sign-off `size`, run 46 |
| cells, `atrato_bf` own logic | 28,000 planned | 15,926 logic, 17,017 synthesized, 24,982 placed (run 45: 24,985; release 1.1: 17,138 logic) | top sign-off `size` and `placement`, run 46 |
| partition utilization | 53% | 52.8% (sign-off's figure and `make utilization`, check's band 51 to 55%), die 2,576.16 x 1,088.64 um = 2,804,511 um2 against the goal of at most 2,806,000 um2 | partition sign-off `size` and `goals`; `make utilization`; run 46 |
| `lane_partition` setup / hold, all corners and modes | 0 | +0.193 ns / +0.048 ns (fast corner), SIGNOFF PASS | partition sign-off, run 46 |
| `lane_partition` clock tree | insertion 5.1 ns, skew 0.6 ns | core clock pins 4.079 to 4.656 ns from the block's port at the slow corner, skew 0.553 ns in each copy (0.047 ns to the limit; review case I30), 0.213 ns at the fast corner; sign-off: 2.55 ns mean arrival from the partition's pin, port skew 0.288 ns, clock-pin slew 66 ps | `make clock-trees`; partition sign-off; run 46 |
| `lane_partition` DRC, LVS, antennas, IR drop | clean, 1.0% | clean, clean, clean, VDD 0.039%, VSS 0.047% | partition sign-off, run 46 |
| `lane_partition` antennas with the SRAMs' metal, a diode counted only from the metal that joins it | at most 200 (up to 220 may stand) | no gate over 200 | `make antenna-strict-lane_partition`, run 46 |
| `lane_partition` top metals, the kit's main deck with recommended rules and its maximal deck | no marker | 0 and 0 markers on 26,481 shapes | `make layout-drc-lane_partition`, run 46 |
| `lane_partition` power | at most 40 mW, the plan's share of 184 mW | 16.24 mW in the workload (release 1.1: 61.63 mW) | partition sign-off, run 46 |
| `atrato_bf` setup / hold, all corners and modes | 0 | +0.174 ns (func, slow) / +0.084 ns (func and shift, fast), SIGNOFF PASS | top sign-off, run 46 |
| lane ports with a buffer of the top's | 44 of 44 | 44 | top sign-off `electrical`, run 46 |
| top clock tree | insertion 5.1 ns, skew 0.6 ns | top's own core registers 4.108 to 4.373 ns, 0.265 ns, at the slow corner; port skew at most 0.148 ns, clock-pin slew 73 ps | top sign-off; `make clock-trees`; run 46 |
| `atrato_bf` route, DRC, LVS, antennas | clean | clean: 0 router violations, DRC, LVS and antennas clean | top sign-off, run 46 |
| `atrato_bf` antennas with the partitions' and SRAMs' metal, a diode counted only from the metal that joins it | at most 200 (up to 220 may stand) | 4 gate shapes over 200, all within 220: the inputs of the hold buffers on `u_lane1/seq_common[4]` (205 on Metal4) and `u_lane2/seq_common[1]` (202), two shapes each; no other marker | `make antenna-strict-atrato_bf`, run 46 |
| `atrato_bf` top metals, the kit's main deck with recommended rules and its maximal deck, and windows of all layers at the 11 places of review cases I32 and I33 | no marker | 0 and 0 markers on 291,167 shapes; 0 and 0 in each of the 11 windows (markers within 6 um of a window's clipped edge are not counted) | `make layout-drc-atrato_bf`, run 46 |
| `atrato_bf` power | at most 184 mW | 93.86 mW in the workload, each partition at its 16.24 mW (release 1.1: 275.9 mW) | top sign-off, run 46 |
| static IR drop per rail, partition plus top | 3% per rail (1.0% partition, 2.0% top) | partition VDD 0.039%, VSS 0.047%; top VDD 0.558%, VSS 0.521% (run 46) with the supply entering only at the TopMetal2 strap ends on the west and east edges. Sign-off ties each partition's pins into one node; with the partitions split into their pins the estimate on the gated design's floorplan is 0.70% at 100 mW (`doc/integration.rst`, Power) | both sign-offs; estimate in `doc/integration.rst`, Power |
| Gray bus table, partition and all four copies in the block | spread 2.5 ns, delay 5.0 ns | met at both corners: spread at most 0.138 ns, delay at most 0.550 ns at the slow corner (`runs/gray_table.rst`) | `make gray-table`, run 46 |
| flat timing across both levels | 0 | met in both modes at both corners | `make flat-timing`, run 46 |
| core clock tree, block-wide | insertion 5.1 ns, skew 0.6 ns in a level, 0.8 ns block-wide | 4.079 to 4.656 ns at the slow corner: 0.578 ns block-wide, insertion at most 4.656 ns; fast corner 0.250 ns | `make clock-trees`, run 46 |
| lane clock trees | insertion 4.6 ns, skew 0.5 ns | insertion at most 0.641 ns, skew 0.116 ns | `make clock-trees`, run 46 |
| channels between partitions | 40 um | 40.00 um | `make utilization`, run 46 |
| notch keep-out | no shape of the block in the notch | PASS | `make notch-check`, run 46 |

`signoff/pending` is empty. `runs/signoff.csv` holds run 46's figures of
both levels (written by `signoff run --record`). The history of the runs and of the faults met
on the way is in `runs/routing.rst`, `runs/signoff_record.rst` and
`doc/design_review.rst` (cases I6, I8 to I31 and D1 to D5). `BEAM_CHANNELS`
is 1, the legal value nearest the planned cell count (`runs/size.rst`).
The flow repeats exactly on the build machine from the committed files
(`runs/repeatability.rst`).

Sign-off's bench takes at most twelve runs, so the nine directed runs of
cases D1 to D5 (`commit_early`, `commit_unlocked`, `commit_relock`,
`commit_skew`, `commit_reset`, `start_timeout`, `lost_index`,
`start_in_frame`, `code_error_reset`) run in `make bench` and `make ci`
only; sign-off's gate-level runs and mutants do not use them. Two of them
sweep a timing window: `commit_reset` hits the window on 5 of its 25
trials on the RTL of commit `e5dce12` and `start_timeout` on 5 of its 17.
Sign-off's IR check ties each partition's supply pins into one node, which
understates the drop along the top's straps across a partition; the
estimate with the partitions split into their pins is in
`doc/integration.rst` (Power). No ECO script or metal patch lies outside
the flow: the ECO steps are stages of `make signoff`. `make cell-classes`
counts each placed cell of both levels in a class; the block places
4 x 64,738 + 24,982 = 283,934 cells in run 46 (`runs/size.rst`). `gain_ramp`
drives the gain's products past 2^37, which catches a stuck bit of its
rounding. The other surviving mutants,
3 of 30 and 4 of 20 at each level, have no test: `tests/cases/README.rst`
(Mutants without a test) gives for each the reason why no check at the
block's ports can see it, from reasoning and simulation, not from a
proof.

## Known issues

No fault of the kit's rules or of the project's limits is known in run
46's GDS of either level where sign-off's run does not look. The project's
layout checks of review cases I32 and I33 (`make antenna-strict-LEVEL`,
`make layout-drc-LEVEL`) pass on both levels; at the top they read the
places named in those cases, among them `atrato_bf:drc:rule/TM2.bR` at
(1390.18, 1543.39) in `atrato_bf`, with no marker.

Left standing, within the 220 that may stand: at the top, the inputs of
two hold buffers that the partition's ECO put on its inputs
`seq_common[4]` (205 on Metal4, in `u_lane1`) and `seq_common[1]` (202, in
`u_lane2`). Each buffer now takes the partition input and lies 60 to 80 um
from that input's diode, which the flow placed before the ECO beside the
gate that the input then drove; the ECO adds no diode at a new gate on a
partition input.

## Release

No release has been made of the design on the main branch: run 46 is not a
`make signoff` in one go, and `signoff run --release` has not been run on
it. Releases 1.1 and 1.0 stay buildable at their commits.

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

The hand-off views (`make views`: GDS, LEF, Liberty of each mode at three
corners, netlist, SPEF at three corners, SDC of both modes, each read back)
were last built from run 46's build, with a `func` and a `shift` Liberty
for each level and corner (`doc/integration.rst`, Timing views), and each
read back; every shift view gives `scan_en` setup and hold against
`clk_core` (`runs/views.rst`). Views are built, never committed. The pin
order tables and clock insertion table in `doc/integration.rst` and the
Gray bus table document come from run 46.

Left open at the release, not a sign-off check: the items that the block
leaves to chip integration (`doc/integration.rst`).

## Using it

The tools are those installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit under `$PDK_ROOT`. The sign-off command `signoff` is required
as well; it is the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, generated cases, the 21 bench runs, four-state check, `signoff` lock, design, bench, mutants and coverage at both levels, the flow through placement of `lane_partition`, `signoff --early` on every level, the floorplan check and the layout checks' self-test |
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
| `make antenna-strict-lane_partition`, `make antenna-strict-atrato_bf` | antenna ratios of a level's GDS with the metal and gates inside its SRAMs and partitions, a diode counted only from the metal that joins it (over half an hour at the top) |
| `make layout-drc-lane_partition`, `make layout-drc-atrato_bf` | the kit's main deck with its recommended rules and its maximal deck on the top metals of the whole die, and at the top on windows of all layers |
| `make layout-checks-selftest` | both layout checks on drawn layouts with each fault they look for (in `make ci`) |

`build/` holds every result and can be deleted at any time.

## Documents

- `doc/plan.rst`: the design plan, with sizes, memories, clocks and floorplan.
- `doc/interface.rst`: ports, registers, lane format and arithmetic.
- `doc/integration.rst`: what the chip integration must provide.
- `doc/design_review.rst`: the review cases and the runs that cover them.
- `runs/runs.rst`: the table of flow runs and their records.
- `runs/power_breakdown.rst`, `runs/power_estimate.rst`: release 1.1's power by unit and class, and the estimate before routing.
- `runs/repeatability.rst`: repeated builds from the same inputs.
