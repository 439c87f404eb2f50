Sign-off record
===============

Run 46
------

Run 46 is the layout pass for review cases I32 and I33, in an empty
``build/`` on a new build machine, at eight threads a stage. The partition
was built from synthesis on; its stages from the tree step on ran more than
once while the flow was mended, and the stages of record are those whose
inputs are the files of commit ``16f151d`` (placement 543 s, tree 258 s,
global route 830 s, detailed route with fill 3,430 s, ECO 1,698 s, final
step 355 s). Its views were written, and ``signoff run`` and ``signoff run
--record`` of the partition both passed. The top was built after the
partition's views, from synthesis on, with the same flow files (commit
``00ea861`` changes only documents and the partition's record): synthesis
46 s, floorplan 48 s, placement 926 s, tree 268 s, global route 466 s,
detailed route 1,978 s, ECO 1,018 s, final step 292 s. A plain ``signoff
run`` of the top, whose record check compared with run 45's figures,
passed at 03:23 UTC, and ``signoff run --record`` in its own output folder
at 04:00 UTC. The own checks and the layout checks ran on both levels'
final layouts, netlists and sign-off's parasitics. No ``make signoff`` in
one go and no ``signoff run --release`` was run.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF PASS: 30 checks (the plain run, whose record check compared
       with run 45's figures); ``--record`` run: SIGNOFF PASS, 29 checks
     - setup +0.193 ns (func, slow), hold +0.048 ns (fast corner); 16.24
       mW in the workload; die 2,804,511 um2 (at most 2,806,000),
       1,093,430 um2 of cells, utilization 52.8%; 47,027 synthesized
       cells, 44,006 logic cells, 64,738 placed; core clock 2.55 ns mean
       arrival, port skew at most 0.288 ns at the slow corner, 66 ps worst
       clock-pin slew; IR drop at most 0.047%; DRC, LVS, antennas, routing
       (0 router violations), equivalence, gate-level bench, coverage
       (99.0% of lines, 97.6% of branches) and mutants (27 of 30, 16 of
       20) pass
   * - ``atrato_bf``
     - SIGNOFF PASS: 31 checks (the plain run, whose record check compared
       with run 45's figures); ``--record`` run: SIGNOFF PASS, 30 checks
     - setup +0.174 ns (func, slow), hold +0.084 ns (func and shift,
       fast); 93.86 mW in the workload; IR drop 0.558% (VDD) and 0.521%
       (VSS) with the supply entering at the TopMetal2 strap ends; core
       clock 4.06 ns mean arrival at the top's registers, port skew at most
       0.148 ns (shift, slow), 73 ps worst clock-pin slew; 17,017
       synthesized cells, 15,926 logic cells, 24,982 placed; die
       21,200,504 um2 (at most 21,301,000); DRC, LVS, antennas, routing (0
       router violations), equivalence, gate-level bench, coverage (98.6%
       of lines, 97.2% of branches) and mutants (27 of 30, 16 of 20) pass

The partition's new steps:

* ``flow/lane_partition/pre_route.tcl`` put 1,128 diodes beside the SRAM
  inputs and 126 beside the gates of the partition's inputs on the
  tree-built partition; legalization moved a cell at most 84.2 um.
* The global route ended its 30 extra iterations at an overflow of 2 (39
  after 5 iterations), every hot spot within 72 x 57 um of the south-west
  pin corner; with 60 iterations it reached 0 in the 42nd. The hold repair
  after it then stopped with GRT-0232 inside ``repair_timing`` on its own
  incremental route of 13 hold buffers in the corner; the step now
  repairs setup only (151 endpoints, worst -0.636 ns on the global route's
  estimates, repaired to +0.011 ns with 24 cells resized and 15 buffers).
  The hold repair's table had started at -0.072 ns against its margin of
  0.15 ns.
* The ECO took 3 of 4,424 repair buffers out, buffered 76 SRAM outputs
  and inserted 160 hold buffers; its incremental route of
  1,638 nets stopped with GRT-0232 in the pin corner, and with the
  overflow allowed the antenna repair's route left guides that the
  detailed router refused (DRT-0352). With both routes allowed to end with
  overflow, the detailed route reached 0 violations in its fourth pass,
  one antenna repair round followed, and 0 violations were left. On the
  ECO's extraction: setup +0.19 ns, hold +0.05 ns.
* The final step removed 26,595 TopMetal2 fill shapes and kept 161,193 on
  the other layers.

The top's steps:

* With the TopMetal2 straps at an offset of 19.8 um the grid builder added
  no strap; 88 straps reach the west edge (44 of each net).
* The ECO's clock step took out or resized 14 of the partition clock
  pins' balancing buffers and routed 45 nets again; its repair found no
  endpoint under its margin, 26 nets were routed again, no antenna repair
  round was needed and 0 router violations were left. On the ECO's
  extraction: setup +0.17 ns, hold +0.09 ns.
* The final step removed 2,029,838 fill shapes from the notch and kept
  305,848.

Layout and own checks on run 46:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make antenna-strict-lane_partition``
     - PASS: no gate over its limit and no other marker (27 minutes)
   * - ``make layout-drc-lane_partition``
     - PASS: 0 markers of the main deck and 0 of the maximal deck on the
       26,481 shapes of the top metals
   * - ``make antenna-strict-atrato_bf``
     - PASS: 4 gate shapes over their limit, all within 1.1 times it, no
       other marker (55 minutes). They are the inputs of the
       partition ECO's hold buffers on ``u_lane1/seq_common[4]`` (205 on
       Metal4, two shapes) and ``u_lane2/seq_common[1]`` (202, two shapes):
       each buffer now takes the partition input, 60 to 80 um from the
       input's diode, which was placed before the ECO beside the gate that
       the input then drove
   * - ``make layout-drc-atrato_bf``
     - PASS: 0 markers of the main deck and 0 of the maximal deck on the
       291,167 shapes of the top metals; 0 and 0 in each of the 11 windows
       of 120 x 120 um at the places of review cases I32 and I33, the
       markers within 6 um of a window's clipped edge not counted
   * - ``make scan-sim-lane_partition``
     - PASS: 8,314 flops on 4 chains
   * - ``make scan-sim-atrato_bf``
     - PASS: 35,554 flops on 20 chains
   * - ``make flat-timing``
     - PASS in both modes at both corners; ``clk_core`` func setup +0.174
       ns (slow), hold +0.048 ns (fast)
   * - ``make clock-trees``
     - PASS: ``clk_core`` 4.079 to 4.656 ns at the slow corner, 0.553 ns
       in each partition, 0.265 ns at the top, 0.578 ns block-wide; fast
       corner 0.250 ns block-wide; lane clocks at most 0.641 ns, skew
       0.116 ns
   * - ``make gray-table``
     - PASS: spread at most 0.138 ns, delay at most 0.550 ns at the slow
       corner
   * - ``make utilization``
     - PASS: partition 52.8%; channels 40.00 um, margins met
   * - ``make notch-check``, ``make cell-classes``, ``make xcheck``
     - PASS each; xcheck 42,574 checks
   * - ``make views``
     - every view written and read back (``runs/views.rst``)
   * - ``make layout-checks-selftest``
     - PASS: each check fails on the drawn faults (a gate at a ratio of
       250 on Metal1; TopMetal2 fill 4 um and 12 um wide and 2 um from a
       strap; a 6 um strap 4 um from a line over 200 um) and cannot run on
       a missing GDS or cell


Run 45
------

Run 45 is the layout pass for review cases I30 and I31: both levels built
again from placement in the working ``build/`` at eight threads a stage,
on the partition's die goal of at most 2,806,000 um2 and the block's of
21,301,000 um2 from the specification's limits. The RTL is that of runs
43 and 44, and synthesis of both levels was up to date. The partition ran
on commit ``87bdb08`` from 01:00 UTC (placement 355 s, tree 178 s, global
route 278 s, detailed route 1,206 s, ECO 890 s, final step 215 s); the top
on commit ``9730e3d`` from 02:40 UTC (global route 204 s, detailed route
1,649 s, ECO 1,085 s, final step 287 s). The partition's ``signoff run
--record`` and then a plain ``signoff run`` passed while the top was
built; the top's ``signoff run --record`` passed at 04:30 UTC and a plain
``signoff run`` of the top, with the record check, at 05:00 UTC. The own
checks ran on both levels' sign-off netlists and parasitics. No ``make
signoff`` from an empty ``build/`` was run on this design.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF PASS: 30 checks
     - setup +0.209 ns, hold +0.056 ns (fast corner); 16.26 mW in the
       workload; die 2,804,511 um2 (at most 2,806,000), 1,091,620 um2 of
       cells; 47,027 synthesized cells, 44,006 logic cells, 63,777 placed;
       core clock 2.57 ns mean arrival, 0.487 ns skew and 0.267 ns port
       skew at the slow corner, 61 ps worst clock-pin slew; IR drop 0.040%
       (VDD) and 0.046% (VSS); DRC, LVS, antennas, routing, equivalence,
       gate-level bench, coverage (99.0% of lines, 97.6% of branches) and
       mutants (27 of 30, 16 of 20) pass
   * - ``atrato_bf``
     - SIGNOFF PASS: 31 checks (30 with ``--record``, then the plain
       run with the record check)
     - setup +0.252 ns (func, slow), hold +0.141 ns (shift, fast); 94.04
       mW in the workload; IR drop 0.549% (VDD) and 0.510% (VSS) with the
       supply entering at the TopMetal2 strap ends; core clock 4.06 ns
       mean arrival at the top's registers, port skew 0.185 ns at the slow
       corner, 98 ps worst clock-pin slew; 17,017 synthesized cells, 15,926
       logic cells, 24,985 placed; die 21,200,504 um2 (at most
       21,301,000); DRC, LVS, antennas, routing (0 router violations),
       equivalence, gate-level bench, 44 lane ports buffered, coverage
       98.6% of lines and 97.2% of branches, mutants 27 of 30 and 16 of 20

The partition's tree. The trunks are buffered every 300 um, and
``flow/common/clock_balance.tcl`` runs after the tree step. On placement
estimates at the slow corner the core clock pins spanned 2.464 to 3.255 ns
from the partition's pin after the tree builder; seven passes of the
balancing took 1 of the builder's delay buffers out and put 401
``sg13g2_buf_2`` in, and after legalization the pins spanned 2.913 to
3.211 ns (0.298 ns). After the stage's hold repair (3,267 hold buffers;
run 43 at the same stage: 3,630) they spanned 2.918 to 3.203 ns in the
first build of the stage. On the ECO's extraction the routed partition's
core pins span 2.413 to 2.925 ns at the slow corner (0.512 ns; run 43:
1.09 ns) and 1.040 to 1.242 ns at the fast corner (0.202 ns), with the
derates of the constraints.

Two fixes came out of the run, each rerun from the stage it changed:

* The global route's incremental pass after its hold repair overflowed by
  one or two tracks in 13 gcells at the partition's south-west corner,
  where the west and south core-side pins meet; the port registers' hold
  cells filled the corner's 60 x 60 um to 82% of its area. A region
  adjustment of the global router's capacity there changed nothing (an
  adjustment only takes capacity away). A placement blockage of 40 x
  47 um at the corner (commit ``87bdb08``) keeps it for the pins'
  escapes; the global route then passed with 404 hold buffers.
* The top's global route ended its 30 extra iterations at an overflow of
  1 that moved along the west mouth of the channel between ``u_lane1``
  and ``u_lane0``; with 60 it ended at 0. The repair after it put two
  long-wire buffers over a partition, more than 100 rows from any row, and
  legalization stopped; the global-route step's legalization may now move
  a cell half a partition (commit ``9730e3d``).

The top's ECO step: the clock ECO took out or resized 11 partition clock
buffers and routed 39 nets again (the pins arrived at 1.69 to 2.21 ns on
the routed top's extraction before it, predicted within 1.815 to 1.831 ns
after); the ECO proper took 14 repair buffers out, resized no cell (setup
+0.163 ns on the flow's scaled extraction, no endpoint under its aim of
0.15 ns) and routed 28 nets again, to 0 violations.

The own checks on run 45:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim-lane_partition``, ``make scan-sim-atrato_bf``
     - PASS: 8,314 flops on 4 chains in the partition, 35,554 flops on
       20 chains in the block
   * - ``make flat-timing``
     - PASS in both modes at both corners
   * - ``make clock-trees``
     - PASS. Slow corner: each partition's core pins 4.210 to 4.738 ns
       from the block's port (skew 0.511 ns), the top's 4.070 to 4.370 ns,
       block-wide 0.668 ns, insertion at most 4.738 ns; lane trees at most
       0.630 ns, skew 0.105 ns. Fast corner: partitions 0.202 ns,
       block-wide 0.287 ns
   * - ``make gray-table``
     - PASS at both corners: spread at most 0.114 ns, delay at most
       0.540 ns at the slow corner
   * - ``make utilization``
     - PASS: partition 52.8% (band 51 to 55%), channels 40.00 um
   * - ``make notch-check``
     - PASS
   * - ``make xcheck``
     - PASS: 42,574 checks
   * - ``make cell-classes``
     - PASS after the clock balancing buffers were given a class (the
       first run listed the partition's 401 ``clkbal_`` cells as matching
       no class and failed)

Run 44
------

Run 44 finishes run 43 in the same build, at eight threads a stage: the
partition of run 43 (``lane_partition`` SIGNOFF PASS, its figures above)
and the top's stages to detailed routing, with the top's ECO step and final
step built again on commit ``63bd6b1``. The ECO step (the clock ECO
again, then the ECO proper) ran from 19:40 to 21:45 UTC, the final step to
21:50, and the top's ``signoff run --record`` then passed. The own checks ran on both levels' sign-off
netlists and parasitics. No ``make signoff`` from an empty ``build/`` was
run on this design.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``atrato_bf``
     - SIGNOFF PASS: 30 checks
     - setup +0.122 ns (func, slow), hold +0.105 ns (shift, fast, at the
       lane code ports); 97.54 mW in the workload with each partition at
       its 16.79 mW (release 1.1: 275.88 mW); IR drop 0.515% (VDD) and
       0.475% (VSS) with the supply entering at the TopMetal2 strap ends;
       core clock 4.57 ns mean arrival at the top's registers, port skew
       0.118 ns at the slow corner, 91 ps worst clock-pin slew; 17,017
       synthesized cells, 15,926 logic cells, 25,456 placed; die
       20,394,451 um2; DRC, LVS, antennas, routing (0 router violations),
       equivalence, gate-level bench, 44 lane ports buffered, coverage
       98.6% of lines and 97.0% of branches, mutants 26 of 30 and 16 of 20

The ECO's detailed route of run 43 stalled because its setup swaps aimed at
0.5 ns of slack, a margin set when sign-off read 0.5 ns below the flow's
unscaled extraction (run 21). Diagnostic sessions on run 43's routed top
(scripts outside the tree, each stopped after one or two routing
iterations) placed the stall: the routing markers gathered at
``u_lane1``'s south-west pin field (x 90 to 200 um, y 380 to 450 um), where
128 partition diodes stand and 224 of ``u_lane1``'s pins lie within
100 um. A session that rerouted only the 32 nets of the buffer removal
wrote 438 of its 1,023 first-pass markers there, so every new routing
session on this top starts with that knot; the clock ECO untied it in 14
iterations. At an aim of 0.5 ns, the pin boxes of 54 of the 2,109 rerouted
nets overlapped the field (the table counts them so).

::

   aim     cells resized  nets rerouted  crossing the field  WNS after sizing
   0.5 ns  701            2,109          54                 +0.124 ns
   0.25    330            970            21                 +0.124
   0.15    206            585            10                 +0.124
   0.08    135            382            7                  +0.100

With the capacitance scaled per corner as sign-off scales it, the
partition's ECO and sign-off agree (+0.24 and +0.237 ns), so the top's
swaps now aim at 0.15 ns, the partition's margin. The ECO step of commit
``63bd6b1`` removed 16 repair buffers, resized 206 cells (WNS -0.158 to
+0.124 ns on the flow's scaled extraction) and routed 585 nets again. Its
detailed route went 7,177, 1,951, 1,811, 690, held at 585 for five
iterations, then 354, 208, 128, 67, 37, 8, 1 and 0 after 28 iterations; one
antenna repair round (10 violations) routed again to 0. The flow then read
setup +0.12 ns and hold +0.03 ns; sign-off read +0.122 ns and +0.105 ns.

The own checks on run 44:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim-lane_partition``, ``make scan-sim-atrato_bf``
     - PASS: 8,314 flops on 4 chains in the partition, 35,554 flops on
       20 chains in the block
   * - ``make flat-timing``
     - PASS in both modes at both corners
   * - ``make clock-trees``
     - FAIL at the slow corner: the core tree in each partition spans
       4.19 to 5.41 ns (skew 1.093 ns against 0.6 ns, insertion 5.41 ns
       against 5.1 ns), block-wide skew 1.226 ns against 0.8 ns. The top's
       own core registers span 0.219 ns and the lane trees 0.172 ns. PASS
       at the fast corner (partition skew 0.419 ns). The latest pins are
       the SRAM clock pins and queue entries of ``u_ve_store`` behind
       their clock gates (5.32 to 5.41 ns), then ``u_raw_history`` (to
       5.29 ns) and ``u_frame_unpack`` (to 5.17 ns); the earliest are
       registers of ``u_xtalk_cancel`` behind its own gate (4.32 ns). The
       partition's tree leaves the latencies of its gated branches
       unbalanced: on run 43's placed partition its tree step spans 3.01
       to 3.87 ns from the partition's clock pin on placement estimates,
       and the same with ``-balance_levels`` (a trial in a scratch build,
       whose database came out identical).
   * - ``make gray-table``
     - PASS: partition and flat, both corners (``runs/gray_table.rst``)
   * - ``make utilization``
     - FAIL at the partition: cells and macros cover 55.6% of the core
       against 53% (band 51 to 55%). The top's channels (40 um) and edges
       pass. The partition's die goal of 2,692,000 um2 was set from
       1,038,360 um2 of cells at 53%; run 43's partition has 1,098,438 um2,
       and 55% would need a die of about 2,704,000 um2.
   * - ``make notch-check``
     - PASS
   * - ``make xcheck``
     - PASS, 42,574 checks
   * - ``make cell-classes``
     - PASS at both levels (``runs/size.rst``)

After the sign-off runs, ``gain_ramp`` was made to drive the gain's
products past 2^37 (commit ``7b7584f``), which catches the top's mutant 29
(bit 39 of the rounding sum stuck at 1). ``signoff run --only
mutants`` then gave 27 of 30 and 16 of 20 at the top (26 of 30 in run 44's
sign-off) and 27 of 30 and 16 of 20 at the partition, and ``signoff run
--only bench,gatesim`` passed at both levels on run 44's netlists.

Run 43
------

Run 43 is the record of the repaired design (review cases D1 to D5). It ran
the steps of ``make signoff`` in one build at eight threads a stage, from
13:56 UTC, on the commits named below as each fix landed; a stage was built
again only where its inputs changed. The partition's stages up to routing
come from the RTL of commit ``d0e1eb8`` (the same partition RTL as the
record commit), and its ECO, final step and views from commit
``a18c1c7``; the top from synthesis to the clock tree on commit ``a18c1c7`` and from global routing on commit ``2f64bba``.
No ``make signoff`` from an empty ``build/`` was run on this design.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF PASS: 30 checks
     - 16.79 mW in the workload (release 1.1: 61.63); setup +0.237 ns,
       hold +0.063 ns (fast corner); 47,027 synthesized cells, 44,006
       logic cells; die 2,676,200 um2 (at most 2,692,000); core clock
       2.84 ns mean arrival and 0.358 ns port skew at the slow corner,
       113 ps worst clock-pin slew at the typical corner; IR drop 0.033%
       (VDD) and 0.040% (VSS) fed over its TopMetal1 pins; DRC, LVS,
       antennas, routing, equivalence, gate-level bench and mutants (27
       of 30, 16 of 20) pass
   * - ``atrato_bf``
     - not signed off: the ECO step's routing did not converge and was
       stopped, so the top has no final database
     - global route without overflow, setup -0.01 ns and hold +0.15 ns on
       its estimates; the ECO's sizing took setup from -0.158 to +0.123 ns
       on extracted, scaled parasitics

Three fixes came out of the run itself, each rerun from the stage it
changed:

* The first sign-off of the partition read setup -0.085 ns at the slow
  corner (``u_ve_store`` bank 1 ``rdata[33]`` to a channel's
  ``sample_sum9``, two endpoints), where the ECO's own extraction had read
  +0.18 ns. Sign-off scales the nominal extraction by 1.12 at the slow
  corner and 0.88 at the fast one through the SPEF's ``C_UNIT``; the ECO
  read it unscaled, and the net carries 128 fF behind a
  ``sg13g2_sdfrbpq_1``. The ECO now reads a scaled copy per corner
  (``flow/common/eco.tcl``); it then read -0.09 ns before its repair and
  +0.24 ns after it, and sign-off +0.237 ns. The electrical and clock-slew
  rows of run 42 were stale (both checks pass) and went.
* The top's tree step ended at -1.47 ns with the gain's product and total
  ungated (commit ``a5a944b``): every failing endpoint was behind a gate,
  the combiner's pair sums at -1.06 ns on placement estimates. The tree
  builder hangs a gate's clock pin on the trunk that it balances to the
  partition pins, so ``pair_sum`` was clocked at 4.90 ns against 6.01 ns
  for its launching register. The top went back to release 1.1's gate-free
  registers (commit ``a18c1c7``, review case I28); its tree step then read
  -0.58 ns in the flow and +0.15 ns on placement estimates at the slow
  corner, and -0.01 ns after global routing.
* The top's global route failed with 11 overflows at the west mouth of the
  40 um channel between ``u_lane1`` and ``u_lane0``, where ``u_lane0``'s
  core-side nets turn west; the partition is 24 um taller than in release
  1.1. With no capacity kept back on Metal3 and Metal5 the route had no
  overflow (commit ``2f64bba``).

The top's ECO step then did not finish. Its clock ECO took out or resized
13 partition clock buffers and routed 27 nets again in 15 minutes (100
violations left after eight iterations, none after the stubborn tiles). The
ECO proper removed 16 repair buffers, resized 701 cells for setup and
routed 2,109 nets again; its detailed route went from 5,289 violations to
1,387 in three iterations and then stalled (1,197, 1,187), most of them
shorts on Metal2 (406), Metal3 (351) and Metal4 (211). The run was stopped
at 18:19 UTC in the seventh iteration. The global route's Metal3 and Metal5
now keep no capacity back, which the incremental route of the ECO then
lacks; the cause is not yet separated from the number of nets that the ECO
reroutes (review case I29). The top has no final database, and neither its
sign-off nor the own checks that need it (block scan shift, flat timing,
clock trees, Gray table, utilization and channels, notch check) ran on run
43. The partition's scan shift (8,314 flops on 4 chains) and the four-state
check on the repaired RTL (42,574 checks) passed.

Run 42
------

``make signoff`` ran on a clean clone of commit ``9821123`` (the clock gates
of commit ``e7281ed`` and the partition's ``sg13g2_buf_8`` tree) with an
empty ``build/``, from 02:01 UTC, at eight threads a stage. The partition was
built to GDS and its views written by 03:45, and its whole ``signoff run``
ended at 04:10. The top's clock-tree step crashed at 04:09 (signal 11 in the
tree builder as it wrote the clock nets), so the top was not built further,
and ``make signoff`` ran the own checks on missing inputs and ended with
exit 2. Run 41, the same on commit ``e7281ed``, was stopped after the
partition's clock tree, when the trial of the tree's buffers below showed
the better tree.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF FAIL: 26 passed, failed ``electrical``, ``clocks`` and
       ``record``
     - 16.49 mW in the workload (release 1.1: 61.63), of which clock 6.58,
       sequential 7.13, combinational 2.10, SRAMs 0.67; setup +0.152 ns,
       hold +0.061 ns; 45,870 synthesized and 60,104 placed cells
       (release 1.1: 49,093 and 61,369); 54.4% utilization; die
       2,555,174 um2; core tree 2.64 ns mean arrival at the slow corner;
       IR drop 0.046% (VDD) and 0.032% (VSS); DRC, LVS, antennas, routing,
       equivalence, gate-level bench, mutants and coverage pass; the
       ``power_mw`` goal (at most 40 mW) passes
   * - ``atrato_bf``
     - not run: the clock-tree step crashed
     -

The partition's failures:

::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_raw_history/g_bank[0].u_sram/read_clk/X 16 (at most 8), clkbuf_0_u_raw_history/tag_clk/X 16 (at most 8)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_ve_store/g_bank[0].u_sram/u_macro/A_DOUT[24] 75.26 fF (at most 64), u_ve_store/g_bank[0].u_sram/u_macro/A_DOUT[22] 72.2 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 243.11 ps (at most 150), u_ve_store/g_bank[1].u_sram/read_q$_DFF_P_/CLK; 6 of 7514 pins over
    fail record: power_mw 16.485, recorded as 61.632 (within 1.23), and six other figures

The tree builder gave the first buffer of two gated nets of 64 sinks 16
branches. It hung each lone SRAM read-strobe register, which sits by its
SRAM far from the other free-clock registers, from a trunk net about a
millimetre long, whose sg13g2_buf_8 driver gives 243 ps at the register.
Placement pulled the SRAM output registers, now on a gated clock, towards
their gate, up to 264 um from their data pins. ``record`` fails because
every main figure moved with the clock gates. Commit ``f0802f8`` mends the
first two after the tree (a twin driver for a net past the fanout limit, a
clock buffer of its own for a register past 150 ps), which the tree step on
run 42's placed partition confirmed (fanout at most 8, worst clock-pin slew
0.143 ns at the slow corner on placement estimates, against 16 and
0.676 ns), and the third in the ECO (a buffer at an SRAM output whose load
lies over 150 um away: 53 on run 42's routed partition). Neither has been
run to sign-off.

The top's tree crashed with a macro cluster size of 1; the same step on run
42's placed top with clusters of 2 within 50 um passed (commit
``bd4a8f5``), and with commit ``d10d661`` it ended at -1.43 ns of setup
after the step's repair; its worst path, into the gain's ``total``
register, holds a chain of more than 20 ``rebuffer`` cells (review case
I28). The top has not been routed or signed off on the gated RTL,
and no own check ran on run 42. ``lock`` is N/A in a clone outside the
project's home; the lock comparison ran in CI and in the working copy.

Run 31
------

``make signoff`` ran on a clean clone of commit ``58a52a7`` with an empty
``build/``, from 23:36 UTC, at eight threads a stage. It built both levels to
GDS, ran each level's whole ``signoff run`` (the partition's while the top was
built) and then the own checks. The top's sign-off ended at 02:50 UTC, about
3 h 15 min after the start.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF PASS, 29 checks passed
     - setup +0.052 ns, hold +0.070 ns, 61,371 placed cells, 54.5%
       utilization, core tree 2.35 ns mean arrival and 0.418 ns skew, IR drop
       0.09%, 61.6 mW, DRC and LVS clean; the figures of run 16 to the digit
   * - ``atrato_bf``
     - SIGNOFF FAIL: 27 passed, failed ``record``, open ``slack`` and
       ``electrical``
     - setup +0.248 ns (func, slow), hold +0.092 ns in func at the fast
       corner and -0.228 ns in shift at the lane ports, 24,731 placed cells,
       276 mW, IR drop 0.21%, top tree 3.78 ns mean arrival, 0.226 ns skew,
       71 ps slew, DRC, LVS, antennas and routing clean

The top's only failed check is ``record``: ``runs/signoff.csv`` still held
run 25's figures, and run 31's setup slack (+0.248 ns) and excepted
endpoints (362) lie outside its tolerance of them (+0.436 ns, 366).
``runs/signoff.csv`` now holds run 31's figures, taken from its
``report.json``. The whole sign-off was not run again with them, so the
verdict that rests on them, OPEN on the two pending rows, is not shown by a
run.

::

   SIGNOFF PASS lane_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL atrato_bf (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: lock, frozen, rebuilt, faults
          fail excepted_endpoints: 362, recorded as 366 (within 0.02)
          fail setup_slack_ns: 0.2479, recorded as 0.43571 (within 0.149)

Setup at the top fell from +0.436 to +0.248 ns against run 25. The flow now
repairs again after it takes out rebuffer chains: after the tree 77 chained
buffers were removed and the repair that followed left 5, and after global
routing 36 were removed and the repair left none, with the estimate at
0.00 ns (run 25 removed none there and read -0.16 ns). The output hold
margin for flat timing added hold buffers on the beam stream and the top's
chain outputs. Which of the two cost the 0.19 ns was not separated.

Own checks
----------

The own checks ran on sign-off's netlists and parasitics of run 31. Flat
timing's fast-corner hold, which missed by 0.032 ns in run 25, now meets
(+0.070 ns at ``clk_core`` in func).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - ``make scan-sim-lane_partition``, ``make scan-sim-atrato_bf``
     - PASS
     - 7,510 and 32,336 flops on 4 and 20 chains
   * - ``make flat-timing``
     - PASS in func and in shift, at both corners
     - func: setup +0.049 ns (slow), hold +0.070 ns (fast) at ``clk_core``
   * - ``make clock-trees``
     - FAIL at the slow corner
     - core block-wide skew 0.899 ns (3.840 to 4.739 ns) against 0.8 ns
   * - ``make gray-table``
     - PASS in the partition and flat, at both corners
     - spread and delay within 2.5 and 5.0 ns
   * - ``make utilization``
     - PASS
     -
   * - ``make notch-check``
     - FAIL
     - 1,929,389 fill shapes in the notch (see run 32)
   * - ``make xcheck``
     - PASS
     - 42,492 checks

The own checks ran after the top's sign-off, the later ones started by hand
beside ``make signoff``'s own sequence so that the record could be closed
within the session; each ran on the same build.

Run 32
------

The notch check of run 31 found the fill still in the notch: the density
fill step writes its database before its own hooks run, so the removal in
its POST hook reached neither the DEF nor the GDS. Commit ``147da98``
moves it into the final report's PRE hook. Rerun on a working copy of run
31's design (the same commit's flow and inputs, built in the project's own
``build/``), the final step removed 1,929,389 fill shapes and the notch
check passed:

::

   notch fill: 1929389 fill shapes removed from the notch, 295839 kept
   no shape on any layer lies inside the notch
   PASS

The kit's DRC on that GDS was started and stopped unfinished after 38
minutes, to keep memory free for run 31's own DRC, so whether the empty
notch changes any density result is not known. No whole sign-off ran on
run 32.

Run 33
------

``make signoff`` ran again on a clean clone of commit ``08ebf63``, which
holds run 31's figures in ``runs/signoff.csv`` and the notch fill removal of
commit ``147da98``, with an empty ``build/`` at eight threads a stage, from
03:48 to 08:06 UTC (4 h 18 min). Runs 34 to 37 were built beside it, so the
machine was loaded throughout, and its own checks were held stopped for
18.5 minutes (07:36 to 07:55) to keep memory free for run 37's DRC.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF PASS, 29 checks passed
     - the figures of runs 16 and 31 to the digit
   * - ``atrato_bf``
     - SIGNOFF OPEN: 28 passed, open ``slack`` and ``electrical``
     - the figures of run 31 to the digit: setup +0.248 ns, hold -0.228 ns
       in shift at the lane ports (-0.168 ns typical, -0.140 ns fast),
       24,731 placed cells, 276 mW, IR drop 0.21%, DRC, LVS, antennas and
       routing clean

::

   SIGNOFF PASS lane_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN atrato_bf (not signed off): 28 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's folder, where
there is nothing to compare; CI compares it. ``record`` passes, so the
figures of run 31 repeat exactly from a clean checkout.

The own checks all pass but one: scan shift of both levels (7,510 and
32,336 flops), flat timing in both modes at both corners, the Gray tables,
utilization, the four-state check (42,492 checks) and the notch check,
which finds no shape in the notch now that the fill is removed ahead of the
final database. ``make clock-trees`` misses at the slow corner as in run
31 (core block-wide skew 0.899 ns, 3.840 to 4.739 ns), so ``make signoff``
ended with an error.

Run 37
------

Run 37 is the top of commit ``6bb1daf``, built in the working ``build/`` on
run 31's partition (runs 34 to 37 are in :doc:`routing`). The partition's
whole sign-off run in that build gave SIGNOFF PASS (30 checks, ``lock``
included). The top's whole run, with ``--record`` so that its figures
would replace run 31's in ``runs/signoff.csv``, was started at 07:12, before
the partition's run had ended (07:54), and gave:

::

   SIGNOFF FAIL atrato_bf (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record
   fail rule/TM2Fil.a1: 13068 of '5.26. TM2Fil.a1 : Max. TopMetal2:filler width is 10.0 um' at (3895.92, 277.73) ...
   fail rule/TM2Fil.c: 20060 of '5.26. TM2Fil.c : Min. TopMetal2:filler space to TopMetal2 is 3.0 um' at (3895.04, 171.78) ...
   fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid ...' at (1684.44, 2494.02) ...
   error inside/lane_partition: nothing shows that this macro is clean
   fail lane_partition: no run of its own has judged this GDS

``slack`` (setup +0.323 ns, hold +0.108 ns in shift at the fast corner,
+0.352 ns at the slow one) and ``electrical`` (every lane port buffered)
pass with their pending rows removed. The three failed checks all read the
partition's own sign-off, which the top's run did not find, and every DRC
finding quoted lies over a partition (``u_lane2`` and ``u_lane0``), so the
cause is taken to be the order of the two runs; run 33, whose partition run
ended first, passed all three on the same partition. That is inferred, not
shown: the top's run was not repeated. Its power figure (29.4 mW) leaves
out the partitions for the same reason, so ``runs/signoff.csv`` keeps run
31's figures, which run 33 repeated.

The own checks ran on sign-off's netlists and parasitics of run 37 and all
pass: scan shift of the block (32,336 flops on 20 chains), flat timing in
both modes at both corners (func setup +0.052 ns at the slow corner, hold
+0.070 ns at the fast one), the clock trees (core block-wide skew 0.561 ns
at the slow corner and 0.338 ns at the fast one), the Gray tables in the
partition and flat (every bit in :doc:`gray_table`), utilization and the
notch check. Run 37 is not a clean build: no ``make signoff`` from a clean
checkout of ``6bb1daf`` has run.

Run 38
------

Run 38 is the top's whole sign-off run again, with ``--record``, on run
37's database in the working ``build/``, once the partition's own run in
that build (SIGNOFF PASS, 30 checks) had ended. It ran from 10:24 to 11:03
UTC, beside the partition's build of run 39, and gave:

::

   SIGNOFF PASS atrato_bf: 30 passed; not applicable: frozen, rebuilt, faults, record

``drc``, ``lvs`` and ``levels`` pass on the same GDS on which run 37's top
run failed them, which shows that run 37's failures came from the order of
the two runs. The figures: setup +0.323 ns (func, slow corner), hold
+0.108 ns (shift, fast corner), 24,774 placed cells, 275.9 mW with the four
partitions, IR drop 0.21%, core clock 3.784 ns mean arrival, skew 0.229 ns,
slew 74 ps, DRC, LVS, antennas and routing clean. They replace run 31's in
``runs/signoff.csv`` (commit ``f6db6c0``), so that a clean build is
compared with them. Run 38 is not a clean build.

Run 39
------

Run 39 is the clean build of the release. A clone of commit ``a7b6851``
with an empty ``build/`` ran ``make final-lane_partition
views-lane_partition`` from 10:24 UTC, the first step of ``make signoff``.
At 11:10, while the partition was being routed, the clone was moved on to
commit ``f6db6c0``, which changes only ``runs/signoff.csv`` (run 38's
figures), and ``make signoff`` was started there at 11:56, as soon as the
partition's views were written. Its stages found every partition stage up
to date (their inputs are the same files), built the top from synthesis to
GDS (11:57 to 13:06), ran both levels' whole sign-off runs (the partition's
from 11:57 to 12:22, beside the top's build; the top's from 13:06 to 13:43)
and then the own checks. Eight threads a stage; the machine also carried
run 38, a CI dry run and a netlist bench run until 12:17.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF PASS, 29 checks passed
     - the figures of runs 16, 31 and 33 to the digit: setup +0.052 ns,
       hold +0.070 ns, 61,371 placed cells, 61.6 mW, IR drop 0.09%; its
       ``final.v`` has the MD5 of run 31's
   * - ``atrato_bf``
     - SIGNOFF PASS, 30 checks passed
     - the figures of runs 37 and 38 to the digit: setup +0.323 ns (func,
       slow corner), hold +0.108 ns (shift, fast corner; +0.352 ns at the
       slow corner), 24,774 placed cells, 275.9 mW with the partitions, IR
       drop 0.21%, core clock 3.784 ns mean arrival, skew 0.229 ns, slew 74
       ps, DRC, LVS, antennas and routing clean; its ``final.v`` has the
       MD5 of run 37's (``01c6b74001024aaefc4b33e4958feae9``)

::

   SIGNOFF PASS lane_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS atrato_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults

``record`` passes at both levels (17 figures each). ``lock`` is not
applicable in a clone outside the project's folder, where there is nothing
to compare; CI compares it.

The own checks then ran on sign-off's netlists and parasitics (13:43 to
14:18) and all passed, so ``make signoff`` ended with exit status 0:

::

   lane_partition: 7510 scan flops, 7510 on chains, 18 synchronizer first stages, 114 s, PASS
   atrato_bf: 32336 scan flops, 32336 on chains, 77 synchronizer first stages, 181 s, PASS
   func slow: FLAT TIMING PASS
   func fast: FLAT TIMING PASS
   shift slow: FLAT TIMING PASS
   shift fast: FLAT TIMING PASS
   slow: CLOCK TREES PASS
   fast: CLOCK TREES PASS
   partition slow: GRAY TABLE PASS
   partition fast: GRAY TABLE PASS
   flat slow: GRAY TABLE PASS
   flat fast: GRAY TABLE PASS
   build/lane_partition/final.odb: UTILIZATION PASS
   build/atrato_bf/final.odb: UTILIZATION PASS
   build/atrato_bf/final.gds: PASS   (notch check: no shape on any layer lies inside the notch)
   xcheck: 42492 passed, 0 failed

Every report of these checks equals run 37's line for line (file paths
aside): flat timing in func at the slow corner setup +0.052 ns and at the
fast corner hold +0.070 ns, the core tree's block-wide skew 0.561 ns at the
slow corner and 0.338 ns at the fast one with insertion at most 4.398 ns,
and every Gray bit within its bounds (:doc:`gray_table`, now generated from
run 39). ``make cell-classes`` on run 39's final databases gives run 37's
counts class for class, and ``make pin-order`` run 37's pin tables row for
row.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran on run 39's build, each level with its own
``--out`` so that the top's ``levels`` check still read the partition's run
of ``make signoff``: the partition from 12:22 to 12:47, the top from 13:06
to 13:43, beside the top's run of ``make signoff``. Both passed, with the
figures above and nothing open:

::

   SIGNOFF PASS lane_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS atrato_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both reports carry ``"release": true``.

From the empty ``build/`` to the end of the own checks the run took 3 h 54
min (10:24 to 14:18). ``make views`` then built and read back every
hand-off view of both levels from this build (:doc:`views`).

Run 40
------

Run 40 is the record of release 1.1: the design of release 1.0 with the
repair buffers whose need went taken out in the ECO stage of each level
(:doc:`size`, review case I21). The build of run 39 was moved on to commit
``23d4d52`` and ran the steps of ``make signoff`` there
(``make final-lane_partition views-lane_partition``, the partition's
sign-off beside ``make final-atrato_bf``, the top's sign-off, then ``make
own-checks``), from 17:37 to 20:50 UTC. Every stage of the partition up to
routing found its inputs unchanged and was kept from run 39; its ECO stage
and everything after it, and every stage of the top from synthesis on (the
top reads the partition's views), were built again. Two departures from
``make signoff``: the partition's sign-off ran with ``--release``, and the
top's with ``--record``, since taking 19 buffers and adding 6 diodes moved
its main figures (cell area 401,100 to 400,972 um2, wire length 2.94981 to
2.94830 m, setup slack +0.323409 to +0.323528 ns) and ``runs/signoff.csv``
had to take them. ``signoff run --release`` then ran at the top with its
own ``--out`` on the same build, reading the new ``runs/signoff.csv``.
Eight threads a stage; a CI dry run and a netlist bench run shared the
machine.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``lane_partition``
     - SIGNOFF PASS with ``--release``, 29 checks passed, ``"release":
       true``
     - setup +0.052 ns, hold +0.070 ns, 61,369 placed cells, 61.6 mW, IR
       drop 0.09%, ``record`` passing against run 39's figures; its
       ``final.v`` has MD5 ``8ea6a1b364cc01abc5e90fe77d58a392``
   * - ``atrato_bf``
     - SIGNOFF PASS with ``--record`` (29 checks passed, ``record`` not
       applicable while it writes), then SIGNOFF PASS with ``--release``
       (30 checks passed, ``"release": true``)
     - setup +0.324 ns (func, slow corner), hold +0.108 ns (shift, fast
       corner), 24,761 placed cells, 275.9 mW with the partitions, IR drop
       0.21%, core clock 3.784 ns mean arrival, slew 74 ps, DRC, LVS,
       antennas and routing clean; its ``final.v`` has MD5
       ``008bc4bed040702093cb16077aba123d``

::

   SIGNOFF PASS lane_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS atrato_bf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS atrato_bf: 30 passed; not applicable: lock, frozen, rebuilt, faults

The own checks ran on sign-off's netlists and parasitics (20:06 to 20:50)
and all passed:

::

   lane_partition: 7510 scan flops, 7510 on chains, 18 synchronizer first stages, 154 s, PASS
   atrato_bf: 32336 scan flops, 32336 on chains, 77 synchronizer first stages, 276 s, PASS
   func slow: FLAT TIMING PASS
   func fast: FLAT TIMING PASS
   shift slow: FLAT TIMING PASS
   shift fast: FLAT TIMING PASS
   slow: CLOCK TREES PASS
   fast: CLOCK TREES PASS
   partition slow: GRAY TABLE PASS
   partition fast: GRAY TABLE PASS
   flat slow: GRAY TABLE PASS
   flat fast: GRAY TABLE PASS
   build/lane_partition/final.odb: UTILIZATION PASS
   build/atrato_bf/final.odb: UTILIZATION PASS
   build/atrato_bf/final.gds: PASS   (notch check: no shape on any layer lies inside the notch)
   xcheck: 42492 passed, 0 failed

Flat timing gives run 39's figures: func setup +0.052 ns at the slow corner
and hold +0.070 ns at the fast one. The core tree's block-wide skew is
0.561 ns at the slow corner and 0.338 ns at the fast one, with insertion at
most 4.398 ns, as in run 39. The Gray table (:doc:`gray_table`, generated
from run 40) moves by 1 ps in one entry. ``make cell-classes`` gives the
counts in :doc:`size`, and the skew and offset bench passed on run 40's
final netlists (:doc:`bench_netlist`).
