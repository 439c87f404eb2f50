Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was worked through a concrete
case and the plan was changed as stated. A second reading of the plan found the
cases S1 to S5, the passes through layout and sign-off found the
cases I1 to I33, and directed cases on the RTL of the gated design found the
cases D1 to D5. The last column names the bench run (``+test=NAME`` of the
top-level testbench) or the flow run that covers the case. A case whose run is
not yet passing is listed as open in the README status table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Arm-end core-side buses ran lengthwise in 40 um channels: about 150
       wires at two channels against about 100 usable Metal2/Metal4 tracks.
     - serious
     - Core-side pins around the partition's south-west corner, lane pins
       on the north edge at its east end, all partitions R0. Arm-end buses run
       in 120 um edge channels (see I7 and I9).
     - floorplan check script; top-level global route overflow
   * - R2
     - A long ``beam_ready`` stall let a lane overwrite a VE slot that the
       output still read at delay 14, without a flag, and an equality start
       rule never matched again.
     - serious
     - Start when every newest index is at or after m. Overrun at due index
       m+2: drop the rest of m at a beam boundary, set ``OVERRUN``, resume at
       the newest common index. Longest lossless stall stated.
     - ``backpressure``
   * - R3
     - One lost start of frame stopped the output for ever, or fed a stale
       slot into the next 15 outputs.
     - serious
     - Raw history and VE slots tagged with their index, filter runs when a
       later index passes 4m+3, lagging or unlocked partitions give zero.
     - ``lane_fault``
   * - R4
     - Resets released inside the skew window made lanes lock on different
       frames, so early outputs mixed samples of different instants.
     - serious
     - Common start index s and first output m0 broadcast; taps and VE
       samples before them read as zero for 16 outputs.
     - ``skew``
   * - R5
     - A lane reset alone cleared a Gray pointer with several bits changing
       at once, so the core side read stale entries and the lane side flagged
       a false overflow.
     - serious
     - Each side's own reset clears its pointer; the other side's reset is
       synchronized and clears the local pointer synchronously; the frame in
       progress is abandoned and a frame is accepted only 4 cycles after its
       check byte.
     - ``reset_lane``, ``reset_core``
   * - R6
     - A core reset just after the acknowledge rose left a runt ``reg_ack``
       with cleared read data.
     - serious
     - ``reg_ack`` is a ``clk_reg`` flop held until ``reg_req`` falls, read
       data is held in a core register without reset, and a request caught by
       a core reset completes in one of two specified ways.
     - ``reset_core``, ``reset_reg``
   * - R7
     - A beam fan write in the middle of a beam split it between two
       directions, differently per channel and partition.
     - serious
     - Shadow registers committed at the output start through equal pipeline
       depth; taps and coefficients committed by output index.
     - ``config``
   * - R8
     - At three channels one channel finished early and its partial waited
       up to 39 cycles against the 7-cycle combiner latency.
     - minor
     - Every channel gives its final accumulate in the same cycle.
     - ``workload`` (beam cadence); three-channel elaboration
   * - R9
     - ``beam_cycles`` alone passed a sequencer that skipped every second
       output.
     - minor
     - Second figure ``outputs_missed`` with limit 0.
     - ``workload``
   * - R10
     - 16-bit VE storage of a 22-bit filter result lost 4 to 8 dB or clipped
       strong echoes.
     - minor
     - Programmable right shift of 0 to 6 bits with rounding and saturation,
       sticky ``VE_SAT``.
     - ``gain_ramp``
   * - R11
     - The notch is 36 to 39% of the bounding box, not a quarter.
     - serious
     - None possible with two identical, unrotated partitions per arm. The
       corner region is kept no taller than the top needs, and the
       integration notes give the notch outline.
     - top-level floorplan
   * - R12
     - Clock gates held open by ``scan_mode`` left their functional enables
       untested.
     - minor
     - The test enable of every clock gate is ``scan_en``.
     - scan shift simulation
   * - R13
     - Lane chains need ``clk_rxN`` at 25 MHz, but the pin carries a 6.4 MHz
       recovered clock.
     - minor
     - The PHY cluster's recovered-clock bypass drives each ``clk_rxN`` in
       test.
     - integration notes; ``shift`` mode constraints
   * - R14
     - The 8,400-cycle limit would not cover a sample rate 0.5% high.
     - minor
     - None needed: the frame rate follows the wet end's time base.
     - ``skew``
   * - S1
     - A lane reset alone cleared the core-side pointer asynchronously while
       ``frame_unpack`` ran, so its state flops could split on one edge.
     - serious
     - The other side's reset is synchronized, assertion included, and acts
       synchronously; only a domain's own reset clears asynchronously.
     - ``reset_lane``, ``reset_core``
   * - S2
     - VE sample m+2 overwrote slot m-14 up to 400 cycles before the overrun
       was declared, so the last beams of a stalled output read wrong data
       as valid.
     - serious
     - Overrun is declared at due index m+2 (last frame accepted), and the
       filter of m+2 waits until the beam channels have stopped forming an
       output at or before m.
     - ``backpressure``
   * - S3
     - With one dead lane a start rule "latest of four first indices" hangs,
       and a rule "start when one lane locks" breaks the common start.
     - serious
     - Wait for all four first indices up to ``START_TIMEOUT``, then use the
       latest among the lanes that reported; a later lane keeps s.
     - ``dead_lane``
   * - S4
     - A tap write could reach lanes skewed by 336 cycles on different sides
       of their filter start, so lanes used different codes for one output.
     - serious
     - A ``COMMIT`` carries an output index mc = D + 1; every partition loads
       at the filter of the first output at or after mc; writes while pending
       are dropped and flagged.
     - ``config``
   * - S5
     - After a lost frame 4m+3 the filter, triggered by frame 4m+4, met
       overwritten taps, and the rule for them was undefined.
     - serious
     - The filter runs after the later frame's check byte; taps overwritten by
       then read as zero through their tags, in the RTL and in the model.
     - ``lost_last_frame``
   * - I1
     - Placement repair strung the scan enable's 7,513 partition loads through
       chains of single buffers, about 30 ns deep against a 40 ns shift period
       with a 20 ns input budget.
     - serious
     - Before the clock tree the chains are removed and a tree of fanout 8 is
       built by bisection (2.9 ns in the partition).
     - shift-mode setup in the sign-off run of each level
   * - I2
     - Scan ports stitched after port buffering met flops directly, and nets
       from top ports straight to partition pins were left unbuffered or
       strung along a detour (``scan_out[1]`` 8.8 ns late).
     - moderate
     - Before the clock tree each such port gets a buffer, and each
       port-to-partition net a buffer at both ends.
     - sign-off ``port_buffers``; top-level setup
   * - I3
     - In shift mode the raw resets were timed against one lane clock into the
       other domain's peer synchronizer (hold -1.6 ns).
     - minor
     - The shift mode holds every raw reset inactive; the functional mode
       keeps their crossing bound.
     - shift-mode hold in the sign-off run of each level
   * - I4
     - From a random power-up state the bench read ``reg_ack`` high at the
       first clock edge inside reset, because a reset already low gives the
       asynchronous clear no edge in simulation.
     - minor (bench)
     - The check starts at the second clock edge inside reset.
     - gate-level runs of the sign-off
   * - I5
     - The two-cycle gain product missed timing by 3 ns after placement,
       because the multiplies were mapped as ripple rows.
     - serious
     - Radix-4 Booth rows reduced by carry-save into a register, then a
       single add, each in one cycle; the exception went.
     - top-level setup; ``gain_ramp``
   * - I6
     - The top's clock tree reached the four partition clock pins 1.7 ns apart
       and put the top's registers 1.3 ns before the far partition's, so hold
       buffers on the arm buses then broke their setup.
     - serious
     - Each partition pin is now a leaf of the tree of its own (pins from
       2.29 ns, the top's registers at a mean of 4.99 ns). Open: the top's
       registers reach 5.43 ns, over the 5.1 ns insertion target.
     - clock tree report; top-level setup and hold
   * - I7
     - With every core-side pin on the south edge, ``u_lane0``'s 223 buses
       had to run east along the 40 um channel above ``u_lane1``, about 190
       horizontal tracks: global routing overflowed by 5,613 edges.
     - serious
     - The partition's 111 outputs move to its west edge at the south end,
       where ``u_lane0`` and ``u_lane1`` face the 100 um west channel and
       ``u_lane2`` and ``u_lane3`` face short vertical channels; the top's
       global router keeps less of each layer back.
     - top-level global route overflow
   * - I8
     - With the corner region sized at 50% utilization (2,490 x 261 um), about
       1,490 nets crossed its middle against about 1,570 horizontal tracks on
       Metal3 and Metal5, and global routing overflowed in a band across it
       (1,488 gcells after 25 extra iterations, not converging).
     - serious
     - The corner region is sized at 40% utilization (321 um), and the
       south-edge ports stand four tracks apart.
     - top-level global route overflow
   * - I9
     - Below ``u_lane1`` the 100 um west channel carries ``u_lane0``'s 223
       buses and ``u_lane1``'s 111 outputs downwards, about 340 nets against
       about 364 vertical tracks: 31 overflows remained there after 30 extra
       iterations.
     - serious
     - Both edge channels are 120 um wide (about 437 tracks).
     - top-level global route overflow
   * - I10
     - The top's estimates read the slow corner's wires short of sign-off's
       extraction. On the routed top, placement estimates gave -0.044 ns of
       worst setup slack where sign-off read -0.746 ns, so the repairs left
       fanout trees of single-drive buffers on millimetre wires.
     - serious
     - The top's flow scales every layer's resistance and capacitance by 1.2
       at the slow corner, which brought the estimate to sign-off's figure on
       that layout.
     - top-level setup in the sign-off run
   * - I11
     - The tree builder gave each partition's clock pin a leaf of its own but
       did not balance them: ``u_lane0``'s pin, at the end of the west
       channel, was reached 0.57 ns after ``u_lane3``'s, and the core tree's
       block-wide skew was 1.051 ns against 0.8 ns.
     - moderate
     - After the tree, the earlier pins get clock buffers beside them until
       they are within 60 ps of the latest on the flow's estimates. Extracted,
       they still arrive 0.25 to 0.45 ns after ``u_lane0``'s, and the skew
       is 0.889 ns (open).
     - ``make clock-trees``
   * - I12
     - The placer's routability passes, on their default congestion estimate,
       counted the partitions' areas as overflowing and inflated the top's
       cells by 57%, so ``u_gain`` was spread over 1.1 mm and its final add
       crossed up to 200 um of wire a gate. Without the passes, the corner
       region's west end overflowed in global routing.
     - serious
     - The routability passes take the global router's own congestion
       estimate.
     - top-level setup and global route overflow
   * - I13
     - The 44 lane code-group and reset ports run from the notch pins to
       their partition's lane pins, 64 to 90 um away, with no cell of the
       top's, because the 20 um notch margins hold no rows. A block handed
       to integration buffers every port at its edge, and the nets' antenna
       diodes stand up to 1.1 mm away.
     - moderate
     - Once the tree is built, the top gets three rows along the north
       margin and three along the south notch margin, with rails drawn to
       the nearest channel straps, and every lane port a buffer in a window
       of those rows (or of the channel above ``u_lane1``) beside its pin.
       Until then the margins hold no rows, so that placement and tree are
       those of the block without them. Rows made with the grid at the
       floorplan changed the whole placement (run 34), and windows opened
       before the tree drew the lane chains' scan pin buffers into them
       (run 35).
     - sign-off ``electrical`` at the top (runs 37 and 39)
   * - I14
     - Shift-mode hold at the lane ports misses by 0.228 ns at the slow
       corner (40 endpoints): the shift budget counts from the lane clock's
       edge at its port, which is the reference given to integration, while
       the partition's registers see the clock after its internal insertion.
     - serious
     - Each code group's port buffer of I13 is a delay cell
       (``sg13g2_dlygate4sd3_1``, about 0.54 ns at the slow corner), and
       both of its nets are held against repair, since hold buffers behind
       it found no row that near the partition pins.
     - sign-off ``slack`` in ``shift`` (runs 37 and 39: +0.352 ns at the
       slow corner, +0.108 ns at the fast one)
   * - I15
     - The core tree's block-wide skew was 0.889 ns against 0.8 ns. The
       partition clock pins were balanced on estimates that read the long
       trunk to ``u_lane0`` slow, and extracted the others arrived 0.25 to
       0.45 ns after it.
     - moderate
     - The top's ECO stage balances the four pins again on the flow's
       extraction of the routed top: it shortens or resizes their buffer
       chains, and gives ``u_lane0``'s pin, whose slow edge (0.29 ns)
       delayed the partition's own tree, a buffer of its own. Buffers are
       taken out by moving their loads in odb, since ``remove_buffers``
       with an incremental route open stops on GRT-0703 (I20). Earlier
       attempts: balancing on the platform's wire values (run 26) and clock
       nets on Metal4 and Metal5 (runs 27 and 30).
     - ``make clock-trees`` (run 37: 0.561 ns)
   * - I16
     - Flat timing missed fast-corner hold by 0.032 ns at ``scan_out[19]``,
       because its output budget counts from the block-wide mean arrival of
       ``clk_core``, about 0.23 ns after the top's own registers, which
       sign-off uses.
     - minor
     - The flow repairs the hold of the beam stream and of the top's chain
       outputs against a reference 0.3 ns later than sign-off's.
     - ``make flat-timing`` (run 31)
   * - I17
     - The removal of rebuffer chains after a repair ran no repair after
       it: in run 26 the global-route stage fell from -0.092 to -2.35 ns
       when 30 chained buffers were taken out.
     - serious
     - After the tree and after global routing, a removal of chains is
       followed by a second repair, so that each stage ends on a repair.
     - the tree and global-route logs of run 31
   * - I18
     - The notch belongs to the PHY cluster, but the top's metal fill
       covered the die's bounding box: 1,929,388 fill shapes on Metal1 to
       TopMetal2 lay in the notch of the rebuilt run 25.
     - serious
     - The final step removes every fill shape that reaches into the notch,
       and ``make notch-check`` (in ``make signoff``) fails on any shape of
       the block inside it.
     - ``make notch-check`` (run 31)
   * - I19
     - After global routing, taking out every chain of four or more
       rebuffers put the side loads that the chains had isolated back on
       ``u_combiner``'s critical nets (-2.838 ns), and the repair after it
       stopped at -2.447 ns in run 36, where run 31's had recovered.
     - serious
     - At global route each chain keeps its first buffer, which still
       isolates its load, and the repair runs after it (runs 37 and 39:
       -0.165 ns at the end of the stage). The tree stage still removes whole chains.
     - top-level setup at global route
   * - I20
     - ``remove_buffers`` on the routed top, with an incremental global
       route open, stopped on GRT-0703 ("No segment was found in the
       routing that connects to the pin position"): it asks the router to
       merge the routes of the buffer's two nets, and the routes rebuilt
       from the guides have no segment at the buffer's pin.
     - minor
     - The clock ECO moves the loads to the input net in odb, destroys the
       buffers and their nets, and destroys the wires of every touched net
       before the incremental route ends.
     - the top's ECO stage (runs 37 and 39)
   * - I21
     - No buffer that a repair had left after its need went was taken
       out. A first removal on the routed partition took 265 of 4,471
       repair buffers out, on rules that let the driver's slew grow and
       counted 0.7 x its rise as extra delay. It left weak gates driving up
       to eight loads at 0.76 ns slews, and the flow's extraction after the
       ECO read setup +0.03 ns where run 39 read +0.33 ns; the ECO's own
       timing repair did not see it, because the joined nets had no
       parasitics until extracted again. 17 joined nets broke the antenna
       rules. At the top the same rules took 1,474 of 4,415 out; the
       incremental global route crashed when the emptied nets were
       destroyed inside it, and ran more than 25 minutes on one thread when
       they were destroyed after it.
     - serious
     - The ECO stage (``flow/common/unbuffer.tcl``) takes a repair buffer
       out only when no load of it sees a slower edge than before and setup
       keeps the level's margin (0.15 ns in the partition, 0.5 ns at the
       top) after 1.2 x the rise of the driver's slew, besides the fanout,
       capacitance and hold rules: 2 buffers in the partition and 19 at the
       top pass. The emptied nets are destroyed after the incremental
       route, and the ECO repairs antennas after its detailed route.
     - the ECO stages of run 40
   * - I22
     - Register banks that hold their value in most cycles were clocked in
       every core cycle: the configuration copies (2,096 flops of a
       partition's 7,510, loaded only at a write or a commit), the VE write
       buffer and slot tags, the raw-history slot tags and the SRAM output
       registers, and in the top the pair, sum, gain and output-buffer
       stages, which load only for a beam. Release 1.1 drew 275.9 mW in
       the workload against a budget of 184 mW, almost all of it in the
       clock tree and the flip-flops' clock pins (``runs/power_breakdown.rst``).
     - serious
     - Clock gates on those banks, each a ``clock_gate`` instance whose
       enable is the bank's load condition and whose test enable is
       ``scan_en`` (plan, Power). 18 gates in a partition, 20 in the top.
     - ``power`` and ``goals`` of run 42's partition sign-off (16.5 mW,
       goal met), the bench; the top and scan shift of every chain are not
       yet run on the gated RTL
   * - I23
     - The tree builder, left to choose its buffers, built the partition's
       clock tree of ``sg13g2_buf_16`` only (1,736 of them in run 40), whose
       internal power was 21.2 mW of the partition's 31.9 mW of clock
       power. A leaf drives at most eight clock pins.
     - serious
     - The partition's tree is built of ``sg13g2_buf_8``
       (``CTS_BUF_LIST``). On the gated partition's placed netlist the
       tree's power fell from 42.1 to 25.9 mW with every clock net toggling,
       and the spread of arrivals from 0.80 to 0.70 ns.
     - ``power`` of run 42's partition sign-off; ``make clock-trees`` not
       yet run on it
   * - I24
     - On the gated partition the tree builder gave the first buffer of two
       gated nets of 64 sinks 16 branches, past Liberty's fanout limit of
       8, and hung six lone registers (the SRAM read strobes by their SRAMs,
       a read pointer, a filter index) from trunk nets about a millimetre
       long: 243 ps at the typical corner against 150 ps (run 42).
     - serious
     - After the tree, a driver past the limit gets a twin beside it that
       takes half its loads, and in the partition a register past 150 ps
       at the slow corner gets a clock buffer of its own
       (``flow/common/clock_repair.tcl``).
     - the tree step on run 42's placed partition (fanout 8, 0.143 ns);
       not yet run to sign-off
   * - I25
     - Placement pulled the SRAM output registers, which the clock gates
       put on a gated net of 64 sinks, towards their gate, up to 264 um from
       the SRAM's data pins. Two pins carried 72 and 75 fF against 64 fF at
       the slow corner, and the ECO's ``repair_design`` left them (run 42).
     - serious
     - The ECO puts a buffer at every SRAM output whose load lies more than
       150 um away (53 in run 42's partition).
     - a trial on run 42's routed partition; not yet run to sign-off
   * - I26
     - The top's tree builder crashed (signal 11 while writing the clock
       nets) with a macro cluster size of 1 on the gated RTL (run 42).
     - serious
     - Macro clusters of 2 within 50 um, which keeps every partition pin
       alone because the pins lie millimetres apart.
     - the tree step on run 42's placed top
   * - I27
     - The sink buffering of I24, tried in the top's tree step on the gated
       RTL, buffered over 600 of the top's registers above 150 ps at the
       slow corner on placement estimates (up to 0.77 ns). Whether release
       1.1's top reads the same at that step was not compared; its sign-off
       read 74 ps at the typical corner.
     - not known
     - Sink buffering is limited to the partition. The top's registers are
       back on the free clock (I28).
     - top sign-off ``clocks``
   * - I28
     - The gated top's tree step (run 42's placed top, commit ``d10d661``)
       ends at -1.43 ns of setup. Its worst path, from ``u_gain/round_place``
       to ``u_gain/total[38]`` (-1.38 ns on placement estimates), holds a
       chain of more than 20 ``rebuffer`` cells that the step's repair
       left, and ``product`` and ``total`` now sit on two gated branches of
       the tree. Which of the two costs the time was not separated. Release
       1.1's top read -0.74 and then -0.11 ns at the same step (run 40) and
       met setup after global routing's chain removal and repair.
     - serious
     - Read on the repaired RTL's top at the same step: every failing
       endpoint was behind a gate. The tree builder hangs a gate's clock pin
       on the trunk that it balances to the partition pins, so the gated
       branches reached their registers about 1.1 ns before the free
       registers that feed them (``pair_sum[35]`` at 4.90 ns against
       6.01 ns). With the gain ungated the combiner's pair sums failed by
       1.06 ns instead. The top's registers are back on the free clock, as in
       release 1.1; the partitions keep their gates.
     - top sign-off ``slack``
   * - I29
     - With the held configuration set and the frame buffer the partition
       is 24 um taller, and the top's global route overflowed by 11 at the
       west mouth of the channel between ``u_lane1`` and ``u_lane0``, where
       ``u_lane0``'s core-side nets turn west (run 43). With no capacity kept
       back on Metal3 and Metal5 the global route passed, but the ECO's
       detailed route of 2,109 nets stalled at about 1,190 violations. Its
       setup swaps aimed at 0.5 ns and resized 701 cells. Every new routing
       session on the routed top starts with hundreds of violations at
       ``u_lane1``'s south-west pin field (x 90 to 200 um, y 380 to 450 um;
       128 partition diodes in it, 224 of ``u_lane1``'s pins within 100 um
       of it): a diagnostic session that rerouted 32 nets wrote 438 of its
       1,023 first-pass markers there. At 0.5 ns, 54 rerouted nets had pins
       on both sides of or inside that field.
     - serious
     - The swaps aim at 0.15 ns, the partition's ECO margin, since the ECO
       reads capacitance scaled per corner as sign-off does: 206 cells
       resized, 585 nets rerouted, 10 of them over the field, and the
       route reached no violation (run 44). The field stays the place where a
       routing session on the top converges slowest; a larger ECO can stall
       there again.
     - run 44, top ECO step
   * - I30
     - The partition's core tree does not balance the latencies of its
       gated branches. From the block's clock port at the slow
       corner, each partition's core registers and SRAM clock pins span
       4.19 to 5.41 ns: skew 1.093 ns against 0.6 ns, insertion 5.41 ns
       against 5.1 ns, block-wide skew 1.226 ns against 0.8 ns (run 44,
       ``make clock-trees``). The latest are ``u_ve_store``'s SRAM clock
       pins and queue entries behind their gates, the earliest registers
       of ``u_xtalk_cancel`` behind its own gate. The fast corner meets
       (0.419 ns).
       Sign-off's clock check, which judges port registers, passes.
     - serious
     - The tree builder balances the gated branches by chains of delay
       buffers in front of each gate, but estimates a gated branch's own
       latency short. The partition's trunks are buffered every 300 um
       instead of 100 um (the latest pin 0.5 ns earlier on estimates), and
       ``flow/common/clock_balance.tcl`` runs after the tree step: it
       times every core clock pin at the slow corner, takes the builder's
       delay buffers out of chains that lead only to late pins and puts
       ``sg13g2_buf_2`` delay buffers in front of the highest node whose
       pins are all early, until the pins lie within 0.25 ns. Run 45: 401
       buffers in, 1 out; the routed partition's core pins span 0.512 ns
       at the slow corner on the ECO's extraction (run 43: 1.09 ns).
       ``make clock-trees`` on sign-off's extraction: each partition
       0.511 ns, block-wide 0.668 ns, insertion at most 4.738 ns at the
       slow corner; 0.202 and 0.287 ns at the fast corner. The balancing
       reads placement estimates, and routed the spread grows from 0.30 to
       0.51 ns, so 0.09 ns is left to the partition's limit; the routed
       spread is not balanced again.
     - run 45, ``make clock-trees``
   * - I31
     - The partition's cells and macros cover 55.6% of its core against a
       utilization of 53% (band 51 to 55%) (run 43, ``make
       utilization``). The held configuration set, the frame buffer and
       the clock gates' trees raised the cell area to 1,098,438 um2; the
       die goal of 2,692,000 um2 in the locked limits was set from
       1,038,360 um2 at 53%, and 55% would need about 2,704,000 um2.
     - moderate
     - The specification's die goals were set again from the repaired
       cell area: at most 2,806,000 um2 for the partition and 21,301,000
       um2 for the block. The partition is sized with a growth of 1.275
       over its synthesized area (run 43's routed partition grew by
       1.281): a die of 2,576.16 x 1,088.64 um (2,804,511 um2), and its
       cells and macros cover 52.8% of the core (run 45).
     - run 45, ``make utilization``
   * - I32
     - Measured on the GDS with the metal and gates inside the SRAMs and
       partitions, which the router's antenna check does not see, and with
       a diode counted only from the metal that joins it to the gate, two
       SRAM address nets of the partition (``u_ve_store/g_bank[0]``,
       ``A_ADDR[7]`` and ``A_ADDR[6]``) read 248 and 236 on Metal3 against
       200, and the top's net into ``u_lane3/scan_in[3]`` 239 on Metal2
       (layout of commit ``bddc8dd``). An SRAM's own wire takes up to 41%
       of the limit, and the top's diode beside a partition pin may join
       the net only on a higher metal than the partition's gate. Sign-off's
       antenna check passed.
     - serious
     - Ahead of the partition's global route
       (``flow/lane_partition/pre_route.tcl``) a diode goes beside every
       SRAM input, just outside the macro edge, and beside every gate that
       a partition input drives: 1,128 and 126 diodes (run 46). The added
       diodes fill the partition's south-west pin corner, where the hold
       repair at the global route then stopped on its own incremental
       route; that step now repairs setup only, and hold is repaired by
       the ECO on the extracted partition. The ECO's own incremental route
       may end with overflow for the detailed router to clear, and the
       stage stops on any violation left (run 46: 160 hold buffers, 1,638
       nets routed again, 0 violations). ``make antenna-strict-LEVEL``
       runs the kit's antenna deck in a run-time copy that counts a diode
       only from the metal that joins it, on each level's GDS.
     - run 46, ``make antenna-strict-lane_partition`` (no gate over 200)
       and ``make antenna-strict-atrato_bf`` (no other marker; four gates
       over 200 stand within 220: the inputs of the partition ECO's hold
       buffers on ``u_lane1/seq_common[4]``, 205 on Metal4, and
       ``u_lane2/seq_common[1]``, 202; each buffer now takes the partition
       input and lies 60 to 80 um from the input's diode, which went beside
       the gate that the input drove before the ECO)
   * - I33
     - The kit's TopMetal2 fill and spacing rules, which sign-off's DRC
       leaves out (extra and recommended rules), failed on the top's GDS
       (commit ``bddc8dd``): TM2Fil.a, TM2Fil.a1 and TM2Fil.b where the
       partition's own TopMetal2 fill lay under the top's, TM2Fil.c where
       the partition's fill came within 3 um of the top's straps, and
       TM2.bR at (1,390.18, 1,543.39) um, where in the 40 um channel between
       ``u_lane1`` and ``u_lane0`` the grid builder had added a ``VSS``
       strap 4.78 um from the channel's ``VDD`` strap over 2,648 um,
       because only the ``VDD`` strap lay in the channel. That added strap
       reached no block edge, so the chip could not feed it.
     - moderate
     - The partition routes no TopMetal2 and its final step removes its
       TopMetal2 fill (``flow/lane_partition/pre_final_report.tcl``); the
       top fills TopMetal2 over the partitions around its straps. The
       top's TopMetal2 straps start at an offset of 19.8 um instead of
       15.0, which puts a ``VSS`` and a ``VDD`` strap in the channel about
       2 um from each partition (y 1,520.58 to 1,526.58 and 1,550.58 to
       1,556.58 um), so no strap is added and every strap is fed at the
       west edge. ``make layout-drc-LEVEL`` runs the kit's main deck with
       its recommended rules and its maximal deck on the top metals of the
       whole die, and at the top also on windows of all layers around the
       places above.
     - run 46, ``make layout-drc-lane_partition`` and ``make
       layout-drc-atrato_bf`` (no marker of either deck on the top metals
       of each die, nor in the top's eleven windows)
   * - D1
     - A ``COMMIT`` before any due index had reached the top took mc from
       the sequencer's next output, which is 0 after ``rst_core_n``. With
       frames from index 40,000 the commit never completed (``STATUS``
       0x3FF, later tap writes dropped until the index wrapped, 0.5 s), and
       a partition that had just accepted a frame waited 8,192 outputs
       while the others loaded at their next run.
     - serious
     - A commit before any due index has no index and every partition loads
       at its first filter run (``cfg_commit_any``); it completes when every
       locked partition has a newest index. The filter starts 8 cycles after
       the due index is reported, so no partition begins an output that the
       top's due index did not include before the commit reaches it.
     - ``commit_early``, ``commit_reset``
   * - D2
     - A frame whose index byte was hit by a bit error, or that held a K27.7
       in its payload, emptied and overwrote the raw-history slot of the
       index it carried, so a good sample of another frame read 0 in up to
       16 outputs.
     - serious
     - ``frame_unpack`` keeps a frame's samples in a frame buffer and writes
       them to the raw history only after the check byte has matched.
     - ``lost_index``, ``start_in_frame``
   * - D3
     - The start decision used a due index several cycles old, so with the
       time-out expiring just before partition 0 accepted a trigger frame,
       m0 was an output whose filter had begun without s, and samples before
       s were kept in it.
     - serious
     - The filter starts 8 cycles after the due index is reported, more
       than the 6 registers from the due index to the filter's start
       index (same change as D1).
     - ``start_timeout``
   * - D4
     - A partition kept one pending load and copied the shadows when it
       loaded. A lane unlocked when a commit completed later loaded shadows
       written since; a second commit replaced a pending one, so lanes
       loaded the first set at different outputs or not at all.
     - serious
     - A held set copied at the commit; ``COMMIT`` while a commit is
       pending is dropped (``CFG_DROPPED``); at completion a partition still
       holding the set loads it at its next run, and a new commit over an
       unloaded set loads that set at once.
     - ``commit_unlocked``, ``commit_relock``, ``commit_skew``
   * - D5
     - A lane or core reset set ``CODE_ERR`` after an odd number of code
       errors, because either reset cleared one side of the code-error
       toggle.
     - moderate
     - A toggle change counts only once ``fifo_peer_reset`` has been low for
       three cycles. A code error that reaches the core within two cycles
       of a lane reset is dropped with it.
     - ``code_error_reset``
