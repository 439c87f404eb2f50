Skew run on the netlists
========================

The ``skew`` run of the top-level testbench was run on the RTL and on the
final netlists of both levels, with zero delays. The netlists come from a
clean build of commit ``f76ab21`` (``make final-lane_partition
views-lane_partition final-atrato_bf`` in a fresh checkout). Their ``final.v``
leaves out the antenna diodes, which carry no function. The four partitions are simulated
from the partition's own netlist, inside the top netlist or inside the RTL
top. The SRAMs use the kit's model with ``FUNCTIONAL`` defined, as on the RTL.

.. list-table::
   :header-rows: 1

   * - input
     - cells
     - MD5
   * - ``build/lane_partition/final.v``
     - 61,328, SRAMs included
     - ``3b53543c1d13e9af58566aab166134f4``
   * - ``build/atrato_bf/final.v``
     - 23,645 besides the four partitions
     - ``ac203ca4b01075fa43f5ae7bd85c218d``
   * - ``tests/cases/skew``
     - 44 frames per lane, outputs 501 to 510
     - unchanged, equal to the output of ``model/gen_cases.py``

The run is built and started by ``make bench-netlist TEST=skew``, with
``LEVEL=lane_partition`` for the partition netlist inside the RTL top and
``LEVEL=atrato_bf`` (the default) for both netlists. ``NETLIST_PARTITION`` and
``NETLIST_TOP`` name the netlists and ``BENCH_DIR`` the build directory. The
figures below were taken with ``BENCH_JOBS=3``, with one simulation at a time.

Cell models
-----------

Logic cells come from the kit's Verilog models. The sequential cells and
the clock gate come from ``tb/cells/``, which the target compiles in place of
the kit's. A first four-cell trial with the kit's models failed: Verilator
ignores the ``specify`` blocks, so the ``delayed_`` copies of the inputs that
``$setuphold`` would drive stayed undriven and no flop ever loaded. With the
delayed copies renamed to the inputs, a flop behind three clock buffers then
took the new value of a flop on the clock root in the same edge, because the
kit's primitives update at once. The models in ``tb/cells/`` use nonblocking
assignments, and the same trial then gave the expected one-cycle delay.

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - build
     - run
     - outputs, words
     - partial beams
     - events in the run
     - events at the buffer limits
     - verdict
   * - RTL (``make bench-one TEST=skew``)
     - 45 s
     - 3.6 s
     - 10, 640
     - 2,560
     - 0 overflow, 0 underflow
     - 97, 95, 96, 96 overflow, 3 underflow per lane
     - BENCH PASS
   * - RTL top, partition ``final.v``
     - 861 s
     - 1,706 s
     - 10, 640
     - 2,560
     - 0 overflow, 0 underflow
     - 97, 95, 96, 96 overflow, 3 underflow per lane
     - BENCH PASS
   * - top ``final.v``, partition ``final.v``
     - 1,320 s
     - 1,508 s
     - 10, 640
     - 2,560
     - 0 overflow, 0 underflow
     - 97, 95, 96, 96 overflow, 3 underflow per lane
     - BENCH PASS

The run simulates 947 us. Verilator gave 558 ns of simulated time per second
with the partition netlist in the RTL top and 629 ns per second with both
netlists, about 269,000 cells in all. The machine carried other jobs during
both runs, so the difference between them means little. The synthesized
netlists of both levels, which are hierarchical and have no clock tree, ran
the same case in 22 s. Stack samples of the running partition simulation fell
mostly into Verilator's active region, where it evaluates the logic that
derives clocks, so the clock trees of the flattened netlists are the likely
cost. A gate-level run of the whole bench would take about twelve times as
long, so only ``skew`` was run.

Every run printed the same lines, including:

.. code-block:: text

   733794000 FLAGS 0x00000000 at the end of the run
   outputs complete 10, cut 0, skipped 0, missed 0, words checked 640
   lane clock offsets 5004 -5005 2001 -2999 ppm, mean periods 155.4720 157.0360 155.9380 156.7200 ns
   lane skew over 43 frames 2505.9 to 2512.7 ns (16.04 to 16.08 code groups), 43 frames at 16 or more
   partition ports: overflow events 0 0 0 0, underflow events 0 0 0 0 in the run
   partition ports: 10 starts, 2560 partial beams checked against partials.hex, 0 differ
   885434000 after 5 frames back to back FLAGS 0x0000ff00
   partition ports: overflow events 97 95 96 96, underflow events 3 3 3 3 at the buffer limits

The RTL run adds the checks inside the partitions, which the netlists do not
have:

.. code-block:: text

   elastic buffers: drops 0 0 0 0, largest lane side fill 2 2 2 2 of 16, longest gap in a frame 20 21 20 21 cycles of 64 in the run
   elastic buffers: drops 97 95 96 96, frame_unpack underflows 3 3 3 3 at the buffer limits

Run 37's top netlist
--------------------

The top's flow changed after that build (lane port buffers, rebuffer chains
cut at global route, the clock ECO), so the ``skew`` run was repeated with
both netlists on the final netlists of run 37 (the top of commit
``6bb1daf`` on run 31's partition), copied out of the working build:
``make bench-netlist TEST=skew LEVEL=atrato_bf BENCH_JOBS=3`` with
``NETLIST_TOP`` and ``NETLIST_PARTITION`` naming the copies.

.. list-table::
   :header-rows: 1

   * - input
     - MD5
   * - top ``final.v``, run 37
     - ``01c6b74001024aaefc4b33e4958feae9``
   * - partition ``final.v``, run 37 (that of run 31, and the same as above)
     - ``3b53543c1d13e9af58566aab166134f4``

The build took 1,251 s and the run 1,987 s, beside a partition build and a
sign-off run. It printed BENCH PASS and the same lines as above: 10 outputs
complete, 640 words checked, lane clock offsets 5004, -5005, 2001 and -2999
ppm, lane skew 16.04 to 16.08 code groups over 43 frames, no overflow or
underflow event at the partition ports in the run, 2,560 partial beams equal
to ``partials.hex``, and 97, 95, 96, 96 overflow and 3 underflow events per
lane at the buffer limits.

Run 40's netlists (release 1.1)
-------------------------------

Release 1.1 takes 2 repair buffers out of the partition and 19 out of the
top (:doc:`size`), so the ``skew`` run was repeated on run 40's final
netlists, copied out of its build: ``make bench-netlist TEST=skew
LEVEL=atrato_bf BENCH_JOBS=3`` with ``NETLIST_TOP`` and
``NETLIST_PARTITION`` naming the copies.

.. list-table::
   :header-rows: 1

   * - input
     - MD5
   * - top ``final.v``, run 40
     - ``008bc4bed040702093cb16077aba123d``
   * - partition ``final.v``, run 40
     - ``8ea6a1b364cc01abc5e90fe77d58a392``

The build took about 1,440 s and the run 2,058 s, beside run 40's top
sign-off run. It printed BENCH PASS and the same lines as the runs above:
10 outputs complete, 640 words checked, lane clock offsets 5004, -5005,
2001 and -2999 ppm, lane skew 16.04 to 16.08 code groups over 43 frames, no
overflow or underflow event at the partition ports in the run, 2,560
partial beams equal to ``partials.hex``, and 97, 95, 96, 96 overflow and 3
underflow events per lane at the buffer limits.

Checks on bad inputs
--------------------

Each new check was seen to fail once, on the RTL, from copies in a scratch
directory:

* Lane 1's payloads moved by one frame against their indices: 317 of the 640
  partial beams of partition 1 differ from ``partials.hex`` ("partition 1
  part_data") and 317 beam words fail ("beam_data ... expected"), 327 errors
  in all. The same input fails on the synthesized netlists of both levels
  with the same counts.
* The buffer limits counted as part of the run: every lane reports dropped
  bytes, ``stat_event`` overflows and underflows and parser underflows (800
  errors).
* Lane 0 at +4,000 ppm and lane 1 skewed by 15 code groups: "lane clock
  offsets span -5005 to 3997 ppm" and "lane skew reached 2448.5 ns, short of
  16 code groups".

Not run
-------

The other eleven runs were not run on the netlists. The netlist runs start
from Verilator's default of zero in every variable without a reset, not from
random states, and timing is not simulated. The bad inputs were not run on
the final netlists. ``signoff``, whose bench check also covers the netlists,
was not run for this record.
