route-19 to route-22: clock-net transition at both levels
=========================================================

The project's layout-target script had reported the clock-net transition
as met at 44.0 ps in the slice and 49.1 ps at the top (route-18), while the
B0 ECO's own slew report, on the flow's extraction, listed 37 clock pins
over the 60 ps clock limit at the top. These runs find why, measure the
limit as the flow times the wires, and repair the trees of both levels.

Why the two figures differed
----------------------------

Both causes were read on route-18's databases, rebuilt on a new machine by
``make flow-route FLOW_THREADS=4`` with equal final DEF checksums (top
``5782e909``, slice ``fa40168c``), in scratch sessions of the layout tool:

- The extraction. The target script extracted the routed database with the
  layout tool's own extractor. With those parasitics the timer's
  ``report_check_types -max_slew`` lists no clock pin of the top over
  60 ps; with the flow's SPEF (OpenROAD's extractor) it lists 37.
- The pins. The script took the worst slew over the pins that the timer
  marks ``is_clock``. The layout tool leaves that mark off the pins behind
  clock gates and on the slice's memory branches: on the flow's SPEF, no
  marked pin of the top reads over 55 ps, and ``clkmem_1_1/A`` in the slice
  (86.2 ps) is unmarked.

The script now reads the flow's extraction (``extract_wires``, the SPEF kept
under the database's checksum) and traces the clock network itself, from
``clk`` and ``ring_clk`` through buffers, inverters and clock gates to the
clock pins (``scripts/targets/common.tcl``). On route-18 it reads:

.. code-block:: text

   layout_targets msr_slice final
   clock_pins 8607   clock_slew_ps 86.2   clock_slew_pin clkmem_1_1/A   clock_pins_over_limit 18
   layout_targets msr_top final
   clock_pins 33530  clock_slew_ps 68.0   clock_slew_pin clkbuf_0__029897_/A   clock_pins_over_limit 37

So the check fails on route-18 at both levels, where it had passed. The
slice's 18 pins are the loads of its two memory branches (``clkmem_0`` and
``clkmem_1``): one buffer per lane, made smaller for the memories' lead
(BUFx10 and BUFx8), driving the eight memories' buffers over some 176 um
of M5 and M6. The top's 37 are the inputs of the first buffers of the
bays' gated branches and the gates' outputs (ICGx1 over some 25 um of wire,
34 pins) and three loads of one net of bay 3's head gate (a BUFx12f over
108 um and eight buffers). The same SPEF read by OpenROAD's own timer gives
``clkmem_1_1/A`` 86.1 ps as well. The sign-off command's electrical check
did not list these pins against the SDC's 60 ps clock-path limit in its
runs on route-18 and on the slice; its report was read, its reason was not
traced. The sign-off's ``clocks`` check judges clock-pin slew at typical.

Repairs
-------

Each run is ``make flow-route FLOW_THREADS=4`` in its own build folder,
seeded with the one before.

route-19 (commit 67cf349): the slice's memories hang on branches of at most
four, each branch buffer at its group's centre and both beside each other
on the register tree, smaller for the lead only while their loads'
estimated slew stays within 45 ps; the top's clock gates go from ICGx1 to
ICGx2 before the tree; and the top's tree builder was given 42 ps in place
of 50. In the slice both lanes' branches stayed BUFx16f (memories clocked
at 203.4 to 210.9 ps and 197.3 to 203.5 ps against means of 224.1 and
224.7 ps), their loads read at most 36.5 ps routed, and the slice's worst
clock pin is 56.6 ps (``clkbuf_0__08186_/A``, 0 over 60). The top routed
with 0 markers and setup +3.0 ps, but its tree was 32 ps longer at the tree
stage, flat insertion reached 693.8 ps against 650, and 12 clock pins were
still over 60 ps (worst 74.9 ps, leaf buffers of gated branches). The
builder's limit went back to 50 ps.

route-20 (the same with the builder at 50 ps): the tree stage's latest
register came 24 ps earlier than route-18's (705.5 against 729.8 ps,
estimated wires), but the route closed at setup -23.0 ps at SS, and 5 clock
pins were over 60 ps (worst 68.3 ps at ``clkbuf_leaf_5__029769_/A``). The
tree stage's estimate showed the cause: the first buffer of bay 1's gated
slot branches drives nine leaf buffers in two columns 42 um apart (75 ps
estimated at the far column).

route-21 (commit 5a9ad34): after the tree, every tree net whose loads read
over 50 ps with estimated wires is split, a copy of its buffer beside it
driving the far half of its loads, and a clock gate whose net reads over
50 ps goes one size up, for up to three rounds (``split_clock_nets`` in
``flow/scripts/clock_tree.tcl``). Its log:

.. code-block:: text

   255 clock gates to SL
   255 clock gates to ICGx2
   clock net split round 1: 20 nets over 50 ps split, 0 clock gates one size up
   clock net split round 2: 2 nets over 50 ps split, 2 clock gates one size up
   clock net split round 3: 1 nets over 50 ps split, 0 clock gates one size up
   23 tree buffers copied to split their nets

On the tree stage's estimated wires no clock pin then read over 60 ps
(worst 59.0 ps, the hand-placed trunk). Routed: 0 markers, worst clock pin
54.7 ps, flat insertion 648.9 ps, but setup -2.5 ps at SS in the flow's
timing: outputs from read_slot registers (``cpl_data``, ``plc1_data``)
behind HB3xp67 cells of the main hold repair, and ``plc6_ready`` into its
bay's output stage behind three HB1xp67 cells with 15.3 ps of hold.

route-22 (commit 51e1e81): the route stage's port windows take output paths
too, stepping their delay cells down while hold keeps its 6 ps margin, and
put a plain buffer (BUFx2, SLVT) in place of the smallest delay cell where
hold allows. Timed on route-21's routed top without routing, the eight ends
under 3 ps came to +3.1 ps with hold at +6.0 ps after the pads.

.. code-block:: text

   port windows, round 1: 348 port-path ends under 3.0 ps at SS, 400 delay cells changed
   port windows, round 2: 5 port-path ends under 3.0 ps at SS, 0 delay cells changed
   port windows: 400 delay cells stepped down, 0 taken out, 0 steps taken back
   port windows: 112 delay cells added before input-path registers, 0 ends left under the 6.0 ps margin
   port windows, round 1: 2 port-path ends under 3.0 ps at SS, 1 delay cells changed
   port windows: g_bay[6].u_bay.u_queue.u_output.in_ready$_DFF_P_/D takes no delay cell without missing setup
   port windows: 1 delay cells added before input-path registers, 1 ends left under the 6.0 ps margin

That end keeps 5.1 ps of hold at FF, under the rounds' 6 ps margin; B0's
ECO pads it.

.. image:: route-22-msr_top.png

The slice of route-19 to route-22 (the same DEF in each):

.. image:: route-19-msr_slice.png

Results
-------

The project's targets on the final databases (``make layout-targets-one``,
``make flat-timing``), against route-18's read the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route-18
     - route-21
     - route-22
   * - flow: setup WNS at SS, hold WNS at FF
     - +0.9 ps, +0.9 ps
     - -2.5 ps, +6.0 ps
     - +3.1 ps, +5.1 ps
   * - clock-net transition at SS, top (pins over 60 ps)
     - 68.0 ps (37)
     - 54.7 ps (0)
     - 54.7 ps (0)
   * - clock-net transition at SS, slice (pins over 60 ps)
     - 86.2 ps (18)
     - 56.6 ps (0)
     - 56.6 ps (0)
   * - flat insertion at SS, top's registers and slices'
     - 651.7 ps, 631.4 to 638.7 ps
     - 648.9 ps, 634.1 to 641.7 ps
     - 648.8 ps, 634.1 to 641.7 ps
   * - flat skew, top and overall; in each slice
     - 55.7 and 69.4 ps; 49.0 ps
     - 40.6 and 55.5 ps; 40.8 ps
     - 40.6 and 55.5 ps; 40.8 ps
   * - flat setup at SS (func), hold at FF
     - +1.0 ps, +0.9 ps
     - -7.4 ps, +2.3 ps
     - -6.3 ps, +1.3 ps
   * - hold cells, share of the top's cell area
     - 6.92%
     - 5.60%
     - 5.60%
   * - SLVT, top and over the block
     - 26.1%, 16.6%
     - 27.2%, 16.4%
     - 27.2%, 16.5%
   * - instances of the top, over the block
     - 128,758, 352,462
     - 126,864, 351,056
     - 126,876, 351,068
   * - final DEF checksum of the top (SHA-256, first 8)
     - ``5782e909``
     - ``f889335f``
     - ``4fed55f8``

The slice of route-19 (final DEF ``84b7ebb7``): setup +27.0 ps at SS and hold +8.9 ps at FF in the
flow, 28,041 instances, hold cells 4.33% and SLVT 10.4% of its cells,
utilisation 61.6%.

Flat setup misses on two output-port paths only (``plc1_data[29]``
-6.3 ps, ``cpl_data[16]`` -0.6 ps). Flat timing counts the port budgets
from the register nearest the mean arrival of every register of the block,
here ``u_slice0/g_lane[0].u_lane.u_plc_queue.g_entry[4].stored[10]``; the
flow's timing of the top, like the sign-off, times the slices by their
views and counts from the top's own registers (``g_bay[2]``'s
``g_entry[7].entry_q[30]``), where those paths meet. The miss stands in
``signoff/pending`` as ``flat_setup_ps``; run flat-1 later gave flat
timing the top's own reference, met it and took the row out. The insertion target, missed by
route-18, is met, and its row is out of ``signoff/pending``.

B0 on route-22 (eco-11)
-----------------------

``make eco FLOW_THREADS=4`` on route-22 (commit 51e1e81). The slice's B0,
on route-19's slice: 6 hold cells added (0.02% of 28,041), setup +27.0 ps
at SS and hold +5.2 ps at FF with the 10 ps uncertainty, 0 markers. The
top's:

.. code-block:: text

   round 1: 424 nets changed, 79 wires destroyed
   round 1, clearing 1: 1 markers, 1 nets routed again
   round 1, clearing 2: 7 markers, 9 nets routed again
   round 1: 11 markers left, 127386 signal nets routed again
   round 2: 425 nets changed, 223 wires destroyed
   round 2, clearing 1: 17 markers, 28 nets routed again
   port round 1: 173 nets routed again
   port round 2: 16 nets routed again

   stage eco: setup +1.6 ps at SS, hold +2.9 ps at FF (10 ps uncertainty), 0 router markers,
              worst data slew 104.1 ps, 292 cells added, 199 resized, 42 moved (0.26% of 126,876)

``make msr_top-b0-equivalence``: B0's netlist is proved equal to the RTL
and to A0's (eqcheck, exit 0 both). Hold cells are 5.66% of the top's
cell area (``make layout-targets-one`` on B0's database).

The clock-net transition is missed in B0: 7 clock pins over 60 ps at SS,
the worst ``clktrunk_3/A`` at 74.1 ps, then
``clkbuf_5_0_0_clktrunk_5_net/A`` 65.8 ps, ``clktrunk_4/A`` 62.1 ps,
``clktrunk_2/A`` 60.8 ps, ``clktap_1/A`` 60.3 ps,
``clkbuf_5_1__f_ring_clk/A`` 60.2 ps and ``clktap_0/A`` 60.1 ps (the same
7 in the ECO's own slew report). The clock wires were kept, but the first
round's clearings did not close the route, and every signal net was routed
again: the hand-placed trunk's nets then carry 30 to 50% more capacitance
(``clktrunk_2_net`` 16.6 fF in A0's extraction, 22.6 fF in B0's;
``clktrunk_1_net`` 16.8 and 21.0 fF), from signal wires laid beside them.
B0 freezes the tree, so the cure lies in A0 or in the ECO's route: a
double-spacing rule on the trunk's and taps' nets in A0, which the reroute
must keep, or an ECO that closes its route without routing every signal
net again. Neither was run in this round.

Sign-off of route-22 and eco-11
-------------------------------

The slice of route-19 in its own folder (``signoff run
signoff/msr_slice.toml``, 4 jobs) and its B0 (``signoff/msr_slice_b0.toml``):

.. code-block:: text

   SIGNOFF PASS msr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.031096 hold_slack_ns=0.00888 power_mw=140.45
     ir: drop/VDD 0.56667 % (at most 1), drop/VSS 0.67286 % (at most 1)
   SIGNOFF PASS msr_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
     setup_slack_ns=0.031096 hold_slack_ns=0.004657

Parts of the command on route-22's top, each with its own ``--out`` in
route-22's build folder, beside the slice's two runs:

.. code-block:: text

   --only slack,electrical (2 jobs, 59 minutes)
   PASS  electrical   13 of 13 items passed, 3520 s
   PASS  slack        36 of 36 items passed, 3523 s
         note: timed by the project's Liberty views as given, not flat: msr_slice
   figures: period_ns=0.64 setup_slack_ns=0.003117 hold_slack_ns=0.005381

``--only`` with 14 further groups (2 jobs, 96 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  rtl          6 of 6 items passed, 189 s
   PASS  placement    4 of 4 items passed, 1344 s
   PASS  grid         7 of 7 items passed, 2149 s
   PASS  macros       7 of 7 items passed, 3149 s
   PASS  lvs          7 of 7 items passed, 3778 s
   PASS  parasitics   3 of 3 items passed, 4300 s
   PASS  corners      11 of 11 items passed, 4303 s
   PASS  routing      6 of 6 items passed, 5386 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL msr_top (not signed off): 14 passed

On eco-11's top (``signoff/msr_top_b0.toml``):

.. code-block:: text

   --only frozen,slack,electrical (2 jobs, 51 minutes)
   PASS  frozen       4 of 4 items passed, 408 s
   PASS  electrical   13 of 13 items passed, 3017 s
   PASS  slack        36 of 36 items passed, 3021 s
   figures: period_ns=0.64 setup_slack_ns=0.002013 hold_slack_ns=0.005022

The electrical check's worst slew is a data pin on both revisions
(131.8 ps against 140 on A0 at SS, 104.0 ps against 110 on B0); it did not
list B0's seven trunk pins, which the project's check reads at 60.1 to
74.1 ps at SS, against the SDC's 60 ps clock-path limit, nor the memory
branches of route-18's slice (86.2 ps in the layout tool's timer and 86.1
ps in OpenROAD's on the same SPEF). Why was not traced.

Not run on route-22 or eco-11: the ``clocks`` check (with its constraint
audit about five and a half hours a revision), DRC, IR drop, power,
gatesim, crossings, mutants, bench, coverage and goals at the top, and
every group of B0's top but the three above. The scan-shift simulation was
not run again. ``make views`` wrote the hand-off views of both revisions
at both levels.

CI: ``.ci/run`` on a clean clone of commit f882479 with an empty HOME
passed in about 57 minutes and rebuilt route-22 with equal final DEF
checksums (top ``4fed55f8``, slice ``84b7ebb7``).
