Integration notes
=================

Atrato-BF is delivered as one hard block, ``atrato_bf``, which contains four
placements of the hard partition ``lane_partition``. This document lists what
the chip integration must provide around it. Port timing and behaviour are in
:doc:`interface`.

Placement and outline
---------------------

The block is an L around the PHY cluster, which sits in the notch at the
north-east corner. Lanes 0 and 1 enter on the west edge of the notch from north
to south, lanes 2 and 3 on its south edge from west to east. The beam stream,
``ping_start``, the register port, ``clk_core``, ``clk_reg``, their resets and
the scan ports are on the long south edge of the block, along the corner
region. The exact outline and pin coordinates are in the block's LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source in function
     - source in test
   * - ``clk_core``
     - chip clock generator, 134.4 MHz
     - tester scan clock, 25 MHz
   * - ``clk_rxN``
     - PHY recovered clock of lane N, 6.4 MHz
     - PHY recovered-clock bypass, driven from the tester's scan clock at
       25 MHz
   * - ``clk_reg``
     - control clock, 50 MHz
     - tester scan clock, 25 MHz

The lane chains are clocked by ``clk_rxN``. A recovered clock cannot shift
them, so the PHY cluster must select its bypass in test. Each lane's clock and
code group run side by side from the notch pin to the partition, so that the
window of 2.0 to 70.0 ns at the pin also holds at the first register.

Resets
------

Every reset is asynchronous and active low, with the minimum lengths of
:doc:`interface`. The resets need not be released together. In ``shift``
mode ``scan_mode`` makes every reset synchronizer transparent, so each reset
port acts directly.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels: 1.0%
inside a partition and 2.0% in the top. The top's supply pins are its TopMetal2
straps, which must be fed along the block edges.
