eco-13: B0 on route-22 with every net routed
=============================================

eco-12, the top's B0 on route-22, failed the sign-off command's LVS check:
two of its nets had no wires. This record gives the finding, the cause, the
change to the ECO stage (commit 8c0ecc7) and eco-13, made with it.

The finding
-----------

``signoff run signoff/msr_top_b0.toml --only
lvs,parasitics,corners,routing,ir,drc -j 3`` on eco-12, started at 00:13
in the build folder of run eco-12, reported after 4,616 s:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 4616 s
           fail opens: 2 of 129881 nets open: port_hold212834 (port_hold254454/Y
           on M1 at 661.349 182.826 um does not reach
           u_cpl.g_chain[3].u_merge.g_output.u_output.held[0]$_DFF_P_/D),
           port_hold212892 (port_hold254512/Y on M1 at 661.349 184.374 um does
           not reach u_cpl.g_chain[3].u_merge.g_output.u_output.held[1]$_DFF_P_/D)

That run was stopped at 01:42, before its other checks reported, since the
layout was to change. In eco-12's DEF both nets carry no ``ROUTED`` wire;
in A0 (route-22) each is a short M2 and M3 wire. A scan of eco-12's
database for signal nets of two or more pins without wires lists these two
and no others.

The cause
---------

The ECO's second port round (the input paths' delay cells set again on the
ECO's own extracted wires) put a delay cell into each of the two paths and
took it out again when the path could take no delay cell without missing
setup (the log: ``HB1xp67_ASAP7_75t_L is dont_use. It is put in as
asked``, ``This repair removed the detailed wires of 1 net(s)``, then
``takes no delay cell without missing setup`` and ``Removed 1 buffers``).
The repair removed the nets' wires, but their cells and pins ended as they
were, so the round counted no changed net (``port round 2: 0 nets routed
again``) and ran no detailed route. The stage counted router markers only,
and no marker stands for a net without wires.

The change
----------

Commit 8c0ecc7: before the fill, the ECO stage routes again every signal
net of two or more pins that has no wire (each is taken off one pin and put
back inside an incremental global route, then detailed-routed), reports
``unrouted_nets`` and ``lost_nets_rerouted`` in its summary, and fails if a
net is still without wires. A0's route stage already counts nets without
wires (``unrouted_nets``, 0 on route-22, and CI's route check fails on
any), and route-22 passes the sign-off's LVS; its route stage is unchanged.

eco-13
------

``make eco FLOW_THREADS=4`` at commit 8c0ecc7, in the build folder of the
rebuild at 3187700 (whose A0 has route-22's checksums), about 45 minutes.
The slice's B0 is unchanged (DEF ``eade63bb``, GDS and views equal to
eco-12's). The top (DEF ``6d17930a``):

.. code-block:: text

   lost: 2 nets without wires routed again: port_hold212834 port_hold212892
   setup_wns_slow_ps            2.8
   hold_wns_fast_ps             3.4
   router_markers               0
   unrouted_nets                0
   lost_nets_rerouted           2
   cells_added                  207
   cells_resized                154
   cells_moved                  4
   worst_data_slew_ps           104.1

Both nets now have A0's wires (M2 and M3). The counts against A0 are
eco-12's: 207 added, 154 resized, 4 moved, 0.17% of 126,876.
``make msr_top-b0-equivalence``: B0's netlist is proved equal to the RTL
and to A0's (eqcheck, exit 0 both). ``make layout-targets-one`` on B0's
database with the B0 slice's views: 33,282 clock pins, 54.7 ps at worst,
none over 60 ps; hold buffers 5.65% of cell area; SLVT 27.1%.

``make flat-timing FLAT_REVISION=b0`` (exit 0, no miss): setup +2.8 ps at
SS and hold +0.1 ps at FF in both modes (outputs; inputs +4.0 ps, against
+3.2 ps in eco-12, where the two nets had no parasitics); the port
registers within 20.1 ps (SS) and 12.8 ps (FF) of the mean, which is
eco-12's (579.4 ps and 412.7 ps). With the hand-off constraints' register
(picked at SS) in place of the FF pick, flat hold at FF is +1.1 ps (a
probe, by hand). ``make views`` wrote the hand-off views again.

The picture of eco-13's top (``flow/scripts/image.tcl`` on its final DEF,
scaled to 1,200 pixels wide):

.. image:: eco-13-msr_top.png

The check seen to fail
----------------------

The scan for nets without wires that the stage now ends with lists
eco-12's two nets on eco-12's database (``port_hold212834``,
``port_hold212892``); the stage would have stopped there.

Sign-off parts
--------------

Started at 02:28 in the rebuild's build folder, with the slice's sign-off
runs of both revisions copied in (the slice's DEF and GDS are equal):
``signoff run signoff/msr_top_b0.toml --only
lvs,frozen,slack,electrical,routing,parasitics,corners,ir -j 4`` and
``--only drc -j 8``, each with its own ``--out``. What they had reported
when this record landed is below; what is not listed had not reported.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 1151 s
   PASS  lvs          7 of 7 items passed, 1859 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
         note: traced to their pins, and not checked inside: msr_slice

Then, by 04:41:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 6564 s
         note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 6578 s
   PASS  slack        36 of 36 items passed, 6604 s
         note: timed by the project's Liberty views as given, not flat: msr_slice
   PASS  corners      11 of 11 items passed, 6611 s
         note: one set of RC rules serves the slow and the fast corner

The DRC run reported at 04:00:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4843 s
         note: the deck ran on 463 of the die's 2312 windows; --seed draws others
         note: 220258 markers lie in 14 rules that stock blocks break too, and are not judged

Weaknesses left
---------------

- A0's route stage uses the same post-route repair (``repair_routed`` in
  ``flow/scripts/route_repair.tcl``) whose undone edit lost eco-12's two
  nets. A0 counts its nets without wires (``unrouted_nets``, 0 on
  route-22; CI's route check fails on any), but does not route such nets
  again by itself; its route stage was not changed, so that A0 stays
  route-22.
- B0's flat hold at FF is +0.1 ps at ``plc2_data[79]``, and +1.1 ps when
  counted from the hand-off constraints' register: a later reference on
  the chip's side would take it.
