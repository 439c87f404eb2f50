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
alone hold about 1,900 flops. The remaining excess is listed as open in the README.
