place-2 to place-5: closing the top's placed timing
===================================================

After place-1 the top was rebuilt five times in its own build folders, each
run taking a fix found in the previous run's paths. Every run is at SS with
ideal clocks, scan flops, clock gates, 5% derates and 20 ps of setup
uncertainty (``make msr_slice msr_top FLOW_THREADS=4``). The slice stays at
+24.0 ps from place-2 on.

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 10 20

   * - run
     - change
     - WNS / TNS (ps)
     - overflow
     - worst path
   * - place-1
     - first complete RTL
     - -71.4 / -15,330
     - 0
     - ``plc4_ready`` to the port queue head
   * - place-2
     - plain slice input registers; pre-selected placement output; slice
       budgets 460 ps in, 450 ps out
     - -99.6 / -3,854
     - 0
     - bay 7 head to ``plc7_data``; header hash at the input pins
   * - place-3
     - slice hash behind the input register; one placement region per port
       beside its pins; scan chains ordered towards the north edge; LVT
       repeaters on the nets into the slices
     - -91.6 / -3,525
     - 947
     - X1 pop to another bay's input buffer control (21 levels)
   * - place-4
     - three-entry header input buffer whose ready ignores the pop; buffer
       control beside the X1 arbiters; completion leave register at the
       east pins; 12 um channel at slice 0's corner
     - -130.4 / -2,071
     - 0
     - ``hdr4_valid`` to the buffer control at the bay's east edge
   * - place-5
     - accept selected last, a copy of the ready flop for the buffer, LVT
       repeaters on the header input nets
     - -82.1 / -2,229
     - 0
     - ``hdr3_valid`` to ``write_slot``; bay 6 head to bay 0
       ``behind_full``

In place-2 the scan ports had a 300 ps budget in functional mode, so chain
ends far from their ports failed by up to 220 ps and the placer's repair gave
up early, which also weakened the spine repeaters. The budget went
back to nominal and the chains were reordered in place-3. The repair also
never resized the small repeaters on the spine, so the flow now sets the
buffers on every net into a slice to ``BUFx6f`` LVT after setup repair; a
what-if on the path to slice 7 went from -90.6 to +200 ps.

Place-5's figures, from ``build/msr_top/reports/timing_place.txt``:

.. code-block:: text

   wns_ps         -82.1
   tns_ps         -2228.8
   hold_wns_ps    -2.4
   instances      89648
   1   -82.1  11  hdr3_valid                    g_bay[3].u_bay.write_slot/D
   2   -82.0  21  g_bay[6].u_bay.head_data[20]  g_bay[0].u_bay.behind_full/D

The target of -32 ps (5% of the period) is missed. Two causes remain. The
slice hash and the round-robin arbiters take about 470 ps before a port's
pop, leaving no room for the buffer control behind it; a registered 8 x 8
priority matrix that gives the same grants would save two or three levels.
The header input's accept runs from the pin region to the buffer control at
the bay's east edge on weak repeaters that the spine swap does not reach.
Both are the next work. Cell mix at place-5: RVT 62.0%, LVT 23.4%, SLVT
14.7% (limit 35%).

.. image:: place-3-msr_top.png
