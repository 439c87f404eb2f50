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

Run 16 mended the last miss of run 12, an SRAM data input's slew
(0.5966 ns against 0.5952 ns at the slow corner). Its driver was a buf_1
430 um away, which the ECO's footprint-bound repair could not size up. The
ECO now sizes up the drivers of macro inputs until the slow corner's slew,
on the extracted parasitics and before the other repairs estimate them
again, keeps the 20% slew margin (three drivers), and then reroutes their
nets with the rest (84 nets). The whole sign-off run passed:

::

   SIGNOFF PASS lane_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup +0.052 ns and hold +0.070 ns are unchanged to the picosecond.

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

The congestion reports of run 14 put the overflow in a band from 1,100 to
1,400 um across the corner region's whole height, and 529 of its 565 gcells
were horizontal. Counting the nets whose pins lie on both sides of a vertical
line through the region (``cts.odb``, top nets only) gave about 1,490 at
1,300 um, against about 1,570 horizontal tracks on Metal3 and Metal5 over
the region and the south channel below it (357 um) after the layer
adjustments. The region's height, not its ports, binds, so run 15 sized it
at 40% utilization (321 um), set the south-edge ports four tracks apart and
buffered the top's clock trunk every 200 um in place of 100 (the trunk to
``u_lane0`` had taken ten buffers and 2.90 ns, slow corner, placement
parasitics).

Run 15 did not finish global placement. The routability passes oscillated
between overflows of 0.32 and 0.65 and gave up (GPL-0089, "could not reach
target"); the second timing-driven pass, which saw a worst slack of -8 ns
from the partition pins under ideal clocks, left the wire length ten times
larger (2.7e6 to 2.5e7 um), and the density overflow stayed at 0.35 for
2,000 iterations. The run was stopped, and run 17 places the top without
the timing-driven passes.

Run 17, placed for wire length and routability only, finished global
placement in 80 s. After the tree and its repair, setup was -0.40 ns at one
endpoint (``u_gain/total[5]``) and hold +0.15 ns. Global routing left 31
overflows after 30 extra iterations (GRT-0116), all in the west channel
between 0 and 115 um and 417 and 446 um, where ``u_lane1``'s south-west
corner stands: there the channel carries ``u_lane0``'s 223 buses and
``u_lane1``'s 111 outputs downwards, about 340 nets against about 364
vertical tracks after the layer adjustments. The band across the corner
region's middle was gone. The tree's report showed a second fault: the tree
builder roots the partitions' branches at the middle of their pins, 1.37 mm
east of ``clk_core``, so the trunk ran east along the south edge and back,
and reached ``u_lane0`` at 2.72 ns against 2.22 ns for ``u_lane3``.

Run 18 widened both edge channels to 120 um and moved ``clk_core`` to the
corner region's east end. Global routing converged with no overflow, and the
partition pins were reached from 1.65 to 2.13 ns. Setup after the tree was
-1.02 ns, and -1.55 ns after the repair at global route, on one path:

::

   u_gain/rebuffer6466/X (sg13g2_buf_1)   0.130    6.939
   ...                                    (44 more buf_1 in series)
   u_gain/rebuffer6423/X (sg13g2_buf_1)   0.102   11.565
   u_gain/total[5]$_DFF_P_/D                       11.962
   slack (VIOLATED)                                -1.015

The setup repair after the tree had isolated a load behind one more buffer
on each pass; hold on that path had 2.36 ns to spare. The run was stopped at
global route. From run 19 on, runs of four or more such buffers, each driving
only the next, are taken out after the repair of the tree and after the
repair at global route, and the tree's repair runs once more (139 and then 87
buffers removed after the tree, none after global routing).

Run 19 took the top through detailed routing: 24,382 violations after the
first pass, 470 after the third, none after the eighth, and none left by
the antenna check. Extracted, the routed top had setup -0.26 ns and hold
+0.14 ns. The ECO, as run on the partition, then made setup far worse:

::

   eco before:  worst slack max -0.26   worst slack min 0.14
   eco after:   worst slack max -3.34   worst slack min 0.14

   u_control_regs/cfg_commit_index[2]$_DFFE_PN0P_/Q   0.694    4.661
   fanout4890/X (sg13g2_buf_4, 1.520 pF)              0.815    5.476
   wire7330/X (sg13g2_buf_1)                          7.581   13.057
   u_lane0/cfg_commit_index[2] (lane_partition)               13.099

Its design repair had buffered millimetre arm nets with no parasitics for
the new nets (EST-0027, wire-load models), and its 826 rerouted nets took
35 minutes to clear 763 violations. The setup repair itself had only sized
cells and swapped pins (82 and 57), to an estimated +0.032 ns. The top's ECO
(run 20) now leaves the design repair out; the slew limit that it works to
is the flow's own 1.0 ns, not the Liberty's. The stock final report also
stopped (ODB-1111): it deletes every routing obstruction, and odb keeps its
own over the L outline's notch, which the top's final step now leaves.

Run 20 finished the top without any repair in its ECO stage (refill,
extraction and report only), merged the partitions' GDS and ran the whole
sign-off: SIGNOFF FAIL, 24 checks passed, among them DRC, LVS, antennas,
routing, grid, IR drop (0.21%), crossings, clocks, power (276 mW) and
mutants. It failed on setup (-0.746 ns, func, slow corner, register-port
paths into ``u_control_regs``), on hold in shift mode at the lane ports
(-0.228 ns), on 44 unbuffered lane ports, and on a netlist fault: the scan
port buffers had moved each port onto a new net and left the port's name on
the old one, so the written netlist drove ``scan_in`` ports twice, looped
through ``scan_out`` ports and fed ``u_control_regs/flags[0]`` from the
``scan_out[18]`` port (equivalence, RTL and gate-level checks fail on it).
The database itself was sound. Run 21 renames every port net after its port
in the ECO stage (35 nets); its sign-off run has not been made. The scan
shift simulation of the top failed on the netlist of run 20 for the same
reason and has not been run again.

Run 21's sign-off run no longer finds a loop, an undriven pin or a net
with fighting drivers, and its equivalence and gate-level checks pass
(24 runs). With one beam channel ``beam_id[7:6]`` are tied to 0 and are
listed as allowed constants. Still failing: setup and shift-mode hold as in
run 20, the unbuffered lane ports, and the comparison with the RTL, which
finds ``beam_id[7:6]`` and 542 of 2,348 registers different, from
``u_gain``'s product and total bits through the ``u_beam_output`` store to
``beam_data``, and names 8 RTL registers that synthesis removed
(``u_gain.product[45:42]``, ``product[129]`` and 3 more). Its cause is not
yet confirmed.

The block's scan shift simulation (both final netlists, 20 chains, 32,336
scan flops) passes on run 21.

Run 21's whole sign-off run, with ``beam_id[7:6]`` allowed as constants:

::

   SIGNOFF OPEN atrato_bf (not signed off): 27 passed; open: rtl, slack, electrical

The project's own checks on sign-off's netlists and parasitics of runs 16
and 21 (``make own-checks``): scan shift of both levels, the Gray pointer
tables of the partition and of its four copies in the block at both corners,
the utilization and channel widths of both levels, and the four-state check
pass. Flat timing fails setup in func mode at the slow corner (-0.746 ns,
322 endpoints, and -0.254 ns from ``u_lane3/part_valid`` into
``u_combiner``) and passes in shift mode and at the fast corner; it meets
hold in shift mode (+0.27 ns at the lane clocks), which the sign-off run,
timing the partitions by their views, misses by 0.228 ns. The core clock
tree meets insertion (at most 4.442 ns) and the skew within each level, and
misses the block-wide skew, 1.051 ns against 0.8 ns, because the trunk
reaches ``u_lane0``'s pin 0.48 ns after ``u_lane3``'s.

Runs 22 to 25: closing the top's setup
--------------------------------------

Run 21's failing paths were fanout and repeater trees of single-drive buffers
on wires of a millimetre or more (``u_reg_port`` into ``u_control_regs``, the
output buffer's read and write, the sequencer's index) and the gain's final
add, whose carry chain crossed up to 200 um of wire a gate. The flow had seen
them met. On run 21's routed layout the same netlist read, at the slow
corner:

::

   placement estimate, platform wire values     -0.044 ns
   the flow's own extraction                    -0.258 ns
   sign-off's extraction                        -0.746 ns
   placement estimate, wire values x 1.12       -0.476 ns
   placement estimate, wire values x 1.25       -0.974 ns

From run 22 on, the top's estimates scale every layer's resistance and
capacitance by 1.2 at the slow corner (``flow/atrato_bf/layer_rc.tcl``), and
after the tree the three earlier partition clock pins get clock buffers
beside them until they are within 60 ps of ``u_lane0``'s (21 buffers,
``flow/atrato_bf/partition_clocks.tcl``). Run 22 then read -0.87 ns at global
route, mostly in ``u_gain``, and was not routed.

The cause of the spread was the placer's routability passes. Their default
congestion estimate counted the partitions' areas as overflowing (44% of the
tiles at every pass), inflated the top's cells by 57% and spread ``u_gain``'s
6,600 cells over 1.1 mm of the corner region. Synthesis was not the limit:
the gain alone, mapped as in the flow, has 2.8 ns from ``product`` to
``total`` with ideal wires. Without the routability passes ``u_gain`` took
380 um and the placed worst slack went from -4.6 to -2.1 ns, but global
routing overflowed at the corner region's west end, where ``u_lane0``'s and
``u_lane1``'s buses and the beam ports meet (run 23, 980 overflows at a
density of 0.60; run 24, 1,499 at 0.50). Run 25 keeps the passes and gives
them the global router's own estimate (``-routability_use_grt``): the cells
were inflated by 41% and ``u_gain`` took 800 um.

The top's ECO now sizes cells on failing paths by ``replace_cell`` alone
(``flow/atrato_bf/eco_sizing.tcl``), timed on the extracted wires, aiming at
0.5 ns of slack, the gap between the flow's extraction and sign-off's in run
21. Tried on run 21's routed layout, it took the flow's TNS from -4.51 to
-0.32 ns with 738 swaps but the worst slack only from -0.258 to -0.209 ns,
since the cells on that path had no larger size.

.. list-table::
   :header-rows: 1

   * - run 25
     - setup (ns)
     - hold (ns)
     - overflow
   * - after the tree (estimate)
     - -0.11
     - +0.15
     -
   * - global route (estimate)
     - -0.16
     - +0.15
     - 0
   * - routed, the flow's extraction
     - +0.47
     - +0.11
     -
   * - after the ECO (20 swaps)
     - +0.73
     - +0.11
     -
   * - sign-off, worst over modes and corners
     - +0.436
     - +0.099 in func; -0.228 in shift at the lane ports
     -

Detailed routing took 13 minutes (run 21: about 35).

The whole sign-off run of run 25 is OPEN with 28 checks passing, among them
DRC, LVS, antennas, routing, IR drop (0.21%), RTL comparison, equivalence,
gate-level simulation, mutants and power (276 mW):

::

   SIGNOFF OPEN atrato_bf (not signed off): 28 passed; open: slack, electrical

Setup meets at every mode and corner (+0.436 ns, func, slow). The comparison
with the RTL passes once the output buffer's words and four product bits are
listed as moved by synthesis (``[[retimed]]``): with one beam channel the two
channel bits of each word are constant, synthesis drops them and numbers the
remaining 47 bits from 0, so the check had matched bits two places apart.
What stays open at sign-off is the shift-mode hold at the lane ports, now a
``tool:`` row, because the mean-arrival budget leaves the partitions'
registers out and flat timing meets it (+0.27 ns), and the 44 lane ports
without a buffer of the top's.

The own checks on run 25 (``make own-checks``): scan shift of both levels,
the Gray tables at both corners, utilization and channels and the four-state
check pass. Flat timing meets setup at both corners (+0.049 ns at the slow
corner, +0.553 ns across the boundary) and hold at the slow corner, and
misses fast-corner hold by 0.032 ns at one output, ``scan_out[19]``, because
the flat budget counts from the mean arrival over the partitions' registers
too. The core tree's block-wide skew improved from 1.051 to 0.889 ns and
still misses 0.8 ns: extracted, the balanced partition pins arrive 0.25 to
0.45 ns after ``u_lane0``'s, since the estimates read its long trunk slow. A
routed ECO that gave back 11 of the 21 buffers (2, 5 and 4 at ``u_lane1``,
``u_lane2`` and ``u_lane3``) stopped on GRT-0703 in the incremental global
route and was not kept.

Run 26 balanced the partition clock pins on the platform's wire values
instead of the scaled ones, to meet the extracted arrivals of run 25. It
placed 16 buffers (run 25: 21), but setup after the tree read -0.29 ns
(run 25: -0.11 ns), and after the repair at global route (-0.092 ns) the
removal of rebuffer chains took out 30 buffers, after which no repair runs
and the worst slack was -2.35 ns. The run was stopped at global route and
its change was not kept; run 25 stands.

Runs 27 to 30: clock layers and the lane port buffers
-----------------------------------------------------

Run 27 tried to remove the cause of the block-wide skew of run 25, the
estimate of the long clock trunks. The platform estimates clock wires at
2.49e-3 per um, about four times the resistance of Metal4 and Metal5. The
run routed every clock net of the top on Metal4 and Metal5 alone, gave the
estimates those layers' values (Metal5 across, Metal4 up, scaled by 1.2 at
the slow corner like the signal wires) and put the trunks to the four
partition pins under a rule of double spacing. The tree builder then gave a
different tree, whose partition pins the estimate read at 2.20, 2.94, 1.40
and 2.51 ns (run 25: 2.75, 1.95, 1.69 and 1.83 ns), and the balancing
needed 25 buffers to 2.54 ns. Setup after the tree read -5.886 ns
(run 25: -2.270 ns) and -2.75 ns after the repair (run 25: -0.11 ns), with
174 chained rebuffers left, so the run was stopped at the tree and the
change was not kept. Run 28 then showed that the floorplan changes made in the same
run (open notch margins and a second TopMetal1 strap) account for most of
that loss, so this run does not judge the clock layers on their own.

Run 28 kept the platform's clock values and changed only the notch margins,
which now hold rows for the lane ports' buffers, with one more TopMetal1
strap up the channel beside ``u_lane2`` and one more TopMetal2 strap along
the south margin. Before the tree the partition pins read 3.42, 4.16, 1.76
and 3.08 ns, the balancing took 37 buffers to 3.98 ns, and setup after the
tree read -5.852 ns. Two causes were found, both in the floorplan.

- With the notch margins free of blockages, the trunk's buffers were
  legalized into the west notch margin, so the trunk climbed it to
  y = 2,347 um and reached ``u_lane1``'s pin, at its south-west corner, from
  there. A tree built alone on the placement gave that pin 7.15 ns through
  the estimate, against 5.66 ns on the rebuilt placement of run 25. The
  margins are now blocked, except around the port buffers, until the tree
  is built, and opened for the hold repair. A rerun with only that change
  balanced the pins as in run 25 (21 buffers to 2.53 ns) and still read
  -5.828 ns after the tree.
- The placement itself was 3 ns worse: with ideal clocks its estimate read
  -4.339 ns (rebuilt run 25: -1.346 ns), on a final add of ``u_combiner``
  whose result crossed ten repeaters over 1.9 mm. The channel beside
  ``u_lane2`` already has a regular TopMetal1 strap, and the second one put
  a via stack on every rail there, which the placer's routability passes,
  judging congestion by the global router, counted against the channel.
  Without it the placement read -1.459 ns.

The clean rebuild of run 25 also showed the notch full of metal fill
(1,929,388 shapes on Metal1 to TopMetal2, no drawn shape), found by the new
notch check. The final step now removes fill from the notch.

Run 29 kept the margins blocked until the tree and dropped the second
TopMetal1 strap. Setup after the tree was -0.06 ns and hold +0.15 ns, but
global routing ended with 1,161 overflows after 30 extra iterations (run 25
needed 12 to reach none), on Metal2 and Metal3 in the west channel and in
the gcells over the partitions' edges beside it, between y = 1,200 and
1,700 um. The router had sent nets through gcells of no capacity:

::

   violation type: Horizontal congestion
        srcs: net:net4105
        comment: capacity:0 usage:1 overflow:1
        bbox = (144.0000, 1339.2000) - (151.2000, 1346.4000) on Layer -

``net4105`` joins two repeaters that the placement's design repair put on
a straight line across ``u_lane1``: one was legalized in the channel above
it (y = 1,504 um), the other in the corner region below it (y = 423 um).
The placement held 29 such two-pin nets across a partition against 15 on
run 25's, and their detours filled the west channel, which run 25 already
used to within a few tracks. A lower layer adjustment (0.1 on Metal2, 0.05
on Metal3) left 796 overflows. The port buffers and the notch margins are
therefore not kept, and run 31 is built on run 25's floorplan.

Run 30 repeated run 27's clock change (clock nets on Metal4 and Metal5,
their estimates from those layers, double-spaced trunks) on run 29's
floorplan. The partition pins were balanced with 16 buffers to 1.77 ns
(run 29: 2.53 ns), so the top's registers moved earlier as well, but setup
after the tree stayed at -0.51 ns at a lane-partition scan input that the
repair could not mend, and global routing overflowed as in run 29 (1,263).
Neither run reached extraction, so the change's effect on the block-wide
skew is not known. Of the three attempts at the skew (runs 25, 26 and 27
with 30), the first stands.

Runs 34 to 37: the lane ports' buffers and the clock pins on extracted wires
------------------------------------------------------------------------------

Runs 34 to 37 were built in the working ``build/``, on the partition views of
run 31, while run 33 (a clean ``make signoff`` of commit ``08ebf63``) ran
beside them. Each keeps the notch margins at 20 um and the die of run 25.

Run 34 put three rows along the north margin and three along the south notch
margin at the floorplan, powered by the grid's own rails, and blocked them
until the tree. Those rows and the grid's TopMetal1 pieces over them changed
the global placement everywhere: 22,492 of the 22,514 cells stood elsewhere
than in run 31, setup after the tree read -0.50 ns (run 31: -0.11 ns), and
global routing ended with two overflows after 30 rounds, at the turn from
the west channel into the channel above ``u_lane1``. A region adjustment of
zero on Metal3 and Metal5 at that turn opened gcells over the partitions'
corners and left 257 overflows, so it was dropped.

Run 35 made the rows after the placement instead, with their rails drawn by
hand and a copy of the grid's via stack at every crossing with the
lengthened TopMetal1 straps of the west channel, the channels beside
``u_lane1`` and ``u_lane2`` and the east margin (6 rows, 8 rails, 10 straps,
20 stacks; ``check_power_grid`` finds every shape connected). The placement
was then that of run 31, cell for cell. With the windows opened before the
tree, the pin buffers of the lane chains' scan ports (``scan_in[0]``,
``scan_out[0]``, ``scan_in[12]``, ``scan_out[12]``) were legalized in the
windows beside their partition pins, and the design repair at global route
put repeaters on their 2.6 mm nets in straight lines across the partitions,
where no row could hold them (DPL-0036, 9 cells).

Run 36 opened the windows after the tree. The tree stage then gave run 31's
figures (-0.11 and +0.15 ns, 77 chained rebuffers removed), and global
routing ended with no overflow after 12 rounds, as in run 31. The repair at
global route reached -0.227 ns (run 31: -0.092 ns); taking out the 35
rebuffer chains then put the side loads of ``u_combiner/pair_sum`` back on
their critical nets (-2.838 ns), and the repair after it stopped at
-2.447 ns, where run 31's had recovered from -2.529 ns to +0.002 ns. Each
chain is now cut to its first buffer instead, which keeps the side load
isolated: run 37 ended the global-route stage at -0.165 ns.

Run 37 went on to GDS. Detailed routing ended with no violation (21 min,
on a loaded machine). The ECO stage then balanced the partition clock pins
on the flow's extraction (``flow/atrato_bf/clock_eco.tcl``), before its
usual repair:

::

   clock_eco: u_lane0/clk_core arrival 1.580 ns, slew 0.299 ns, 0 balancing buffers
   clock_eco: u_lane1/clk_core arrival 1.833 ns, slew 0.065 ns, 5 balancing buffers
   clock_eco: u_lane2/clk_core arrival 2.085 ns, slew 0.066 ns, 9 balancing buffers
   clock_eco: u_lane3/clk_core arrival 2.027 ns, slew 0.066 ns, 7 balancing buffers
   clock_eco: target 1.710 ns, 1 pins get a slew buffer
   clock_eco: 11 buffers taken out, resized or added, 43 nets routed again

It took out 8 buffers, resized 2 and put one beside ``u_lane0``'s pin, whose
slow edge had delayed the partition's own tree, and the incremental route
ended with no violation in 7 minutes. The buffers are taken out by moving
their loads in odb: ``remove_buffers`` with an incremental route open stops
on GRT-0703, because it asks the router to merge the two nets' routes,
whose guides have no segment at the buffer's pin (case I20). The flow's
extraction then read +0.65 ns of setup and +0.09 ns of hold, and the
sizing repair had nothing to do.

.. list-table::
   :header-rows: 1

   * - top
     - run 31 (clean)
     - run 37
   * - setup after the tree, estimate (ns)
     - -0.11
     - -0.11
   * - global route: overflow, setup estimate (ns)
     - 0, +0.002
     - 0, -0.165
   * - block-wide core skew, slow / fast (ns)
     - 0.899 / 0.467
     - 0.561 / 0.338
   * - sign-off setup / hold, worst over modes and corners (ns)
     - +0.248 / -0.228
     - +0.323 / +0.108
   * - lane ports without a buffer
     - 44
     - 0
   * - placed cells
     - 24,731
     - 24,774
