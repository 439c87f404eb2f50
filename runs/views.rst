Hand-off views
==============

Run 46
------

``make views`` ran on the build of run 46 (both levels of commit
``00ea861``, whose flow files are those of ``16f151d``) from about 03:58 to
04:00 UTC, after both levels' plain sign-off runs. It wrote, for each
level, the GDS, the LEF (the top's redrawn on its L outline), Liberty of
``func`` and of ``shift`` at the slow, typical and fast corners, the final
netlist with its antenna diodes, sign-off's SPEF at the three extraction
corners and the SDC of both modes into ``build/views/``, and read each one
back (``make views-check``). The readback printed:

.. code-block:: text

   readback: loaded build/views/lane_partition/lane_partition.gds, top cell lane_partition 2576.160 x 1088.640 um as in the abstract, 42 layers
   readback: loaded build/views/lane_partition/lane_partition.lef, macro lane_partition 2576.160 x 1088.640 um, 238 signal pins, 2 supply pins, notch 0 um2, 0 pins on the notch edges
   readback: loaded build/views/lane_partition/lane_partition.v, 64742 instances, 238 ports, each a pin of the abstract
   readback: loaded build/views/lane_partition/lane_partition.v into OpenSTA, 64742 instances, 238 ports
   readback: loaded build/views/lane_partition/lane_partition.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (882 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (882 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (882 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.func.sdc, clocks clk_core, clk_rx
   readback: loaded build/views/lane_partition/lane_partition_func_slow.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_func_typ.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_func_fast.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition.v into OpenSTA, 64742 instances, 238 ports
   readback: loaded build/views/lane_partition/lane_partition.shift.sdc, clocks clk_core, clk_rx
   readback: loaded build/views/lane_partition/lane_partition_shift_slow.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_slow.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/lane_partition/lane_partition_shift_typ.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_typ.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/lane_partition/lane_partition_shift_fast.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_fast.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf.gds, top cell atrato_bf 7948.480 x 2667.240 um as in the abstract, 47 layers
   readback: loaded build/views/atrato_bf/atrato_bf.lef, macro atrato_bf 7948.480 x 2667.240 um, 225 signal pins, 2 supply pins, notch 7527216 um2, 48 pins on the notch edges
   readback: loaded build/views/atrato_bf/atrato_bf.v, 24986 instances, 225 ports, each a pin of the abstract
   readback: loaded build/views/atrato_bf/atrato_bf.v into OpenSTA, 24986 instances, 225 ports
   readback: loaded build/views/atrato_bf/atrato_bf.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (70 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (70 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (70 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.func.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/atrato_bf/atrato_bf_func_slow.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_func_typ.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_func_fast.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf.v into OpenSTA, 24986 instances, 225 ports
   readback: loaded build/views/atrato_bf/atrato_bf.shift.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/atrato_bf/atrato_bf_shift_slow.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_slow.lib gives scan_en setup and hold against clk_core, 12 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf_shift_typ.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_typ.lib gives scan_en setup and hold against clk_core, 12 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf_shift_fast.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_fast.lib gives scan_en setup and hold against clk_core, 12 checks in all

Run 45
------

``make views`` ran on the build of run 45 (both levels of commit
``9730e3d``) from about 04:31 to 04:35 UTC, after both levels' sign-off
runs. It wrote, for each level, the GDS, the LEF (the top's redrawn on its
L outline), Liberty of ``func`` and of ``shift`` at the slow, typical and
fast corners, the final netlist with its antenna diodes, sign-off's SPEF
at the three extraction corners and the SDC of both modes into
``build/views/``, and read each one back (``make views-check``). The
readback printed:

.. code-block:: text

   readback: loaded build/views/lane_partition/lane_partition.gds, top cell lane_partition 2576.160 x 1088.640 um as in the abstract, 43 layers
   readback: loaded build/views/lane_partition/lane_partition.lef, macro lane_partition 2576.160 x 1088.640 um, 238 signal pins, 2 supply pins, notch 0 um2, 0 pins on the notch edges
   readback: loaded build/views/lane_partition/lane_partition.v, 63781 instances, 238 ports, each a pin of the abstract
   readback: loaded build/views/lane_partition/lane_partition.v into OpenSTA, 63781 instances, 238 ports
   readback: loaded build/views/lane_partition/lane_partition.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (882 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (882 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (882 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.func.sdc, clocks clk_core, clk_rx
   readback: loaded build/views/lane_partition/lane_partition_func_slow.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_func_typ.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_func_fast.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition.v into OpenSTA, 63781 instances, 238 ports
   readback: loaded build/views/lane_partition/lane_partition.shift.sdc, clocks clk_core, clk_rx
   readback: loaded build/views/lane_partition/lane_partition_shift_slow.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_slow.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/lane_partition/lane_partition_shift_typ.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_typ.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/lane_partition/lane_partition_shift_fast.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_fast.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf.gds, top cell atrato_bf 7948.480 x 2667.240 um as in the abstract, 47 layers
   readback: loaded build/views/atrato_bf/atrato_bf.lef, macro atrato_bf 7948.480 x 2667.240 um, 225 signal pins, 2 supply pins, notch 7527216 um2, 48 pins on the notch edges
   readback: loaded build/views/atrato_bf/atrato_bf.v, 24989 instances, 225 ports, each a pin of the abstract
   readback: loaded build/views/atrato_bf/atrato_bf.v into OpenSTA, 24989 instances, 225 ports
   readback: loaded build/views/atrato_bf/atrato_bf.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (72 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (72 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (72 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.func.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/atrato_bf/atrato_bf_func_slow.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_func_typ.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_func_fast.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf.v into OpenSTA, 24989 instances, 225 ports
   readback: loaded build/views/atrato_bf/atrato_bf.shift.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/atrato_bf/atrato_bf_shift_slow.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_slow.lib gives scan_en setup and hold against clk_core, 12 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf_shift_typ.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_typ.lib gives scan_en setup and hold against clk_core, 12 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf_shift_fast.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_fast.lib gives scan_en setup and hold against clk_core, 12 checks in all

Run 44
------

``make views`` ran on the build of run 44 (partition of run 43, top of
commit ``63bd6b1``) from about 22:18 to 22:26 UTC, after both levels' sign-off
runs. It wrote, for each level, the GDS, the LEF (the top's redrawn on its
L outline), Liberty of ``func`` and of ``shift`` at the slow, typical and
fast corners, the final netlist with its antenna diodes, sign-off's SPEF
at the three extraction corners and the SDC of both modes into
``build/views/``, and read each one back (``make views-check``). The
readback printed:

.. code-block:: text

   readback: loaded build/views/lane_partition/lane_partition.gds, top cell lane_partition 2519.520 x 1062.180 um as in the abstract, 43 layers
   readback: loaded build/views/lane_partition/lane_partition.lef, macro lane_partition 2519.520 x 1062.180 um, 238 signal pins, 2 supply pins, notch 0 um2, 0 pins on the notch edges
   readback: loaded build/views/lane_partition/lane_partition.v, 63875 instances, 238 ports, each a pin of the abstract
   readback: loaded build/views/lane_partition/lane_partition.v into OpenSTA, 63875 instances, 238 ports
   readback: loaded build/views/lane_partition/lane_partition.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (834 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (834 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (834 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.func.sdc, clocks clk_core, clk_rx
   readback: loaded build/views/lane_partition/lane_partition_func_slow.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_func_typ.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_func_fast.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition.shift.sdc, clocks clk_core, clk_rx
   readback: loaded build/views/lane_partition/lane_partition_shift_slow.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_slow.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/lane_partition/lane_partition_shift_typ.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_typ.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/lane_partition/lane_partition_shift_fast.lib, cell lane_partition with 240 pins, each a port of the netlist or a supply
   readback: build/views/lane_partition/lane_partition_shift_fast.lib gives scan_en setup and hold against clk_core, 4 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf.gds, top cell atrato_bf 7778.560 x 2621.880 um as in the abstract, 47 layers
   readback: loaded build/views/atrato_bf/atrato_bf.lef, macro atrato_bf 7778.560 x 2621.880 um, 225 signal pins, 2 supply pins, notch 7267501 um2, 48 pins on the notch edges
   readback: loaded build/views/atrato_bf/atrato_bf.v, 25460 instances, 225 ports, each a pin of the abstract
   readback: loaded build/views/atrato_bf/atrato_bf.v into OpenSTA, 25460 instances, 225 ports
   readback: loaded build/views/atrato_bf/atrato_bf.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (83 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (83 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (83 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.func.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/atrato_bf/atrato_bf_func_slow.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_func_typ.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_func_fast.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf.shift.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/atrato_bf/atrato_bf_shift_slow.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_slow.lib gives scan_en setup and hold against clk_core, 12 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf_shift_typ.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_typ.lib gives scan_en setup and hold against clk_core, 12 checks in all
   readback: loaded build/views/atrato_bf/atrato_bf_shift_fast.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: build/views/atrato_bf/atrato_bf_shift_fast.lib gives scan_en setup and hold against clk_core, 12 checks in all

Run 40
------

``make views`` ran on the build of run 40, the record of release 1.1
(commit ``23d4d52``), from 20:54 to 20:59 UTC, after both levels' sign-off
runs. It wrote, for each level, the GDS, the LEF (the top's
redrawn on its L outline), Liberty at the slow, typical and fast corners,
the final netlist with its antenna diodes, sign-off's SPEF at the three
extraction corners and the SDC of ``func`` and ``shift``, into
``build/views/``, and read each one back (``make views-check``): the LEF
and netlist into OpenROAD, the Liberty, netlist, SPEF and SDC into OpenSTA,
the GDS into KLayout. The views are built, never committed. The readback
printed:

.. code-block:: text

   readback: loaded build/views/atrato_bf/atrato_bf.gds, top cell atrato_bf 7690.720 x 2602.980 um as in the abstract, 47 layers
   readback: loaded build/views/atrato_bf/atrato_bf.lef, macro atrato_bf 7690.720 x 2602.980 um, 225 signal pins, 2 supply pins, notch 7146106 um2, 48 pins on the notch edges
   readback: loaded build/views/atrato_bf/atrato_bf.v, 24765 instances, 225 ports, each a pin of the abstract
   readback: loaded build/views/atrato_bf/atrato_bf.v into OpenSTA, 24765 instances, 225 ports
   readback: loaded build/views/atrato_bf/atrato_bf.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (79 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (79 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (79 drivers on no net)
   readback: loaded build/views/atrato_bf/atrato_bf.func.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/atrato_bf/atrato_bf_slow.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_typ.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf_fast.lib, cell atrato_bf with 227 pins, each a port of the netlist or a supply
   readback: loaded build/views/atrato_bf/atrato_bf.v into OpenSTA, 24765 instances, 225 ports
   readback: loaded build/views/atrato_bf/atrato_bf.shift.sdc, clocks clk_core, clk_reg, clk_rx0, clk_rx1, clk_rx2, clk_rx3
   readback: loaded build/views/lane_partition/lane_partition.gds, top cell lane_partition 2490.240 x 1050.840 um as in the abstract, 43 layers
   readback: loaded build/views/lane_partition/lane_partition.lef, macro lane_partition 2490.240 x 1050.840 um, 237 signal pins, 2 supply pins, notch 0 um2, 0 pins on the notch edges
   readback: loaded build/views/lane_partition/lane_partition.v, 61373 instances, 237 ports, each a pin of the abstract
   readback: loaded build/views/lane_partition/lane_partition.v into OpenSTA, 61373 instances, 237 ports
   readback: loaded build/views/lane_partition/lane_partition.slow_1p08V_125C.spef at corner slow, every driver of a net annotated (482 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.typ_1p20V_25C.spef at corner typ, every driver of a net annotated (482 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.fast_1p32V_m40C.spef at corner fast, every driver of a net annotated (482 drivers on no net)
   readback: loaded build/views/lane_partition/lane_partition.func.sdc, clocks clk_core, clk_rx
   readback: loaded build/views/lane_partition/lane_partition_slow.lib, cell lane_partition with 239 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_typ.lib, cell lane_partition with 239 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition_fast.lib, cell lane_partition with 239 pins, each a port of the netlist or a supply
   readback: loaded build/views/lane_partition/lane_partition.v into OpenSTA, 61373 instances, 237 ports
   readback: loaded build/views/lane_partition/lane_partition.shift.sdc, clocks clk_core, clk_rx

The drivers on no net are clock-tree dummy loads, whose outputs are left
unconnected (79 in the top, 482 in a partition). Each Liberty view is
written in an OpenROAD session of its own, one corner a session, so that a
corner's view holds that corner's delays: the first clock-to-output arc of
``lane_partition`` reads 3.38 ns at the slow corner, 2.20 ns at the typical
and 1.55 ns at the fast one (5.52, 3.53 and 2.46 ns for ``atrato_bf``).
The same ``make views`` on run 39's build (release 1.0, 13:44 to 13:49)
and on run 37's database in the working build printed the same lines but
the instance counts (24,778 in the top and 61,375 in a partition, where
release 1.1 has 24,765 and 61,373) and gave the same arcs to the digits
above.
