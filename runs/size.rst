Size and channel count
======================

The first synthesis of ``lane_partition`` was run at full size with two beam
channels (``make synth-lane_partition``, Yosys with ``read_slang``,
hierarchical, ``ABC_AREA = 1``, buffers from ABC removed). It gave 65,311 cells
and 1,359,330 um2 of standard cells besides the four SRAMs, of which 4,279 were
buffers and ties.

.. list-table::
   :header-rows: 1

   * - unit (two channels)
     - cells
   * - ``beam_channel``, each of two
     - 12,077 and 12,117
   * - ``matched_filter``
     - 10,619
   * - ``ve_store`` (write queue, tags, SRAM registers)
     - 7,959
   * - ``xtalk_cancel``
     - 7,792
   * - ``partition_config`` (shadow and active copies)
     - 6,858
   * - ``raw_history`` (64 tags, SRAM registers)
     - 4,241

With four partitions and about 20,000 cells in the top, the block would have
held about 280,000 cells, against the 86,000 planned. One channel removes a
beam channel, a third of the VE write queue and half of the top's gain
multipliers. ``BEAM_CHANNELS`` was therefore set to 1, the value that comes
nearest 86,000.

.. list-table::
   :header-rows: 1

   * - level (one channel)
     - cells
     - buffers and ties
     - logic cells
     - planned (limits)
     - allowed (1.5 x planned)
   * - ``lane_partition``
     - 49,097
     - 3,225
     - 45,872
     - 36,000
     - 54,000
   * - ``atrato_bf``, own logic
     - 18,216
     - 1,078
     - 17,138
     - 28,000
     - 42,000

At one channel the block holds about 4 x 49,100 + 18,200 = 214,600 cells before
the clock tree and repair, 2.5 times the 86,000 of the requirements. The
estimate of 18,000 cells per partition assumed a far smaller datapath than the
arithmetic of the specification needs: every VE read is a 14 x 16 delay
multiply pair and a three-multiply rotation, and the two configuration copies
alone hold about 1,900 flops. The plan's figure is therefore corrected to the
measured one: at ``BEAM_CHANNELS`` = 1 the block places 270,237 cells in
release 1.1 (run 40: 4 x 61,369 in the partitions and 24,761 in the top;
release 1.0 placed 270,258), which the README gives as the corrected plan
figure, not as an open miss.

Placed cells by class
---------------------

The cells of both levels were counted by class with ``make cell-classes``
(``flow/reports/cell_classes.tcl``) on the final databases of a rebuild of
both levels from a clean checkout of commit ``f76ab21`` (``make
final-lane_partition views-lane_partition final-atrato_bf``). The synthesized
counts come from the synthesis statistics of the same rebuild. The rebuild
gives 61,371 placed cells in the partition and 24,681 in the top, the counts
of sign-off runs 16 and 25. As in sign-off, fill cells are not placed cells,
and the SRAMs and partitions are counted as macros. Neither level has
latches, decap or tap cells.

.. list-table::
   :header-rows: 1

   * - class
     - ``lane_partition`` synthesized
     - ``lane_partition`` placed
     - ``atrato_bf`` synthesized
     - ``atrato_bf`` placed
   * - logic
     - 38,357
     - 38,357
     - 13,638
     - 13,638
   * - synthesis buffers
     - 3,202
     - 0
     - 1,083
     - 0
   * - plain flops
     - 7,511
     - 0
     - 2,296
     - 0
   * - scan flops
     - 0
     - 7,510
     - 0
     - 2,296
   * - port buffers
     - 0
     - 226
     - 0
     - 193
   * - repair buffers
     - 0
     - 4,489
     - 0
     - 4,407
   * - hold buffers
     - 0
     - 1,858
     - 0
     - 200
   * - clock tree buffers
     - 0
     - 1,645
     - 0
     - 485
   * - clock tree dummy loads
     - 0
     - 482
     - 0
     - 79
   * - clock gates
     - 3
     - 3
     - 0
     - 0
   * - scan-enable tree
     - 0
     - 1,171
     - 0
     - 585
   * - scan port buffers
     - 0
     - 7
     - 0
     - 7
   * - antenna diodes
     - 0
     - 47
     - 0
     - 1,036
   * - tie cells
     - 20
     - 5,576
     - 11
     - 1,755
   * - all
     - 49,093
     - 61,371
     - 17,028
     - 24,681

Run 37, the top of commit ``6bb1daf``, places 24,774 cells in the top, 93
more than the rebuild: 44 more port buffers (the lane ports' delay cells and
reset buffers beside the notch pins), 65 more hold buffers, 7 fewer clock
tree buffers (the partition clock pins balanced on extracted wires), 17
fewer antenna diodes and 8 more repair buffers. Run 39, the clean ``make
signoff`` of release 1.0 (commit ``f6db6c0``), gives the same counts class
for class at both levels (``make cell-classes`` on its final databases).

Repair buffers taken out
------------------------

Since commit ``23d4d52`` the ECO stage of each level takes out the repair
buffers whose need went (``flow/common/unbuffer.tcl``, review case I21). On
the routed database, timed with the flow's extraction, a repair buffer
comes out when the driver of its input net can drive the loads of both
nets: within the Liberty fanout limit (8) and capacitance limit less 20%,
counting the two extracted nets' capacitance in full; with no load seeing a
slower edge than before; with setup slack through the driver at least the
level's margin (0.15 ns in the partition, 0.5 ns at the top) after 1.2 times
the rise of the driver's slew; and with hold slack at the buffer's output at
least 0.15 ns beyond the buffer's own least delay. Buffers with a port, a
macro or partition pin or an antenna diode on either net are kept. Each
removal is listed in ``eco_unbuffer.rpt`` among the level's ORFS reports.

Run 40 (commit ``23d4d52``, release 1.1) took out:

.. list-table::
   :header-rows: 1

   * - level
     - repair buffers in the routed database
     - taken out
     - kept: fanout
     - kept: slower edge
     - kept: nets with ports, macros or diodes
     - kept: other
   * - ``lane_partition``
     - 4,471
     - 2
     - 3,881
     - 348
     - 231
     - 9 (7 capacitance, 2 on no timed path)
   * - ``atrato_bf``
     - 4,415
     - 19
     - 1,057
     - 2,385
     - 947
     - 7 (2 capacitance, 2 on no timed path, 3 beside a buffer taken out)

So nearly every repair buffer still serves: most split a fanout above the
Liberty limit of 8, and most of the others sharpen an edge that their
driver, given their loads too, would make slower. The two taken out of the
partition are ``buf_1`` cells in ``u_frame_unpack``, each driven by another
repair buffer, with more than 3.8 ns of setup slack through the driver. Of
the top's 19, 17 are fanout buffers (9 in ``u_beam_output``), one a
rebuffer in ``u_gain`` and one a wire buffer behind a scan input's port
buffer. The partition's ECO then inserted the same 18 design-repair and 5
hold buffers as in run 39. At the top, two joined nets broke the antenna
rules in the flow's check, and the ECO's antenna repair added 6 diodes.

``make cell-classes`` on run 40's final databases:

.. list-table::
   :header-rows: 1

   * - class
     - ``lane_partition``, run 39
     - ``lane_partition``, run 40
     - ``atrato_bf``, run 39
     - ``atrato_bf``, run 40
   * - repair buffers
     - 4,489
     - 4,487
     - 4,415
     - 4,396
   * - antenna diodes
     - 47
     - 47
     - 1,019
     - 1,025
   * - placed cells
     - 61,371
     - 61,369
     - 24,774
     - 24,761

Every other class is unchanged. The block places 4 x 61,369 + 24,761 =
270,237 cells in release 1.1.

``make cell-classes`` on run 45's final databases:

.. list-table::
   :header-rows: 1

   * - class
     - ``lane_partition``, run 45
     - ``atrato_bf``, run 45
   * - logic
     - 35,653
     - 13,628
   * - scan flops
     - 8,314
     - 2,298
   * - port buffers
     - 225
     - 235
   * - repair buffers
     - 4,475
     - 4,650
   * - hold buffers
     - 3,734
     - 248
   * - clock tree buffers
     - 2,037
     - 462
   * - clock tree dummy loads
     - 882
     - 72
   * - clock balancing buffers
     - 401
     - 0
   * - clock gates
     - 38
     - 0
   * - scan-enable tree
     - 1,957
     - 585
   * - scan port buffers
     - 8
     - 8
   * - antenna diodes
     - 37
     - 1,044
   * - tie cells
     - 6,016
     - 1,755
   * - placed cells
     - 63,777
     - 24,985

The block places 4 x 63,777 + 24,985 = 280,093 cells in run 45. The clock balancing
buffers are the ``sg13g2_buf_2`` that ``flow/common/clock_balance.tcl``
puts in front of the early branches of the partition's core clock.

``make cell-classes`` on run 46's final databases:

.. list-table::
   :header-rows: 1

   * - class
     - ``lane_partition``, run 46
     - ``atrato_bf``, run 46
   * - logic
     - 35,653
     - 13,628
   * - scan flops
     - 8,314
     - 2,298
   * - port buffers
     - 225
     - 237
   * - repair buffers
     - 4,502
     - 4,682
   * - hold buffers
     - 3,427
     - 226
   * - clock tree buffers
     - 2,037
     - 460
   * - clock tree dummy loads
     - 882
     - 70
   * - clock balancing buffers
     - 401
     - 0
   * - clock gates
     - 38
     - 0
   * - scan-enable tree
     - 1,957
     - 585
   * - scan port buffers
     - 8
     - 8
   * - antenna diodes
     - 1,278
     - 1,033
   * - tie cells
     - 6,016
     - 1,755
   * - placed cells
     - 64,738
     - 24,982

The block places 4 x 64,738 + 24,982 = 283,934 cells in run 46. The
partition's antenna diodes are the 1,254 that its pre-route step puts
beside the SRAM inputs and the gates of its inputs, and 24 that the
flow's antenna repair added.

A first removal on looser rules, tried on run 39's routed databases before
run 40, let the driver's slew grow and counted 0.7 times its rise as extra
delay. It took 265 buffers out of the partition and 1,474 out of the top,
but it left the partition's setup at +0.03 ns in the flow's extraction
(+0.33 ns before) and 17 nets breaking the antenna rules, and the top's
incremental route crashed (I21); it was not used.

Between synthesis and placement the partition grows by 12,278 cells. Its
logic is carried through unchanged. Every flop becomes its scan twin, except
``write_overflow_event`` of ``u_ve_store``, whose output ``lane_partition``
leaves open and which is not in the placed design. The growth comes from the
cells that the flow adds:

.. list-table::
   :header-rows: 1

   * - source
     - cells
     - cause
   * - tie cells
     - +5,556
     - Synthesis ties pins to 20 shared tie cells, and the tie repair of the
       floorplan gives every tied pin a cell of its own. The kit's scan flop
       always has a reset input, so each of the 4,878 flops without a reset
       holds a tie cell on it, and 696 more hold constant SRAM inputs.
   * - clock tree
     - +2,127
     - 1,645 buffers, of which 36 are delay buffers that balance the tree,
       and 482 dummy loads.
   * - hold repair
     - +1,858
     - Hold is repaired with 0.15 ns to spare. 743 of these buffers drive only
       a flop's scan input and 97 an SRAM input.
   * - scan
     - +1,178
     - The scan-enable tree of fanout 8 (1,171 buffers) and 7 scan port
       buffers.
   * - buffering
     - +1,513
     - The floorplan removes the 3,201 buffers and one delay cell of
       synthesis. Repair then adds 4,489 buffers, 4,287 of them during
       placement, and 226 port buffers (118 inputs, 108 outputs).
   * - antenna diodes
     - +47
     - Antenna repair after detailed routing.
   * - flops
     - -1
     - The unloaded register above.

Ties, the clock tree and hold repair are thus more than three quarters of the
growth. The buffers of repair and the port buffers (37,003 um2) take less
area than the synthesis buffers that they replace (39,238 um2). The top grows
by 7,653 cells from the same sources, except that its repair adds 4,407
buffers (2,752 wire and 1,501 fanout buffers) against the 1,083 of synthesis,
and that it holds 1,036 antenna diodes, 940 of them where nets cross a
partition's edge.
