Integration notes
=================

Nanchang-MSR is delivered as one hard block, ``msr_top``, with the eight
``msr_slice`` partitions placed inside it. This page lists what the chip
needs to know to place and connect it. The behaviour at the ports is in the
interface specification.

Outline and pins
----------------

The block is a 2:1 rectangle, long east-west, 671.328 x 335.880 um
(225,495 um2) in both revisions. It sits in the south-west corner of the MAC cluster's area.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - west
     - ``hdr0`` to ``hdr3`` and ``plc0`` to ``plc3``, each port's pins
       together
   * - south, west end
     - ``hdr4`` to ``hdr7`` and ``plc4`` to ``plc7``
   * - south-west corner
     - ``clk`` and ``rst_n``
   * - east
     - ``post_*`` and ``cpl_*``
   * - north, above the port bay
     - ``spray_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``

Signal pins are on M4 and M5, and no signal of the block uses a layer above
M7. M7 runs north-south only inside the block.

Clocks and resets
-----------------

``clk`` (640 ps) enters at the south-west corner. The MAC cluster's tree
expects every register to be reached within 650 ps of the pin at SS with the
5% late derate, with at most 120 ps of skew. In run route-22 the slices'
registers and memories are reached at 634.1 to 641.7 ps and the top's own
registers at up to 648.8 ps, with 55.5 ps of skew over the block (flat
timing at SS, on OpenROAD's extraction of both levels). The worst clock-net
transition at SS is 54.7 ps at the top and 56.6 ps in the slice, against
60 ps. ``ring_clk`` (4 ns) is asynchronous to ``clk``.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronised
inside the block. ``rst_n`` must stay low for at least 4 ``clk`` cycles and
at least 3 ``ring_clk`` cycles (12 ns), ``ring_rst_n`` for at least 4
``ring_clk`` cycles. At
power-up both must be asserted together before either is released. The
block's readies are low until the logic behind them is out of reset.

Power
-----

One supply pair, VDD and VSS. The block's supply pins are its M7 straps,
which run north-south over the whole die at a 21.6 um pitch. The chip grid
connects to them from M8. The block's share of the static drop is 3% of the
supply at SS: 2.0% for the top's grid and 1.0% inside each slice. The
slice meets its share (0.54% on VDD, 0.69% on VSS). The top does not: with
each slice drawing the 140.4 mW of its own sign-off run, the sign-off
command read 2.91% on VDD and 2.99% on VSS at ``u_slice2`` on both
revisions' tops (runs route-18 and eco-10), static with ideal supplies at
the M7 pins. Earlier figures
(3.51% in route-15, 1.54% in route-18) counted the slices at 0 W. The top's
grid has an M5 strap pair just inside the core's east edge (x about
669 um), beside the posting port cells, which hung on rail fed from one
side before.

Timing
------

Port budgets are outside the block. Each counts from its clock's
reference register: the register of the top level whose clock arrival,
midway between early and late, is nearest the mean over the top level's own
registers, at each corner. The slices are hardened partitions, timed by
their views, and their registers do not count. The top's constraints pick it
with ``at_mean_arrival`` wherever the top is timed, the sign-off included.
Flat timing (``make flat-timing``) counts from the same register: it
resolves the top's constraints in a session of the top alone at each corner
and reads them flat. The hand-off constraints under Views are resolved at
SS and name the register picked there (A0
``u_plc_xbar.g_slice[5].u_queue.head_data[29]``, B0
``u_cpl.g_slice[3].u_queue.g_entry[3].entry_q[37]``); at FF it stands
1.0 ps after (A0) and 2.8 ps before (B0) the FF mean, and flat hold at FF
counted from it is +6.0 ps (A0) and +1.1 ps (B0, eco-13).

The registers on the top's port paths stand within 20.1 ps of the mean at
SS, 15.0 ps at TT and 14.6 ps at FF in both revisions (run flat-1, on the
flow's extraction), so the mean arrival at the port registers is the same
to within that. In run flat-1 the mean arrival of ``clk`` after the
``clk`` pin is 588.4 ps at SS and 420.0 ps at FF in A0 (route-22), and
579.4 ps and 412.7 ps in B0 (eco-12 and eco-13); that of ``ring_clk`` is 146.5 ps
(B0 146.4 ps) and 100.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - clock
     - outside the block
   * - ``hdrP_*``, ``plcP_*``
     - ``clk``
     - 290 ps
   * - ``post_*``, ``cpl_*``
     - ``clk``
     - 320 ps
   * - ``spray_*``
     - ``clk``
     - 260 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. Every valid and ready that leaves the block comes straight from a
flop. In shift mode (``scan_en`` high) both clocks run at 10 ns and every
port has 3 ns outside the block.

Scan
----

Seventeen chains: ``scan_in[c]`` to ``scan_out[c]`` for c = 0 to 15 on
``clk``, each through one slice chain and then top flops, and chain 16 on
``ring_clk``. Every chain inverts at each scan flop, because the kit's scan
flop has only an inverted output; the pattern generator must allow for it.
Clock gates pass the clock while ``scan_en`` is high.

Views
-----

``make views`` writes the hand-off views of each revision to
``build/views/REVISION/LEVEL`` (``a0``, ``b0``), from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``msr_top.gds``
     - the layout, with the slices' layout in it
   * - ``msr_top.lef``
     - the abstract, every used layer blocked over the die
   * - ``msr_top_SS.lib``, ``msr_top_TT.lib``, ``msr_top_FF.lib``
     - the timing views, each written in a session with only its corner
       loaded and from constraints without the port drivers
   * - ``msr_top.v``
     - the netlist
   * - ``msr_top_SS.spef``, ``msr_top_TT.spef``, ``msr_top_FF.spef``
     - the extracted parasitics, one set of rules for every corner
   * - ``msr_top_func.sdc``, ``msr_top_shift.sdc``
     - each mode's constraints as the timer read them at SS, parasitics
       read first, port delays with their reference register

The folder ``msr_slice`` beside it holds the same views of the slice, whose
abstract and timing views are those that the top of that revision was laid
out and signed off with. The SRAM macros have typical-corner views only, so
every figure that depends on them is an estimate.

Revision B0
-----------

B0 is the same block, closed again by ECO for the revised aging guidance: a
hold uncertainty of 10 ps at SS and FF and a data-net transition of at most
110 ps. Outline, pins, macros, clock tree, power and port budgets are those
of A0. In run eco-13 both levels' B0 were made on route-22 (its slice is
route-19's); the slice's B0 is signed off, and both netlists are proved
equal to the RTL and to A0's (``make eco-count``):

=========  ========  =====  =======  =====  =======  ===============
level      A0 cells  added  resized  moved  removed  added and moved
=========  ========  =====  =======  =====  =======  ===============
msr_slice    28,041      6        0      0        0            0.02%
msr_top     126,876    207      154      4        0            0.17%
=========  ========  =====  =======  =====  =======  ===============

Both revisions of the top meet the 60 ps clock-net transition at SS with
54.7 ps at worst (route-22 and eco-13). The ECO keeps the tracks beside the
hand-built clock trunk, halves, taps and split tree nets free of signal
wires, since wires laid there add to those nets' capacitance and put
trunk pins over the limit (``eco/README.rst``).

``make views`` builds the hand-off views of both revisions at both levels;
on route-22 and eco-13 it wrote all four sets (GDS, abstract, Liberty at
SS, TT and FF, netlist, SPEF for each corner and the SDC of each mode).

The top's ECO had failed to close its route until eco-10. The corner where
the spine's south edge meets the header buffers' region beside
``u_slice0`` leaves few tracks for the repair's new wires: the global route
overflowed there on route-10's and route-11's tops (eco-2, eco-3), and the
detailed route kept 7 to 24 markers on route-12's to route-15's (eco-5 to
eco-8). The ECO now routes again, in turn, the nets that the markers name
and then every signal net, keeping the clock nets' wires, and sets the input
paths' delay cells again on its own extracted wires; on route-18's top its
second detailed-route call closed the route without either fallback, and on
route-22's, with the tracks beside the clock trunk kept clear, its first
round's detailed route closed it the same way (eco-12). It then routes
again any net that a repair left without wires while its cells stayed as
they were, and fails on any still left (eco-12 left two, eco-13 routed
them). The allowance is 3%
of each level's A0 cells (841 at the slice, 3,806 at route-22's top).
