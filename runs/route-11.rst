route-11: the top's repair order, from sixteen trials at global route
====================================================================

route-10's top missed setup by 157.8 ps at SS in sign-off, with 1,137
failing endpoints, and its hold cells took 7.93% of the cell area. This
record reads why, tries the fixes at the repaired global route, and builds
the top again with those that held (route-11). The slice is unchanged: the
new settings are the top's, the flow's calls are the same without them, and
the slice's final DEF, GDS and timing views came out of route-11 with the
checksums of route-10.

What the paths showed
---------------------

Timer sessions of our own on route-10's routed top, with its extracted
parasitics, one corner a session, read as follows.

- Of the 1,137 endpoints that failed setup in sign-off, all but about a
  hundred are registers behind input ports (header data, ready, posting and
  spray inputs). Their setup paths carry hold delay cells: up to twelve on
  ``plc6_ready`` to ``g_bay[6].u_bay.plc_leave_q``, about 350 ps at SS.
- Those cells are far more than hold needs. At FF the padded input paths
  met hold by 20 to 47 ps, and paths from the slices into the completion
  queues by up to 84 ps, against the 10 ps margin. The hold cells on input
  paths took 554 um2, those elsewhere 1,173 um2.
- Three causes stack. The port budgets' reference register is chosen by
  ``at_mean_arrival`` when the constraints are read, and the flow read them
  before the wires were estimated: at FF the register it chose stood 18 ps
  off the mean once the wires were in, and each stage chose again. The
  setup repair also pads hold that its sizing breaks, with whatever buffer
  serves: it sped up the input paths' delay cells for setup at SS, then
  padded them again at FF with RVT buffers of size 2 and 4 (2,389 of them
  on input paths, 11,957 elsewhere). And the slew repair that follows the
  hold rounds put RVT buffers of size 2 into the input paths and into the
  repeater chains of the spine, at 60 to 85 ps a stage at SS, after the last
  setup repair, so nothing sized them again.
- The remaining hundred endpoints are spine paths to and from the far
  slices (``u_slice3/plc_valid`` into the placement crossbar's clock gate,
  ``u_hdr_xbar`` into ``u_slice2/hdr_data``): repeater chains of 12 to 16
  small stages over some 450 um, with such RVT buffers among them, where
  the measured wire plan gives about 150 ps.
- The gated registers sit behind RVT clock gates, which slow down from FF
  to SS by more than the SLVT buffers of the free branches, so the
  registers nearest the mean at one corner are not so at the other.

Trials
------

Each trial ran the top's clock tree and global-route stages from route-10's
placement (its ``place.odb``) with the changed scripts, at six to eight
threads, and was judged at the repaired global route, where route-10 had
-154.1 ps. Each row adds to the trial named in its change, unless it says
otherwise. Hold share is the hold cells' area over the cell area at that
point; SLVT share counts the top's own cells.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 8 8 8

   * - trial
     - change
     - WNS SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - hold share
     - SLVT share
   * - route-10
     - committed flow (its own global route)
     - -154.1
     - -61,917
     - +0.4
     - 7.93% (final)
     - 34.1% (final)
   * - 1
     - constraints read again once the wires stand; input paths kept out
       of setup repair
     - -109.7
     - -16,410
     - +2.5
     - 7.25%
     - not read
   * - 2
     - 1, and a tree built without timing
     - -171.5
     - -92,334
     - +0.4
     - 7.33%
     - not read
   * - 3
     - 1, and setup repair once more after the last slew repair
     - -75.9
     - -16,377
     - +1.0
     - 7.18%
     - 32.6%
   * - 4
     - 3, with only the delay cells of the input paths held (their logic
       free to be sized)
     - -244.8
     - -105,483
     - 0.0
     - 7.28%
     - not read
   * - 5
     - 4, and SLVT clock gates
     - -177.7
     - -51,975
     - +0.8
     - 6.12%
     - not read
   * - 6
     - 3, with a hold margin of -100 ps given to setup repair
     - -75.9
     - -16,377
     - +1.0
     - 7.18%
     - not read
   * - 7
     - 3, and SLVT clock gates
     - -94.2
     - -22,099
     - +1.9
     - 6.39%
     - 34.9%
   * - 8
     - 7, with RVT and LVT buffers of size 2 and 3 barred from the tree on
     - -90.1
     - -12,021
     - +0.2
     - 5.92%
     - 40.2%
   * - 9
     - 7, and setup repair free to take out buffers at the tree and after
       the last slew repair
     - -60.0
     - -3,030
     - +4.4
     - 6.45%
     - 38.2%
   * - 10
     - 9 without the SLVT clock gates
     - -67.0
     - -7,107
     - +0.6
     - 8.08%
     - 38.7%
   * - 11
     - 9, and buffer removal in the first setup repair on the global routes
       too (a power recovery step in the same run changed nothing)
     - -63.0
     - -3,067
     - +2.7
     - 5.99%
     - 36.3%
   * - 12
     - 11 without the SLVT clock gates
     - -89.6
     - -7,141
     - 0.0
     - 7.46%
     - 34.7%
   * - 13
     - 12, with the port paths padded on the global routes only, and no
       slew repair after that round
     - -42.4
     - -1,405
     - -45.9
     - 7.18%
     - not read
   * - 14
     - 13 with the SLVT clock gates, and LVT delay cells on the port paths
     - -48.8
     - -1,129
     - +0.3
     - 5.85%
     - 28.2%
   * - 15
     - 14, hold on the port paths first where a pad costs setup, and the
       logic between input ports and their registers SLVT
     - -41.6
     - -2,116
     - +9.5
     - 5.57%
     - 24.6%
   * - 16
     - 14, hold on the port paths first (without the SLVT port logic)
     - -62.3
     - -4,332
     - +8.1
     - 5.93%
     - not read

Rejected, with their reasons: a tree built without timing (trial 2) left
the spine paths 60 ps worse; holding only the delay cells of the input paths
(trial 4) let setup repair change their logic, after which it took its own
repair back because it cost hold slack; a hold margin given to setup repair
(trial 6) changed nothing; barring the small RVT and LVT buffers (trial 8)
put 40.2% of the cells at SLVT; buffer removal without SLVT clock gates
(trials 10 and 12) left more hold cells. Trial 13 shows why the port round
needs to put hold first: its pads cost setup on the ready paths, the tool
took them back, and those ports missed hold by 45.9 ps.

The run of the trials is not the committed flow's: trials ran at six to
eight threads, where the flow pins four, and trials 2 to 10 used trial 1's
route stage with their own repair procedures. route-11 is the committed flow
at four threads.

route-11
--------

``make flow-route FLOW_THREADS=4`` built both levels with the settings of
trial 15 (commit 5d3a289). The slice's stages ran again and gave the same
final DEF, GDS and timing views as route-10, byte for byte. The top:

.. image:: route-11-msr_top.png

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (flow, extracted after routing unless said)
     - route-10
     - route-11
   * - setup WNS and TNS at SS
     - -157.2 ps, -48,561 ps
     - -26.5 ps, -839 ps
   * - hold WNS at FF
     - +5.3 ps
     - -5.4 ps (5 endpoints, -50.8 ps)
   * - router markers, unrouted nets, global overflow
     - 0, 0, 1
     - 0, 0, 0
   * - instances of the top, utilisation
     - 133,025, 62.8%
     - 122,620, 62.1%
   * - hold cells, share of cell area (``make layout-targets``)
     - 21,643, 7.93%
     - 14,604, 5.57%
   * - SLVT share of the top's cells
     - 34.1%
     - 24.6%
   * - data nets over 140 ps at SS (``make repair-margins``)
     - 80
     - 43
   * - flat timing at SS, setup (``make flat-timing``)
     - -141.7 ps
     - -22.0 ps
   * - flat timing at FF, hold
     - +5.3 ps
     - -13.0 ps (-835.5 ps in all)
   * - clock insertion, flat at SS with derates, top's sinks and slices'
     - 663.3 ps, 632.3 to 641.1 ps
     - 660.1 ps, 637.5 to 646.9 ps
   * - skew overall
     - 80.2 ps
     - 71.8 ps

The top's final netlist was proved equal to the RTL (the equivalence step
of CI, run on route-11's netlist: equivalent, scan enable held low, the
slices compared at their pins). CI (``.ci/run`` on a clean clone of commit
f1a136e, with an empty HOME) passed in 56 minutes; its flow built the top
again with route-11's DEF and SPEF checksums.

What is left
~~~~~~~~~~~~

Setup misses are on the same port paths as before, by a sixth as much:
ready inputs into the output stages of the bay's placement queues and of the
completion chain (``plc*_ready``, ``cpl_ready``), header data into its
capture registers, and, flat, the completion chain's read select to
``cpl_data``. Hold now misses by a few ps at FF on ``cpl_ready`` and
``post_data`` into their registers: the port paths are padded once, on the
global routes, with the 10 ps margin, and the change from the global route's
estimate to the extracted wires took 15 ps of it on these paths. The top
still skips the repair round after detailed routing, so neither the hold
misses nor the 43 slow nets are repaired after routing. In flat timing the
port budgets count from the mean over the slices' registers too, which
stands later than the top's own mean, so flat hold misses by more (13.0 ps).

Sign-off of route-11's top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's slack check ran alone on route-11's top
(``signoff run signoff/msr_top.toml --only slack``), one corner and mode a
session. Excerpt of its timing, functional mode:

.. code-block:: text

   SS  setup  83 endpoints under 0, worst -27.1 ps (hdr1_data[38] to
              g_bay[1].u_bay.hdr_data_q[38]), -476.0 ps in all
   TT  setup and hold met
   FF  hold   32 endpoints under 0, worst -5.8 ps (cpl_ready to
              u_cpl.g_chain[3].u_merge.g_output.u_output.out_valid),
              -54.8 ps in all

Of the 83 setup endpoints, 64 are header data capture registers, 10 the
output stages behind the ready inputs, and 8 spine paths from ``u_slice2``
and ``u_slice7`` into the placement crossbar. The command's verdict on the
check (it read the pending list of route-10, whose TT row no longer
applies):

.. code-block:: text

   FAIL  slack        33 of 37 items passed, 3886 s
         fail hold/func/FF: -0.005792 ns (at least 0), cpl_ready to u_cpl.g_chain[3].u_merge.g_output.u_output.out_valid$_DFF_P_/D; 32 of 59173 endpoints miss, by 0.05478 ns in all
         fail hold/shift/FF: -0.005792 ns (at least 0), ... 32 of 59173 endpoints miss, by 0.05478 ns in all
         fail pending/setup/func/TT: nothing fails under the pending row msr_top:slack:setup/func/TT: remove the row
         fail setup/func/SS: -0.027116 ns (at least 0), hdr1_data[38] to g_bay[1].u_bay.hdr_data_q[38]$_DFF_P_/D; 83 of 59179 endpoints miss, by 0.476 ns in all

Setup in the shift mode and every check at TT pass. The other groups were not run
on route-11: route-10's run of them passed 17 groups, and the electrical,
clocks, power, IR, routing, levels and goals groups, the DRC and the
constraint checks have not reported on either layout.

B0 on route-11 (eco-3)
----------------------

``make eco-msr_top FLOW_THREADS=4`` ran the B0 ECO on route-11's top, after
the B0 slice's ECO, which gave eco-2's B0 slice again (equal DEF
checksums). The ECO found 639 pins over its transition target (worst
308.6 ps) and hold at -9.1 ps at FF with the 10 ps uncertainty. It added
302 buffers for slew and 93 hold buffers and resized 307 cells, and the
incremental global route of the 1,372 changed nets ended with 29 tracks of
overflow on 27 gcell edges (60 on route-10's top in eco-2), in the same
place: the south edge of the spine at the corner of the header buffers'
region (x 112 to 128 um, y 120 to 122 um). The router reports free tracks
on all of those edges beyond its adjusted capacity, but the stage stops on
any overflow, as the flow does, so no detailed route was tried and the B0
top has no database.

A scratch run of the same ECO, with only the stop on global overflow lifted
(a copy of the stage script outside the repository, nothing of it
committed), went on into detailed routing and ended with 0 markers after
the router's passes, so those 29 tracks can be routed. Its B0 top is not
closed, though, by the ECO's own timing on the extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (ECO's timing, SS and FF, B0 constraints)
     - A0 start
     - scratch B0
   * - setup WNS and TNS at SS
     - -26.5 ps (A0 flow)
     - -76.1 ps, -1,302 ps
   * - hold WNS at FF, 10 ps uncertainty
     - -9.1 ps
     - +2.5 ps
   * - data nets over 110 ps, worst
     - 639, 308.6 ps
     - 116, 263.0 ps
   * - cells added, resized, moved, removed
     - 
     - 401, 281, 86, 0 (0.40% added and moved, limit 3%)

The hold pads of the port paths cost setup on the same input paths, and the
slew repair's margin of 5% did not hold through detailed routing near the
spine's south edge. The committed stage still stops on overflow; lifting
that stop is for the run that can also close B0's slew and setup.
