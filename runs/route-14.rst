route-14: routed wires extracted as the sign-off extracts them
==============================================================

route-13's top met or nearly met setup in the flow's timing (-3.8 ps at
SS) but missed by 5.6 ps on 14 endpoints in the sign-off's, and the
sign-off read its clocks about 5% later. This run found the cause in the
two extractions and moved the flow onto OpenROAD's extractor.

The gap, measured on route-13
-----------------------------

The same layout of route-13's top (the sign-off's export of its DEF), the
same libraries, slice views and functional constraints, timed at SS with
each of the two parasitics files: the flow's ``route.spef`` (the layout
tool's extractor) and the sign-off's ``parasitics/SS.spef`` (OpenROAD's
extractor, ``rcx_patterns.rules``, the kit's via resistances). Scripts and
logs of these sessions are not part of the repository; the figures are from
their logs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - flow's parasitics
     - sign-off's parasitics
   * - capacitance to ground, all nets
     - 209.6 pF
     - 134.1 pF
   * - capacitance in all (ground and coupling, per net)
     - 348.2 pF
     - 327.8 pF
   * - resistance, all nets
     - 59.88 MOhm
     - 60.78 MOhm (+1.5%)
   * - coupling capacitors
     - written in both nets' sections
     - written once
   * - mean clock arrival at the 28,414 top sinks, SS (OpenSTA)
     - 628.9 ps
     - 654.9 ps
   * - latest clock arrival, SS (OpenSTA)
     - 660.9 ps
     - 689.5 ps
   * - worst setup, SS (OpenSTA)
     - -1.5 ps, ``plc3_ready`` into its bay's output stage
     - -5.6 ps, ``u_slice2`` to ``head_data[90]``, as the sign-off
   * - worst setup, SS (the layout tool's timer)
     - -4.0 ps, ``plc3_ready``
     - -5.9 ps, ``u_slice2`` to ``head_data[90]``

So neither timer nor constraints make the gap: the parasitics do, and the
layout tool's timer on OpenROAD's parasitics reads the sign-off's worst path
to within 0.4 ps. The via resistances are not the cause: both extractions
give V1 to V8 the kit's values.

The change (commit 5c85f3e)
---------------------------

``flow/scripts/parasitics.tcl`` writes a DEF of the layout session and runs
``flow/scripts/extract.tcl`` in OpenROAD on it (the platform's rules file,
the kit's via resistances from its RC file), and the session reads the
SPEF back for each corner. The route stage's repairs and its final timing,
the slice's views (which read ``route.spef``) and the B0 ECO's rounds all
use it. Each stage of the top now also depends on the content of the
slice's timing views; before, only the abstract was an input, so a change
of the views alone left the top's stages as they were.

The slice's final DEF kept route-10's checksum (``fa40168c``); its flow
timing on the new parasitics reads +20.2 ps of setup at SS (route-13:
+18.7 ps) and +9.8 ps of hold at FF. Its views changed, and so did the B0
slice: the ECO on the new parasitics gives DEF ``3e0f690e`` (eco-2:
``0cccbcbc``), again 4 cells added and 8 nets routed again. The sign-off
command passed it in full (``signoff run signoff/msr_slice_b0.toml
--record``):

.. code-block:: text

   SIGNOFF PASS msr_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... period_ns=0.64 setup_slack_ns=0.020317 hold_slack_ns=0.005262 ...

The top
-------

``make msr_top-final FLOW_THREADS=4`` at commit 5c85f3e. With the slice's
new views the top was placed and its tree built again; the route stage ran
its two port rounds on OpenROAD's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route-13
     - route-14
   * - flow: setup WNS and TNS at SS
     - -3.8 ps, -24.6 ps
     - -23.5 ps, -82.7 ps
   * - flow: hold WNS at FF
     - +0.2 ps
     - +2.4 ps
   * - router markers, unrouted nets, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - instances of the top
     - 122,715
     - 127,783
   * - sign-off setup at SS, worst, endpoints, total
     - -5.6 ps, 14, -25.7 ps
     - -20.8 ps, 9, -63.1 ps
   * - sign-off hold at FF, both modes
     - -0.19 ps, 2 endpoints
     - +2.0 ps, met
   * - sign-off pins over 140 ps at SS, TT, FF
     - 4, 0, 0
     - 0, 0, 0

Sign-off (``--only slack,electrical``, its own ``--out``, 54 minutes):

.. code-block:: text

   FAIL  slack        35 of 38 items passed, 3247 s
         fail setup/func/SS: -0.020753 ns (at least 0), plc6_ready to g_bay[6].u_bay.u_queue.u_output.out_valid$_DFF_P_/D; 9 of 59179 endpoints miss, by 0.06313 ns in all
         fail pending/hold/func/FF: nothing fails under the pending row msr_top:slack:hold/func/FF: remove the row
   FAIL  electrical   13 of 15 items passed, 3244 s
         fail pending/slew/func/SS: nothing fails under the pending row msr_top:electrical:slew/func/SS: remove the row
   figures: period_ns=0.64 setup_slack_ns=-0.020753 hold_slack_ns=0.001983

The flow read the same nine endpoints as the sign-off, and the worst of
them within 2.8 ps: every miss is a ready input (``plc0``, ``plc3`` to
``plc6_ready``) into its bay's output stage (``out_valid``, ``in_ready``).
Spine, header and completion paths met. Slew and hold met the limits.

Why the ready inputs missed
---------------------------

The path of ``plc6_ready``: the input delay counts from the reference
register at 622.1 ps, and the output stage's register is clocked at
538.3 ps, 84 ps earlier; the port passes two delay cells (a HB1 and the
port buffer, which hold repair had made a HB3, 104 ps at SS) before six
gates. The delay cells sit before the first gate's fanout of four, and one
of the other ends had 9.8 ps of hold at FF, so the port rounds took back
every step. Reading their code for that showed a second fault: their path
searches gave the slack bounds in seconds, which the timer reads in ps, so
they took only ends with negative slack, never those between 0 and the
3 ps setup target or the 6 ps hold margin. Both are mended in route-15.

Not run on route-14: the sign-off's other checks. A DRC run of the
command was stopped after 45 minutes to give its cores to route-15.

.. image:: route-14-msr_top.png
