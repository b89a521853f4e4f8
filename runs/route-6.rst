route-6 to route-10: both levels on the committed flow
======================================================

These runs built both levels from a clean build folder with the committed
flow (``make flow-route FLOW_THREADS=4``), after the input capture change
(commit 06d47c4), the slice's new outline and the top's repair plans of
route-4. The slice of all three is the same layout: the flow repeats exactly
at four threads, and its final DEF and GDS had equal checksums in route-7
and route-10. The sign-off command ran on it in full with ``--record`` on
route-6's build and again on route-10's, with SIGNOFF PASS both times.

.. image:: route-10-msr_top.png

Slice
-----

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS msr_slice: 28 passed; not applicable: antenna, rebuilt, levels, faults

Setup at SS is +20.3 ps and hold +9.8 ps in sign-off, the static drop 0.69%,
and the die 14,714 um2 at 61.6% routed utilisation (the flow's figure).

Top: repair round after detailed routing (route-6)
--------------------------------------------------

route-6's top came out of its first detailed route with no marker. Its
repair round on the extracted wires then repaired hold as well as slew, and
the hold pass changed 1,678 nets in the densest corner of the first south
slice. The route that followed ended with 11 shorts, and extraction
refused the layout. The round now repairs slew alone (commit 513ad60):
hold has been repaired with its margin on the global routes, and route-2's
top met hold after routing without a second pass.

Top: trials against the markers
-------------------------------

Three layouts were tried on the route-6 netlist in scratch folders and
stopped when their routes did not converge.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - trial
     - markers when stopped
     - outcome
   * - cell-free strip of 1.5 um round each slice
     - about 1,100
     - stopped, strip dropped
   * - bay 140 um wide
     - about 700
     - stopped, bay kept
   * - output stage that only selects (commit 760d980)
     - 28 and more at the first slice column
     - reverted in commit d1619b3

The select-only output stage also gave the same ready-pin misses at the
clock tree as the two-slot form (-50 to -79 ps against -41 to -46 ps), so
the two-slot form stays.

Top: route-7 and route-8
------------------------

route-7's top reached detailed routing with 1 track of overflow and ended
its 16 router iterations with 10 markers (shorts and end-of-line spacing on
M3, M5 and M6 where the spine's wires turn into the bay at the first south
slice's corner, x 105 to 114 um, y 119 to 123 um). The route stage only took
a route up again after the repair round, so it went on with the markers,
extraction refused the layout and the stage reported the global route's
estimate. A further call of the router on route-7's wires, in a scratch
session, closed all 10 in one pass. The route stage now takes the first
route up again from its wires up to twice while markers remain, as it did
after the repair round. route-8 is route-7 with that change.

In route-8 the first route closed on the further call, the layout was
extracted, and the slew repair round on the extracted wires took 755 nets up
again (37 cells moved). The route after it ended with 22 markers, all but
two in the same 21 um where the spine meets the bay (x 106 to 127 um,
y 119 to 121 um), which two further calls left as they were. The router
reported them as more nets than tracks. route-9 repaired only the pins
within 5% of the 140 ps limit in that round: 332 nets were taken up again,
and its route still ended with 23 markers at the same place and 4 at the
west edge (x 0.4 to 2.3 um, y 117 um), so the run was stopped.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - run
     - first route
     - nets in the repair round
     - markers at the end
   * - route-7
     - 10
     - no round
     - 10
   * - route-8
     - 10, then 0
     - 755
     - 22
   * - route-9
     - 10, then 0
     - 332
     - 23, stopped
   * - route-10
     - 10, then 0
     - no round
     - 0

The corner is where the bay's south ports and the X1 region meet the
spine, and the extra wires of an incremental route do not fit there. The top
therefore skips the repair round (route-10), and B0's ECO, which has to
repair slew to 110 ps anyway, takes the pins that detailed routing left over
the limit.

route-10's top routed with no marker and was extracted. Its worst setup
path at SS runs from a ready pin to the leave register beside it:

.. code-block:: text

   u_hdr_xbar.g_slice[4].data_q[101]/CLK (reference)   635.5
   plc6_ready (input external delay)          290.0   925.5
   hold211186/Y (BUFx2_ASAP7_75t_R)            34.6   967.6
   ... 4 more delay cells and the port buffer        1081.4
   _085418_/Y (AND2x4_ASAP7_75t_SL)            22.0  1103.4
   _095421_/Y (AND2x2_ASAP7_75t_SL)            27.7  1131.2
   ... 2 delay cells                                  1170.6
   hold208856/Y to hold208860/Y (5 x BUFx2_ASAP7_75t_R)  141.9  1312.4
   g_bay[6].u_bay.plc_leave_q/D                       1312.5
   slack (VIOLATED)                                   -157.2

Twelve delay cells take about 350 ps of the path at SS. Hold repair puts
them there at FF, where the budget's reference register, behind a clock gate in
the header crossbar, is clocked later than the registers beside the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow, worst of SS and FF)
     - route-7
     - route-10
   * - setup WNS at SS (ps)
     - -161.9, estimated
     - -157.2, extracted
   * - setup TNS at SS (ns)
     - -51.5
     - -48.6
   * - hold WNS at FF (ps)
     - +5.8
     - +5.3
   * - router markers
     - 10
     - 0
   * - data nets over 140 ps at SS
     - not read
     - 80 (worst 231.3 ps)

``make targets`` on route-10 read, flat at SS with derates, 632.3 to
641.1 ps of insertion at the slices' sinks and 663.3 ps at the top's own
(limit 650 ps), skew 49.2 ps in each slice and 80.2 ps overall, hold buffers
at 7.93% of the top's cell area (limit 7%) and 4.57% of the slice's, and
every scan chain shifted without a bit error.

Top sign-off (route-10)
-----------------------

The sign-off command ran on route-10's top without its three constraint
checks (``--only`` with every other group, ``-j 4``), and its DRC in a run
of its own. The main run passed 17 groups and failed slack:

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 1184 s
   PASS  lvs          7 of 7 items passed, 1359 s
   PASS  crossings    7 of 7 items passed, 1852 s
   PASS  macros       7 of 7 items passed, 5125 s
   PASS  parasitics   3 of 3 items passed, 6315 s
   FAIL  slack        34 of 36 items passed, 6320 s
           fail setup/func/TT: -0.007163 ns (at least 0), plc6_ready to g_bay[6].u_bay.plc_leave_q$_DFF_P_/D; 3 of 59179 endpoints miss
           fail setup/func/SS: -0.1578 ns (at least 0), plc6_ready to g_bay[6].u_bay.plc_leave_q$_DFF_P_/D; 1137 of 59179 endpoints miss, by 50.12 ns in all
   PASS  corners      11 of 11 items passed, 6321 s

The other passing groups were lock, size, design, structure, bench,
coverage, equiv, rtl, placement, grid and mutants. After slack the run went
on into an audit of the shift mode's constraints, which takes hours at the
top (see the constraint audit record), and its electrical, clocks, power,
ir, routing, levels and goals groups had not reported when the work landed.
The DRC run had checked 222 windows in 35 minutes and was stopped,
since at route-2's 2,145 windows the rest would have taken about five hours.

Not checked
-----------

The top's constraint checks (``sdc``, ``constrained``, ``exceptions``)
have not run on any of these layouts (see the constraint audit record).
route-6's top and the three trials were not signed off.
