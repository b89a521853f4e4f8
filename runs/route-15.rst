route-15: the port rounds mended; the top meets timing and slew in sign-off
===========================================================================

route-14 timed the routed top on the sign-off's kind of parasitics and
missed setup only on the ready inputs into the bays' output stages
(``runs/route-14.rst``): their shared delay cells could not step down, and
the port rounds' path searches took only ends with negative slack. Commit
e0b47a4 mends both (``flow/scripts/port_windows.tcl``):

- the searches' slack bounds are given in ps, the constraints' unit, so
  the rounds now take every input-path end under the 3 ps setup target and
  under the 6 ps hold margin;
- a delay cell that a failing path shares with other ends steps down while
  the failing end keeps the hold margin and the others stay within 20 ps
  under it (``port_window_pad_reach``); the pads before their registers
  then restore them;
- a port buffer that hold repair made a delay cell may step back to the
  port buffers' own cell.

The idea was judged first in a session on route-14's routed top, without
routing: every input path met the 3 ps target and every input-path end the
6 ps hold margin, with 41 steps and 35 pads. The tree stage no longer
depends on the route's helper scripts, which it does not read.

``make msr_top-final FLOW_THREADS=4`` at commit e0b47a4 in a fresh build
folder seeded with route-14's; the slice and the top's stages up to the
tree came out as route-14's (slice DEF ``fa40168c``, equal views).

The port rounds
---------------

.. code-block:: text

   round 1  port windows: 261 input-path ends under 3.0 ps at SS
            port windows: 268 delay cells stepped down, 2 taken out, 2 steps taken back
            port windows: 35 delay cells added before input-path registers, 2 ends left under the 6.0 ps margin
            Resized 4 instances: 3 up, 1 down
            post-route repair: 551 nets to route again, 2 cells moved
   round 2  port windows: 4 input-path ends under 3.0 ps at SS; 2 delay cells stepped down
            port windows: 1 delay cells added before input-path registers, 1 ends left under the 6.0 ps margin
            post-route repair: 6 nets to route again, 0 cells moved

The end left under the hold margin, ``g_bay[6].u_bay.u_queue.u_output.in_ready``,
takes no delay cell without missing setup; it meets hold with 3.6 ps at FF.

.. image:: route-15-msr_top.png

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route-14
     - route-15
   * - flow: setup WNS and TNS at SS
     - -23.5 ps, -82.7 ps
     - +0.3 ps, 0
   * - flow: hold WNS at FF
     - +2.4 ps
     - +3.6 ps
   * - router markers, unrouted nets, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - instances of the top, of the block (``make layout-targets``)
     - 127,783, not run
     - 127,818 (127,810 counted by the script), 351,522
   * - hold cells, share of the top's cell area
     - not run
     - 17,426, 6.72% (route-13: 5.57%)
   * - SLVT share, top and block
     - not run
     - 26.8%, 16.8%
   * - data nets between 110 and 140 ps, and over 140 ps, at SS (``make repair-margins``)
     - not run
     - 155, 1
   * - endpoints under 10 ps of hold at FF (B0's edits)
     - not run
     - 85
   * - flat timing, setup at SS and hold at FF (``make flat-timing``)
     - not run
     - +2.3 ps, +3.7 ps
   * - clock insertion at SS, flat: the top's sinks, the slices'
     - not run
     - 645.8 ps; 627.4 to 634.4 ps
   * - skew: each slice, the top's sinks, overall
     - not run
     - 49.0 ps, 55.3 ps, 67.4 ps
   * - scan shift through all 17 chains (``make scan-sim-top``)
     - not run
     - 97,341 bits, 0 errors

A clean clone of commit 1bb0657 built the same layout again in CI
(``.ci/run`` with an empty HOME, 3,035 s, passed): equal final DEF
checksums at both levels (top ``c6c65be3``, slice ``fa40168c``), and a top
``route.spef`` equal but for the ``*DATE`` line that OpenROAD's writer puts
in its header.

``make targets`` passed with no miss. The hold cells rose from 14,602
(route-13) to 17,426, 6.72% of the top's cell area against the limit of
7%. The rounds' 36 pads are few of them; the rest came from the hold repair
before routing, on the tree built again from the slice's new views, which
was not examined further.

Sign-off
--------

``signoff run signoff/msr_top.toml --only slack,electrical`` on route-15's
top (its own ``--out``, 53 minutes):

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 3201 s
         fail pending/slew/func/SS: nothing fails under the pending row msr_top:electrical:slew/func/SS: remove the row
         fail pending/slew/shift/SS: nothing fails under the pending row msr_top:electrical:slew/shift/SS: remove the row
   FAIL  slack        36 of 39 items passed, 3205 s
         fail pending/setup/func/SS: nothing fails under the pending row msr_top:slack:setup/func/SS: remove the row
         fail pending/hold/func/FF: nothing fails under the pending row msr_top:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row msr_top:slack:hold/shift/FF: remove the row
   figures: period_ns=0.64 setup_slack_ns=0.000766 hold_slack_ns=0.003576

Every timing and slew item of the top passes at every corner and mode:
setup +0.77 ps at SS, hold +3.58 ps at FF, no pin over 140 ps. The items
that fail are the pending rows that these checks no longer need; they are
taken out of ``signoff/pending``, with the flat timing and insertion rows,
which ``make targets`` now meets.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - sign-off figure
     - route-13
     - route-14
     - route-15
   * - setup at SS, worst and endpoints
     - -5.6 ps, 14
     - -20.8 ps, 9
     - +0.77 ps, met
   * - hold at FF, both modes
     - -0.19 ps, 2
     - +2.0 ps
     - +3.58 ps
   * - pins over 140 ps at SS, TT, FF
     - 4, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The command's other checks on route-15 were started after these, in two
runs of their own: the DRC (``--only drc``, 10 jobs) and every other group
but the constraint audit's (``sdc``, ``constrained``, ``exceptions`` and
``clocks``, which audits the constraints too).

The DRC ran the kit's deck on 463 of the die's 2,312 windows, drawn by the
command, in 45 minutes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2709 s
         fail pending/rule/M4.W.3: nothing fails under the pending row msr_top:drc:rule/M4.W.3: remove the row
         note: the deck ran on 463 of the die's 2312 windows; --seed draws others
         note: 218340 markers lie in 14 rules that stock blocks break too, and are not judged

No judged rule fails in the drawn windows, and the M4.W.3 markers of
route-2 at the slice memories' strap vias are gone, so that row is taken
out of ``signoff/pending``. The other windows were not checked.

The other groups (``--only`` with every check but ``drc``, ``slack``,
``electrical``, ``sdc``, ``constrained``, ``exceptions`` and ``clocks``;
4 jobs, 2 hours):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    6 of 6 items passed, 134 s
   PASS  bench        13 of 13 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  rtl          6 of 6 items passed, 444 s
   PASS  gatesim      18 of 18 items passed, 1176 s
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  crossings    7 of 7 items passed, 1516 s
   PASS  placement    4 of 4 items passed, 3169 s
   PASS  power        4 of 4 items passed, 3527 s
   PASS  grid         7 of 7 items passed, 4226 s
   PASS  lvs          7 of 7 items passed, 4481 s
   PASS  macros       7 of 7 items passed, 4788 s
   PASS  parasitics   3 of 3 items passed, 5234 s
   PASS  corners      11 of 11 items passed, 5234 s
   PASS  routing      6 of 6 items passed, 7084 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 6341 s
         fail drop/VDD: 3.5132 % (at most 2), 22.1 mV at hold267492 (669.951, 188.19)
         fail drop/VSS: 3.1398 % (at most 2), 19.8 mV at hold267492 (669.951, 187.92)
         note: static, with ideal supplies: VDD over its 97 pin shapes on M7; VSS over its 97 pin shapes on M7
   FAIL  levels       0 of 1 items passed, 0 s
         fail msr_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL msr_top (not signed off): 20 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults

This is the first report of the IR check at the top. Its 36 cell supply
pins over 2% all lie in one row, y 188.2 um, between x 663 and 670.2 um:
the posting port buffers and their delay cells beside the east edge's pins.
The last M5 strap of the top's grid stands at x 661.27 um and the core ends
at 670.25 um, so these cells hang on about 9 um of M1 and M2 rail, which is
fed from the west alone. The cure is in the top's grid or floorplan (a
strap at the core's east edge, or the host region kept clear of that
band), a change of A0 that was not made in this session; both rows stand
in ``signoff/pending``. The ``levels`` check wants the slice's own run in
the same build folder; the slice's sign-off lay in the folder of route-10,
so the slice's full sign-off was run again in route-15's folder (``signoff
run signoff/msr_slice.toml``: SIGNOFF PASS, 29 checks, its record check
equal to ``runs/signoff.csv``), and then the top's ``levels`` check alone
passed (``--only levels``: PASS, 1 of 1 items).

Not run on route-15: the ``clocks`` check and the constraint audit; the
audit's three checks passed on route-13's top, whose constraints are the
same files (``runs/audit.rst``). No whole run of the command stands for the
top.

B0 on route-15 (eco-8)
----------------------

``make eco-msr_top FLOW_THREADS=4`` at commit e0b47a4 (its slice B0 came out
with the DEF of ``runs/route-14.rst``, ``3e0f690e``). The ECO's slew repair
now takes LVT buffers only, and markers left after the detailed route's
calls have their named nets routed again from a new incremental global
route, up to twice (commit 6e2d058).

.. code-block:: text

   round 1  RSZ-0034 Found 193 slew violations; Resized 166 instances; Inserted 59 buffers in 59 nets
            RSZ-0046 Found 127 endpoints with hold violations; Inserted 70 hold buffers
            RSZ-0046 Found 57 endpoints with hold violations (input paths); Inserted 32 hold buffers
            round 1: 787 nets changed, 472 wires destroyed; global route: no overflow
            detailed route: 8, 7 and 7 markers after the three calls
            round 1, clearing 1: 7 markers, 13 nets routed again -> 9 markers
            round 1, clearing 2: 9 markers, 12 nets routed again -> 12 markers
   Error: B0 of msr_top is not clean: 12 router markers

The stage stopped after its first round. On its extracted wires it read
setup -5.9 ps at SS (``cpl_ready`` and header captures, padded for the
10 ps hold uncertainty), hold +5.1 ps at FF, 39 pins over 110 ps (worst
120.5 ps), and 161 cells added, 214 resized and 112 moved (0.2% of A0's
instances). With RVT buffers, route-11's B0 had missed setup by 76 ps.

Every marker lies at the north-west corner of ``u_slice0`` (x 126 to 128 um,
y 120.4 to 125 um), where the spine's south edge meets the bay and the
header buffers' region ends: that region spans the spine's height against
the bay's east edge, so its south-east corner is the slice's corner. A
trial from eco-8's DEF that routed again every net whose wires reach a
3 um window round the markers (1,538 nets) ended with 172 markers. The
corner has no room for B0's new wires in A0's placement, which B0 may not
move; the next A0 run should leave it (a placement blockage at the corner,
or a header buffer region that stops short of the spine's edges), judged by
the B0 ECO at global and detailed route. ``msr_top-b0`` stays in
``signoff/pending``.
