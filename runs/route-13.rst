route-13: slew repair and sizing in the top's port rounds
=========================================================

route-12's sign-off left the top 16.9 ps short of setup at SS on 16
endpoints, mostly spine paths from ``u_slice2`` into the placement crossbar,
0.69 ps short of hold at FF on 6 ``post_data`` captures, and 103 pins over
the 140 ps slew limit at SS (``runs/route-12.rst``). Each port round after
routing now repairs data slew first, to 5% under the limit, and ends with
sizing and flavour swaps on the paths still under the 3 ps setup target,
with the clock tree and the delay cells held. The slice is unchanged (equal
DEF checksum with route-10 to route-12).

``make flow-route FLOW_THREADS=4`` at commit 291ca0c, in a fresh build
folder. A first start was stopped in the top's route stage to add the slew
repair. The rounds of the top:

.. code-block:: text

   round 1  RSZ-0034 Found 62 slew violations; Inserted 63 buffers in 63 nets
            port windows: 70 delay cells stepped down, 2 taken out; 32 delay cells added
            sizing: Resized 54 instances: 14 up, 16 down, 24 VT (flow WNS -25.1 to -4.4 ps)
            post-route repair: 457 nets to route again, 13 cells moved
   round 2  RSZ-0034 Found 13 slew violations; Inserted 10 buffers in 10 nets
            port windows: 5 delay cells stepped down; 0 delay cells added
            sizing: Resized 15 instances: 9 up, 6 VT
            post-route repair: 82 nets to route again, 9 cells moved

.. image:: route-13-msr_top.png

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route-12
     - route-13
   * - flow: setup WNS and TNS at SS
     - -25.1 ps, -450 ps
     - -3.8 ps, -24.6 ps (output ports and two ready paths)
   * - flow: hold WNS at FF
     - +0.2 ps
     - +0.2 ps
   * - router markers, unrouted nets, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - instances of the top (``make layout-targets``)
     - 122,642
     - 122,715
   * - hold cells, share of cell area
     - 14,602, 5.57%
     - 14,602, 5.57%
   * - SLVT share of the top's cells
     - 24.6%
     - 24.6%
   * - data nets over 140 ps at SS (``make repair-margins``)
     - 43
     - 1
   * - data nets between 110 and 140 ps at SS
     - 179
     - 185
   * - flat timing at SS, setup (``make flat-timing``)
     - -22.0 ps
     - -0.8 ps (-1.1 ps in all)
   * - flat timing at FF, hold
     - -7.4 ps
     - -7.4 ps (-541.7 ps in all)
   * - clock insertion at the top's sinks, skew overall
     - 660.1 ps, 71.8 ps
     - 660.9 ps, 72.6 ps
   * - scan shift through all 17 chains (``make scan-sim-top``)
     - not run
     - 97,341 bits, 0 errors

A clean clone of commit 60d1fc5 built the same top again in CI (``.ci/run``
with an empty HOME), with equal DEF and SPEF checksums, and CI passed in
68 minutes (4,068 s): every step, the routed-level check against
``signoff/pending``, the constraint coverage and the equivalence of both
final netlists included.

Sign-off
--------

``signoff run signoff/msr_top.toml --only slack,electrical`` on route-13's
top (its own ``--out``, 55 minutes):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 3273 s
         fail slew/func/SS: 4 pins over; worst _075177_/B2 0.1467 ns (at most 0.14), g_bay[5].u_bay.u_buffer.g_slot[0].slot_q[69]$_DFF_P_/SI 0.1457 ns (at most 0.14)
   OPEN  slack        33 of 36 items passed, 3276 s
         fail setup/func/SS: -0.005615 ns (at least 0), u_slice2/plc_data[90] to u_plc_xbar.g_slice[2].u_queue.head_data[90]$_DFFE_PP_/D; 14 of 59179 endpoints miss, by 0.02566 ns in all
         fail hold/func/FF: -0.000189 ns (at least 0), post_data[90] to u_post.post_data_q[90]$_DFF_P_/D; 2 of 59173 endpoints miss, by 0.000332 ns in all
   figures: period_ns=0.64 setup_slack_ns=-0.005615 hold_slack_ns=-0.000189

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - sign-off figure
     - route-11
     - route-12
     - route-13
   * - setup at SS, worst and endpoints
     - -27.1 ps, 83
     - -16.9 ps, 16
     - -5.6 ps, 14
   * - setup at SS, total
     - -476.0 ps
     - -71.3 ps
     - -25.7 ps
   * - hold at FF, worst and endpoints (both modes)
     - -5.8 ps, 32
     - -0.69 ps, 6
     - -0.19 ps, 2
   * - pins over 140 ps at SS, TT, FF
     - not run
     - 103, 13, 14
     - 4, 0, 0
   * - setup and hold at TT, setup in shift mode
     - met
     - met
     - met

The 14 setup endpoints are seven spine paths from ``u_slice2`` and
``u_slice7`` into the placement crossbar (-5.6 to -1.4 ps), five header
data captures (-1.7 to 0.0 ps) and two ready inputs (``plc3_ready``
-1.6 ps, ``cpl_ready`` -0.6 ps). The flow's own timing met all of them by
its 3 ps target or read them within it; the sign-off extraction reads these
wires and the clocks about 5% slower (``runs/route-12.rst``). The two hold
endpoints are ``post_data`` captures that the flow padded to its 6 ps
margin. The four slow pins are nets in the header buffers' region and on
the spine's south edge, repaired to 133 ps in the flow's figures. The
command's clocks, power, IR, routing, DRC and constraint checks were not
run on route-13.

B0 on route-13 (eco-7)
----------------------

The committed ECO (two rounds, 40 tracks of overflow allowed), run by hand
on route-13's routed top with the B0 slice's views of eco-2 (``make eco``
would have rebuilt the A0 top, whose settings had changed since): the
first round's global route ended 21 tracks over at the spine's south edge,
and its detailed route kept 21, 14 and then 13 markers after three calls,
so the stage stopped and the B0 top has no database.

What is left
------------

- The flow's extraction and the sign-off's differ by about 5% on the top's
  clocks and long wires, though both use the kit's rules and the same via
  resistances. Until that is found, the port rounds need targets that cover
  it: about 8 ps of setup and 8 ps of hold margin at the top, at the cost of
  setup on the ready paths, whose windows are a few ps wide.
- The slew repair after routing aims at 133 ps in the flow's figures, which
  left 4 pins between 142.8 and 146.7 ps in sign-off.
- B0 needs room for the repair's wires in the corner of the spine's south
  edge and the header buffers' region, which means a new A0 placement
  there; B0 itself may not move A0's cells.
