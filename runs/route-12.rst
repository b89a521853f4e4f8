route-12: the top's port paths set again on the extracted wires
===============================================================

route-11's top missed setup at SS by 27.1 ps on 83 endpoints and hold at FF
by 5.8 ps on 32 in sign-off, nearly all on input port paths. This run adds a
post-route round at the top that sets the input paths' delay cells again
from the extracted wires. The slice is unchanged (equal DEF checksum with
route-10 and route-11).

Cause
-----

The input paths are padded for hold once, on the repaired global routes,
with a 10 ps margin. Timer sessions of our own on route-11's routed top,
both corners loaded as in the flow, read these paths far from where the
pads were chosen:

.. code-block:: text

   hdr1_data[38] -> g_bay[1].u_bay.hdr_data_q[38]
     FF hold   +44.6 ps   through HB4xp67 (37.3 ps) and HB3xp67 (27.0 ps)
     SS setup  -26.5 ps   the same two cells take 82.6 and 61.4 ps
   cpl_ready -> u_cpl.g_chain[3].u_merge.g_output.u_output.out_valid
     FF hold    -4.1 ps   no delay cell on the path

A delay cell takes about 2.2 times as much at SS as it gives at FF, so
44.6 ps of hold slack above a 6 ps margin holds back some 85 ps of setup.
The reference register of the port budgets was checked too: the one that
the two-corner session chose lay within 1 ps of each corner's mean, so the
pads were not chosen against another reference.

Fix
---

``flow/scripts/port_windows.tcl``, called from the route stage where the
level's settings ask for it (the top only). Each round works on the
extracted wires with both corners loaded, as an ECO through the same
procedure as the slice's post-route slew repair: only new and changed cells
are legalised and only their nets are routed again.

- On each input path under the setup target at SS (3 ps), its LVT delay
  cells step down a size, largest delay first, while the hold slack through
  the cell stays at the margin (6 ps, the 5 ps that B0 adds and 1 ps); the
  smallest is taken out where its delay leaves that margin.
- Each input-path end under the hold margin at FF gets an LVT delay cell in
  front of its register, the smallest that reaches the margin without
  taking the end's setup under the target.

A first trial on route-11's routed top with one round (scratch, not
committed) resized 69 cells, padded 32 ends, routed 200 nets again with 0
markers, and left the flow's hold at +0.2 ps. But the router moves
neighbouring wires too: ``hdr1_data[81]``, untouched, went from +2.6 ps to
-16.0 ps of setup at SS, as the net behind its port buffer was routed anew.
The committed stage therefore runs up to two rounds.

route-12
--------

``make flow-route FLOW_THREADS=4`` in a fresh build folder, with the port
rounds of commit b861bf2 before its slew repair and sizing were set for the
top (``port_window_slew_margin`` and ``port_window_sizing``). The port rounds
of the top:

.. code-block:: text

   port windows, round 1: 75 input-path ends under 3.0 ps at SS, 72 delay cells changed
   port windows: 70 delay cells stepped down, 2 taken out, 0 steps taken back
   port windows: 32 delay cells added before input-path registers, 0 ends left under the 6.0 ps margin
   post-route repair: 202 nets to route again, 0 cells moved
   port windows: 5 delay cells stepped down, 0 taken out, 0 steps taken back   (round 2)
   post-route repair: 6 nets to route again, 0 cells moved

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route-11
     - route-12
   * - flow: setup WNS and TNS at SS
     - -26.5 ps, -839 ps
     - -25.1 ps, -450 ps (output ports, see below)
   * - flow: hold WNS at FF
     - -5.4 ps
     - +0.2 ps
   * - router markers, unrouted nets, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - hold cells, share of cell area
     - 14,604, 5.57%
     - 14,602, 5.57%
   * - sign-off: setup at SS (func)
     - -27.1 ps, 83 endpoints, -476.0 ps
     - -16.9 ps, 16 endpoints, -71.3 ps
   * - sign-off: hold at FF (both modes)
     - -5.8 ps, 32 endpoints
     - -0.69 ps, 6 endpoints (``post_data``)
   * - sign-off: TT, and shift mode setup
     - met
     - met
   * - sign-off: data-net slew over 140 ps
     - not run (43 nets by the project's script)
     - 103 pins at SS, 13 at TT, 14 at FF; worst 312.2 ps

The flow's worst setup path is now an output port (``cpl_data[39]``,
-25.1 ps), which sign-off meets by 32.3 ps. For an output budget counted
from a reference register, the layout tool's timer takes that register's
early arrival and removes the common clock path's pessimism; the sign-off
timer takes its late arrival. The difference is about 55 ps on these ports
and leaves the flow pessimistic on outputs only; input paths read the same
in both (-27.1 ps on ``hdr1_data[38]`` in route-11 either way, with the
sign-off's parasitics).

Sign-off
~~~~~~~~

``signoff run signoff/msr_top.toml --only slack,electrical,clocks`` on
route-12's top (its own ``--out``):

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 3588 s
         fail setup/func/SS: -0.01691 ns (at least 0), u_slice2/plc_data[56] to u_plc_xbar.g_slice[2].u_queue.head_data[56]$_DFFE_PP_/D; 16 of 59179 endpoints miss, by 0.07133 ns in all
         fail hold/func/FF: -0.00069 ns (at least 0), post_data[17] to u_post.post_data_q[17]$_DFF_P_/D; 6 of 59173 endpoints miss, by 0.001627 ns in all
   FAIL  electrical   7 of 13 items passed, 3586 s
         fail slew/func/SS: 103 pins over; worst load_slew33777/A 0.3122 ns (at most 0.14), _089552_/A2 0.1964 ns (at most 0.14)
         fail slew/func/FF: 14 pins over; worst load_slew33777/A 0.2732 ns (at most 0.14)

The 16 setup endpoints: six spine paths from ``u_slice2`` and ``u_slice7``
into the placement crossbar (-16.9 to -1.4 ps), three ready paths into the
bays' output stages (``plc3_ready``, ``plc4_ready``, -7.6 to -1.2 ps), and
five header data captures (-2.6 to -0.7 ps).

What sign-off reads differently
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command extracts the layout again with the same rules, and its
parasitics read the top's clocks about 5% slower than the flow's: the mean
register arrival at FF is 435.4 ps against 411.4 ps. That takes hold at FF
on the ``post_data`` captures about 7 ps below the flow's figure, and the
long spine paths from ``u_slice2`` about 10 ps below it at SS (-16.9 ps
against -6.9 ps on ``head_data[56]`` in the flow's own single-corner
timing). The gap is in the parasitics, not the timers: a session of the
layout tool's timer on sign-off's parasitics of route-11 gave sign-off's
figure on ``hdr1_data[38]`` (-27.1 ps). The technology LEF as the layout
tool reads it already gives the cut layers the via resistances that the
sign-off extraction sets, and an extraction with them set again came out
the same, so the difference lies elsewhere in the two extractions and was
not found in this run.

Next run (route-13)
~~~~~~~~~~~~~~~~~~~

- Each port round repairs data slew first, to 5% under the 140 ps limit,
  since the slew repair on the global routes does not hold through
  detailed routing (103 pins over the limit).
- Each round ends with sizing and flavour swaps on the paths still short,
  the clock tree and the delay cells held: a trial on route-12's routed top
  took the two spine paths to ``head_data[56]`` and ``head_data[3]`` from
  -6.9 and -7.4 ps to +26.5 and +18.4 ps in the flow's timing, without
  routing again.

B0 on route-11 and route-12 (eco-4 to eco-6)
---------------------------------------------

The B0 ECO of the top stopped on route-11 at its global route (29 tracks of
overflow, eco-3). With the overflow allowance and a second round on the
extracted wires (``eco/settings.tcl``), the stage was run by hand on
route-11's routed top and then by ``make eco`` on route-12's:

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - run
     - start and change
     - result
   * - eco-4
     - route-11, two rounds, 40 tracks allowed
     - round 1: 1,372 nets, 29 tracks over, 0 markers, setup -76.1 ps at
       SS, 116 nets over 110 ps (worst 263.0 ps); round 2: 228 nets,
       6 tracks over, 0 markers, setup -76.4 ps, 82 nets over 110 ps
       (worst 346.3 ps), hold +5.1 ps at FF with the 10 ps uncertainty;
       475 cells added and 94 moved (0.46%)
   * - scratch
     - route-11, as eco-4 with setup sizing after each slew repair
     - global route 49 tracks over, stopped
   * - eco-5
     - route-12, as the scratch run
     - 28 tracks over, 13 markers after three detailed routes, stopped
   * - eco-6
     - route-12, as eco-4
     - 34 tracks over, 24 markers after three detailed routes, stopped

The setup misses of eco-4 are spine paths from the slices into the
placement crossbar, slowed by the slew repair's RVT buffers (``u_slice2``
to ``head_data[58]``, -76.1 ps). Each round's detailed route also moves
neighbouring wires in the crowded corner of the spine's south edge and the
header buffers' region, and the second round's worst nets
(``g_bay[6].u_bay.u_buffer.g_slot[1].slot_q[11]``, 333 ps) were not among the
first round's. So the B0 top needs room for the repair's wires in that
corner of A0's placement, which B0 may not move; it is not made.
