pdn-1 and pdn-2: memory straps against the slice's IR drop
==========================================================

The first full sign-off run of the routed slice (route-1) failed the static
IR drop, 6.69% on VDD and 6.91% on VSS against the limit of 1.0%. Its
voltage map (``ir/VDD.voltage.csv`` of that run) puts the worst points on
the memories, the tags first (42 mV, at their supply pin), then the bitmaps
and contexts (16 to 24 mV). The worst standard cell is 13 mV (2.0%) down.
Each memory draws its whole current (2 mW by the limits, the tag's from its
Liberty view) through M4 bars that one or two core M5 straps cross, since
the straps stand 10.8 um apart and the bitmaps are 8.4 um wide.

Two attempts gave each memory M5 straps of its own, 1.44 um apart, joined
to its M4 bars and to the M6 straps, in scratch build folders:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - run
     - grid
     - router markers
     - setup SS (ps)
   * - route-1
     - core M5 and M6 at 10.8 um, memories crossed by the core straps
     - 0
     - -6.1
   * - pdn-1
     - core straps at 5.4 um, memory straps from 2 um off the pin edge
     - 636
     - not read
   * - pdn-2
     - core straps at 10.8 um, memory straps from 3 um off the pin edge
     - 260
     - -24.9

In both, every marker stood within 5 um of the pin edge of lane 1's inner
bitmaps (``g_lane[1]`` bitmaps 1 and 3, mirrored, pins at x = 99.6 um),
on M4 and V3, where their pins face the merge channel. Lane 0's mirrored
bitmaps took the same straps without a marker. The cause was not found in
the time given, so the grid stays as in route-1 and the drop stands in
``signoff/pending``. IR was not run on either attempt, since neither routed
clean.
