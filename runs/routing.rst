Clock trees, routing and sign-off
=================================

lane_partition
--------------

The partition goes through ``make final-lane_partition`` on 8 threads: clock
tree, global route, detailed route, an ECO on the routed database and the
finishing steps (metal fill, extraction, GDS). Each stage saves its database
under ``build/lane_partition/`` and is redone only when its inputs change.

First route (run 8). The tree met setup with 723 hold buffers, most of them on
the SRAM address and data inputs, and global routing had no overflow
(Metal2 48%, Metal3 44%). Detailed routing converged to no marker in 667 s,
but the post-route antenna repair found no room for its diodes because the
fillers had been placed ahead of detailed routing, and the step stopped with
DPL-0036. Fillers now go in after routing.

First GDS and sign-off (run 9). The first whole ``signoff run`` on the routed
partition showed what the flow had left open:

- shift mode: setup -14.7 ns from ``scan_en``. Placement repair had strung its
  7,513 loads through chains of single buffers about 30 ns deep;
- shift mode: hold -1.6 ns from ``rst_rx_n`` into the core-side peer
  synchronizer, timed against the lane clock;
- ``port_buffers``: five scan ports met flops directly, because the chains
  are stitched after port buffering;
- SRAM ``A_DIN`` slew 0.77 ns against 0.60, ``A_DOUT`` load 79 fF against 64,
  hold -0.037 ns at the fast corner, and one clock pin at 178 ps against 150;
- gate-level runs from one random start: ``reg_ack`` read high at the first
  clock edge inside reset (a bench fault, case I4 of the review);
- ``crossings``: no entries yet.

Runs 10 and 11 replaced the scan enable's chains by a tree of fanout 8
(first 4,680 buffers, because every group was split eight ways down to two
loads; then 1,170 buffers and 2.9 ns), buffered the scan ports, held the raw
resets in shift, listed the crossings, and raised the hold margin to 0.15 ns.

Run 12 moved the 111 core-side outputs to the west edge (see the top below)
and added the ECO stage. The ECO's first attempt stopped with DRT-1010
(non-orthogonal wires at the SRAM outputs), because extraction in the same
session had altered the routed wires; extraction now runs in a session of its
own.

Sign-off of run 12. ``signoff run signoff/lane_partition.toml`` (with
``--record``, extra DRC rules left out as at a release) is OPEN: 27 checks
pass, and the one failure is pending.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (first GDS)
     - run 12
   * - setup slack, worst mode and corner
     - -14.7 ns (shift)
     - +0.052 ns (func, slow)
   * - hold slack
     - -1.59 ns (shift)
     - +0.070 ns (func, fast)
   * - SRAM input slew, slow corner
     - 0.77 ns (8 pins)
     - 0.5966 ns (1 pin, limit 0.5952)
   * - clock pin slew, typical
     - 178 ps
     - 138 ps
   * - ``clk_core`` mean arrival, slow; skew
     - 
     - 2.35 ns; 0.42 ns
   * - placed cells, utilization
     - 
     - 61,372, 54.5%
   * - power (workload), IR drop
     - 
     - 61.6 mW, 0.09%
   * - DRC, LVS, antennas, routing markers
     - not finished
     - clean

The ECO (``make eco-lane_partition``) repaired 17 slew, 4 capacitance and 1
fanout violations and 3 hold endpoints on the nominal extraction, and
rerouted 73 nets to no marker. Sign-off scales that extraction by 1.12 at the
slow corner, so one SRAM input slew still misses by 1.4 ps. The scan shift
simulation passes on the final netlist (four chains of 203, 2,436, 2,436 and
2,435 flops), and the utilization script reads 54.2% (cells and macros over
the core). The partition's views for the top are written from this layout,
one session a corner. The Gray pointer table (``flow/reports/gray_table.tcl``,
partition scope, on sign-off's parasitics) refused to run: it found 482
drivers without parasitics, 475 of them the clock tree's dummy loads, whose
outputs drive no net, and a few partly annotated nets whose escaped names
differ between the final netlist and the SPEF. The script still counts both
as missing, so the table is open.

atrato_bf
---------

The first top run through the tree (run 13, views of the first routed
partition) showed a clock tree that reached the four partition clock pins
between 3.36 and 5.05 ns, with the top's registers at up to 6.5 ns: four
partition pins clustered into one leaf group get no balanced branches. Each
partition pin is now a leaf of its own. After the tree, setup was -2.78 ns
(func-mode scan outputs of ``u_lane3`` and the arm buses to it) and hold
-0.96 ns.

Global routing then overflowed by 5,613 edges, almost all within 300 um of
``u_lane0``'s core-side pins: with every such pin on the partition's south
edge, ``u_lane0``'s 223 buses had to run east along the 40 um channel above
``u_lane1``, about 190 horizontal tracks. Lower layer adjustments alone
brought the overflow to 1,723 and then 770 (global route of the same
database, 3 threads). The partition's outputs moved to its west edge (case I7
of the review), and the top keeps less of each layer back.

Run 14 started again from synthesis with the views of run 12. Detailed
placement twice stopped with DPL-0036 on two repair buffers that global
placement had left at the die's north-east corner, over the notch, far from
any row; hard blockages alone did not move them, so cells over the notch or a
margin are now dropped into the south edge channel before legalization
(77 cells). With each partition pin a leaf of its own, the tree reached the
partition pins from 2.29 ns and the top's registers at a mean of 4.99 ns and
up to 5.43 ns (slow corner, placement parasitics). After the tree and its
repair:

::

   worst slack max -1.05
   worst slack min 0.15

The failing endpoints are in ``u_beam_sequencer`` (``overrun_q``,
``due_pair``, ``next_index``), whose logic the 2,490 x 261 um corner region
spreads over millimetres. Global routing no longer overflowed around
``u_lane0``: after the first five extra iterations the 462 overflowed gcells
lay along the top's south edge between 1,000 and 1,750 um, where the beam,
register and scan ports stand at 0.48 um pitch among the port buffers.
The router restarted its extra iterations without converging (1,488
overflowed gcells after 25), and the run was stopped there. Detailed routing,
GDS and the top's sign-off run are still to do; spreading the south-edge ports
along the corner region is the next change.
