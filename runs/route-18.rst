route-16 to route-18: the top's east-edge strap, and B0 of the top
==================================================================

route-15's top failed only the sign-off command's static IR check, at
3.51% on VDD and 3.14% on VSS against 2%, in one row of posting port
buffers and delay cells between the last M5 strap (x 661.27 um) and the
core's east edge (x 670.25 um), which hung on M1 and M2 rail fed from the
west alone (``runs/route-15.rst``). Its B0 top was not made: the ECO's
detailed route kept 7 to 12 markers at the north-west corner of
``u_slice0``. The three runs below add one M5 strap pair just inside the
core's east edge; the ECO runs follow them.

Each run is ``make flow-route FLOW_THREADS=4`` in a fresh build folder
seeded with route-15's. The slice is unchanged in all three (DEF
``fa40168c``, as route-10 to route-15).

route-16: the strap in the pdn stage
------------------------------------

Commit 86bab18 draws the strap pair with a second ``add_pdn_stripe`` on M5
(``-number_of_straps 1``, offset 1.2 um plus the strap width short of the
core's east edge); pdngen carries the M6 straps to it. The placement reads
the grid, so every stage of the top from the scan stage on ran again, and
the placement came out different from route-15's everywhere: the tree stage
read setup +0.4 ps and 113,119 instances, against -17.4 ps and 113,708.

The detailed route left 12 markers after its three calls:

.. code-block:: text

   Lef58EolKeepOut, Lef58SpacingEndOfLine  M5  x 5.52 to 5.54, y 117.8   _011792_, hdr1_data[108]
   Short  M7  x 0.32 to 0.35, y 117.1 to 118.9   hdr1_data[94], hdr1_data[9]
   Short  M7  x 1.66 to 1.70, y 117.5 to 117.9   hdr1_data[47], hdr1_data[6]
   Short  M3  x 1.87 to 1.89, y 117.1 to 117.4   _011408_, port_buffer_hdr1_data_73__net
   Short  M5  x 1.97 to 1.99, y 117.1 to 117.6   hdr1_data[4], hdr1_data[57]
   Short  M3  x 3.60 to 3.62, y 117.6 to 117.9   _011846_, net32575
   Short  M5  x 5.66 to 5.69, y 117.2 to 117.3   clknet_leaf_0__029820_, net159682
   Short  M3, M5  x 104.2 to 106.1, y 119.9 to 120.7   three pairs of repair nets

Nine lie at the south end of the west edge's ``hdr1`` pins (y 117.2 um, the
foot of that bay's pin region), the other three where the spine's south edge
meets the bay. The stage skips its input-path rounds on a route with
markers, so its setup stayed at -38.8 ps at SS (the ``plc*_ready`` input
paths, which the rounds close), with hold +4.5 ps at FF. A trial at six
threads after route-15 had given the same 12 markers, so the thread count
is not their cause; the new placement is.

route-17: the markers' nets routed again
----------------------------------------

Commit 8a35820 gives the route stage the ECO's clearing: markers left after
the three calls name nets that lose their wires and are routed again from a
new incremental global route, up to twice (``flow/scripts/route_markers.tcl``).
On route-16's placement it made things worse: 12 markers became 16 after
the first clearing (19 nets) and 22 after the second (31 nets). The
clearing stays in the flow, since it runs only on a route that has already
failed and shares its procedure with the ECO's clearing; it does not cure
this placement, and it has not yet closed any route.

route-18: the strap drawn on the placed layout
----------------------------------------------

Commit e21ca0f leaves the pdn stage's grid as route-15's and has the route
stage draw the grid again with the strap, once the cells are placed and
clocked (``flow/scripts/grid_msr_top.tcl``): the grid is defined again,
``pdngen -ripup`` takes up its wiring and ``pdngen`` builds it anew with
the strap (in a separate session on the same tree database, 166,414 supply
shapes before, 0 after the rip-up and 167,600 after); the stage's grid
check finds every shape of VDD and VSS connected. The strap moves no cell, and the stages up
to the tree came out equal to route-15's (equal ``pdn.def``, ``place.def``
and ``cts.def``).

.. code-block:: text

   detailed route: 0 markers after the first call
   port windows, round 1: 271 input-path ends under 3.0 ps at SS; 254 delay cells stepped down,
                          6 taken out; 20 delay cells added; 564 nets routed again
   detailed route: 3 markers after the first call, 0 after the second
   port windows, round 2: 3 input-path ends under 3.0 ps at SS; 3 delay cells stepped down
   detailed route: 0 markers

.. image:: route-18-msr_top.png

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route-15
     - route-18
   * - flow: setup WNS and TNS at SS
     - +0.3 ps, 0
     - +0.9 ps, 0
   * - flow: hold WNS at FF
     - +3.6 ps
     - +0.9 ps
   * - router markers, unrouted nets, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - instances of the top
     - 127,818
     - 128,758
   * - final DEF checksum (SHA-256, first 8)
     - ``c6c65be3``
     - ``5782e909``

Sign-off of route-18
--------------------

Parts of ``signoff run signoff/msr_top.toml`` on route-18's top, each with
its own ``--out``, side by side (commit 2fc0f83, whose A0 flow is
e21ca0f's).

``--only ir`` (2 jobs, 40 minutes):

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 2395 s
         pass drop/VDD: 1.5446 % (at most 2), 9.73 mV at clkbuf_leaf_18_clktap_3_net (665.334, 188.19)
         pass drop/VSS: 1.8146 % (at most 2), 11.4 mV at clkbuf_leaf_57_clktrunk_5_net (9.558, 86.94)
         fail pending/drop/VDD: nothing fails under the pending row msr_top:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row msr_top:ir:drop/VSS: remove the row
         note: static, with ideal supplies: VDD over its 97 pin shapes on M7; VSS over its 97 pin shapes on M7

Both supplies met 2% in this run: VDD 3.51% to 1.54%, VSS 3.14% to 1.81%.
But this run, like route-15's, counted the slices at 0 W: the slice's own
run was not yet in route-18's build folder, and the command then takes a
hard block's power from its Liberty view alone (route-15's power check
notes it; the top's power was 30.3 mW there and 1,154 mW in route-18's
later run, with each slice at the 140.4 mW of its own run). The IR run of
B0's top, after the slice's run stood in the folder, counted the slices and
failed at 2.91% on VDD and 2.99% on VSS at ``u_slice2`` (below), so the top's
grid misses its 2% share with the slices' current, and the strap fixed only
the east edge's row. The IR rows were first taken out of
``signoff/pending`` on this run's figures and are back in it. The check on
route-18 with the slices counted was then run again: its first attempt
ended in an error when the disk filled (the command's bench build for the
activity failed to write; old build folders were deleted), and the second
(``--only ir``, 2 jobs, 38 minutes) read the same figures as B0's:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2307 s
         fail drop/VDD: 2.91 % (at most 2), 18.3 mV at u_slice2 (465.33, 63.014)
         fail drop/VSS: 2.9938 % (at most 2), 18.9 mV at u_slice2 (465.33, 62.63)

(OPEN there because the run read the worktree's older ``signoff/pending``,
which still held route-15's IR rows.)

``--only slack,electrical`` (4 jobs, 46 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2745 s
         note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 2747 s
         note: timed by the project's Liberty views as given, not flat: msr_slice
   figures: period_ns=0.64 setup_slack_ns=0.00118 hold_slack_ns=0.000853

Setup +1.18 ps at SS and hold +0.85 ps at FF, at every corner and mode.
The worst hold end is a scan input, from ``g_bay[1].u_bay.hdr_ready_q`` to
``g_bay[1].u_bay.u_queue.u_output.g_slot[0].slot_q[58]``'s SI, in both
modes; route-15 held +3.58 ps. The route differs from route-15's wherever
the router chose other tracks, so the cause of the 2.7 ps was not traced
further.

``--only drc`` (3 jobs, 88 minutes), on the 463 of the die's 2,312
windows that the command drew:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5291 s
         note: the deck ran on 463 of the die's 2312 windows; --seed draws others
         note: 209005 markers lie in 14 rules that stock blocks break too, and are not judged

The other windows were not checked.

The ``levels`` check wants the slice's own run in the same build folder:
the slice's whole sign-off was run again in route-18's folder (``signoff
run signoff/msr_slice.toml``, 2 jobs: SIGNOFF PASS, 29 checks), and then
``--only levels`` passed (1 of 1 items).

Every other group but the constraint audit's and ``clocks`` (``--only``
with 24 checks, 4 jobs, 89 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  bench        13 of 13 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  rtl          6 of 6 items passed, 279 s
   PASS  placement    4 of 4 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 671 s
   PASS  gatesim      18 of 18 items passed, 760 s
   PASS  crossings    7 of 7 items passed, 839 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  grid         7 of 7 items passed, 3487 s
   PASS  power        4 of 4 items passed, 4235 s
   PASS  macros       7 of 7 items passed, 4290 s
   PASS  parasitics   3 of 3 items passed, 4714 s
   PASS  corners      11 of 11 items passed, 4716 s
   PASS  routing      6 of 6 items passed, 5317 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   frozen, rebuilt, antenna, faults
   SIGNOFF PARTIAL msr_top (not signed off): 20 passed

So on route-18 every check of the command that reported passes; the
constraint audit (``sdc``, ``constrained``, ``exceptions``) passed on
route-13's top with the same constraint files (``runs/audit.rst``).

The ``clocks`` check (``--only clocks``, 2 jobs) was started with the runs
above and with the B0 ECO; 45 minutes in, the machine's 47 GB ran out and
the kernel ended one of its timing sessions, so it reported an error
(``openroad exited with -9``) and no verdict. The same shortage ended the
first run of B0's timing checks (below). Each of the command's timing
sessions on the top took up to about 10 GB in these runs, so at most two
runs of it go side by side. The check was not started again in this session: with its
constraint audit it needs about five and a half hours. It has not reported
on any top.

The project's layout targets on route-18 (``make layout-targets-one
TARGET_ONE=msr_top``): 128,750 cells in the top, 352,462 over the block,
hold cells 18,083 (6.92% of the top's cell area, against 7%; route-15
6.72%), SLVT 26.1% at the top and 16.6% over the block, worst clock-net
slew 49.1 ps. ``make flat-timing`` (both netlists with their extracted
parasitics, flat):

.. code-block:: text

   flat_timing final SS func   setup_wns_ps 1.0    hold_wns_ps 6.6
     insertion_u_slice0_ps 638.7 ... insertion_u_slice6_ps 631.4, skew 49.0 in each slice
     insertion_top_ps 651.7   skew_top_ps 55.7
     MISS clock insertion 651.7 ps in top
     insertion_all_ps 651.7   skew_all_ps 69.4
   flat_timing final FF func   setup_wns_ps 127.0  hold_wns_ps 0.9
   flat_timing final SS shift  setup_wns_ps 317.3  hold_wns_ps 6.6
   flat_timing final FF shift  setup_wns_ps 468.4  hold_wns_ps 0.9

The insertion target misses by 1.7 ps at the top's own registers:
route-15, with the same placement and tree cells, reached 645.8 ps there
and 627.4 to 634.4 ps in the slices; with route-18's wires every group
arrives 4 to 6 ps later (slices 631.4 to 638.7 ps). The clock path to the
latest sink, ``g_bay[3].u_bay.u_buffer.head_data[89]``, read by the layout
tool on each run's final database and parasitics at SS, is 5.9 ps later
(645.8 against 651.7 ps): 3.0 ps of it by the end of the hand-placed trunk
(``clktrunk_5``, most in its first three stages) and the rest spread at
0.2 to 1.6 ps a stage over the 14 tree stages after it. The tree's cells
and places are the same, so the difference lies in the clock nets' wires,
which the route stage laid anew in a global route that also sees the new
strap and its vias; the layers and lengths of those wires were not
compared. The miss stands in ``signoff/pending``
(``insertion_ps``); B0 freezes the tree and was not measured. The
scan-shift target was not run again: the scan chains are route-15's.

CI on a clean clone of commit 4eacbb4 (``.ci/run`` with an empty HOME)
rebuilt route-18 with equal final DEF checksums at both levels (top
``5782e909``, slice ``fa40168c``), and passed in 2,943 s.

B0 of the top
-------------

The B0 ECO was tried three times on route-15's top by hand (eco-9, 4
threads, ``eco/eco.tcl`` run by the layout tool with route-15's routed
database and parasitics and eco-8's slice views), and then made on
route-18's top by ``make eco FLOW_THREADS=4`` (eco-10).

eco-9, trial 1: the constraints read again. eco-8 had read setup -5.6 ps at
SS on route-15's top before any edit, on the ``cpl_ready`` and header
capture paths that A0's sign-off passed with +0.77 ps. The port budgets
count from the register nearest the mean clock arrival, which the
constraints choose as they are read, and the ECO read them before the
parasitics. Read again once the wires stand, as A0's flow and the sign-off
do, the start read +0.3 ps. The trial then ended with 0 markers (the
first round's second detailed-route call closed it), but at -85.9 ps: its second round's slew
repair had taken an ``HB3xp67`` delay cell as a buffer on a spine net from
``u_slice3`` (122.8 ps at SS), since the hold repair before it had freed
the delay cells.

eco-9, trial 2: delay cells barred from the slew repair. Its first round
kept 8 markers after three calls and two clearings (where they lay was not
read); routing every signal net again from a new global route
(128,205 nets, the clock nets' wires kept) closed it with 0 markers. Setup
then read -9.6 ps at SS on header capture paths, whose 3 ps windows the new
wires had moved.

eco-9, trial 3: the input-path rounds of A0's route stage
(``set_port_windows``) run on the ECO's own extracted wires after its
repair rounds, with delay cells and the barred buffers kept out of their
slew repair. It ended with 0 markers, setup +3.0 ps at SS, hold +4.4 ps at
FF with the 10 ps uncertainty, worst data slew 104.4 ps, and 289 cells
added, 377 resized and 146 moved (0.34%). Commit 2fc0f83 holds the four
changes.

eco-10 on route-18's top:

.. code-block:: text

   round 1  RSZ-0034 Found 104 slew violations; Resized 91 instances; Inserted 39 buffers in 39 nets
            RSZ-0046 Found 196 endpoints with hold violations; Inserted 113 hold buffers
            RSZ-0046 Found 71 endpoints with hold violations (input paths); Inserted 39 hold buffers
            round 1: 734 nets changed, 352 wires destroyed
            detailed route: 5 markers after the first call, 0 after the second
   round 2  4 slew violations, 1 hold end; 19 nets changed, 0 markers
   port round 1: 3 input-path ends under 3.0 ps; 20 delay cells added; 44 nets routed again
   port round 2: 1 input-path end under 3.0 ps; 11 nets routed again; 0 markers

The slice's B0 came out as eco-8's (DEF ``3e0f690e``, 4 cells added), so its
SIGNOFF PASS stands. The top's B0 (DEF ``a06f033a``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (the ECO's timer, B0 constraints)
     - eco-8 (route-15)
     - eco-10 (route-18)
   * - setup WNS at SS
     - -5.9 ps
     - +3.0 ps
   * - hold WNS at FF, 10 ps uncertainty
     - +5.1 ps
     - +5.0 ps
   * - data pins over 110 ps, worst data slew
     - 39, 120.5 ps
     - 0, 104.0 ps
   * - router markers
     - 12
     - 0
   * - cells added, resized, moved (``make eco-count``)
     - 161, 214, 112
     - 219, 177, 58 (0.22% of 128,758 added and moved)

The ECO's own slew report, the worse of SS and FF, still lists 38 clock pins
over the 60 ps clock limit (worst ``clkbuf_0__029897_/A``, 67.96 ps),
against 37 at its start on A0, where it also listed 141 data pins over
110 ps. The project's layout-target script reads 49.1 ps as the worst
clock-net slew of the same databases; the difference between the two was
not traced. The clock tree is frozen in B0, and the sign-off's ``clocks``
check, which judges clock edges, has not reported on either revision.

Sign-off of B0's top, in parts of ``signoff run signoff/msr_top_b0.toml``
with their own ``--out``. The first run (``--only
slack,electrical,frozen``, 4 jobs) passed ``frozen`` (4 of 4 items, 395 s)
and was then ended by the machine's memory shortage (above). The timing
checks ran again (``--only slack,electrical``, 2 jobs, 45 minutes, beside the
other runs and CI):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2655 s
         note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 2657 s
         note: timed by the project's Liberty views as given, not flat: msr_slice
   figures: period_ns=0.64 setup_slack_ns=0.003048 hold_slack_ns=0.004992

Setup +3.05 ps at SS (``hdr0_data[41]``), hold +4.99 ps at FF with the
10 ps uncertainty in both modes (a scan input in ``g_bay[6]``), and no data
pin over 110 ps at any corner (worst 104 ps at SS). ``make
msr_top-b0-equivalence`` proved the B0 netlist equal to the RTL and to
route-18's (29 s), and ``make layout-targets-one`` on eco-10's database
counted 18,238 hold cells, 6.97% of the top's cell area against 7%. ``make
views`` built the hand-off views of both revisions at both levels (1 min
50 s). The ``msr_top-b0`` row is taken out of ``signoff/pending``.

Further parts of B0's sign-off, run after the above (the slice's B0 run
again in route-18's folder first, for the ``levels`` check):

``--only ir`` (2 jobs, 41 minutes), each slice counted at the 140.4 mW of
its own run:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2442 s
         fail drop/VDD: 2.91 % (at most 2), 18.3 mV at u_slice2 (465.33, 63.014)
         fail drop/VSS: 2.9938 % (at most 2), 18.9 mV at u_slice2 (465.33, 62.63)
         note: static, with ideal supplies: VDD over its 97 pin shapes on M7; VSS over its 97 pin shapes on M7

The others:

.. code-block:: text

   signoff run signoff/msr_slice_b0.toml -j 2
   SIGNOFF PASS msr_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

   --only levels                                   PASS  levels  1 of 1 items passed, 56 s
   --only drc -j 5, 463 of 2,312 windows drawn     PASS  drc     3 of 3 items passed, 3361 s
   --only lock,size,...,routing,goals -j 4 (24 checks)
     PASS  lock, size, structure, design, bench, coverage, equiv, rtl,
           placement, gatesim, crossings, mutants (12 checks)
     then the run's own process was ended by the kernel for memory (13.8 GB,
     with the DRC and IR runs beside it) before power, grid, lvs, macros,
     parasitics, corners, routing and goals reported

Those eight checks were started again at 21:50 (``--only`` with them and
the three not applicable, 4 jobs, 88 minutes):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 3164 s
   PASS  corners      11 of 11 items passed, 3165 s
   PASS  grid         7 of 7 items passed, 3393 s
   PASS  macros       7 of 7 items passed, 3630 s
   PASS  lvs          7 of 7 items passed, 3755 s
   PASS  power        4 of 4 items passed, 4097 s
   PASS  routing      6 of 6 items passed, 4878 s
   ERROR goals        0 of 3 items passed, 0 s
         error bench_lane_rate_permille: this run measured no figure bench_lane_rate_permille; ...
         error die_area_um2: this run measured no figure die_area_um2; ...

``goals`` judges figures that the ``bench`` and ``size`` checks measure,
which were in the ended run and not in this one, so it could not be judged
here; it passed on A0's top (route-18) in a run with those checks. The
``clocks`` check and the constraint audit have not run on B0's top, its IR
drop fails, so B0's top is not signed off.
