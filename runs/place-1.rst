place-1: first placement of both levels
========================================

Both levels were taken from the first complete RTL through synthesis,
floorplan, power grid, scan flop swap, stitching and placement at full size
(``make msr_slice msr_top``, 4 threads). Timing is at SS with ideal clocks,
scan flops, clock gates, 5% derates and 20 ps of setup uncertainty in.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``msr_slice``
     - ``msr_top``
   * - synthesised cells
     - 20,389 (6,993 registers)
     - 58,489 (23,354 registers), slices as black boxes
   * - placed instances
     - 24,158
     - 87,290
   * - outline
     - 120.4 x 109.1 um
     - 643.5 x 322.9 um
   * - utilisation
     - 65.1%
     - 58.6% of the core, slices included
   * - WNS / TNS
     - +6.1 ps / 0
     - -71.4 ps / -15,330 ps
   * - hold WNS (no repair yet)
     - +2.8 ps
     - -2.3 ps
   * - SLVT share
     - 8.6%
     - 18.8%
   * - global route overflow
     - none (17.5% use)
     - none (10.9% use)

The slice meets timing. Its worst paths run from the bitmap macros' read data
to the duplicate register (13 to 15 levels, +6 ps) and from the synchronous
reset, which fans out within its 340 ps input share (+9 ps).

The top misses by 71 ps on two groups of paths:

.. code-block:: text

   plc4_ready (in)                                 290.0  input external delay
   ... 12 levels through the queue's pop and head select
   g_bay[4].u_bay.u_queue.head_data[87]/D          663.4  arrival
                                                   592.0  required  -71.4 slack

   u_hdr_xbar.g_slice[7].data_q[24]/QN              78.4
   ... 10 buffers along the spine                  450.7
   u_slice7/hdr_data[24]                           458.1  arrival
   library setup time                             -223.8  (slice timing view)
                                                   396.2  required  -62.0 slack

A placement output's ready enables about a hundred head registers of the port
queue through the pop logic, inside a 290 ps input budget. The header path
into a slice is long on both sides: 450 ps of buffered spine to the far
column, and 224 ps of setup inside the slice, because the slice's input ran
through its queue logic before the first register, where the plan puts a
plain slice input register.

Fix taken into place-2: the slice's header and posting inputs land in plain
boundary registers with the queue behind them and a bypass, so the latency
stays 10 cycles; the placement output register loads from a pre-selected
next entry, so that ``plcP_ready`` only selects hold or load; the posting
broadcast register is copied per column. The slice's input budget is then set
again from the measured spine transit.

Not run here: clock tree, routing, hold repair, parasitics and the sign-off
command's timing. The congestion figures are from global routing of the
placed design.

.. image:: place-1-msr_top.png
