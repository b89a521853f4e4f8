eco-12: B0 on route-22 with the tracks beside the clock trunk kept clear
========================================================================

eco-11 made the top's B0 on route-22 and missed the 60 ps clock-net
transition on 7 pins of the hand-built clock trunk (74.1 ps at
``clktrunk_3/A``; ``runs/route-19.rst``, section B0 on route-22). This
record gives the cause as measured, one trial that did not cure it
(eco-12a), the change that did (eco-12, commit cce782b) and the sign-off
parts run on both revisions.

The layouts
-----------

The machine's build folder was lost between sessions, so A0 was built
again from commit fecad06 (whose flow is route-22's) by ``make flow-route
FLOW_THREADS=4``: the final DEF checksums (SHA-256, first 8) are
route-22's, top ``4fed55f8`` and slice ``84b7ebb7``. The slice's B0 was
made again by ``make eco-msr_slice FLOW_THREADS=4`` with the same result
as before: 6 hold cells added (0.02% of 28,041), setup +27.0 ps at SS,
hold +5.2 ps at FF with the 10 ps uncertainty, 0 markers.

The cause
---------

Read on eco-11's databases in the session before this record, before the
build folder was lost (those databases are no longer on the machine; the
figures below are from that reading):

- ``clktrunk_2_net`` is one straight M6 wire of 99.6 um, with the same
  resistance in both revisions (1,357 ohm). Its capacitance in the flow's
  extraction went from 16.6 fF in A0 (7.1 fF to ground, 9.5 fF coupling)
  to 22.6 fF in eco-11, nearly all of it coupling.
- The wire of other nets on the M6 tracks on either side of the trunk, over
  its length: 4.8 um and 19.1 um in A0, 61.5 um and 51.2 um in eco-11.
  eco-11's first round did not close its route after the clearings, so
  ``reroute_all`` routed every signal net again from a new global route,
  and the router filled the tracks beside the trunk.
- The seven failing pins are driven by the trunk nets ``clktrunk_1_net``
  to ``clktrunk_3_net`` (BUFx16f), the split tree nets ``clksplit_18_net``
  and ``clksplit_22_net`` (BUFx12f, 82 to 102 um) and ``clkhalf_0_net``
  (138.5 um, which drives ``clktap_0`` and ``clktap_1``). None of them had
  a non-default rule.

eco-12a: a double-spacing rule on the trunk
-------------------------------------------

A trial gave the five trunk nets ``clktrunk_0_net`` to
``clktrunk_4_net`` the clock tree's rule ``CTS_NDR_0`` (default width,
double spacing) before the ECO. After the first round's ``reroute_all``,
the ECO's slew report listed the same seven pins over 60 ps
(``clktrunk_3/A`` 74.65 ps). The rule did not keep the other nets' new
wires off the tracks beside the trunk, whose own wires the ECO keeps and
does not route; why the router does not hold them at the rule's spacing
was not traced. The trial's patch was not kept, and the trial is not part
of the flow.

eco-12: the tracks kept clear
-----------------------------

The ECO stage (commit cce782b) now lays a routing obstruction over the
track on either side of each wire of at least 5 um, from M4 up, of the
clock nets that the level's ECO settings name (``clear_clock_nets``: at the
top the trunk, halves, taps and split tree nets), cut back where a wire,
via or pin that the ECO keeps comes within the layer's spacing. The signal
nets that have wire on those tracks in A0 are routed again in the first
round, and the obstructions are removed before the fill.
``make eco FLOW_THREADS=4`` on the rebuilt route-22:

.. code-block:: text

   clear tracks: 176 side tracks, 291 obstructions, 550 signal nets on them routed again
   round 1: 973 nets changed, 628 wires destroyed
   round 2: 223 nets changed, 181 wires destroyed
   port round 1: 57 nets routed again
   port round 2: 0 nets routed again

The first round closed its route with 0 markers, so neither the clearings
nor ``reroute_all`` ran. The ECO's summaries, start and end:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ECO's timing, SS and FF loaded)
     - A0, B0 constraints
     - eco-11
     - eco-12
   * - setup WNS at SS (ps)
     - +3.1
     - +1.6
     - +2.8
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - +0.1
     - +2.9
     - +3.4
   * - worst data-net slew (ps)
     - 131.8
     - 104.1
     - 104.1
   * - pins over the slew limits (data 110 ps, clock 60 ps)
     - data pins (A0 was closed to 140 ps)
     - 7 clock pins
     - 0
   * - router markers, overflow (tracks)
     - 0
     - 0
     - 0, 1 (allowance 40)
   * - cells added, resized, moved
     - none
     - 292, 199, 42 (0.26%)
     - 207, 154, 4 (0.17% of 126,876)

The trunk's nets in the flow's extraction (``route.spef`` of A0 and
``final.spef`` of eco-12, read by a scratch script that is not kept), and
the other nets' M6 wire on the two tracks beside ``clktrunk_2_net``
(read from the final DEFs the same way):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - A0 (route-22)
     - eco-11
     - eco-12
   * - ``clktrunk_1_net`` (fF)
     - 16.8
     - 21.0
     - 14.9
   * - ``clktrunk_2_net``, total, ground, coupling (fF)
     - 16.6, 7.1, 9.5
     - 22.6
     - 14.7, 8.1, 6.6
   * - ``clktrunk_3_net`` (fF)
     - 14.2
     - not read
     - 13.6
   * - ``clkhalf_0_net`` (fF)
     - 19.7
     - not read
     - 19.8
   * - other nets' M6 wire beside ``clktrunk_2_net`` (um)
     - 4.8 and 19.1
     - 61.5 and 51.2
     - 0 and 0

``make msr_top-b0-equivalence``: B0's netlist is proved equal to the RTL
and to A0's (eqcheck, exit 0 both). ``make layout-targets-one`` on B0's
database, with the B0 slice's views:

.. code-block:: text

   clock_pins 33282
   clock_slew_ps 54.7
   clock_slew_pin u_cpl.g_slice\[1\].u_queue.g_entry\[1\].entry_q\[47\]$_DFF_P_/CLK
   clock_pins_over_limit 0
   hold_buffers 14474
   hold_buffer_area_pct 5.65
   slvt_share_pct 27.1

The slice's B0 read the same way: 8,611 clock pins, 56.6 ps at worst
(``clkbuf_0__08186_/A``), none over 60 ps, hold buffers 4.34% of its cell
area.

So both levels of B0 meet the 60 ps clock-net transition at SS on every
pin of the clock network, the top at A0's 54.7 ps, and the ``b0_clock_slew_ps`` row is out of
``signoff/pending``.

The picture of eco-12's top (``flow/scripts/image.tcl`` on its final DEF,
scaled to 1,200 pixels wide):

.. image:: eco-12-msr_top.png

Sign-off parts
--------------

Each run has its own ``--out`` in the rebuild's build folder; the slice's
two whole runs stand in their own default folders, where the top's runs
read the slices' power and verdict.

The slice, both revisions, whole runs (``signoff run
signoff/msr_slice.toml -j 4`` and ``signoff/msr_slice_b0.toml -j 3``):

.. code-block:: text

   SIGNOFF PASS msr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=140.45 period_ns=0.64 setup_slack_ns=0.031096 hold_slack_ns=0.00888
   SIGNOFF PASS msr_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=140.45 period_ns=0.64 setup_slack_ns=0.031096 hold_slack_ns=0.004657

The top's A0 (the rebuild of route-22), ``--only bench,mutants,coverage
-j 4``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 101 s
   PASS  bench        13 of 13 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 513 s
         note: survivor 28 (all): rtl/msr_ctx_ram.sv:10: u_slice1.g_lane[0].u_lane.r_record[18] inverted at pin wd_in of u_slice1.g_lane[0].u_lane.g_ctx[0].u_ctx.u_macro
   figures: bench_placement_latency_cycles=11 bench_lane_rate_permille=1000

A first run of power, IR drop, DRC, gatesim, crossings, bench, size and
goals was stopped after its power check, since the slice's own run did not
yet stand in the build folder and the power check noted that the slices
counted only what Liberty states, so IR drop would have been read without
the slices' current. Its checks that had reported:

.. code-block:: text

   PASS  size         2 of 2 items passed, 130 s
   PASS  bench        13 of 13 items passed, 520 s
   PASS  crossings    7 of 7 items passed, 1257 s
   PASS  gatesim      18 of 18 items passed, 1636 s

After the slice's run, ``--only power,ir,drc,levels,bench,size,goals -j 3``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 125 s
   PASS  bench        13 of 13 items passed, 194 s
   PASS  power        4 of 4 items passed, 1825 s
         note: each msr_slice counts with the 140.4 mW of its own run

Its further checks (the run took 3 h 47 min):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 5193 s
         fail drop/VDD: 2.91 % (at most 2), 18.3 mV at u_slice2 (465.33, 63.014) [open: ...]
         fail drop/VSS: 2.9938 % (at most 2), 18.9 mV at u_slice2 (465.33, 62.63) [open: ...]
   PASS  drc          3 of 3 items passed, 13613 s
         note: the deck ran on 463 of the die's 2312 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        2 of 3 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2; ...
   figures: bench_placement_latency_cycles=11 bench_lane_rate_permille=1000 synth_cells=68431 power_mw=1154.4

The IR drop is route-18's on the same grid, and its rows stand in
``signoff/pending``. Goals could not judge the die area, since the run left
out the check that measures it; ``--only placement,size,bench,goals -j 2``
then:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 361 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=2.2549e+05 core_area_um2=2.2331e+05 cell_area_um2=20488

The top's B0 (eco-12), ``--only frozen,slack,electrical,clocks -j 2``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 715 s
   PASS  electrical   13 of 13 items passed, 5777 s
   PASS  slack        36 of 36 items passed, 5784 s

The run's figures are printed at its end, after the ``clocks`` check and
its constraint audit. ``--only lock,size,design,structure,equiv,rtl,
levels,bench,goals -j 2``:

.. code-block:: text

   PASS  lock, size, design, structure, bench, equiv, rtl, levels (8 checks)
   ERROR goals        2 of 3 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2; ...

The goals check could not judge the die area, since that run left out the
check that measures it; the die is A0's, which the ``frozen`` check holds.

``--only placement,grid,macros,lvs,parasitics,corners,routing,power,ir,drc,
crossings,gatesim,coverage,mutants,bench,size,goals -j 3``, started at
16:58; by 18:37:

.. code-block:: text

   PASS  size         2 of 2 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  bench        13 of 13 items passed, 1328 s
   PASS  placement    4 of 4 items passed, 1577 s
   PASS  gatesim      18 of 18 items passed, 1898 s
   PASS  mutants      2 of 2 items passed, 2412 s
   PASS  crossings    7 of 7 items passed, 6840 s
   PASS  grid         7 of 7 items passed, 7336 s
   PASS  power        4 of 4 items passed, 9924 s
   PASS  macros       7 of 7 items passed, 10520 s

Its LVS, parasitics, corners, routing, IR drop and DRC checks had not
reported by 20:05, when the run was stopped, since its DRC alone needed
more time than the session had left. ``--only placement,size,bench,goals -j 2`` on B0:

.. code-block:: text

   PASS  size         2 of 2 items passed, 145 s
   PASS  bench        13 of 13 items passed, 238 s
   PASS  placement    4 of 4 items passed, 358 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=2.2549e+05 core_area_um2=2.2331e+05 cell_area_um2=20497

The top's ``clocks`` check, with its constraint audit, was started on A0 at
14:13 and on B0 at 15:09 (both ``-j 2``, beside the runs above). Both were
stopped before they reported, since neither could end before the session
did:

- B0's at 16:57, when its six timing sessions had ended (frozen, slack and
  electrical had passed) and its audit had not begun searching.
- A0's at 17:16. Its audit of the functional mode had begun at 15:43 and
  had searched from 851 of the top's 2,327 ports in its first pass, 10 to
  17 ports a minute, one core busy; a second pass with the exceptions
  applied and the shift mode's two passes follow it (``runs/audit.rst``),
  so the check needed several more hours than the session had left.

So the ``clocks`` check has not reported on either revision of the top.
Started alone at the beginning of a session, on a build folder that is
still in place, one revision takes about six hours or more (route-13's run
of the constraint checks took 5 h 38 min).
