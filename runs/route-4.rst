route-4, route-5 and place-11: top trials on route-2's slice
===========================================================

These runs rebuilt only the top, against route-2's slice views, in scratch
build folders, to judge three changes before the next full pass: the spine
and trunk repeater plans, a repair round on the extracted wires after
detailed routing, and the input capture registers of commit 06d47c4.
route-4 and route-5 started from route-2's top netlist, floorplan, grid
and scan chains. place-11 synthesised the new RTL and stopped after the
clock tree. No sign-off run was made on them.

.. image:: route-5-msr_top.png

Spine and trunk (route-4)
-------------------------

The slice's input budget assumed 380 ps of repeated spine wire over about
470 um. In route-2 the worst spine path to the far column ran as follows
(sign-off's timing at SS):

.. code-block:: text

   u_hdr_xbar.g_slice[6].data_q[103]/CLK         675.4
   .../QN (SDFHx1_ASAP7_75t_R)             95.0   770.4
   rebuffer26959/Y (BUFx2_ASAP7_75t_L)     40.7   811.6
   ... 7 more buffers and inverters of x1 to x3
   u_slice6/hdr_data[103] (msr_slice)            1114.4
   slack (VIOLATED)                               -22.3

``make wire-figures`` routes and extracts buses of repeater chains on an
empty die: an LVT BUFx6f every 150 um takes 32 ps a 100 um on M4-M5 or
M6-M7, against 81 ps in route-2's spine. The top now repairs with a longest
unrepeated wire of 150 um, and the slice's budgets became 380 ps outside
(see the specification, Timing budgets). In route-4 the same path met
setup, but the repair still built it from small inverters and stopped at
0.0 ps, so the gain went to area (118,376 instances against 125,299).

The trunk moved to M6-M7 with a repeater every 150 um. Routed, one of its
stages read 88.9 ps of slew against the 60 ps clock limit, where the empty
die had given 49 ps, because the routed trunk runs beside the top's M6 and
M7 straps and jogs between the two layers. The trunk keeps M6-M7 and goes
back to 100 um steps.

Slew after detailed routing (route-4, route-5)
----------------------------------------------

With the top's data nets repaired to 110 ps on the global routes, detailed
routing still left 10 data pins between 140 and 152.6 ps, on 30 to 42 um
nets in the dense bay regions driven by SDFHx1 and INVx1 RVT cells. The
route stage now repairs once more on the extracted wires, as an ECO: slew
to the margin and hold where it misses, with unchanged cells locked, and
only the changed nets routed again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - nets routed again
     - router markers
     - worst data slew (ps)
   * - route-4, no repair round
     - 0
     - 0
     - 152.6
   * - route-5, hold repaired to margin
     - 15,261
     - 6 shorts, extraction refused
     - not read
   * - route-5 again, hold without margin
     - 690
     - 0
     - 254.3 (hold cells on outputs)

In the last run the hold repair put RVT delay cells straight onto
``plcP_data`` outputs, with nothing after it to mend their slew. The round
now repairs slew again after the hold repair, and the next full pass
shows whether that closes it.

Input capture at placement (place-11)
-------------------------------------

With the capture registers in the pin regions (the spray region needed the
region script to take the north edge, and posting and completion share one
region because their pins interleave), the top placed at -20.0 ps with
ideal clocks, on paths inside the bay, and no input port was among the
worst. After the clock tree the worst paths were the ready pins:

.. code-block:: text

   plc3_ready (input external delay)      290.0   997.7
   port_buffer_plc3_ready/Y                19.5  1023.1
   hold117946/Y (HB1xp67_ASAP7_75t_SL)     27.5  1050.6
   _077420_/Y (AND2x6_ASAP7_75t_SL)        28.7  1086.7   fanout 16
   ... 2 delay cells, 2 buffers to 13 loads
   _104611_/Y (OA331x1_ASAP7_75t_L)        52.3  1247.7
   g_bay[3].u_bay.u_queue.u_output.out_data[40]/D        1260.0
   slack (VIOLATED)                                        -46.2

The ready pin selected the whole 96-bit word of the output register, and
the reference register for the budget was clocked 95 ps after these
registers beside the pins. The output stage now keeps its data in two slots
and selects the output with a registered read pointer, so the ready pin
reaches five registers only.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - stage
     - setup WNS at SS (ps)
     - worst paths
     - instances
   * - route-2
     - routed
     - -112.5
     - input ports
     - 125,299
   * - route-4
     - routed
     - -107.5
     - input ports
     - 118,376
   * - place-11
     - placed
     - -20.0
     - inside the bay
     - 105,504
   * - place-11
     - clock tree
     - -46.2
     - ready pins
     - 125,624

Not checked: the sign-off command on any of these layouts, hold at the
ready pins after the output stage change, and the slew of the last route-5
layout after a second slew repair.
