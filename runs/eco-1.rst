eco-1: revision B0 by ECO on the route-2 layouts
================================================

This run tried the ECO stage on route-2, the last routed A0 of its time.
Its figures are superseded by eco-2 on route-8, and the B0 constraints then
still gave the slice's scan inputs four cycles of setup, which was taken
out again before eco-2.

B0 was made by ``make eco`` from the routed A0 databases of run route-2, the
slice first and the top on the B0 slice's views. Both B0 netlists were
proved equal to the RTL and to A0's (``make LEVEL-b0-equivalence``), the
sign-off command ran in full on the B0 slice
(``signoff run signoff/msr_slice_b0.toml -j 4``) and on the timing and
frozen groups of the B0 top, and ``make views`` wrote the hand-off views of
both revisions.

Timing before and after
-----------------------

The figures are the ECO's own timing with SS and FF loaded together, under
the B0 layout constraints, before the ECO on A0's parasitics and after it on
B0's. Hold is the worst at its corner with the 10 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - slice A0
     - slice B0
     - top A0
     - top B0
   * - hold WNS at FF (ps)
     - -7.3
     - -2.3
     - +1.8
     - +2.4
   * - hold WNS at SS (ps)
     - -0.4
     - -0.4
     - +20.2
     - +20.2
   * - setup WNS at SS (ps)
     - +0.3
     - +0.3
     - -112.5
     - -111.7
   * - worst data-net slew (ps)
     - 113.5
     - 104.1
     - 166.8
     - 109.2
   * - pins over the slew limits
     - 3
     - 0
     - 368
     - 6
   * - router markers
     - 0
     - 0
     - 0
     - 0

The slice's misses left after the ECO lie on the ``plc_credit`` and
``cpl_credit`` input paths, which the ECO's two-corner timing reads about
10 ps worse than sign-off does (A0's sign-off gave them 13.7 ps of hold with
the 5 ps uncertainty). Their setup window at SS is 8 to 15 ps, so the repair
left them. The sign-off command times them with a single corner and meets
hold by 6.8 ps. The top's six pins over a limit are clock pins at 60 ps on
three clock gates of bay 1, whose slew A0 has too. The clock tree is frozen.

The ECO first padded every end within reach of the hold margin, and added
1,540 cells to the slice (4.9%). Since then it pads only the ends that miss
(``eco_hold_options`` in ``tools/pnr/procs.tcl``). The slice's scan inputs
had no room for hold repair against the 460 ps input budget that the layout
constraints give them, so the B0 layout file now gives them four cycles of
setup, as A0's gives ``scan_en``. The top's detailed route left one short
between ``plc7_data[18]`` and ``plc7_data[36]`` on M4 after 16 iterations,
which extraction refused (RCX-0577). A second detailed route from its wires
cleared it.

The B0 configurations first carried the hold uncertainty as
``[[timing.clock]]`` entries after the locked ones. A run of the slice's B0
configuration on A0's constraints (5 ps) still passed ``sdc``, so those
entries did not bind and were taken out; ``max_slew_ns`` is refused outright
as set by an included file. The ECO stage now checks both figures in the
constraints that it reads, and stops on A0's.

Cells
-----

=========  ========  =====  =======  =====  =======  ===============
level      A0 cells  added  resized  moved  removed  added and moved
=========  ========  =====  =======  =====  =======  ===============
msr_slice    31,231      2        4      0        0            0.01%
msr_top     125,299     94      143    133        0            0.18%
=========  ========  =====  =======  =====  =======  ===============

Sign-off
--------

The slice's whole run ends open. Its only misses are A0's setup window at
the slice inputs and the outline goal that the locked limits added after
route-2, both listed in ``signoff/pending``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 402 s
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN msr_slice-b0 (not signed off): 28 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults

Its hold slack with the 10 ps uncertainty is +15.2 ps at SS, +9.3 ps at TT
and +6.8 ps at FF in both modes, where A0's shift mode at FF had -4.2 ps
with the same uncertainty (+0.8 ps with 5 ps). The worst data-net slew is
99.1 ps at SS, against A0's 111.9 ps. Setup at SS reads -3.2 ps on 10 of
15,654 endpoints, against A0's -2.8 ps on 9. No cell on those paths
changed: the mean clock arrival from which their input budget counts moved
by 0.5 ps.

At the top, the timing and frozen groups ran on the B0 slice's views:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 1010 s
   PASS  electrical   13 of 13 items passed, 4153 s
   PASS  parasitics   3 of 3 items passed, 4156 s
   FAIL  slack        35 of 36 items passed, 4161 s
           fail setup/func/SS: -0.11366 ns (at least 0), hdr7_data[109] to g_bay[7].u_bay.head_data[109]$_DFF_P_/D; 2466 of 51003 endpoints miss, by 84.23 ns in all
   PASS  corners      11 of 11 items passed, 4161 s

The slack row for B0 was added to ``signoff/pending`` after this run. Hold
with the 10 ps uncertainty is +0.6 ps at FF, +9.9 ps at TT and +18.9 ps at
SS, where A0 had -2.6 ps at FF with the same uncertainty. The worst data-net
slew is 106.1 ps at SS, against A0's 150.9 ps, so electrical now passes
where A0's run failed on 15 pins over 140 ps. Setup at SS is A0's input-port
miss (-114.4 ps on 2,464 endpoints in route-2).

Not checked
-----------

The top's function, logic, layout and deck groups were not run on B0
(A0's full run took hours, most of it in DRC). The M4.W.3 markers that
A0's top run found at the slice memories' strap vias lie in the power grid,
which the ECO does not touch. The ECO's timing is its own two-corner view;
the sign-off figures above are the ones that decide.
