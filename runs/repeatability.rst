Repeatability of the flow
=========================

A metal-only change is judged against a start database, so that database must
come out of the committed files exactly. The partition's stages up to routing
were therefore built four times from the same inputs on the build machine
(15 cores, eight threads a stage, ``FLOW_THREADS`` = 8), each time from a
fresh checkout with an empty ``build/`` in a folder of its own, on different
days and under different loads. The partition's flow did not change between
the four commits, so every stage had the same input content.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - started
     - routing stage took
   * - A
     - ``f76ab21``
     - 2026-12-23 19:50
     - 1,806 s
   * - B
     - ``58a52a7``
     - 2026-12-23 23:36
     - 2,203 s
   * - C (run 39, whose routing run 40 kept)
     - ``f6db6c0``
     - 2026-12-24 10:23
     - 2,127 s
   * - D
     - ``6fc300f``
     - 2026-12-25 00:40
     - 3,228 s (at the lowest priority beside other runs)

MD5 of the saved database of each stage (first 12 digits):

.. list-table::
   :header-rows: 1

   * - stage
     - A
     - B
     - C
     - D
   * - ``synth.v``
     - ``cfe1b8a4ee35``
     - ``cfe1b8a4ee35``
     - ``cfe1b8a4ee35``
     - ``cfe1b8a4ee35``
   * - ``floorplan.odb``
     - ``3ed723f9d95d``
     - ``3ed723f9d95d``
     - ``3ed723f9d95d``
     - ``3ed723f9d95d``
   * - ``placed.odb``
     - ``f6480e73d478``
     - ``f6480e73d478``
     - ``f6480e73d478``
     - ``f6480e73d478``
   * - ``cts.odb``
     - ``44131a739e7d``
     - ``44131a739e7d``
     - ``44131a739e7d``
     - ``44131a739e7d``
   * - ``grt.odb``
     - ``711149c65568``
     - ``af7a7be01676``
     - ``711149c65568``
     - ``af7a7be01676``
   * - ``routed.odb``
     - ``0d4bed854369``
     - ``0d4bed854369``
     - ``0d4bed854369``
     - ``0d4bed854369``

The databases after global routing come in two byte patterns, but the DEF and
the netlist written from them are identical (DEF MD5 ``5ac627fd...``, netlist
``58fcc4ca...``, written from C and D), and the routed databases of A, B and C
are identical too. The difference lies in data that neither the DEF nor the
detailed router reads.

Build D went on through the ECO and final stages of commit ``6fc300f`` and
gave ``eco.odb``, ``final.odb`` and ``final.v`` identical to run 40's
(``76f8cb01329c``, ``dc0341757848``, ``8ea6a1b364cc``), although run 40 had
taken its routing from build C. Sign-off's routing check on build D's final
database measured 2,520,794.2 um of wire, run 40's own figure.

The flow therefore repeats exactly on the build machine from the committed
files, whatever the folder, the day or the load, at a fixed thread count.

A clean rebuild of release 1.1 gave partition figures that differ in the
last digits from those in ``runs/signoff.csv`` (setup +0.052036 against
+0.052058 ns, hold +0.070351 against +0.070382 ns, wire 2,520,800 against
2,521,320 um). The rebuild's figures are run 40's to the digit: run 40's own
partition sign-off read setup +0.052036 ns, hold +0.070351 ns and
2,520,794 um. The partition row of ``runs/signoff.csv`` was last written by
``signoff run --record`` at commit ``2c22158``, before later flow changes
moved the routing slightly, and runs 39 and 40 recorded only the top's
figures, which ``record`` accepted within its 2%. The difference comes from
neither the machine nor the stage inputs, but from a stale record. From
release 1.2 on, both levels are recorded by the release run.
