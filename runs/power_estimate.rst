Workload power before routing
=============================

``make power-estimate LEVEL=lane_partition STAGE=cts`` estimates the
workload power of a level from the database of one stage (``placed``,
``cts``, ``grt`` or ``final``) under ``POWER_SOURCE`` (default ``build``).
The stage's netlist is written from the database without fill and decap
cells, and the target checks that every scan flop and clock gate of the
database is in it. The ``workload`` test then runs on that netlist at gate
level with Verilator, built as for ``make bench-netlist`` (the kit's logic
cells, the models in ``tb/cells/`` and the kit's SRAM model), with SAIF
tracing kept to the level's own pins: ``u_lane0`` of the four partitions at
``lane_partition``, the top without its partitions at ``atrato_bf``. Power
is computed in OpenROAD at the typical corner with the ``func`` SDC, the
SAIF read with its scope, and parasitics from placement estimates unless
``POWER_SPEF`` names an extracted file. The results go under ``POWER_OUT``
(default ``build/power_estimate``), one folder for each level and stage.

The target fails with a ``POWER ESTIMATE FAIL`` line when an input is
missing, when the test does not end in ``BENCH PASS``, or when fewer than
95% of the pins (``POWER_MINIMUM``) get their activity from the
simulation. The power is the mean over the whole test (794 us, reset and
configuration included).

``POWER_ACTIVITY`` skips the simulation and reads the SAIF of another
stage's run of the same RTL. Pins that the other netlist does not have
count against the share, so the check still applies.

Calibration on release 1.1
--------------------------

The target ran on run 40's databases of ``lane_partition`` (release 1.1)
and was compared with the power check of run 40's sign-off. The gate-level
run of ``final.odb``'s netlist printed ``BENCH PASS`` with the figures of
sign-off's RTL run (``beam_cycles`` 4,374, 11 outputs complete, 704 words
checked) and no overflow or underflow at the partition ports. Every pin of the partition
got its activity from the simulation (197,436 of 197,436). The netlist of
``cts.odb`` was run in the same way, also with ``BENCH PASS`` and every pin
annotated (196,833). The rows marked "activity of ``final``" read the SAIF
of the final netlist through ``POWER_ACTIVITY``, with 197,381 of 197,385
(``grt``), 196,825 of 196,833 (``cts``) and 186,885 of 189,201 (``placed``,
98.8%) pins annotated.

.. list-table:: ``lane_partition`` in the workload, typical corner, mW
   :header-rows: 1

   * - source, run 40
     - parasitics
     - clock
     - sequential
     - combinational
     - SRAM
     - total
     - against sign-off
   * - sign-off power check, ``final``
     - sign-off's extraction
     - 31.93
     - 26.95
     - 2.08
     - 0.67
     - 61.63
     -
   * - estimate, ``final``
     - sign-off's typical SPEF
     - 32.12
     - 27.20
     - 2.08
     - 0.66
     - 62.05
     - +0.7%
   * - estimate, ``final``
     - placement estimates
     - 28.42
     - 27.22
     - 2.12
     - 0.66
     - 58.42
     - -5.2%
   * - estimate, ``grt``, activity of ``final``
     - placement estimates
     - 28.42
     - 27.22
     - 2.12
     - 0.66
     - 58.42
     - -5.2%
   * - estimate, ``cts``
     - placement estimates
     - 28.42
     - 27.22
     - 2.10
     - 0.66
     - 58.40
     - -5.2%
   * - estimate, ``cts``, activity of ``final``
     - placement estimates
     - 28.42
     - 27.22
     - 2.10
     - 0.66
     - 58.40
     - -5.2%
   * - estimate, ``placed``, activity of ``final``
     - placement estimates
     - 0.25
     - 27.06
     - 2.02
     - 0.66
     - 29.98
     - no clock tree

With the extracted wires the estimate lies within 0.7% of sign-off in
every group. The flow's own ``final.spef`` gives the same figures to the
last digit as sign-off's typical SPEF. Placement estimates give 5.2% less,
and nearly all of the difference is in the clock network (28.42 against
31.93 mW, 11% low), whose switching power falls from 10.25 to 6.66 mW. An
estimate at the clock tree should therefore be read as about 3.2 mW under
sign-off for this partition, and changes in the clock network as about a
tenth too small. The sequential and combinational groups come within 1%
and 2%.

At placement the clocks are ideal and there is no tree, so the clock group
holds only the clock nets themselves. The sequential group, where the
clock pins of the flops draw their internal power, is already within 0.5%
of sign-off there, so a change that gates register banks shows at
placement in that group, while its effect on the tree needs ``cts``.

Run time
--------

The figures were taken with one thread for the power step, beside other
jobs on the machine. The ``cts`` build ran with ``POWER_JOBS=3`` beside the
final netlist's simulation.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - netlist from ``final.odb``, ``cts.odb``
     - 8 s, 2 s
   * - Verilator build, ``final`` with 4 jobs, ``cts`` with 3
     - 1,509 s, 1,700 s
   * - ``workload`` at gate level with SAIF, ``final``, ``cts``
     - 1,918 s, 2,086 s
   * - power with placement estimates
     - 45 s
   * - power with an extracted SPEF
     - 61 s

Checks on bad inputs
--------------------

Each failure was seen once: a missing ``grt.odb`` ("is missing or empty"),
a stage outside the four, a test with no case (``POWER_TEST=no_such_test``:
the bench printed ``BENCH FAIL`` and the target stopped before the power
step), and the ``placed`` row above with ``POWER_MINIMUM=99`` ("only 98.8%
of the pins have activity from the simulation"). Each printed ``POWER
ESTIMATE FAIL`` and the target exited nonzero.

Not run
-------

``atrato_bf`` was not run, and its trace settings, which leave out the
four partitions, are untried. The ``placed`` and ``grt`` netlists were not
simulated on their own. No
stage before run 40's final database has been compared with a sign-off
figure of its own.

Release 1.2 at the clock tree
-----------------------------

The clock gates and the ``sg13g2_buf_8`` tree were judged on the
partition's tree-built database before routing: ``make power-estimate
LEVEL=lane_partition STAGE=cts`` on run 42's ``cts.odb`` (commit
``9821123``; the same database, byte for byte, as the trial of the tree's
buffers on the gated RTL), with its own gate-level workload run (``BENCH
PASS``, 11 outputs, 704 words checked) and 187,755 of 189,703 pins
(99.0%) annotated.

.. list-table:: ``lane_partition`` at the clock tree, placement estimates, typical corner, mW
   :header-rows: 1

   * - database
     - clock
     - sequential
     - combinational
     - SRAM
     - total
   * - run 40 (release 1.1)
     - 28.42
     - 27.22
     - 2.10
     - 0.66
     - 58.40
   * - run 42
     - 5.20
     - 7.19
     - 2.10
     - 0.66
     - 15.14

The estimate is 74% below release 1.1's at the same stage, and the clock
group, which placement estimates read about 11% low, is still the
largest change. The compile took 1,334 s and the simulation 2,089 s.
