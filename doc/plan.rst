Design plan
===========

Atrato-BF is the coarray receive beamformer of the harbor sonar ASIC, built in
IHP SG13G2. Four lane partitions, one for each cable of 16 receive elements,
turn 8b/10b code groups into partial beams. The top adds the four partials,
applies a time-varying gain and streams beams. Everything after the elastic
buffers runs on ``clk_core`` at 134.4 MHz (7.44 ns), which is 8,400 times the
16 kS/s output rate. The ports, registers and arithmetic are specified in
:doc:`interface`. This document derives the sizes and describes the units,
memories, clocks, floorplan and test structure.

Data flow and budget
--------------------

Each lane carries one frame per input sample instant (64 kS/s), 68 code groups
of a nominal 100. One frame is 2,100 core cycles and one output sample is four
frames, or 8,400 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles per output sample
   * - matched filter, 16 elements x 64 taps at 4 samples a cycle
     - 256 plus pipeline
   * - cross-talk correction, overlapped with the filter
     - about 40 after the filter ends
   * - beam formation at 1 or 2 channels, 64 beams x (64 + 4)
     - 4,352
   * - beam formation at 3 channels, 64 beams x (96 + 4)
     - 6,400
   * - lane skew, 16 code groups
     - 336
   * - available at a sample rate 0.5% above nominal
     - 8,358

The frame rate follows the common sample time base of the wet end, not the
lane clock, so 8,400 cycles are available in every output sample. Formation
and the matched filter overlap: the filter of output m+1 runs while the beams
of output m are formed.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``lane_rx``
     - ``clk_rx``
     - input register, 8b/10b decoder with running disparity, lock state,
       drops idles, passes frame bytes with a K flag and an error marker
   * - ``elastic_buffer``
     - both
     - 16 entries of byte and K flag, 5-bit Gray pointers behind two-flop
       synchronizers, peer reset handling, overflow event
   * - ``frame_unpack``
     - ``clk_core``
     - parses frames, checks index and check byte, writes samples into the
       raw history, opens and accepts raw history tags
   * - ``raw_history``
     - ``clk_core``
     - two 256x64 SRAMs (elements 0-7 and 8-15), 64 tags, read priority for
       the filter
   * - ``matched_filter``
     - ``clk_core``
     - 4 samples a cycle, 4 codes, complex, 22-bit results per element
   * - ``xtalk_cancel``
     - ``clk_core``
     - chained correction, shift, round and saturate, VE words out
   * - ``ve_store``
     - ``clk_core``
     - two 256x64 SRAMs (VEs 0-31 and 32-63), 16 tags, write buffer, reads
       routed by bank
   * - ``beam_walk``
     - ``clk_core``
     - beam and VE schedule of all channels, hold and abort at beam boundaries
   * - ``beam_channel``
     - ``clk_core``
     - delay and phase of each VE, rotate and accumulate, partial per beam
   * - ``partition_config``
     - ``clk_core``
     - shadow and active configuration, commits

Memories
--------

Each partition holds four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros behind
the ``sram_256x64`` wrapper, which ties ``A_DLY`` to 1, holds the BIST inputs
inactive and registers ``A_DOUT`` at the macro. A read issued in cycle t gives
data in a register at the end of cycle t+1, usable in cycle t+2. The macro's
clock-to-output at the slow corner is 5.15 ns, so the capture register sits at
the macro pins.

Raw history. Bank ``e >> 3`` holds element e. Word address
``(e & 7) * 32 + (i & 63) >> 1`` holds samples ``i`` and ``i ^ 1`` of element
e, the even index in bits 31:0 and the odd one in bits 63:32, each as
``{I[15:0], Q[15:0]}``. 8 elements x 32 words fill 256 words. A write uses the
bit mask for its half. Each of the 64 slots ``i & 63`` has a tag: a valid bit
and index bits 15:6, held in flops. ``frame_unpack`` collects a frame's 16
samples in a frame buffer of 16 words, each behind its own clock gate, and
writes nothing before the check byte has matched. Four cycles after the check
byte it clears the tag of the frame's slot, writes the buffer in 8 cycles
(elements e and e+8 into the two banks at once) and then sets the tag. A lost
frame therefore writes nothing, and its own samples read as zero because its
slot still holds the tag of index i-64. The byte stream is held from the check
byte to the end of the write-out.

VE store. VE v lives in bank ``v >> 5`` at address ``slot * 16 + (v & 31) >> 1``
with slot = output index mod 16, even v in bits 31:0. Each slot's tag holds a
valid bit and the full 14-bit output index. The first word of an output clears
its slot's tag and the 32nd word sets it.

Internal interfaces
-------------------

These are the boundaries between the partition's units. All are on
``clk_core`` unless stated, active high, and one cycle per transfer.

``lane_rx`` to ``elastic_buffer`` (``clk_rx``): ``byte_valid``, ``byte_k``,
``byte_data[7:0]``. K27.7 is passed as start of frame; K28.5 is dropped while
locked; an invalid code group or a disparity error while locked is passed as
``byte_k = 1, byte_data = 0x00``. ``lane_rx`` also gives ``locked`` (level)
and ``code_error_toggle``, which flips at each code error while locked. Both
cross to ``clk_core`` through ``sync_2ff``. A reset on either side can move
the toggle as seen in ``clk_core``, so a change counts as a code error only
once ``fifo_peer_reset`` has stayed low for three cycles.

``elastic_buffer`` to ``frame_unpack``: ``fifo_valid``, ``fifo_data[8:0]``
(bit 8 is K), ``fifo_pop``, ``fifo_peer_reset`` (the lane side is in reset as
seen in ``clk_core``), and ``overflow_event``. Each side's own reset clears its
pointer asynchronously. The other side's raw reset passes through a two-flop
synchronizer and then clears the local pointer synchronously, blocks
transfers and, on the core side, tells ``frame_unpack`` to abandon its frame.
The buffer leaves reset only when both sides are out of reset.

``frame_unpack`` to ``raw_history``: ``hw_valid``, ``hw_pair[2:0]`` (elements
e and e+8), ``hw_index[15:0]``, ``hw_data[63:0]`` (element e+8 in 63:32),
``hw_ready``; ``tag_open`` and ``tag_accept`` for the slot of ``hw_index``. A
write waits while ``hw_ready`` is low. Events to ``lane_partition``:
``frame_accepted`` with ``frame_index[15:0]`` (at the same time as
``tag_accept``, the cycle after the last write), ``check_error``,
``underflow``.

``matched_filter`` to ``raw_history``: ``hr_valid``, ``hr_addr[7:0]`` (the
same word in both banks), ``hr_index[15:0]`` (the even sample index of the
word), data ``hr_data[127:0]`` (bank 1 in 127:64) two cycles later, and
``hr_tag_ok[3:0]``, two cycles later, for samples even/odd of bank 0 and
even/odd of bank 1. A read has priority over a write in the same cycle.

``matched_filter`` to ``xtalk_cancel``: ``mf_valid``, ``mf_element[3:0]``,
``mf_index[13:0]``, ``mf_data[175:0]`` (code k's I in bits ``44k+43:44k+22``
and Q in ``44k+21:44k``). Elements come in the order 0, 8, 1, 9, ... 7, 15,
at most one every 16 cycles.

``xtalk_cancel`` to ``ve_store``: ``vw_valid``, ``vw_index[13:0]``,
``vw_word[4:0]`` (``v >> 1``), ``vw_data[63:0]``, ``vw_first``, ``vw_last``;
``sat_event``. There is no back-pressure. The store queues the words of each
bank and writes a bank in any cycle in which no channel reads it. While a beam
is formed at two or three channels, both banks are read in every cycle but the
four idle cycles of the beam, so a bank drains 4 words per beam while the
filter delivers up to 2 words every 16 cycles. The queue is therefore 4, 8 or
12 words per bank at 1, 2 or 3 channels. At 8 words in all, a scratch run at
two channels overflowed 8 times. ``ve_complete`` pulses when an output's tag
becomes valid, which is the partition's newest index.

``beam_walk`` to the channels: ``walk_active``, ``walk_index[13:0]``,
``walk_beam[5:0]``, and for each channel c ``ve_valid[c]``,
``ve_number[c][5:0]``, ``ve_first[c]``, ``ve_last[c]``. ``commit`` is a pulse
in the cycle an output starts. The schedule of one beam, in phases of 32
cycles:

.. list-table::
   :header-rows: 1

   * - channels
     - phase A
     - phase B
     - phase C
     - idle
   * - 1
     - ch 0: VEs 0-31 (bank 0)
     - ch 0: VEs 32-63 (bank 1)
     -
     - 4
   * - 2
     - ch 0: 0-31, ch 1: 32-63
     - ch 0: 32-63, ch 1: 0-31
     -
     - 4
   * - 3
     - ch 0: 0-31, ch 1: 32-63
     - ch 0: 32-63, ch 2: 0-31
     - ch 1: 0-31, ch 2: 32-63
     - 4

A channel whose walk ends early holds its last accumulate, so every channel
gives its partial in the same cycle.

``beam_channel`` to ``ve_store``: ``vr_valid[c]``, ``vr_bank[c]``,
``vr_addr[c][7:0]``, ``vr_half[c]``, data ``vr_data[c][31:0]`` two cycles
later; tag lookup ``vt_slot[c][3:0]`` gives ``vt_valid[c]`` and
``vt_index[c][13:0]`` in the same cycle. The schedule never puts two channels
on one bank in one cycle.

Partition control. ``lane_partition`` registers every ``seq_`` and ``cfg_``
input once and drives every ``part_`` and ``stat_`` output from a register.
It keeps the next output and due index of `Late frames`, starts the matched
filter, and holds the filter while ``beam_walk`` forms an output at or before
m-2.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``reg_port``
     - both
     - four-phase handshake on ``clk_reg``, request and acknowledge through
       two-flop synchronizers, address and data held by the handshake
   * - ``control_regs``
     - ``clk_core``
     - register map, sticky flags, configuration broadcast, commit index
   * - ``beam_sequencer``
     - ``clk_core``
     - start-up decision, output starts, participation, hold, overrun
   * - ``combiner``
     - ``clk_core``
     - masked sum of four partials per channel
   * - ``gain``
     - ``clk_core``
     - gain ramp, two-stage multiply, round and saturate
   * - ``beam_output``
     - ``clk_core``
     - 16-word buffer, valid/ready, room for the hold decision

The ``seq_`` and ``cfg_`` outputs leave the top from registers and are
registered again inside every partition, so near and far partitions see them
in the same cycle.

Combiner latency, from the cycle that writes a channel's final accumulate to
the cycle that writes the beam into the output buffer, is 7 cycles: partition
holding register (1), top input register (2), pair sums (3), four-way sum (4),
gain multiply (5, 6), round and saturate into the buffer (7). The gain of
output m travels with its beams through the same pipeline.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - bound
   * - elastic buffer write pointer, ``clk_rx`` to ``clk_core``
     - Gray, two-flop synchronizer
     - 5.0 ns, bit spread within 2.5 ns
   * - elastic buffer read pointer, ``clk_core`` to ``clk_rx``
     - Gray, two-flop synchronizer
     - 5.0 ns, bit spread within 2.5 ns
   * - elastic buffer entries
     - qualified by the synchronized write pointer
     - 5.0 ns
   * - lane lock and code error toggle, ``clk_rx`` to ``clk_core``
     - two-flop synchronizer on levels
     - 5.0 ns
   * - peer resets of the elastic buffer
     - two-flop synchronizer on the raw reset level
     - 5.0 ns
   * - lane side pointer cleared (``wr_active``), ``clk_rx`` to ``clk_core``
     - two-flop synchronizer on a level
     - 5.0 ns
   * - register request, ``clk_reg`` to ``clk_core``, acknowledge back
     - two-flop synchronizers, four-phase
     - one destination period
   * - register address, data and read data
     - qualified by the synchronized request or acknowledge
     - one destination period
   * - resets
     - ``reset_sync`` per domain and partition
     -

Synchronizers sit behind ``sync_2ff``, reset synchronizers behind
``reset_sync`` and clock gates behind ``clock_gate``
(``sg13g2_slgcp_1``, test enable from ``scan_en``). Clock gates cover the
matched filter, the cross-talk correction and the beam channels, and the
large register banks that hold their value in most cycles (see Power below).

Floorplan
---------

The block is an L around the PHY notch in the north-east. The vertical arm
holds ``u_lane1`` above the corner region and ``u_lane0`` at its end. The
horizontal arm holds ``u_lane2`` beside the corner region and ``u_lane3`` at
its end. All four partitions are placed R0, so one abstract serves all four.

Partition. The two raw-history SRAMs lie side by side along the north edge,
flush west, with their pins facing south. The two VE SRAMs lie along the
south edge, flush east (mirrored, pins facing north). The lane logic and the
elastic buffer are fenced into a 300 x 250 um region at the north-east
corner, below the lane pins, so that both Gray pointer buses stay short.
The core-side pins wrap the south-west corner, beside the partition's
holding registers: the 111 outputs (``part_``, ``stat_`` and the core scan
outputs) on the west edge at its south end, the 112 inputs on the south edge
at its west end. The core is sized from the synthesized cell
area without ABC's buffers together with the growth of the scan flops over
plain flops (857,718 um2 at one channel), 27.5% for repair, the clock tree
and its balancing, and the four SRAMs (4 x 93,181 um2) at 53% utilization:

``(1.275 x 857,718 + 4 x 93,181) / 0.53 = 2.77 mm2``

The growth is read from the routed partition of run 43, whose 1,098,438 um2
of cells are 28.1% above its synthesized area; 1.275 keeps the die within
the specification's goal after the core is rounded to whole rows. At the
plan's height-to-width ratio of 0.42 this gives a core of 2,566.56 x
1,081.08 um. The plan's first estimate of 1.37 mm2 assumed 350,000 um2 of
cells, about 2.6 times too few (see the run record on size).

Top. The partitions are separated by 40 um channels, in which no bus runs
lengthwise. The west and south edges keep 120 um channels for the arm-end
buses and their repeaters, and the other edges a 20 um margin. A vertical
40 um channel holds 166 tracks on each of Metal2 and Metal4, about 100 of them
usable, against the 223 core-side pins of a partition at one channel (part_
and stat_ outputs, seq_ and cfg_ inputs, core scan chains), so those buses run
in the edge channels. A 40 um channel carries them only across the last 60 um
to the west-edge outputs of ``u_lane2`` and ``u_lane3`` and along the
south-edge inputs of ``u_lane0``. The west channel is the narrowest point:
below ``u_lane1`` it carries all 223 buses of ``u_lane0`` and the 111 outputs
of ``u_lane1`` downwards, about 340 nets. At 100 um it held about 364
vertical tracks after the router's layer adjustments and overflowed there
(case I9 of the review). At 120 um it holds about 437.

The corner region under ``u_lane1`` is as wide as the arm and as tall as the
top's logic needs at 40% utilization with 20% growth: 2,576.16 x 309.96 um
for 319,013 um2. Its height, and not its cell area, is what binds. Every net
between the region's west and east halves crosses its middle on Metal3 or
Metal5, and at 50% utilization (261 um, with the south channel below it)
about 1,490 nets met about 1,570 horizontal tracks there, so global routing
overflowed (case I8). The top's own logic is kept in it. The bounding box is
then 7,948.48 x 2,667.24 um (21,200,530 um2) and the notch 5,232.32 x
1,438.60 um, 35.5% of the box (case R11 of the review: two identical,
unrotated partitions per arm leave at least a third of the box to the
notch).

The outline is held to the specification's die-area goals. A partition's die
is 2,576.16 x 1,088.64 um (2,804,511 um2) against at most 2,806,000 um2, the
outline that 53% utilization gives for the routed partition's 1,098,438 um2
of cells and its four SRAMs. The block's bounding box of 21,200,530 um2
stays under the 21,301,000 um2 that four such partitions, the channels, the
margins and a 321 um corner region give.

Lanes 0 and 1 enter on the west edge of the notch from north to south, and
lanes 2 and 3 on its south edge from west to east. The beam stream,
``ping_start``, the register port, ``clk_reg``, the resets and the scan ports
are on the long south edge along the middle of the corner region, four tracks
apart. ``clk_core`` enters on the same edge at the corner region's east end,
below the point halfway along the arms where the clock tree branches to the
partitions.

Power. Each partition has Metal1 rails, Metal5 stripes over the logic band and
across both SRAM strips, where they meet the SRAMs' Metal4 supply pins, and
TopMetal1 straps, which are its supply pins. The top adds TopMetal2 straps
across the whole L, joined to the partitions' TopMetal1 by a macro grid. The
static IR-drop limit of 3% per rail is shared as 1.0% inside a partition and
2.0% in the top.

Clock trees
-----------

The targets are an insertion of at most 5.1 ns for ``clk_core`` and 4.6 ns for
each lane clock, measured from the port to every register and SRAM clock pin,
and a skew of at most 0.6 ns within a partition or the top, 0.8 ns across the
block for ``clk_core``, and 0.5 ns for a lane clock. Leaf clusters hold at most
8 sinks, the Liberty fanout limit, and clock pins are held to 150 ps of slew.
Each partition's tree is built first. Its timing views carry the insertion from
the partition's clock pin to its registers, and the top's tree builder counts
that insertion at the four partition pins, so that the top's own registers are
delayed to match the registers inside the partitions. The builder does not
balance the four partition pins against each other, so once the tree is built
the earlier pins get clock buffers beside them until each is within 60 ps of
the latest (``u_lane0``'s, at the end of the west channel) on the flow's
estimated wires. Extracted, the other pins still arrive 0.25 to 0.45 ns after
``u_lane0``'s, and the block-wide skew is 0.889 ns (run 25). Every step after the
tree reads the constraints again, so that the port budgets count from the
tree's mean arrival.

A partition's core clock drives 38 clock gates beside its free registers.
The tree builder balances the gated branches by chains of delay buffers in
front of each gate, but it estimates a gated branch's own latency short: at
its step the core pins of run 43's partition spread over 0.86 ns from the
partition's pin on placement estimates, 1.09 ns routed. The partition's
trunks are buffered every 300 um, which brought the latest pin 0.5 ns
earlier than a buffer every 100 um, and after the tree step
``flow/common/clock_balance.tcl`` times every core clock pin at the slow
corner and mends the tree in passes: a chain of the builder's delay buffers
that leads only to pins later than the window loses buffers, and the
highest node whose pins all lie below the window gets ``sg13g2_buf_2``
delay buffers in front of it, until every pin lies in a window of 0.25 ns.

Test
----

Every flop is a mux-D scan flop, and no chain ends on a synchronizer's first
stage. A partition has one lane chain and three core chains; the top has one
``clk_reg`` chain and three core chains. In ``shift`` every clock runs at
25 MHz from its own port, ``scan_mode`` holds the reset synchronizers
transparent, the raw resets are held inactive, and ``scan_en`` is timed.
Chains are stitched by placement in serpentine bands, and a synchronizer's
first stage travels with its second stage. Before the clock tree every scan
port that meets a flop gets a buffer, and ``scan_enable`` is distributed by a
tree of fanout 8 built by bisection of its loads. The PHY cluster drives each ``clk_rxN``
from the tester's scan clock in test (see :doc:`integration`).

Power
-----

The block's budget is 184 mW in the workload at the typical corner, from
sign-off's power check: 40 mW for each partition and 24 mW for the top's own
cells. Release 1.1 drew 275.9 mW (4 x 61.6 mW in the partitions and 29.4 mW
in the top), and the clock tree and the flip-flops' clock pins took most of
it (``runs/power_breakdown.rst``).

Clock gates. A bank that loads in few cycles is clocked through its own
``clock_gate`` instance in the RTL, whose enable is exactly the bank's load
condition, so that its data-path multiplexers go away. Explicit instances
were chosen over synthesis's gating of enable flip-flops because the gates
then keep their names through the flow, the test enable is wired in the RTL
like the existing gates, and a gate is added only where the workload shows a
gain.

.. list-table::
   :header-rows: 1

   * - unit
     - bank
     - flops
     - gate enable
   * - ``partition_config``
     - shadow copy
     - 955
     - ``cfg_write``
   * - ``partition_config``
     - beam geometry copy
     - 600
     - ``commit_beams``
   * - ``partition_config``
     - taps, coefficients, shift
     - 355
     - ``commit_load``
   * - ``frame_unpack``
     - frame buffer, one gate per element (16)
     - 16 x 32
     - a payload byte of that element
   * - ``raw_history``
     - slot blocks
     - 640
     - ``tag_accept``
   * - ``raw_history``
     - slot valid flags
     - 64
     - ``tag_open`` or ``tag_accept``
   * - ``ve_store``
     - write buffer, one gate per entry (8)
     - 8 x 72
     - enqueue into that entry
   * - ``ve_store``
     - slot indices and the completed index
     - 238
     - ``pending_done``
   * - ``sram_256x64`` (4 per partition)
     - output register
     - 64
     - a read in the previous cycle

The least bank worth a gate follows from the typical Liberty energies: the
gate's clock pin takes 14.55 fJ and 4.98 fF a cycle and a scan flop's clock
pin 21.12 fJ and 2.94 fF, so a gate pays for itself in front of two flops
that load in a tenth of the cycles, or three that load in half of them
(``runs/power_breakdown.rst``). Each gate is also one more branch for the
tree builder to balance, so only banks of 58 flops or more got one; 173
banks with 4,594 flops of a partition load in under 1% of the cycles, and
the partition's new gates cover 4,284 flops.

The top's registers stay on the free clock. The tree builder hangs a gate's
clock pin on the trunk that it balances to the partitions' pins, about
1.1 ns ahead of the branch that it delays for the top's own registers, so
with gates on the combiner, the gain and the output buffer the top's tree
step ended 1.06 to 1.47 ns short, every failing endpoint behind a gate
(review case I28). Release 1.1's top, without gates, met setup.

The enable of a gate is timed against the gate's own clock pin, which is the earliest
point of its branch, so an enable has about one clock-tree depth less than a
register's data. Every enable comes from a register through at most a
compare and an AND.

Removing the enable multiplexers took the partition's synthesized netlist
from 49,097 to 45,874 cells and from 1,133,379 to 1,101,576 um2; the
``sg13g2_mux2_1`` count fell from 1,132 to 548, against 18 added gates of
30.8 um2.

Clock buffers. Left to choose, the tree builder built the partition's tree of
``sg13g2_buf_16`` only, whose internal power was two thirds of the clock
power. A leaf drives at most 8 clock pins, which ``sg13g2_buf_8`` does within
the slew limit, so the partition's tree is built of ``sg13g2_buf_8``. The
top keeps the builder's choice, because its trunks to the partitions set the
block's insertion.

The top's clock power in release 1.1 was 17.2 mW. Traced from the
``clk_core`` port to the four partition pins, the trunks are 32 buffers
that took 1.05 mW; the other 16 mW went to the tree of the top's own 2,208
registers, whose branches are delayed to the partitions' insertion, and
which stay on the free tree as said above. The trunks are left as they are,
because they set the block-wide skew and insertion and hold only 6% of the
top's clock power.

RTL freeze
----------

The RTL was frozen for the first pass through layout and sign-off at commit
``2b51195``. The freeze was lifted for the clock gates above, with the power
breakdown of release 1.1 as the reason (``runs/power_breakdown.rst``), and
the RTL is frozen again at the release commit of release 1.2. A later change
needs its reason from a report, a review case or a failing test, and is
recorded with it.
