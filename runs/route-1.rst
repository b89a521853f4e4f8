route-1: first full pass to GDS, and the sign-off command at the slice
=======================================================================

Both levels were taken from placement through clock tree, routing and GDS
(``make msr_slice-final msr_top-final FLOW_THREADS=4``), and the sign-off
command ran in full on the slice (``signoff run signoff/msr_slice.toml -j 4``,
run route2). The top in this record was routed from the RTL before commit
d4d5548 (bay input slots), and its second run on the current RTL did not
converge in detailed routing (355 to 540 markers after 40 minutes), so the
router's passes are now bounded. The top's sign-off was started on this
layout and stopped, since its netlist no longer matched the RTL.

Flow figures after routing, from ``reports/summary_route.txt`` (timing on
extracted parasitics, propagated clocks):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - msr_slice
     - msr_top
   * - setup WNS SS / FF (ps)
     - -6.1 / +77.9
     - -411.7 / -99.0
   * - hold WNS SS / FF (ps)
     - -19.7 / -24.4
     - -37.7 / -23.8
   * - instances, utilisation
     - 30,179, 69.3%
     - 123,823, 60.4%
   * - clock latency at SS (ps)
     - 170 to 242
     - 550 (slice pin) to 670
   * - overflow, router markers, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - synthesis to GDS, 4 threads
     - 1 min 53 s
     - 37 min 16 s

The top's worst setup path in this run is ``scan_en`` into ``ring_clk``
flops, a path of the flow's constraints only, which the flow SDC now leaves
out. Next is a slice's ``plc_data`` output to the placement crossbar's queue
head (-356 ps): the top's own registers hang below the end of the trunk on
a tree 13 levels deep and are clocked 100 to 140 ps after the slices'
internal registers. The plan's trunk to the four column taps is built and
reaches the slice pins at about 370 ps, but the branches below the taps for
the top's own logic are not yet built by hand.

Sign-off of the slice (route2), from its report:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.006346 ns, hdr_data[5]
                 hold/shift/FF: -0.023441 ns, rst_n to post_in_valid; 119 of 15656 endpoints
   FAIL  ir      drop/VDD: 6.6943 % (at most 1), 42.2 mV at g_lane[1].u_lane.g_tag[0].u_tag.u_macro
                 drop/VSS: 6.9089 % (at most 1)
   ERROR record  runs/signoff.csv has no row for msr_slice
   PASS  drc, lvs, routing, grid, clocks, electrical, equiv, rtl, gatesim,
         bench, coverage, mutants, crossings, power (139.7 mW at SS) and 14 more
   SIGNOFF FAIL msr_slice: 26 passed; failed: ir, slack, record

The slice's inputs have almost no window: 460 ps of the period is outside
the slice, and the 5% derate on about 180 ps of clock path that the port
registers do not share with the budget's reference takes the rest, so hold
repair gave back 267 endpoints that would have broken setup. That needs a
budget or tree decision. The IR drop is the memories' (see pdn-1).

The project's own scripts on these databases (``make targets``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target
     - limit
     - msr_slice
     - msr_top
   * - insertion at SS with derates (flat)
     - 650 ps
     - 663 to 671 ps
     - 670 ps
   * - skew (flat)
     - 60 ps a slice, 120 ps in all
     - 34.5 ps
     - 42.2 ps over the block
   * - SLVT share
     - 35%
     - 9.9%
     - 26.2% (15.4% over the block)
   * - hold buffers, share of cell area
     - under 7%
     - 7.13%
     - 8.99%
   * - slice utilisation
     - 62%
     - 69.3%
     - 
   * - widest channel between memories
     - 12 um
     - 12.00 um
     - 10.02 um
   * - clock-net transition at SS
     - 60 ps
     - 65.0 ps (a bitmap's ``wclk``)
     - 48.9 ps
   * - instances, memories
     - 322,000, 128
     - 365,119 and 128 over the block
     - 
   * - flat timing: setup WNS SS func, hold WNS SS and FF
     - 0
     - 
     - -355.7, -49.2 and -27.3 ps
   * - scan shift through every chain
     - every bit
     - 2 chains, 7,323 bits, 0 errors
     - 17 chains, 92,745 bits, 0 errors

Counts that set the A0 margins (review finding R11), from
``make repair-margins`` in both modes (they differ by at most one endpoint):

.. list-table::
   :header-rows: 1
   :widths: 20 20 25 15 20

   * - level, corner
     - nets at 110 to 140 ps
     - endpoints under 10 ps of hold
     - hold WNS
     - B0 edits / 3% allowed
   * - slice SS
     - 745
     - 7 to 8
     - -13.9 ps
     - 753 / 904
   * - slice FF
     - 0
     - 269 to 271
     - -22.8 ps
     - 271 / 904
   * - top SS
     - 4
     - 279
     - -38.5 ps
     - 283 / 3,714
   * - top FF
     - 1
     - 1,027
     - -26.1 ps
     - 1,028 / 3,714

The 15 ps hold margin stays: the endpoints under 10 ps fit the B0 budget at
both levels. The slice's 745 nets in the 110 to 140 ps band would take most
of its 904 edits, so the next A0 run of the slice repairs data transitions to
110 ps. That setting is not in the flow yet.

.. image:: route-1-msr_slice.png

.. image:: route-1-msr_top.png
