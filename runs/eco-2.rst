eco-2: revision B0 by ECO on route-10
=====================================

``make eco-msr_slice`` and ``make eco-msr_top`` (``FLOW_THREADS=4``) ran on
the routed A0 levels of route-7, whose slice is the same layout as
route-10's (equal DEF and GDS checksums), and of route-10's top. The slice's
B0 was then signed off in full with ``--record``, and proved equal to the
RTL and to A0's slice netlist (``make msr_slice-b0-equivalence``). The top's
ECO stopped at its global route, so the top has no B0 database.

Slice
-----

The slice's A0 already met the 110 ps transition (worst 109.9 ps in the
ECO's two-corner timing), so the ECO only padded hold, which its start read
at +4.9 ps at FF with the 10 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (ECO's timing, SS and FF loaded)
     - A0, B0 constraints
     - B0
   * - hold WNS at FF (ps)
     - +4.9
     - +5.2
   * - hold WNS at SS (ps)
     - +9.4
     - +9.4
   * - setup WNS at SS (ps)
     - +18.7
     - +18.7
   * - worst data-net slew (ps)
     - 109.9
     - 104.3
   * - router markers
     - 0
     - 0

=========  ========  =====  =======  =====  =======  ===============
level      A0 cells  added  resized  moved  removed  added and moved
=========  ========  =====  =======  =====  =======  ===============
msr_slice    27,980      4        0      0        0            0.01%
=========  ========  =====  =======  =====  =======  ===============

The sign-off command passed every check that applies:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 307 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS msr_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hold with the 10 ps uncertainty is +4.8 ps in sign-off and setup +20.3 ps.
The hold-buffer share is 4.57% of the cell area (``make layout-targets``
on the B0 database), as in A0.

Top
---

route-10's top skips the slew repair round after detailed routing, so the
ECO found 565 pins over its 110 ps target less 5% (worst 231.3 ps) and hold
at +0.3 ps at FF with the 10 ps uncertainty. Its repairs changed 1,208
nets, and the incremental global route that follows them ended with 60
tracks of overflow in 53 places, 36 of them along the south edge of the
spine over the first south slice (x 90 to 210 um, y 118 to 123 um), where
the gcells that straddle the slice's edge keep 3 to 6 horizontal tracks.
The stage stops on any overflow, as the flow does, so no detailed route
was run.

This is the same place where the A0 route after its own repair round left
22 and 23 markers (route-8, route-9). A0's top placement gives the spine's
south edge too few tracks for the wires that any repair there adds, and the
floorplan and placement are frozen for B0. A second ECO in a scratch
folder repaired slew to the 110 ps limit itself, without the 5% margin: it
changed 832 nets, and the global route still ended with 41 tracks of
overflow at the same edge. The B0 top is therefore not made, and its
sign-off has not run. A placement with more room along the spine's south
edge would have to come from A0.

Not checked
-----------

The top's B0 equivalence, views and sign-off, since there is no B0 top.
The slice's B0 hand-off views were written by the ECO stage, one session a
corner; ``make views`` needs the B0 top and was not run.
