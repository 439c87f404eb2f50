Placement of both levels
========================

lane_partition
--------------

The partition was synthesized at one channel, floorplanned at 53% target
utilization and placed with timing-driven global placement
(``make place-lane_partition``, 8 threads). The core is 2,480.64 x
1,043.28 um. The first placement missed by 0.45 ns on the raw core reset,
which the flow's constraints left to the 5 ns crossing bound through the scan
bypass of the reset synchronizer, and once that was understood by a single
matched-filter endpoint.

::

   tns max -0.013
   wns max -0.013
   worst slack max -0.013
   worst slack min -0.413

The hold figure is the SRAM's 0.96 ns hold requirement on ``A_DIN`` with ideal
clocks, which the clock tree and hold repair must cover. The floorplan check
passes: utilization 49.8% at placement, the SRAMs at their edges with their
orientation and keep-outs, 14 lane pins at the north-east, 223 core pins at
the south-west, one lane chain of 203 flops and three core chains of 2,436,
2,436 and 2,435 flops. ``signoff --early`` passes lock, sdc, constrained and
exceptions on the placed database.

atrato_bf
---------

The top holds the four partitions as hard macros from abstracts written from
the placed partition, one corner per session. These views are estimates until
the partition is routed. The first placement missed by 5.53 ns (TNS
-191.6 ns), with 113 failing endpoints, 76 in ``u_combiner`` and 37 in
``u_gain``:

::

   Startpoint: u_beam_sequencer/output_mask[3]$_DFFE_PN0P_
   Endpoint: u_combiner/pair_sum[96]$_DFF_P_
     3.218 v u_combiner/place13165/X (sg13g2_buf_4)
    12.388   data arrival time
    -5.528   slack (VIOLATED)

Three causes were found in the paths: the output mask drove 96 adder inputs
through a buffer tree before the pair sums, ``ping_start`` (3.0 ns input
delay) ran straight into the gain ramp's adder, and each 26 x 8 product of the
gain missed by up to 0.9 ns. The RTL was changed so that the mask zeroes
partials at the top's input register, ``ping_start`` and the output start are
registered together, and the 26 x 16 gain product has two cycles under a
multicycle path (the combiner holds each sum until the next beam, which an
assertion in the gain unit checks). The combiner latency stays at 7 cycles and
every bench run passes.

The second placement then missed by 10.9 ns. With the mask folded into them,
the placer drew the combiner's input registers out along the arms towards the
far partitions, and the pair sums behind them crossed several millimetres:

::

   Startpoint: u_combiner/input_data[153]$_SDFF_PN0_
   Endpoint: u_combiner/pair_sum[72]$_DFF_P_
     5.505 v u_combiner/_1668_/Y (sg13g2_nand2_1)
   -10.911   slack (VIOLATED)

The top's own cells were then fenced into the corner region (2,490 x 261 um,
about 40% full) by an exclusive region with a group, so that each arm route
takes the whole cycle from a partition's holding register to the top's input
register, as the plan's latency budget assumes. Global placement diverged with
that group (``[ERROR GPL-0305] RePlAce diverged during gradient descent``),
and with timing-driven placement the stage stopped earlier on a logger error
(``argument not found``). Soft blockages over everything above and east of the
corner region do the same job for global placement and leave the channels
open to repair buffers.

::

   tns max -54.894
   wns max -3.877
   worst slack max -3.877

What remains is of two kinds. The gain product, now two 26 x 8 halves and a
sum under the two-cycle bound, arrives at 17.3 ns against 13.96 ns
(``u_gain/total[35]``, slack -3.36 ns). Yosys maps each multiply as rows of
ripple-carry adds, and this run used no Booth or parallel-prefix mapping. The
scan inputs and the raw core reset that run to ``u_lane3`` across 5 mm were
left unbuffered by repair (``u_lane3/scan_in[2]``, 10.9 ns slew, slack
-3.88 ns). Written as a single 26 x 16 multiply, the gain product also took
7 minutes of ABC, against 42 s for the whole top as two halves.

.. list-table::
   :header-rows: 1

   * - placement of atrato_bf
     - WNS (ns)
     - TNS (ns)
   * - first, as written
     - -5.528
     - -191.6
   * - mask at the input register, ping registered, two-cycle product
     - -10.911
     - not recorded
   * - soft blockages outside the corner region
     - -3.877
     - -54.89

The flow's operator mapping (``SWAP_ARITH_OPERATORS = 1``, parallel-prefix
adders and Booth multipliers) was tried on the top and stopped at the first
floorplan step: ``SYNTH_WRAPPED_OPERATORS or SWAP_ARITH_OPERATORS require
OPENROAD_HIERARCHICAL to be set``. It was taken out again. The next steps are
a hand-written carry-save gain multiplier, or that mapping with a hierarchical
database, and repeaters on the long port wires to the far partition.

Not run: clock trees, global and detailed routing, the fast corner at
placement, IR drop.
