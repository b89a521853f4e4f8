route-2: top clock tree, spine wires and port windows; slice power grid
=======================================================================

Both levels were rebuilt from a clean build folder
(``make flow-route FLOW_THREADS=4``), the sign-off command ran in full at
both levels (``signoff run signoff/LEVEL.toml --record -j 4``, slice first),
and ``make targets`` ran on the final databases. The RTL is unchanged since
the freeze.

.. image:: route-2-msr_top.png

Top: where the time went
------------------------

In route-1 the top's detailed route did not converge, and the routed top
missed setup by 548.8 ps on estimated parasitics. The first rebuild of this
run (spine sinks on their column taps, see below) routed with no marker and
read -331.6 ps. Its worst path ran from slice 3's ``plc_data[8]`` to the
placement queue of that slice in the bay, 490 um west:

.. code-block:: text

   u_slice3/clk                          422.0
   u_slice3/plc_data[8] (msr_slice)      299.5   721.5
   rebuffer112521/Y (BUFx3_ASAP7_75t_SL)  29.5   750.9
   load_slew30111/Y (BUFx2_ASAP7_75t_SL)  34.7   785.7
   ... 18 more buffers of x2 to x4, at 25 um steps along y = 117 um
   u_plc_xbar.g_slice[3].u_queue.head_data[8]$_DFFE_PP_/D   1512.1
   slack (VIOLATED)                                        -331.6

The repair on the global routes had cut the repeated spine wires into 25 um
stages of small buffers (3,957 buffers in 3,638 nets), curing crosstalk on
nets over the slices that no limit of this design asks for. With those cures
off at the top (``tools/pnr/options.tcl``), the same tree routed to
-127.3 ps and the repair added 160 buffers.

The clock tree then decided what was left. The top's own sinks in the spine
now hang on the tap of their column, beside the two slice pins, and the bay's
sinks stay below the trunk's end; the tree builder balances both against the
slices' internal latency from their timing views (about 215 ps). With
repeaters every 100 um instead of 70 um, the routed arrivals at SS with
derates were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sinks (run route-2's third rebuild)
     - least (ps)
     - mean (ps)
     - most (ps)
   * - bay registers (17,497)
     - 602.4
     - 626.2
     - 641.8
   * - spine registers (6,593)
     - 606.3
     - 620.0
     - 636.3
   * - slice clock pins (8)
     - 393.5
     - 398.9
     - 404.3

The remaining misses are the input ports. Their budget counts from the mean
arrival at the registers (a reference register), and the timer gives no
credit for the clock path that the reference and the port register share,
so each input path loses the 5% derates on both whole clock paths, about
60 ps at SS, beside the real offset between the two registers. Hold repair
had also put RVT delay cells on these paths. Input paths are now kept out
of the first hold repairs and repaired last from SLVT delay cells, and the
port buffers are SLVT, which took the top from -200.8 to -96.1 ps. Its
final figure is -112.5 ps, since each slice rebuild moves it by some tens
of ps.

Slice: port window and power grid
---------------------------------

The slice's inputs had the same kind of window, with a hold budget of 0 ps.
Every slice data input is driven by a register at the top (checked on the
routed top: ``hdr_*``, ``post_*``, ``cpl_credit``, ``plc_credit`` and
``rst_n`` have only registers behind their spine repeaters), so the outside
path is at least a register's clock-to-output at FF, 24.8 ps for the
fastest flop that the flow uses. The hold budget is now 20 ps. The scan
inputs keep 0 ps, since the top's ``scan_in`` pins drive them. The slice also
repairs data slew to 110 ps (the A0 margin of review finding R11) and setup
10 ps past the target, since the flow read the input paths up to 7 ps better
than sign-off.

The static drop was 6.69% (VDD) against 1.0%: the memories draw 131 of the
slice's 140 mW through M4 bars that one or two core M5 straps crossed. Each
memory now has M5 straps of its own in pairs astride the middle of its bars,
the core M5 straps stand 3.6 um apart and the M6 straps 2.7 um. Two earlier
attempts (pdn-1) had left router markers at lane 1's inner bitmaps: lane 1
was mirrored from the core's right edge, 44 nm off lane 0's M3/M5 track
phase, so an M5 track ran through those bitmaps' pins and the router dropped
a via there once the memory straps had freed it. Lane 1 is now mirrored from
an edge on the common M3/M5 track period, and the straps route with no
marker.

Sign-off
--------

The slice, from its report (run ``build/signoff/msr_slice``):

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.002799 ns, hdr_data[85] to hdr_in_data[85]$_DFF_P_/D;
                 9 of 15654 endpoints miss, by 0.01228 ns in all
   PASS  ir      drop/VDD: 0.89905 % (at most 1), 5.66 mV at clkmem_8
                 drop/VSS: 0.84921 % (at most 1)
   PASS  drc     (the deck ran on 36 of the die's 143 windows)
   PASS  lvs, routing, grid, clocks, electrical, equiv, rtl, gatesim, bench,
         coverage, mutants, crossings, power (140.7 mW at SS) and 14 more
   SIGNOFF OPEN msr_slice (not signed off): 27 passed; open: slack

The top, from its log (run ``build/signoff/msr_top`` at ``-j 4``, peak
about 16 GB). Its audit of the shift mode's constraints had run for over an
hour when this record was written, so ten checks had not reported and
``runs/signoff.csv`` holds no top row yet:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.11445 ns, hdr7_data[109] to
                     g_bay[7].u_bay.head_data[109]$_DFF_P_/D; 2464 of 51003 endpoints miss
                     (hold met at every corner in both modes)
   FAIL  electrical  slew/func/SS: 15 pins over; worst _086872_/A2 0.1509 ns (at most 0.14)
   FAIL  drc         rule/M4.W.3: 2960 of 'M4 vertical width may not be an even integer
                     multiple of its minimum width' at (129.14, 6.15) in msr_top and 2957 more
                     (the deck ran on 429 of the die's 2145 windows)
   FAIL  crossings   unlisted/func: 166 crossings with no [[crossing]] entry:
                     u_ring.u_core.acknowledge_toggle (clk) to u_ring.u_node.u_acknowledge_sync.first ...
   PASS  lock, size, structure, design, bench, coverage, equiv, rtl, placement,
         gatesim, grid, lvs, mutants, parasitics, corners, power
   (not reported when this record was written: ir, macros, routing, clocks,
    sdc, constrained, exceptions, levels, goals and record)

The crossings were the ring node's handshake, which the top's configuration
did not list. They are now listed (toggle synchronisers, and the held
snapshot and control words qualified by them), and ``signoff run
signoff/msr_top.toml --only crossings`` passes on the same layout. The
M4.W.3 markers lie at the M4 enclosures (0.216 by 0.096 um) of the V4
arrays that join each slice memory's M4 supply bars to its new M5 straps,
inside the slices: the slice's own run passed DRC on a sample of 36 of its
143 windows that held none of them. The 15 slew misses are top nets, which
the top repairs without the slice's 110 ps margin.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-1
     - route-2
   * - slice setup / hold, sign-off (ps)
     - -6.3 / -23.4
     - -2.8 / +0.8
   * - slice static drop VDD / VSS
     - 6.69% / 6.91%
     - 0.90% / 0.85%
   * - top setup SS / hold FF after routing, flow (ps)
     - -548.8 / -2.8 (estimated)
     - -112.5 / +6.8 (extracted)
   * - top router markers
     - 57
     - 0
   * - flat setup SS func / hold SS (ps)
     - -355.7 / -49.2
     - -92.0 / +14.4
   * - insertion at SS with derates, flat (ps)
     - 663 to 671
     - 650.5 to 674.1
   * - skew, slices and overall, flat (ps)
     - 34.5, 42.2
     - at most 37.2, 61.4
   * - clock-net transition at SS (ps)
     - 65.0 slice, 48.9 top
     - 51.0 slice, 50.3 top
   * - hold buffers, share of cell area
     - 7.13% slice, 8.99% top
     - 8.25% slice, 8.90% top
   * - SLVT share
     - 9.9% slice, 26.2% top
     - 12.3% slice, 27.8% top, 17.5% over the block
   * - slice utilisation
     - 69.3%
     - 69.8%
   * - instances over the block
     - 365,119
     - 375,011
   * - scan shift through every chain
     - 0 errors
     - 0 errors (7,323 and 92,745 bits)

Counts for the A0 margins (R11), from ``make repair-margins``: the slice has
1 net between 110 and 140 ps at SS (745 in route-1, before the slew margin)
and 5 to 7 endpoints under 10 ps of hold; the top has none in the band and
45 (FF) to 121 (SS) endpoints under 10 ps of hold. The B0 edits that these
imply (7 in the slice, 121 at the top) fit in 3% of each level (936 and
3,758).

Not done or not met
-------------------

- The top's input ports miss setup (above). The flat figure (-92.0 ps) is
  the same paths.
- Insertion is 650.5 to 674.1 ps against 650 ps, flat at SS with derates.
- Hold buffers went up at the slice (8.25%), since the input paths now take
  SLVT delay cells and the hold budget is met with margin elsewhere.
- The slice's IR margin is thin (0.1 point), at the memory clock buffers
  beside the bitmaps.
- Sign-off's DRC ran on a sample of windows at each level, as it reports.
  The slice's PASS does not cover the M4.W.3 markers that the top's sample
  found inside the slices.
- The memory strap vias break M4.W.3, and 15 top pins break the slew limit
  (both listed).
- Flat timing left 799 drivers without parasitics: tie cells and the
  memories' unused read outputs.
