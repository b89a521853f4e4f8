The top's constraint audit (route-2)
====================================

The top's full sign-off run of route-2 left ten checks unreported. Its
audit of the shift mode's constraints, which the ``sdc``, ``constrained``
and ``exceptions`` checks read, had run for over an hour when the record
was written, and the functional mode's audit had not started.

What takes the time
-------------------

The audit's script and its output file in the run's folder show the work.
For every input port it searches the paths from that port
(``find_timing_paths -from``), once with the exceptions held back and once
with them applied, and it audits the two modes one after the other. The top
has 2,325 input ports. By 05:36 the shift mode's second pass had reached
826 of them, and a second top run of the same layout (audit of the
functional mode alone, started 07:49) had done 364 ports of its first pass
in 15 minutes.

A session of the timer of our own, on the same layout, parasitics and
shift-mode constraints, timed one search from a port:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - session
     - hdr5_data[64] (ms)
     - hdr5_data[65] (ms)
     - post_data[3] (ms)
   * - parasitics, derates, reconvergence pessimism removed (as sign-off)
     - 2,693
     - 3,785
     - 2,678
   * - the same without the six exceptions of the mode
     - 2,515
     - 1,912
     - 2,507
   * - the same with plain input delays, no reference pin
     - 3,386
     - 2,741
     - 3,647
   * - no derates
     - 1,937
     - 1,935
     - 1,794
   * - no reconvergence pessimism removal
     - 320
     - 360
     - 395
   * - no parasitics, as sign-off otherwise
     - 619
     - 714
     - 673

A search from a port costs 2.5 to 3.8 s whatever the project's constraints
hold: neither the exceptions nor the budgets' reference pin change it. The
cost is the timer's, in removing clock reconvergence pessimism on the
extracted top, which sign-off needs. Two passes over 2,325 ports take
3.2 to 4.9 hours a mode, and the two modes follow each other, so the top's
constraint checks need 6.5 to 10 hours. The slice's audit, with about 440 ports
and a quarter of the cells, takes under three minutes.

What follows
------------

The top's configuration now gives the command ``patience = 8`` (8 hours for
any one tool), and a run of the top's constraint checks has to start at
least ten hours before its result is needed, with the layout frozen
meanwhile. The route-2 audit runs of this session were stopped at 08:15,
because neither mode could finish before the work had to land. The
constraint checks of the top have therefore not reported on any layout of
this revision. The same three checks pass on the slice, whose constraints
are written the same way.

Not run: the top's ``sdc``, ``constrained`` and ``exceptions`` checks in
full. Not changed: the command, and the design, which needs every one of
its ports.

Tried again with version 1.6d
-----------------------------

The issue list asked for every 'tool:' row to be tried again with the
command's version 1.6d. ``signoff run signoff/msr_top.toml --only
sdc,constrained,exceptions`` ran on route-10's top (the constraints of
route-11 are the same files). It timed the six corner and mode sessions
first (about 10 minutes each, one after the other), then audited the
functional mode: its two passes over the ports took 2 hours 56 minutes. The
shift mode's audit had started and was stopped when the work landed, so the
three checks again have no verdict, and their rows stay open with reasons
that start with 'tool:'. The figures agree with the estimate above: about
3 hours a mode, one mode after the other.

Tried again on route-12
-----------------------

The issue list asked again for every 'tool:' row to be tried. The same
command (version 1.6d, ``--only sdc,constrained,exceptions``, its own
``--out``) started on route-12's top at 05:02. It timed the six corner and
mode sessions by 06:01 and then began the functional mode's audit, which
had not ended when the work landed at about 08:40; the shift mode's audit
was still to follow. The command's ``clocks`` check also writes a constraint audit of
each mode: started with the slack and electrical checks on route-12, it had
been auditing for an hour when it was stopped, so that route-13's slack and
electrical checks could run alone. The rows stay open with reasons that
start with 'tool:', and ``make constraint-coverage`` stands in.

Tried again on route-13
-----------------------

The issue list asked again for every 'tool:' row to be tried. The same
command (version 1.6d, ``--only sdc,constrained,exceptions``, ``-j 2``,
its own ``--out``) started on route-13's top at 09:06, while route-14 and
route-15 were built; their constraints are the same files. It timed the
six corner and mode sessions by 09:58 and then began the functional mode's
audit, which ended at 12:38 (2 h 40 min); the shift mode's audit followed
and ended at about 14:44, 5 h 38 min after the start:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 20277 s
   PASS  constrained  19 of 19 items passed, 20277 s
         note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 20279 s
   figures: timed_endpoints=1.203e+05 exceptions=14 excepted_endpoints=680 max_delays_ns=0.64

So the three checks pass on route-13's top, whose constraint files are
those of route-14 and route-15 (no change to ``flow/constraints`` since),
and their 'tool:' rows are taken out of ``signoff/pending``. They were not
run on route-15's layout itself. The ``clocks`` check, which audits the
constraints too, was left out of route-15's runs for its time and has not
reported on the top.
