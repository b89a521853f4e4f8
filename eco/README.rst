Revision B0
===========

B0 is A0's routed slice and top, closed again by ECO for the revised aging
guidance: a hold uncertainty of 10 ps at SS and FF, and a data-net
transition of at most 110 ps. Every other limit is A0's. The floorplan, the
pins, the macros and the clock tree stay as A0 has them, and the RTL does
not change. Cells may be resized or added, and the cells added and moved
together must stay within 3% of the level's A0 instances. The slice is
closed first, and the top is then repaired and timed on the B0 slice's
views.

A0 is still built by the flow as before. B0 reads whatever routed A0
databases ``make`` has produced, so it follows A0 through a new outline or
RTL without change.

Constraints
-----------

``constraints/b0_limits.sdc`` holds the two figures. Each B0 constraint
file (``LEVEL_b0_func.sdc``, ``LEVEL_b0_shift.sdc`` and the layout's
``LEVEL_b0_flow.sdc``) sources A0's file of the same name and then
``b0_limits.sdc``, so it differs from A0's in those figures alone.

ECO stage
---------

``eco.tcl`` runs once for each level, with SS and FF loaded together, on
A0's ``final.odb`` and its extracted ``route.spef``. ``settings.tcl`` gives
each level its rounds and the overflow that its incremental global route
may end with: one round and none for the slice, two rounds and 40 tracks for
the top. On route-11's top the first round ended its global route 29 tracks
over the router's adjusted capacity at the spine's south edge, where the
router still reported free tracks, and detailed routing then closed with 0
markers (eco-4); the stage fails on any marker. At the top the slew repair
takes LVT buffers only (``slew_barred``): on route-11 its RVT buffers on the
spine paths cost 76 ps of setup at SS (eco-4), and on route-13 it took 286
RVT BUFx2 cells (eco-7). Extraction is OpenROAD's, as in the flow
(``flow/scripts/parasitics.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - work
   * - 1
     - the B0 figures checked in the constraints as read, then timing of A0
       under them on its parasitics, the constraints read again once the
       wires stand where the level's settings ask for it, as in A0's flow
       (``summary_eco_start.txt``)
   * - 2
     - fillers removed; clock nets and the cells that drive them marked
       dont_touch; where the level's settings name clock nets under
       ``clear_clock_nets`` (at the top the trunk, halves, taps and split
       tree nets that the flow builds by hand), a routing obstruction over
       the track on either side of each of their wires of 5 um or more
       from M4 up, cut back where a kept wire, via or pin comes within the
       layer's spacing, and the signal nets with wire on those tracks added
       to the first round's changed nets, so that no signal wire lies
       beside them in B0 (signal wires laid there by the ECO's route put 7
       of the top's clock pins over 60 ps in eco-11; ``runs/eco-12.rst``)
   * - 3
     - incremental global route opened, data slew repaired to the 110 ps
       limit less 5%, hold repaired to a 5 ps margin at the ends that miss
       it, the input paths last and from the LVT delay cells alone, as A0
       repairs them, then slew once more; the slew repairs never take a
       delay cell (an HB3 taken on a spine net cost 85.9 ps of setup in a
       trial on route-15's top, eco-9)
   * - 4
     - detailed placement with every cell locked that the round has not
       changed, so that only new and resized cells move
   * - 5
     - wires of every net whose pins changed or moved in the round
       destroyed, incremental global route closed (it stops on an overflow
       over the level's allowance), detailed route, taken up again from its
       wires up to twice while markers remain; markers still left then have
       the signal nets that they name (clock nets aside) routed again from
       a new incremental global route, up to ``marker_clearings`` times;
       markers still left after that have every signal net routed again
       from a new global route, the clock nets keeping their wires, where
       the level's setting ``reroute_all`` asks for it (the top). The
       obstructions of step 2 stand through every route of the stage
   * - 5a
     - where the level's ECO settings ask for a further round, extraction
       of the round's wires and steps 3 to 5 again on them
   * - 5b
     - where the level's flow settings name input-path rounds (the top),
       the rounds of A0's route stage (``flow/scripts/port_windows.tcl``)
       on the ECO's own extracted wires: delay cells on the input paths,
       and at the top on the output paths, stepped down or added so that
       each end meets the 3 ps setup target
       and the hold margin, then steps 4 and 5 without ``reroute_all``
   * - 5c
     - every signal net of two or more pins that has no wire routed again
       (taken off one pin and put back inside an incremental global route,
       then detailed-routed): a repair that puts a delay cell in and takes
       it out again removes the net's wires while its cells stay as they
       were, which left two nets of eco-12 open (``runs/eco-13.rst``)
   * - 6
     - the obstructions of step 2 removed, fillers, supply connections, ``final.odb``, ``final.def`` and
       ``final.v``
   * - 7
     - extraction to ``final.spef`` and timing on it (``summary_eco.txt``);
       the stage fails if router markers remain, a signal net has no wire
       or extraction refuses the layout

Results are written to ``build/b0/LEVEL``: the database, DEF, netlist, SPEF
and GDS, and for the slice its abstract and timing views in ``views/``, one
session a corner, from the B0 functional constraints without port drivers.
The summaries give setup and hold WNS and TNS at both corners, the worst
data-net slew and the pins over the limit, and after the ECO also overflow,
router markers, nets without wires, nets routed again and the cells
added, resized, moved and removed.

Make targets
------------

``eco.mk`` is included by the top Makefile after the flow's file. Each stage
is content-stamped as in the flow, and depends on A0's ``final.odb`` and
``route.spef`` of its level.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - target
     - builds
   * - ``eco-msr_slice``
     - the B0 slice, its GDS and views, then its cell count
   * - ``eco-msr_top``
     - the B0 top on the B0 slice's views, its GDS, then its cell count
   * - ``eco``
     - both levels
   * - ``eco-count``
     - the cell count of both levels
   * - ``msr_slice-b0-equivalence``, ``msr_top-b0-equivalence``
     - the B0 netlist proved equal to the RTL and to A0's netlist
   * - ``signoff-msr_slice-b0``, ``signoff-msr_top-b0``
     - the sign-off command on B0
   * - ``views``
     - the hand-off views of A0 and B0 at both levels
   * - ``views-a0``
     - the hand-off views of A0 at both levels

Cell count
----------

``scripts/targets/eco_count.py`` compares the components of A0's and B0's
DEF of each level. A cell is added or removed by its name, resized when its
master differs, and moved when its place or orientation differs. Fillers,
taps and decaps are left out, since the ECO takes the fillers out and lays
them again. The script prints a table of the counts and exits 1 when the
cells added and moved exceed 3% of A0's cells at any level, or when a DEF is
missing or holds no instance.

Sign-off
--------

``signoff/msr_slice_b0.toml`` and ``signoff/msr_top_b0.toml`` are named
``msr_slice-b0`` and ``msr_top-b0``, include the locked limits of their
level, and name B0's files and constraints. Their ``[frozen]`` table starts
from A0's ``final.def`` and keeps pins, outline, clock tree and logic. Both
B0 figures stand in the B0 constraints alone. The locked limits already set
the transition limit and the hold uncertainty, an included value cannot be
set again, and a later ``[[timing.clock]]`` entry does not bind (a run on
A0's constraints passed ``sdc``). The ECO stage therefore writes the
constraints as the timer read them and stops unless every clock has 10 ps of
hold uncertainty and the design a 110 ps transition limit. The top takes the
B0 slice's abstract, timing views and GDS. ``make signoff`` runs A0 at
both levels, then the ECO, then B0 at both levels.

Hand-off views
--------------

``make views`` writes each revision's views to ``build/views/REVISION/LEVEL``
(``a0`` and ``b0``). They are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``LEVEL.gds``
     - the level's GDS; the top's holds the slices' layout
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the timing views, each written with only its corner loaded and
       without port drivers
   * - ``LEVEL.v``
     - the netlist
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the extracted parasitics; ASAP7 has one set of extraction rules, so
       the three are the same
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints as the timer read them at SS, with the
       parasitics read first, port delays resolved against the register
       nearest the mean clock arrival

The slice's abstract and timing views are those that the top of the same
revision was laid out and signed off with: the flow's for A0, the ECO's for
B0. The top's are written here from its routed database, with the slices'
views of its revision, for the chip's integration.
