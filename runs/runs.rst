Runs
====

Runs 1 to 7 come from the flow in ``flow/`` at the slow corner
(``slow_1p08V_125C``, the SRAM at ``slow_1p08V_125C``), with ideal clocks, the
specification's uncertainty and 5% derates, and parasitics estimated from
placement. From run 8 on the clock trees are built and timing is propagated;
runs 8 to 12 are judged by ``signoff run`` on the routed partition (worst
over both modes and all three corners) where the table says so. Cell counts
exclude the SRAM macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 1
     - ``lane_partition``, two channels
     - synthesis
     -
     -
     -
     -
     -
     - 65,311 cells, 1,359,330 um2
   * - 2
     - ``lane_partition``, one channel
     - synthesis
     -
     -
     -
     -
     -
     - 49,509 cells, 1,140,073 um2
   * - 3
     - ``lane_partition``, one channel
     - detailed placement
     - -0.013
     - -0.013
     - -0.413
     - not run
     - not run
     - core 2,480.64 x 1,043.28 um, 49.8% utilization
   * - 4
     - ``atrato_bf``, as written
     - detailed placement
     - -5.528
     - -191.6
     - +0.204
     - not run
     - not run
     - 7,670.72 x 2,530.06 um bounding box, 18,216 cells of its own
   * - 5
     - ``atrato_bf``, mask at the input register, two-cycle gain product
     - detailed placement
     - -10.911
     - not recorded
     - not recorded
     - not run
     - not run
     - as run 4
   * - 6
     - ``atrato_bf``, exclusive region for the top's logic
     - global placement, failed (GPL-0305)
     -
     -
     -
     -
     -
     -
   * - 7
     - ``atrato_bf``, soft blockages outside the corner region
     - detailed placement
     - -3.877
     - -54.89
     - +0.234
     - not run
     - not run
     - as run 4

   * - 8
     - ``lane_partition``, first route
     - detailed route, stopped in antenna repair (DPL-0036)
     - 0.00 (flow, after the tree)
     - 0.00
     - +0.05 (flow)
     - 0
     - 0 after 667 s
     - 723 hold buffers
   * - 9
     - ``lane_partition``, first GDS
     - whole sign-off run
     - -14.7 (shift, ``scan_en``)
     - not recorded
     - -1.59 (shift)
     - 0
     - not finished (extra rules)
     - 9 checks failed
   * - 10, 11
     - ``lane_partition``, scan finishing, fanout-8 scan enable tree
     - GDS
     - 
     - 
     - 
     - 0
     - 0
     - 4,680, then 1,170 tree buffers
   * - 12
     - ``lane_partition``, outputs on the west edge, ECO after routing
     - whole sign-off run, OPEN
     - +0.052
     - 0
     - +0.070
     - 0
     - 0
     - 61,372 cells, 54.5% utilization, 61.6 mW
   * - 13
     - ``atrato_bf``, views of run 9, four partitions clustered on one clock leaf
     - global route, failed (GRT-0116)
     - -2.78 (after the tree)
     - 
     - -0.96
     - 5,613
     - 
     - 
   * - 14
     - ``atrato_bf``, views of run 12, west-edge outputs, one clock leaf per partition
     - global route, stopped without converging
     - -1.05 (after the tree)
     - 
     - +0.15
     - 462 gcells after 5 extra iterations, 1,488 after 25
     - 
     - about 26,000 cells of its own
   * - 15
     - ``atrato_bf``, corner region at 40% (321 um), ports four tracks apart, trunk buffered every 200 um
     - global placement, stopped without converging
     -
     -
     -
     -
     -
     -
   * - 16
     - ``lane_partition``, ECO sizes up the drivers of SRAM inputs
     - whole sign-off run, SIGNOFF PASS
     - +0.052
     - 0
     - +0.070
     - 0
     - 0
     - 61,371 cells, 54.5% utilization, 61.6 mW
   * - 17
     - ``atrato_bf``, views of run 16, placed without timing-driven passes
     - global route, failed (GRT-0116)
     - -0.40 (after the tree)
     -
     - +0.15
     - 31 at ``u_lane1``'s south-west corner
     -
     -
   * - 18
     - ``atrato_bf``, 120 um edge channels, ``clk_core`` at the corner region's east end
     - global route, stopped
     - -1.02 (after the tree), -1.55 (global route)
     -
     - +0.15
     - 0
     -
     -
   * - 19
     - ``atrato_bf``, chains of setup rebuffers taken out after each repair
     - detailed route; the ECO stopped (setup -3.34 ns after it)
     - -0.25 (after the tree), -0.35 (global route), -0.26 (routed, extracted)
     -
     - +0.14
     - 0
     - 0
     -
   * - 20
     - ``atrato_bf``, ECO without repair, metal fill, GDS
     - whole sign-off run, FAIL
     - -0.746
     -
     - -0.228 (shift)
     - 0
     - 0
     -
   * - 21
     - ``atrato_bf``, ECO names every port net after its port
     - whole sign-off run, FAIL
     - -0.746
     -
     - -0.228 (shift)
     - 0
     - 0
     - 24,487 cells of its own, 276 mW with the partitions
   * - 22
     - ``atrato_bf``, slow-corner wire values scaled by 1.2, partition clock pins balanced
     - global route, stopped
     - -0.83 (after the tree), -0.87 (global route)
     -
     - +0.06
     - 0
     -
     -
   * - 23
     - ``atrato_bf``, placed without the routability passes, density 0.60
     - global route, 980 overflows
     - -0.36 (after the tree)
     -
     - +0.15
     - 980
     -
     -
   * - 24
     - ``atrato_bf``, as run 23 at density 0.50
     - global route, 1,499 overflows
     - -0.04 (after the tree)
     -
     - +0.15
     - 1,499
     -
     -
   * - 25
     - ``atrato_bf``, routability passes on the global router's estimate, ECO by cell swaps
     - whole sign-off run, OPEN
     - +0.436
     -
     - -0.228 (shift, lane ports); +0.099 (func)
     - 0
     - 0
     - 24,681 cells of its own, 276 mW with the partitions
   * - 26
     - ``atrato_bf``, as run 25 with the partition clock pins balanced on the platform's wire values
     - global route, stopped
     - -0.29 (after the tree), -2.35 (global route)
     -
     - +0.16
     - 0
     -
     -
   * - 27
     - ``atrato_bf``, clock nets on Metal4 and Metal5 with those layers' estimate values, double-spaced trunks
     - clock tree, stopped
     - -5.886 (after the tree), -2.75 (after repair)
     -
     - +0.15
     -
     -
     -
   * - 28
     - ``atrato_bf``, lane port buffers in 40 um notch margins, margins open during the tree, a second TopMetal1 strap beside ``u_lane2``
     - clock tree, stopped
     - -4.339 (placement), -5.852 (after the tree)
     -
     -
     -
     -
     -
   * - 29
     - ``atrato_bf``, as run 28 with the margins blocked until the tree and one TopMetal1 strap
     - global route, 1,161 overflows
     - -1.459 (placement), -0.06 (after the tree)
     -
     - +0.15
     - 1,161
     -
     -
   * - 30
     - ``atrato_bf``, as run 29 with the clock nets on Metal4 and Metal5 (run 27's change)
     - global route, 1,263 overflows
     - -0.51 (after the tree)
     -
     - +0.15
     - 1,263
     -
     -
   * - 31
     - both levels, ``make signoff`` from a clean checkout of ``58a52a7``
     - whole sign-off run of each level, own checks
     - partition +0.052, top see the record
     -
     - partition +0.070, top -0.228 (shift, lane ports)
     - 0
     - 0
     - partition 61,371 placed cells, top see the record
   * - 32
     - ``atrato_bf``, run 31's design with the notch's fill removed ahead of the final database
     - GDS, notch check
     -
     -
     -
     -
     -
     -
   * - 33
     - both levels, ``make signoff`` from a clean checkout of ``08ebf63``
     - whole sign-off run of each level, own checks
     - partition +0.052, top +0.248
     -
     - partition +0.070, top -0.228 (shift, lane ports)
     - 0
     - 0
     - partition 61,371 placed cells, top 24,731
   * - 34
     - ``atrato_bf``, margin rows for the lane port buffers made with the grid at the floorplan
     - global route, 2 overflows after 30 rounds
     - -0.50 (after the tree)
     -
     - +0.10
     - 2
     -
     - placement changed everywhere against run 31
   * - 35
     - ``atrato_bf``, margin rows made after placement, windows opened before the tree
     - global route, stopped on DPL-0036
     -
     -
     -
     - 0
     -
     - lane chains' scan pin buffers drawn into the windows
   * - 36
     - ``atrato_bf``, windows opened after the tree
     - global route
     - -2.447 (after chain removal)
     -
     - +0.15
     - 0
     -
     - tree stage as run 31
   * - 37
     - ``atrato_bf`` of commit ``6bb1daf`` on run 31's partition, chains cut to their first buffer at global route, clock pins balanced on extracted wires
     - whole sign-off run, own checks
     - +0.323
     -
     - +0.108
     - 0
     - see the record
     - 24,774 placed cells, block-wide core skew 0.561 ns
   * - 38
     - ``atrato_bf`` of run 37, whole sign-off run after the partition's
     - SIGNOFF PASS, 30 checks
     - +0.323
     -
     - +0.108
     - 0
     - clean
     - 275.9 mW with the partitions; figures recorded in ``runs/signoff.csv``
   * - 39
     - both levels of commit ``f6db6c0`` (release 1.0), ``make signoff`` from a clean checkout
     - SIGNOFF PASS at both levels, ``--release`` PASS at both, every own check PASS
     - +0.323 (top), +0.052 (partition)
     -
     - +0.108 (top), +0.070 (partition)
     - 0
     - clean
     - final netlists equal to run 37's; 3 h 54 min from an empty ``build/``
   * - 40
     - both levels of commit ``23d4d52`` (release 1.1: repair buffers whose need went taken out), the steps of ``make signoff`` in run 39's build
     - SIGNOFF PASS at both levels, ``--release`` PASS at both, every own check PASS
     - +0.324 (top), +0.052 (partition)
     -
     - +0.108 (top), +0.070 (partition)
     - 0
     - clean
     - 2 repair buffers out of the partition, 19 out of the top; 3 h 13 min from the partition's ECO
   * - 41
     - ``make signoff`` of commit ``e7281ed`` (clock gates) from a clean checkout
     - stopped after the partition's clock tree
     - -0.16 (partition, after the tree)
     -
     - +0.15
     -
     -
     - partition tree of sg13g2_buf_16 only, 2,301 hold buffers
   * - 42
     - ``make signoff`` of commit ``9821123`` (clock gates, partition tree of sg13g2_buf_8) from a clean checkout
     - partition: SIGNOFF FAIL (``electrical``, ``clocks``, ``record``); top: clock-tree step crashed
     - +0.152 (partition)
     -
     - +0.061 (partition)
     - 0
     - clean (partition)
     - partition 16.49 mW in the workload (61.63 in release 1.1), 60,104 placed cells
   * - 43
     - ``make signoff`` steps of the repaired RTL (review cases D1 to D5), the partition's stages to routing reused from its first pass
     - partition: SIGNOFF PASS; top: ECO's detailed route stopped, not converging (1,187 violations)
     - +0.237 (partition); -0.01 (top, global route), +0.123 (top, ECO sizing)
     -
     - +0.063 (partition)
     - 0
     - clean (partition)
     - partition 16.79 mW in the workload, die 2,676,200 um2
   * - 44
     - run 43's build, the top's ECO step (setup swaps aimed at 0.15 ns) and final step again
     - top: SIGNOFF PASS (partition: run 43's SIGNOFF PASS)
     - +0.122 (top)
     -
     - +0.105 (top, shift, fast)
     - 0
     - clean (top)
     - block 97.54 mW in the workload; own checks: clock trees missed at the slow corner (partition skew 1.093 ns), partition utilization 55.6%
   * - 45
     - layout pass of both levels for review cases I30 and I31 (partition's core clock balanced after its tree step, die goals from the repaired cell area), from placement on, in the working build
     - partition: SIGNOFF PASS; top: SIGNOFF PASS; every own check passes
     - +0.209 (partition), +0.252 (top)
     -
     - +0.056 (partition), +0.141 (top, shift, fast)
     - 0
     - clean (both)
     - partition 52.8% utilization, die 2,804,511 um2; block 94.04 mW in the workload; core clock 0.511 ns in each partition, 0.668 ns block-wide, insertion 4.738 ns at the slow corner

   * - 46
     - both levels of commit ``16f151d`` (review cases I32 and I33: diodes at the partition's SRAM inputs and the inputs' gates, no partition TopMetal2 fill, the top's TopMetal2 straps at an offset of 19.8 um) in an empty ``build/``
     - partition: SIGNOFF PASS; top: SIGNOFF PASS; every own check passes, the strict antenna count and top-metal rules at both levels among them
     - +0.193 (partition), +0.174 (top)
     -
     - +0.048 (partition), +0.084 (top, fast)
     - 0
     - clean (both)
     - partition 64,738 placed cells with 1,254 antenna diodes, 16.24 mW in the workload; block 93.86 mW; core clock 0.553 ns in each partition, 0.578 ns block-wide, insertion 4.656 ns at the slow corner

Run records: :doc:`size` (runs 1 and 2), :doc:`placement` (runs 3 to 7),
:doc:`routing` (runs 8 to 30 and 34 to 37), :doc:`signoff_record` (runs 31 to 33
and 37 to 46), :doc:`gray_table` (run 46) and :doc:`views` (runs 40, 44, 45 and 46).
