route-3: slice outline, memory strap vias, memory clock and hold margin
=========================================================================

The slice alone was rebuilt from synthesis's netlist through GDS and views
(``make msr_slice-final FLOW_THREADS=4``), and the sign-off command ran in
full on it (``signoff run signoff/msr_slice.toml -j 4``, without
``--record``). The top was not rebuilt, so its figures stand as in route-2.
The RTL is unchanged.

Memory strap vias
-----------------

The top's full DRC in route-2 found M4.W.3 at the memory strap vias inside
the slices. The kit's via rule for the 0.216 um memory straps
(``M5_M4widePWR0p864``) fills the crossing of a strap and a memory's M4 bar
with M4 as high as the bar, 0.096 um, an even multiple of the M4 width. The
memories have no layout in the GDS, so these 0.216 by 0.096 um pieces stand
alone. The slice's sign-off draws its 36 windows where the rows are, and in
three draws (the default and seeds 3 and 11) they covered at most 296 of
the 4,043 um2 of memory area.

The kit's deck was therefore run directly on the slice's GDS cut down to
the memories and 0.3 um around them (every shape that touches that area,
whole):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - GDS
     - M4.W.3 markers
     - other rules
   * - route-2
     - 7,104
     - only rules that stock blocks break
   * - power grid alone, one ``VIA45`` per crossing
     - 0
     - as above, V4.M5.AUX.2 on every crossing
   * - route-3
     - 0
     - as above, and 12 markers of other rules at the cut's edge, which a
       window of 8 um around each clears

The straps keep their width and pitch, and each kit via is replaced after
``pdngen`` by a via of the flow's own: one V4 bar across the strap, with
M4 and M5 0.072 um high inside the bar. A single ``VIA45`` per crossing
also passed M4.W.3, but the static drop rose to 1.20% at a tag memory,
since it gives each crossing one small cut in place of two bars.

Outline
-------

The floorplan sized the core from the synthesized cells (3,904.5 um2 after
the scan swap), and the tree, port buffers and hold repair took the routed
slice to 69.8%. The core is now sized for the routed cells and taps, taken
as 1.22 times the synthesized area. That factor was set from route-2 (1.249,
with 8.25% of hold buffers) less the hold buffers that this run was to
remove, and route-3 measured 1.215.

.. code-block:: text

   cell area after scan swap      3904.5 um2
   expected when routed           4763.4 um2 (x 1.220)
   memory area                    4042.9 um2
   core                          125.172 x 113.400 um
   die                           127.332 x 115.560 um

The routed slice uses 61.9% of its core (58.7% at placement), and the die
is 14,714 um2.

Memory clock and hold
---------------------

In route-2 each memory's clock buffer hung on the input of the nearest leaf
and clocked the memory 6 to 30 ps after the registers' mean, so every
memory input needed the memory's 50 ps of hold and that lateness in delay
cells. Each lane's memories now hang on a branch of their own, which climbs
the register tree until they are clocked 10 to 35 ps ahead of the mean. At
the tree stage, before repair, the hold TNS at FF fell from -22,765 to
-4,093 ps.

The flow's hold margin was measured against sign-off on route-2, endpoint
by endpoint: the flow's two-corner timing of ``route.odb`` with
``route.spef``, as the route stage times it, against the worst of sign-off's
nine corners and modes (``timing/*/*/sta.tsv``). On 15,825 endpoints the
flow read hold better by 0.5 ps in the median, 2.5 ps at the 99th
percentile and 4.8 ps at most, mostly at memory data inputs. The slice's
margin is the 5 ps that B0 adds and that 5 ps, 10 ps in all. Hold repair in
the slice takes ``HB3`` and ``HB4`` only. On the same placement, the clock
tree stage's repair with all four ``HB`` cells gave the same area of hold
buffers (2.45% against 2.44%) in 1,666 cells against 1,439, and with plain
buffers barred as well 2.66% to 2.68%.

Port paths and IR drop
----------------------

In the larger core the tree clocked the input registers up to 12 ps ahead
of the mean (3 ps in route-2), and the flow's route stage read -4.0 ps at
``cpl_credit`` and at the ``cpl_data`` outputs. The registers at the ports
are now SLVT (527 of them), whose scan flop sets up in about 20 ps at SS
against 35 ps, and the output paths, like the input paths, get their hold
last from SLVT delay cells.

The worst static drop in route-2 and in the first rebuild was at the
memories' clock buffers, at the ends of rows beside the bitmaps, where only
the rails fed them (VSS 1.10% beside ``clkmem_1_1``). These buffers now
stand on the nearest core M5 strap:

.. code-block:: text

   PASS  ir     drop/VDD: 0.59381 % (at most 1), 3.74 mV at clkbuf_leaf_12_clk (108.378, 53.73)
                drop/VSS: 0.6646 % (at most 1), 4.19 mV at clkmem_1_0 (114.912, 32.94)

Sign-off
--------

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.002587 ns, cpl_credit to u_cpl_output.u_credit.count[2]$_DFFE_PP_/D;
                 2 of 15654 endpoints miss, by 0.003781 ns in all
   PASS  clocks  port_skew/func/SS/clk 0.006981 ns (at most 0.032); slew/func/TT 39.593 ps (at most 60)
   PASS  drc     (the deck ran on 36 of the die's 156 windows)
   PASS  ir, lvs, routing, grid, electrical, equiv, rtl, gatesim, bench, coverage,
         mutants, power (141.0 mW at SS) and 12 more
   FAIL  lock    signoff/msr_slice.limits.toml and msr_top.limits.toml differ from the lock
   FAIL  record  cell, core and die area and wire length differ from route-2's row

Before and after
----------------

Clock figures are the latest arrival of ``clk`` at SS with the late derate,
from the clock pin without its driver, as the slice's timing view gives it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-2
     - route-3
   * - utilisation, routed
     - 69.8%
     - 61.9%
   * - die area (um2)
     - 13,272 (121.068 x 109.620 um)
     - 14,714 (127.332 x 115.560 um)
   * - instances, flow
     - 31,231
     - 28,484
   * - hold buffers, count and share of cell area
     - 5,944, 8.25%
     - 3,371, 5.42%
   * - static drop VDD / VSS
     - 0.90% / 0.85%
     - 0.59% / 0.66%
   * - registers' clock, earliest to latest (ps)
     - 197.7 to 215.9
     - 199.8 to 220.5
   * - memories' clock (ps)
     - 210.7 to 234.9
     - 184.7 to 199.3
   * - skew with the memories (ps)
     - 37.2
     - 35.8
   * - setup / hold WNS, flow after routing (ps)
     - +0.3 / -2.3 (FF)
     - 0.0 / +2.9 (FF)
   * - setup / hold WNS, sign-off (ps)
     - -2.8 (9 endpoints) / +0.8
     - -2.6 (2 endpoints) / +3.6
   * - router markers
     - 0
     - 0
   * - M4.W.3 in the memory areas, kit deck
     - 7,104
     - 0
   * - SLVT share, clock-net transition
     - 12.3%, 51.0 ps
     - 12.0%, 53.5 ps

Not done or not met
-------------------

- The slice's internal insertion is 220.5 ps against the 150 ps aimed at.
  About 90% of the registers sit behind the RTL's 70 ``ICGx1`` RVT clock
  gates: the latest path runs through four buffers to the gate, the gate
  (35 to 48 ps) and two buffers below it. Trees from the clock pin with
  taps placed by hand (2 by 2, 3 by 3 and 4 by 3) came out 28 to 34 ps
  later than the tree builder's own, with 117 to 120 ps of skew, since the
  builder does not balance across fixed taps. With the gates bypassed, the
  builder reported 152 to 165 ps against 208 to 225 ps with them. A root at
  the slice's centre saved about 20 ps but put 83 ps of slew on the clock
  pin under the SDC's ``BUFx2`` driver.
- Setup at SS misses at sign-off on two credit input endpoints (above), and
  the flow's own slack after routing is 0.0 ps, held by a scan output that
  only the layout times in functional mode.
- ``lock`` and ``record`` fail: this worktree's limits files predate the
  lock, which adds the die-area goal (14,200 to 15,300 um2 for the slice,
  met at 14,714), and ``runs/signoff.csv`` still holds route-2's row.
- The top was not rebuilt on this slice, so its M4.W.3 row, flat timing,
  insertion and block instance count are route-2's.
