Integration notes
=================

Nanchang-MSR is delivered as one hard block, ``msr_top``, with the eight
``msr_slice`` partitions placed inside it. This page lists what the chip
needs to know to place and connect it. The behaviour at the ports is in the
interface specification.

Outline and pins
----------------

The block is a 2:1 rectangle, long east-west (643.5 x 322.9 um in run
place-1). It sits in the south-west corner of the MAC cluster's area.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - west
     - ``hdr0`` to ``hdr3`` and ``plc0`` to ``plc3``, each port's pins
       together
   * - south, west end
     - ``hdr4`` to ``hdr7`` and ``plc4`` to ``plc7``
   * - south-west corner
     - ``clk`` and ``rst_n``
   * - east
     - ``post_*`` and ``cpl_*``
   * - north, above the port bay
     - ``spray_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``

Signal pins are on M4 and M5, and no signal of the block uses a layer above
M7. M7 runs north-south only inside the block.

Clocks and resets
-----------------

``clk`` (640 ps) enters at the south-west corner. The block's tree is built
to match the MAC cluster's insertion delay: every register is reached within
650 ps of the pin at SS with the 5% late derate, with at most 120 ps of skew.
``ring_clk`` (4 ns) is asynchronous to ``clk``.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronised
inside the block. Each must stay low for at least 4 cycles of its clock. At
power-up both must be asserted together before either is released. The
block's readies are low until the logic behind them is out of reset.

Power
-----

One supply pair, VDD and VSS. The block's supply pins are its M7 straps,
which run north-south over the whole die at a 21.6 um pitch. The chip grid
connects to them from M8. The block's share of the static drop is 3% of the
supply at SS: 2.0% for the top's grid and 1.0% inside each slice.

Timing
------

Port budgets count from the mean clock arrival at the block's port
registers and are outside the block:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - clock
     - outside the block
   * - ``hdrP_*``, ``plcP_*``
     - ``clk``
     - 290 ps
   * - ``post_*``, ``cpl_*``
     - ``clk``
     - 320 ps
   * - ``spray_*``
     - ``clk``
     - 260 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. Every valid and ready that leaves the block comes straight from a
flop. In shift mode (``scan_en`` high) both clocks run at 10 ns and every
port has 3 ns outside the block.

Scan
----

Seventeen chains: ``scan_in[c]`` to ``scan_out[c]`` for c = 0 to 15 on
``clk``, each through one slice chain and then top flops, and chain 16 on
``ring_clk``. Every chain inverts at each scan flop, because the kit's scan
flop has only an inverted output; the pattern generator must allow for it.
Clock gates pass the clock while ``scan_en`` is high.

Views
-----

``make`` builds the views of each level under ``build/``. The slice's
abstract (LEF) and its timing views at SS, TT and FF (Liberty, each written
in a session with only that corner loaded, from constraints without the
port drivers) are used by the top. The hand-off views of the block (GDS,
LEF, Liberty, netlist, SPEF and SDC) follow once the block is routed; until
then only the placed database and the views of the placed slice exist. The
SRAM macros have typical-corner views only, so every figure that depends on
them is an estimate.
