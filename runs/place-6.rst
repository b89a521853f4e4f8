place-6 to place-10: spray weights at the accepting edge, and the top's repair
===============================================================================

The spray selector used weights one edge older than the interface
specification gives, and the top bench's weight changes raced the design's
logic at the clock edge. Both were fixed (the bench now drives the weights
with its other inputs), and from place-6 on the weight pins reach the
selector's credits in the accepting cycle. Each run is the top alone on an
unchanged slice (+24.0 ps), at SS with ideal clocks, scan flops, clock
gates, 5% derates and 20 ps of setup uncertainty, in ``build/trial``
(``make msr_top FLOW_BUILD_ROOT=build/trial FLOW_THREADS=4``).

.. list-table::
   :header-rows: 1
   :widths: 10 50 18 22

   * - run
     - change
     - WNS / TNS (ps)
     - worst path
   * - place-5
     - previous record
     - -82.1 / -2,229
     - ``hdr3_valid`` to ``write_slot``
   * - place-6
     - selector reads the weight pins in the accepting cycle
     - -184.3 / -14,979
     - ``spray_weight`` to the credits, 14 to 18 levels
   * - place-7
     - round-robin order as a matrix from the last grant; credits and their
       flags selected late by the pick
     - -77.4 / -5,866
     - ``spray_weight`` to the credits, 15 levels
   * - place-8
     - both picks side by side, the reload selecting last; priority-matrix
       arbiter in the crossbars and merges
     - -128.1 / -9,615
     - ``spray_weight`` to the credits; placement crossbar to the bay queue
   * - place-9
     - the 8-bit counts take their update a cycle later from the registered
       pick, so only the flags are decided in the accepting cycle
     - -87.3 / -3,923
     - ``spray_weight`` to the grant register; bay head to another bay's
       ``write_slot`` (19 levels)
   * - place-10
     - the router's setup repair goes on to the ends within reach
     - -27.3 / -85
     - bay 0 head to bay 2 ``write_slot``

From place-7 on, the slowest paths were no longer long wires but chains of
x1 RVT complex gates (``OA332x1``, ``AO32x1``, ``AND5x1``) at 45 to 115 ps a
stage, which the placement repair never resized. Its log gave the reason:
with the worst ends over 10% of the period short, it took the
target as out of reach and stopped after a few steps. Place-10 keeps the RTL
of place-9 and lets the repair go on to the ends within reach, pricing area
higher, since the top's core is mostly free. It closed 83 of the 119 ends
that missed, at 0.2% less cell area. The new arbiter alone took the header
crossbar path from the bay heads from -82 ps to about -25 ps in place-8.

Place-10, from ``timing_place.txt``, with the worst end of each group of
paths read from the placed database:

.. code-block:: text

   wns_ps         -27.3
   tns_ps         -84.7
   instances      92158
   utilisation    59.4 %
   -27.3  g_bay[0].u_bay.head_data[17]      g_bay[2].u_bay.write_slot/D
   -25.8  spray_weight[36]                  u_spray.credit_many[4]/D
   -13.0  u_plc_xbar.g_slice[1].u_queue     g_bay[5].u_bay.u_queue.next_data[86]/D
    -6.1  u_plc_xbar.g_port[5].u_arbiter    g_bay[5].u_bay.u_queue.next_data[52]/D
    -3.0  u_slice7/plc_data[28]             u_plc_xbar.g_slice[7].u_queue.head_data[28]/D

The worst slack is within the 5% of the period (-32 ps) that the trial
netlist asks for, with no overflow (0.4% of the die over 100% in the
global route's estimate). Cell mix: RVT 60.5%, LVT 23.9%, SLVT 15.5%. The
remaining ends are the header path from a bay head through the hash and the
arbiters to the pop of another bay's buffer, and the spray flags, both in
logic.

.. image:: place-10-msr_top.png
