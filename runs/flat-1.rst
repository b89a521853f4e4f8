flat-1: the port budgets' reference, and flat timing of route-22 and eco-12
===========================================================================

This run changes no layout. It times the whole block flat on route-22's
rebuild (A0, top DEF ``4fed55f8``, slice ``84b7ebb7``) and on eco-12 (B0),
in the build folder of run eco-12, after the port budgets were given one
reference (commits 979fb0a, e7134c5, 6a34a58 and 024c8e9). B0 was made
again later as eco-13, which routes two nets that eco-12 had left without
wires; its flat timing is in its own record.

The reference
-------------

The top's constraints count every port budget from ``at_mean_arrival``,
the register nearest the mean clock arrival (midway between early and
late) over the registers that the session holds, at each corner. Where the
top is timed by itself, in its flow, its ECO, its hand-off views and the
sign-off command, the slices are hardened partitions timed by their views,
so the mean is over the top's own registers. Flat timing links the slices'
registers too, and until this run read the same constraints flat: the mean
then moved to a slice register (``u_slice0``'s
``g_lane[0].u_plc_queue.g_entry[4].stored[10]`` on route-22), and two
output paths missed setup against it (``plc1_data[29]`` -6.3 ps,
``cpl_data[16]`` -0.6 ps) that the top's own timing meets.

The reference is now the top's own, as the block is handed over: a chip
times it as a hardened block by its views, with the constraints that the
views hold. For each corner and mode, ``make flat-timing`` first resolves
the top's constraints in a session of the top alone with the slices' views,
parasitics read before the constraints as the sign-off reads them
(``scripts/targets/port_reference.tcl``), writes them out with
``write_sdc``, and flat timing reads that file. The same session measures
every register of the top on a port path against the mean (5% of the
period, the sign-off's port skew limit at ASAP7), which no check had done at
the top, since the sign-off command's ``clocks`` check has not reported
there.

Results
-------

``make flat-timing TARGET_OUT=build/targets-flat-a0 FLOW_THREADS=4`` and
``make flat-timing FLAT_REVISION=b0 TARGET_OUT=build/targets-flat-b0
FLOW_THREADS=4``, both exit 0 with no miss; each took under five minutes.
Slack in ps; the functional mode's paths are shown, and the shift mode's
hold is the same (setup in shift mode has over 430 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - mean clock arrival of ``clk`` over the top's registers
     - 588.4
     - 420.0
     - 579.4
     - 412.7
   * - mean arrival of ``ring_clk``
     - 146.5
     - 100.9
     - 146.4
     - 100.9
   * - worst port register from the mean, ``clk`` (3,074 registers; limit 32)
     - 18.2
     - 14.6
     - 20.1
     - 12.8
   * - the same, ``ring_clk`` (74 registers; limit 200)
     - 11.2
     - 8.2
     - 9.1
     - 6.4
   * - setup, paths from inputs and to outputs
     - +4.1, +5.5
     - +123.1, +135.3
     - +2.8, +3.1
     - +125.3, +137.1
   * - hold, paths from inputs and to outputs
     - +26.9, +37.0
     - +5.7, +10.1
     - +21.8, +16.0
     - +3.2, +0.1
   * - setup and hold over the whole block
     - +3.1, +14.4
     - +123.1, +5.7
     - +2.8, +10.1
     - +125.3, +0.1

B0 is timed with its 10 ps hold uncertainty. Its worst flat hold is
+0.1 ps at FF, at ``plc2_data[79]`` from ``g_bay[2]``'s output slot, a
register clocked 36 ps before the reference; it is met, with no margin
left for a reference that the chip might place later than the block's.
B0's mean arrival of ``clk`` is 9 ps earlier than A0's on the same frozen
tree; the ring clock's is equal. eco-12 cleared the tracks beside the
hand-built clock nets, which lowered their coupling (``clktrunk_2_net``
16.6 fF in A0, 14.7 fF in B0); that this accounts for all of the 9 ps was
not traced.

The reference registers that the sessions picked (clock pin):

- A0: ``u_plc_xbar.g_slice[5].u_queue.head_data[29]`` at SS,
  ``g_bay[7].u_bay.u_queue.u_output.g_slot[0].slot_q[86]`` at FF.
- B0: ``u_cpl.g_slice[3].u_queue.g_entry[3].entry_q[37]`` at SS,
  ``u_cpl.g_slice[6].u_queue.g_entry[3].entry_q[5]`` at FF.

The sign-off command picks its own from its own extraction (in its runs of
the ``clocks`` check: A0 ``g_bay[0]``'s ``g_entry[2].entry_q[11]`` at SS;
B0 ``g_bay[7]``'s ``plc_code_q[1]`` at SS); their arrivals were not
compared with these here.

Rebuild and hand-off constraints
--------------------------------

The top's constraint files changed in comments only, and the hand-off
views' session now reads the parasitics before each mode's constraints
(commit 3187700). From that commit, in a new build folder, ``make
flow-route FLOW_THREADS=4``, ``make eco FLOW_THREADS=4`` and ``make views
FLOW_THREADS=4`` ran in about two hours and gave the same final DEF
checksums (SHA-256, first 8) as route-22 and eco-12: A0 top ``4fed55f8``,
slice ``84b7ebb7``; B0 top ``48c90953``, slice ``eade63bb``; the ECO's
counts are eco-12's (207 added, 154 resized, 4 moved at the top; 6 added in
the slice).

The hand-off constraints of the top, resolved at SS, now name the registers
that flat timing counts from at SS: A0
``u_plc_xbar.g_slice[5].u_queue.head_data[29]``, B0
``u_cpl.g_slice[3].u_queue.g_entry[3].entry_q[37]`` (before, B0's named
``g_bay[2]``'s ``g_entry[1].entry_q[0]``, 4.8 ps after the mean at SS,
picked before the parasitics were read). One file serves every corner: at
FF these registers stand 1.0 ps after (A0) and 2.8 ps before (B0) the FF
mean. Flat timing at FF in the functional mode with that register in place
of the FF pick (a probe, by hand) met setup and hold: A0 hold +6.0 ps, B0
hold +0.3 ps (an input path; outputs +2.7 ps).

The sign-off command's clocks check
-----------------------------------

``signoff run signoff/msr_top_b0.toml --only clocks -j 2`` (eco-12, from
21:55) and ``signoff run signoff/msr_top.toml --only clocks -j 2``
(route-22's rebuild, from 22:09), each with its own ``--out``, in the build
folder of run eco-12, with no other run of the command beside them until
00:20. Each timed its six corner and mode sessions one after the other (15
to 19 minutes each; B0's ended at 23:35, A0's at 23:49) and then began the
functional mode's constraint audit at SS. Between 00:13 and 00:28 each
audit searched the paths of 170 ports (about 11 a minute; B0 had reached
426 of 2,327 in its first pass, A0 297). Two passes a mode and two modes
put one revision's audit at about 14 hours, so neither could report within
the session; both were stopped at 00:28 and reported nothing. The check
stays open as a 'tool:' row in ``signoff/pending``. On route-13 the same
audit had searched about 29 ports a minute.

Each check seen to fail
-----------------------

- Flat timing given the source constraints in place of the resolved ones
  (``FLAT_RESOLVED_SDC=flow/constraints/msr_top_func.sdc``, A0, SS,
  functional mode) exits 1 with ``MISS setup is missed flat at SS in func
  mode`` at -6.3 ps (output paths -6.3 ps), the figure of the former
  reference, and with ``MISS ... names no reference register``.
- The reference step with a missing slice view exits 1 with ``MISS
  /nonexistent/msr_slice_SS.lib is missing``.
- The reference step with ``FLAT_PORT_SKEW_PCT=1`` (6.4 ps) exits 1 with
  ``MISS 1039 port registers of clk more than 6.4 ps from the mean``.

What this run does not show
---------------------------

- TT is outside ``make flat-timing``'s corners; it was run once by hand
  (``make flat-timing TARGET_CORNERS=TT`` for each revision, exit 0, no
  miss): port registers of ``clk`` within 15.0 ps (A0) and 13.4 ps (B0) of
  the mean (477.6 ps and 469.6 ps), ``ring_clk`` within 9.4 ps and 7.5 ps;
  flat setup +79.1 ps and +82.2 ps, hold +9.7 ps and +8.6 ps.
- The port registers are found by walking from the ports through the top's
  logic to the first register; the slices' own port registers are judged
  at the slice's level (sign-off ``clocks`` passes there). The asynchronous
  reset inputs' first synchroniser stages are counted (the worst at SS in
  A0 is ``u_ring.u_core.u_ring_reset_sync.first``).
- The figures are from the flow's extraction, not the sign-off command's.
