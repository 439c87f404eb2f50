Interface
=========

Atrato-BF turns four 8b/10b lanes of wet-end samples into 16-bit I/Q beams.
This document states what is seen at the ports of ``atrato_bf`` and of
``lane_partition``, the register map, and the arithmetic that produces every
beam. A testbench and a reference model can be written from it alone.
Numbers are decimal unless written with ``0x``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - use
   * - ``clk_core``
     - 134.4 MHz (7.44 ns)
     - everything after the elastic buffers
   * - ``clk_rx0`` to ``clk_rx3``
     - 6.4 MHz +/-0.5% (156.25 ns nominal)
     - lane N's code groups, recovered by the PHY
   * - ``clk_reg``
     - 50 MHz (20 ns)
     - register port

All five clocks are mutually asynchronous. In the ``shift`` mode every clock
runs at 25 MHz from its own port.

Every reset is active low, asserted asynchronously and released synchronously
inside the block. A reset must be held low for at least its minimum length,
measured at the port.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 500 ns
     - all ``clk_core`` logic of the top and the four partitions, including
       every register of the register map
   * - ``rst_rxN_n``
     - 500 ns
     - lane N's ``clk_rx`` logic (decoder, lock state, elastic buffer write side)
   * - ``rst_reg_n``
     - 100 ns
     - the ``clk_reg`` side of the register port

The two 500 ns minimums span at least three edges of the slowest lane clock
(period at most 157.03 ns), so the two-flop synchronizer that carries each reset
into the other side of an elastic buffer always captures it. Because that
synchronizer can resolve one lane period late, the core side of a buffer
resumes after its own reset only once the lane side reports that it has cleared
its pointer (up to about 630 ns after the core reset began). The 100 ns minimum
covers three ``clk_reg`` periods plus the ``clk_core`` synchronizers of the
register request.

Lane N's logic leaves reset two rising edges of ``clk_rxN`` after
``rst_rxN_n`` rises, through its reset synchronizer. Lock then needs three
K28.5 code groups registered after that, so a start of frame that follows the
release too closely is lost.

What each reset does alone:

* ``rst_core_n`` alone. The beam stream stops at once (``beam_valid`` falls)
  and every register returns to its reset value. The lanes keep their lock.
  Each elastic buffer discards lane bytes while the core is in reset and for
  up to two lane clock periods after it, so a frame that starts in those two
  periods may be taken or discarded. After the release every partition waits
  for the next start of frame, the first indices are collected again and a new
  common start index is chosen. A register request that meets a core reset is
  described under `Register port`_.
* ``rst_rxN_n`` alone. Lane N loses lock and its frame in progress is dropped.
  A frame whose check byte was registered at the pins less than two lane clock
  periods before ``rst_rxN_n`` fell is dropped too, one registered 3.5 periods
  or more before is kept, and either may happen between.
  Partition N keeps its raw history and virtual elements. The other lanes and
  the beam stream go on, partition N contributing zero until it is locked and
  current again (see `Late and unlocked lanes`_). The common start index is kept.
* ``rst_reg_n`` alone. A register request in progress is abandoned. A write
  that the core had already performed stays performed. The configuration is
  not touched, since it lives in the ``clk_core`` domain.

No port accepts a transfer while the logic behind it is in reset. A register
request that arrives during a reset of ``clk_reg`` or ``clk_core`` is held by
the four-phase handshake and completes after the reset ends.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1
     -
     - register clock and reset
   * - ``clk_rxN``, ``rst_rxN_n``
     - in
     - 1
     -
     - lane N clock and reset, N = 0 to 3
   * - ``rxN_code``
     - in
     - 10
     - ``clk_rxN``
     - lane N code group, changes 2.0 to 70.0 ns after the rising edge of
       ``clk_rxN`` at the pin
   * - ``beam_valid``
     - out
     - 1
     - ``clk_core``
     - beam word valid
   * - ``beam_ready``
     - in
     - 1
     - ``clk_core``
     - the consumer accepts a word when ``beam_valid`` and ``beam_ready`` are
       both high at a rising edge
   * - ``beam_data``
     - out
     - 32
     - ``clk_core``
     - I in bits 31:16, Q in bits 15:0, each two's complement
   * - ``beam_id``
     - out
     - 8
     - ``clk_core``
     - channel in bits 7:6, beam in bits 5:0
   * - ``beam_sample``
     - out
     - 8
     - ``clk_core``
     - bits 7:0 of the output sample index
   * - ``beam_last``
     - out
     - 1
     - ``clk_core``
     - last word of the output sample (channel ``BEAM_CHANNELS``-1, beam 63)
   * - ``ping_start``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse from the transmit sequencer, restarts the gain ramp
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - register request and direction (1 = write)
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - scan chains (see `Scan`_)

``beam_data``, ``beam_id``, ``beam_sample`` and ``beam_last`` are held while
``beam_valid`` is high and ``beam_ready`` is low. ``beam_valid`` never falls
without a transfer, except by ``rst_core_n``.

Lane format
-----------

Each lane carries one frame per input sample instant (64 kS/s). A code group is
10 bits, ``rxN_code[0]`` being bit a and ``rxN_code[9]`` bit j of the
8b/10b code (``abcdei fghj``). Running disparity is checked on every code group.

.. list-table::
   :header-rows: 1

   * - code groups
     - content
   * - 1
     - start of frame, K27.7 (``0xFB``)
   * - 2
     - sample index, 16 bits, high byte first
   * - 64
     - element 0 to 15, each I then Q, 16 bits two's complement, high byte
       first
   * - 1
     - check byte: the exclusive OR of the 66 bytes of index and payload
   * - rest
     - idle, K28.5 (``0xBC``), at least 8 code groups

At the nominal 6.4 MHz a frame period is 100 code groups (15.625 us), so a frame
is followed by 32 idles. The wet-end nodes sample on a common time base, so a
lane clock that is off by up to 0.5% changes the number of idles only.
Consecutive frames carry consecutive indices, which wrap from 65535 to 0.

Lock. A lane is locked after three consecutive K28.5 code groups received
without a code error. A code error is a code group that is not in the 8b/10b
table, or one of the wrong running disparity. A locked lane loses lock after
four consecutive code errors. The running disparity is taken from each K28.5
while unlocked.

A frame is accepted when its start of frame is followed by 67 data code groups
and the check byte matches. A frame is lost when the start of frame is
corrupted, a code error or any K code falls inside it, the check byte does not
match, or the lane loses lock or is reset during it. A lost frame leaves its
samples zero in the raw history. A K28.5 inside a frame ends the frame as lost
but is not counted as a code error (``CODE_ERR``) or toward loss of lock.

Sample and output indices. An output sample m is formed from input samples
``4m-60`` to ``4m+3`` (64 taps). Output indices are 14 bits, and ``beam_sample``
shows bits 7:0. Comparisons between indices are made modulo the index range, in
a window of half the range: ``a`` is at or after ``b`` when
``(a - b) mod 2^14 < 2^13`` for output indices and ``(a - b) mod 2^16 < 2^15``
for sample indices.

Datapath
--------

This is the arithmetic of one partition p, lane p, with elements e = 0 to 15
and codes k = 0 to 3. Every value is an integer. ``>>>`` is an arithmetic
(flooring) shift right. ``sat_n(x)`` clamps x to the n-bit two's complement
range.

Raw samples. ``x_e[i]`` is the complex sample (I + jQ) of element e at sample
index i from an accepted frame, and 0 where the frame with index i was lost or
never received. During the first 16 output samples after the common start
(output indices m0 to m0+15, see `Deskew and start-up`_) a sample whose index
is before the common start index s also reads as 0. If the frame that would
complete output m is lost, later frames overwrite raw history taps before the
filter runs (see `Late frames`_).

Matched filter. For output m, code k, element e:

``f_k,e[m] = sum over n = 0..63 of h_k[n] * x_e[4m + 3 - n]``

with ``h_k[n] = +1`` where bit n of code k's taps is 0 and ``-1`` where it is 1.
I and Q are filtered alike. The result is ``sat_22`` of the sum, which differs
from the sum only when all 64 taps meet -32768 with the sign that adds it.

Cross-talk correction, per element, with real coefficients ``c_kj`` (16-bit
two's complement, 14 fractional bits) applied to complex data:

* ``y_0 = f_0``
* ``y_k = sat_24((f_k * 2^14 - sum over j < k of c_kj * y_j + 2^13) >>> 14)``
  for k = 1, 2, 3, separately for I and Q.

Virtual elements. VE ``v = 4e + k`` of partition p holds

``ve_v[m] = sat_16((y_k + r) >>> sh)``, with ``r = 2^(sh-1)`` for sh > 0 and
``r = 0`` for sh = 0, where sh is ``XTALK_SHIFT`` (0 to 6; 7 acts as 6).

A clipped VE sets the sticky flag ``VE_SAT`` of the lane.

Beam formation. Channel c forms beams b = 0 to 63. For VE v (element
``e = v >> 2``, code ``k = v & 3``) the partition knows the sum position
``X_v = PX_k + RX_p,e`` and ``Y_v = PY_k + RY_p,e`` (13-bit two's complement
positions, 14-bit sums). Channel c's direction for beam b is

``UX_c(b) = UX0_c + b * DUX_c`` and ``UY_c(b) = UY0_c + b * DUY_c``,

each kept to 16 bits (wrapping, two's complement). The delay in units of 1/256
sample is

``t = ((X_v * UX_c(b) + Y_v * UY_c(b)) >>> 12) + DOFF_c``

kept to 20 bits two's complement. The whole delay is
``d = 0`` for ``t < 0``, ``14`` for ``t >= 14 * 256``, else ``t >>> 8``. The phase
index is ``q = (t >>> 2) & 63``. The table holds ``C[q] = round(2047 cos(2 pi q / 64))``
and ``S[q] = round(2047 sin(2 pi q / 64))``, rounded half away from zero. The
rotated VE is

* ``RI = (I * C[q] + Q * S[q] + 1024) >>> 11``
* ``RQ = (Q * C[q] - I * S[q] + 1024) >>> 11``

where I + jQ is ``ve_v[m - d]``, or 0 when VE sample m-d is not held (never
computed, overwritten, lost, or before m0 during the first 16 outputs). The
partial beam is ``P_p,c,b[m] = sum over v = 0..63 of (RI + j RQ)``, 24 bits
for each of I and Q.

Combining and gain. The top adds the partials of the participating partitions:

``B_c,b[m] = sum over participating p of P_p,c,b[m]`` (26 bits),

and writes ``sat_16((B * g[m] + 2^(7 + os)) >>> (8 + os))`` for I and Q, where
g[m] is the output's gain (16 bits, unsigned, 8 fractional bits) and os is
``OUT_SHIFT`` (0 to 15), both taken when the output starts. A clipped word
sets the sticky flag ``OUT_SAT``.

Gain ramp. A gain register is loaded with ``GAIN_START`` by ``ping_start``.
Each output sample takes the register's value when it starts, and the register
then becomes ``min(register + GAIN_SLOPE, GAIN_MAX)``. A ``ping_start`` in the
cycle in which an output starts applies to that output. After ``rst_core_n``
the register holds 256 (1.0) until the first ``ping_start``.

Beam stream
-----------

Each output sample m gives ``64 x BEAM_CHANNELS`` words in the order beam 0
channel 0, beam 0 channel 1, and so on to beam 63 channel ``BEAM_CHANNELS``-1,
which carries ``beam_last``. Output samples leave in increasing index order.
An output sample that is dropped by an overrun (see `Output stall and overrun`_)
ends early, without ``beam_last``, and the next output's words follow.

The output buffer holds 16 words. With ``beam_ready`` held high, the first word
of an output sample is valid at most 90 cycles after the sequencer starts it
at one or two channels and 120 at three, and the last word is accepted at most
4,500 cycles after the start at one or two channels and 6,600 at three.

Deskew and start-up
-------------------

Every partition reports the index of the first sample it accepted after
``rst_core_n`` (its first index), which a later relock does not change, the
newest output index whose virtual elements are complete (its newest index),
and the newest output index whose last frame (index ``4m+3`` or later) has
been accepted (its due index).

After ``rst_core_n`` the sequencer waits until all four lanes report a first
index, or until ``START_TIMEOUT`` core cycles have passed since the first one
reported, whichever comes first. The common start index s is then the latest of
the reported first indices. The first output is

``m0 = max(ceil(s / 4), D + 1)``

where D is the latest due index reported at that moment, so that no partition
has begun output m0 before it knows s. s and m0 are broadcast to every
partition in the same cycle and can be read in ``START``. A lane that reports
after the decision keeps this start index. A core reset repeats the decision.

Output m starts when ``RUN`` is set and every locked partition that is not late
has a newest index at or after m. The sequencer starts outputs one after the
other in index order, from m0. No output starts while no partition is locked.
While ``RUN`` is clear or no partition is locked the next output index is kept,
so the first output afterwards is overrun when a partition's due index has
reached two past it (see `Output stall and overrun`_).

Late and unlocked lanes
-----------------------

A partition participates in output m unless its lane is unlocked or it is late
when m starts. It is late when its newest index is before m while another
locked partition's newest index is at or after m+1. A partition that does not
participate contributes zero to every beam of m, and sets its sticky ``LATE``
flag if it is locked. A lane that locks after the start, or regains lock,
participates from the first output that starts with its newest index at or
after that output. A VE sample that a partition never computed reads as zero,
so such a lane's first outputs contain only the samples it received.

Late frames
-----------

A partition keeps the index of its next output. The first frame it accepts
after ``rst_core_n`` sets it to ``floor(i / 4)`` for frame index i. The matched
filter for output m runs when the partition accepts a frame whose index is at
or after 4m+3 and m is at or after the next output; the next output then
becomes m+1. The due index is ``(i - 3) >> 2`` of the newest accepted frame i.
The filter starts 8 core cycles after the partition reports the due index, so
that a start decision or a commit index that the top takes from an older due
index reaches the partition before it begins the next output. If frame 4m+3
itself is lost, the filter therefore runs
after the next accepted frame, which has already overwritten the raw history
taps of the oldest samples: taps overwritten by then read as zero. When one
frame makes several outputs due at once, only the newest of them is computed;
the skipped outputs' VE samples are not held and read as zero.

The filter of output m never starts while the beam channels of the partition
are forming an output at or before m-2. It waits for them to stop at a beam
boundary, which an overrun guarantees within one beam.

Output stall and overrun
------------------------

When ``beam_ready`` is low the output buffer fills, and the sequencer holds all
partitions at the next beam boundary in the same cycle, before the buffer could
overflow. Formation resumes when the buffer has room for every beam still in
flight. No word is lost by a hold.

Output m is overrun when any locked partition's due index reaches m+2 before
the last word of m has been written into the output buffer. Its remaining beams
are dropped at the next beam boundary, the sticky flag ``OVERRUN`` is set, and
the sequencer resumes at the newest output index that every participating
partition has completed. ``beam_sample`` shows the gap.

The longest stall of ``beam_ready`` that loses nothing follows from the
sample period. Output m can start once its virtual elements are complete,
about 300 cycles after frame 4m+3, and partition due indices reach m+2 two
output periods (16,800 cycles) after frame 4m+3. With formation taking 4,352
cycles at one or two channels, a single stall of up to
16,800 - 300 - 4,352 - 90 = 12,058 cycles in one output loses nothing when the previous outputs have
drained. With repeated stalls the sum of the stall cycles over any two
consecutive output periods must stay below 16,800 - 2 x 4,442, about 7,900
cycles, at one or two channels and 16,800 - 2 x 6,520, about 3,700 cycles, at
three. The interface promises 11,000 cycles for a single stall at one or two
channels and 9,500 at three.

Register port
-------------

The port is a four-phase request and acknowledge handshake on ``clk_reg``:

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay unchanged until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid from the same edge until ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next request once
   ``reg_ack`` is low.

``reg_ack`` rises only in answer to a request, once per request, and stays high
until ``reg_req`` is low. A request completes in about ten ``clk_reg`` cycles.

A request that meets a core reset completes in one of two ways, and which one
is not defined: either the core performed it before the reset (a read returns
the value before the reset, a write is then cleared by the reset), or it is
held and performed after the reset ends (a read returns the value after the
reset, a write takes effect after the reset). In both cases the handshake
completes normally. A request that arrives while the core is in reset waits
until the core reset ends.

Reads of an unused address return 0 and writes to it are ignored. Write-only
registers read as 0. A register read and the hardware's update of the same
register in the same cycle return the value before the update. A software
write and a hardware set of the same sticky flag in the same cycle leave the
flag set.

Register map
------------

Addresses are word addresses on ``reg_addr``. Reset values are 0 unless stated.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4246_0000 + BEAM_CHANNELS``
   * - ``0x001``
     - ``CONTROL``
     - RW
     - bit 0 ``RUN``: outputs start only while set
   * - ``0x002``
     - ``STATUS``
     - RO
     - bits 3:0 lane locked, bit 4 start decided, bit 5 commit pending,
       bits 9:6 lane participated in the newest output
   * - ``0x003``
     - ``FLAGS``
     - RW1C
     - sticky: bits 3:0 ``CODE_ERR``, 7:4 ``CHECK_ERR``, 11:8 ``OVERFLOW``,
       15:12 ``UNDERFLOW``, 19:16 ``LATE``, 23:20 ``VE_SAT``, bit 24
       ``OVERRUN``, bit 25 ``OUT_SAT``, bit 26 ``CFG_DROPPED``; bit N of each
       group is lane N
   * - ``0x004``
     - ``START_TIMEOUT``
     - RW
     - bits 19:0, reset value 16,800
   * - ``0x005``
     - ``START``
     - RO
     - bits 15:0 s, bits 29:16 m0
   * - ``0x006``
     - ``OUTPUT``
     - RO
     - bits 13:0 the index of the newest output started
   * - ``0x008``
     - ``GAIN_START``
     - RW
     - bits 15:0, reset value 256 (1.0)
   * - ``0x009``
     - ``GAIN_SLOPE``
     - RW
     - bits 15:0
   * - ``0x00A``
     - ``GAIN_MAX``
     - RW
     - bits 15:0, reset value 0xFFFF
   * - ``0x00B``
     - ``OUT_SHIFT``
     - RW
     - bits 3:0
   * - ``0x00C``
     - ``COMMIT``
     - WO
     - any write requests a commit of taps and coefficients
   * - ``0x010`` + N
     - ``LANE``
     - RO
     - lane N: bits 15:0 first index, bit 16 first index valid,
       bits 30:17 newest index
   * - ``0x100`` + 2k + w
     - ``TAPS``
     - WO
     - code k, taps 32w to 32w+31 (bit n of the register is tap 32w+n)
   * - ``0x108`` to ``0x10D``
     - ``XTALK``
     - WO
     - bits 15:0 ``c_10``, ``c_20``, ``c_21``, ``c_30``, ``c_31``, ``c_32``
       in that order
   * - ``0x10E``
     - ``XTALK_SHIFT``
     - WO
     - bits 2:0
   * - ``0x110`` + k
     - ``PROJ``
     - WO
     - projector k: bits 12:0 ``PX_k``, bits 28:16 ``PY_k``
   * - ``0x120`` + 4c
     - ``FAN_U0``
     - WO
     - channel c: bits 15:0 ``UX0_c``, bits 31:16 ``UY0_c``
   * - ``0x121`` + 4c
     - ``FAN_DU``
     - WO
     - channel c: bits 15:0 ``DUX_c``, bits 31:16 ``DUY_c``
   * - ``0x122`` + 4c
     - ``FAN_DOFF``
     - WO
     - channel c: bits 15:0 ``DOFF_c``, sign-extended
   * - ``0x200`` + 16p + e
     - ``ELEM``
     - WO
     - partition p, element e: bits 12:0 ``RX_p,e``, bits 28:16 ``RY_p,e``

Registers ``0x100`` and above are held in the partitions and are written to
every partition (``ELEM`` only to partition p). Channels at or above
``BEAM_CHANNELS`` ignore their fan registers.

Configuration commit. The datapath reads active copies of the partition
registers, which are loaded from the written shadows:

* ``PROJ``, ``FAN_*`` and ``ELEM`` are committed by every partition in the cycle
  in which an output starts, so a write changes whole output samples.
* ``TAPS``, ``XTALK`` and ``XTALK_SHIFT`` are committed by a write to
  ``COMMIT``. Every partition copies these shadows into a held set when the
  commit reaches it, so later writes never change a committed set. The top
  picks a commit output index ``mc = D + 1``, D being the latest due index of
  any partition, and every partition loads the held set when it starts the
  matched filter of an output at or after mc. A ``COMMIT`` written before any
  partition has reported a due index since ``rst_core_n`` has no index, and
  every partition loads the held set at its first matched filter run.
  ``STATUS`` bit 5 is set from the ``COMMIT`` write until every locked
  partition's newest index is at or after mc, or for a commit without index
  until every locked partition has reported a newest index. Writes to
  ``TAPS``, ``XTALK``, ``XTALK_SHIFT`` or ``COMMIT`` while the commit is
  pending are ignored and set ``CFG_DROPPED``. A partition that has not
  loaded the held set when the commit completes (its lane was not locked)
  loads it at its next matched filter run, whatever that output is, and if
  the next commit reaches it first it loads the held set at once and holds
  the new one.

Lanes therefore always apply taps and coefficients to the same outputs.

Scan
----

``scan_in`` and ``scan_out`` carry 20 chains, each clocked by one clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - content
   * - 4N
     - ``clk_rxN``
     - partition N lane chain
   * - 4N+1 to 4N+3
     - ``clk_core``
     - partition N core chains
   * - 16
     - ``clk_reg``
     - top register-port chain
   * - 17 to 19
     - ``clk_core``
     - top core chains

In ``shift`` mode ``scan_mode`` is 1, every reset synchronizer passes its port
reset straight through, and ``scan_en`` selects the shift path. The clock gates
take ``scan_en`` as their test enable, so their functional enables are tested in
capture. In ``func`` both are 0.

Partition ports
---------------

``lane_partition`` is hardened once and placed four times. All its ``clk_core``
ports are registered inside the partition at both ends.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_rx``, ``rst_rx_n``, ``rx_code``
     - in
     - 1, 1, 10
     - lane, straight from the notch pins
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core clock and raw core reset
   * - ``cfg_write``
     - in
     - 1
     - configuration write strobe, raised for every write to ``0x100`` to
       ``0x1FF`` and for ``ELEM`` writes of this partition only
   * - ``cfg_addr``, ``cfg_data``
     - in
     - 9, 32
     - ``0x000`` to ``0x0FF`` for registers ``0x100`` to ``0x1FF``,
       ``0x100`` + e for ``ELEM`` element e; data
   * - ``cfg_commit``, ``cfg_commit_index``
     - in
     - 1, 14
     - commit request pulse and mc
   * - ``cfg_commit_any``
     - in
     - 1
     - with ``cfg_commit``, a commit without index; alone, the pending commit
       has completed
   * - ``seq_start``, ``seq_index``
     - in
     - 1, 14
     - start output ``seq_index`` in this cycle
   * - ``seq_hold``
     - in
     - 1
     - hold at the next beam boundary while high
   * - ``seq_abort``
     - in
     - 1
     - pulse: stop the current output at the next beam boundary
   * - ``seq_common``, ``seq_first``, ``seq_common_valid``
     - in
     - 16, 14, 1
     - s, m0 and their valid level
   * - ``part_valid``, ``part_beam``, ``part_data``
     - out
     - 1, 6, ``48 x BEAM_CHANNELS``
     - partial beam: channel c's I in bits ``48c+47:48c+24`` and Q in
       ``48c+23:48c``
   * - ``stat_locked``
     - out
     - 1
     - lane locked, in ``clk_core``
   * - ``stat_first``, ``stat_first_valid``
     - out
     - 16, 1
     - first index
   * - ``stat_newest``, ``stat_newest_valid``
     - out
     - 14, 1
     - newest index
   * - ``stat_due``, ``stat_due_valid``
     - out
     - 14, 1
     - due index
   * - ``stat_event``
     - out
     - 5
     - one-cycle pulses: bit 0 code error, 1 check error, 2 overflow,
       3 underflow, 4 VE saturation
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - chain 0 on ``clk_rx``, chains 1 to 3 on ``clk_core``

Elastic buffer flags. ``OVERFLOW`` is set when a lane byte arrives while the
16-entry buffer is full, and the byte is dropped. ``UNDERFLOW`` is set when the
buffer stays empty for more than 64 core cycles inside a frame, which ends the
frame as lost. A frame that lost bytes to an overflow therefore also ends by
underflow, because the lane forwards no idle code groups after a frame's 68.
