Runs
====

Every figure below comes from the flow in ``flow/`` at the slow corner
(``slow_1p08V_125C``, the SRAM at ``slow_1p08V_125C``), with ideal clocks, the
specification's uncertainty and 5% derates, and parasitics estimated from
placement. No level has been routed, so overflow and DRC counts are not
available yet. Cell counts exclude the SRAM macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 1
     - ``lane_partition``, two channels
     - synthesis
     -
     -
     -
     -
     -
     - 65,311 cells, 1,359,330 um2
   * - 2
     - ``lane_partition``, one channel
     - synthesis
     -
     -
     -
     -
     -
     - 49,509 cells, 1,140,073 um2
   * - 3
     - ``lane_partition``, one channel
     - detailed placement
     - -0.013
     - -0.013
     - -0.413
     - not run
     - not run
     - core 2,480.64 x 1,043.28 um, 49.8% utilization
   * - 4
     - ``atrato_bf``, as written
     - detailed placement
     - -5.528
     - -191.6
     - +0.204
     - not run
     - not run
     - 7,670.72 x 2,530.06 um bounding box, 18,216 cells of its own
   * - 5
     - ``atrato_bf``, mask at the input register, two-cycle gain product
     - detailed placement
     - -10.911
     - not recorded
     - not recorded
     - not run
     - not run
     - as run 4
   * - 6
     - ``atrato_bf``, exclusive region for the top's logic
     - global placement, failed (GPL-0305)
     -
     -
     -
     -
     -
     -
   * - 7
     - ``atrato_bf``, soft blockages outside the corner region
     - detailed placement
     - -3.877
     - -54.89
     - +0.234
     - not run
     - not run
     - as run 4

Run records: :doc:`size` (runs 1 and 2), :doc:`placement` (runs 3 and 4).
