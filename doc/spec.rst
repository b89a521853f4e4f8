Nanchang-MSR specification
==========================

Nanchang-MSR is the multipath spray and reassembly unit of a 1.6 Tb/s NIC,
built in ASAP7 at 1.5625 GHz (period 640 ps). Senders spray the packets of each
connection over eight bonded 200G ports. The block looks up the message of
every arriving header, drops duplicates and misses with a code, records each
accepted packet in a per-message bitmap, returns a placement address to the
port that delivered the header, and reports a completion when the last packet
of a message has arrived. It also holds the transmit spray selector and a node
of the register ring. The behaviour at the ports is given in the interface
specification; this document describes the
implementation.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - contents
   * - ``msr_slice``
     - Two update lanes of 128 message slots, the slice's input queues and
       output arbitration. Hardened once and placed eight times.
   * - ``msr_top``
     - The port bay, the header and placement crossbars, posting
       distribution, completion collection, the spray selector, the ring
       node, the reset tree, and the eight slices.

The plan estimates the block at 36,000 instances per slice and 34,000 at the
top, 322,000 in all, with 128 SRAM macros. The estimate is not a limit; the
placed and routed counts stand in the README's status table. The slice has a parameter ``LANES``
(accepted 1 to 2, set to 2); the top instantiates the slices without
overriding it.

Lane
----

A lane owns 64 sets of two ways. Its memories are:

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 35

   * - store
     - macros
     - organisation
     - contents
   * - tag array
     - 2 x ``fakeram7_64x28``
     - 64 sets x 2 ways x 28 bits
     - ``H[37:10]``; valid bits in flip-flops (with ``LANES`` = 1 also
       ``H[3]``)
   * - context store
     - 2 x ``fakeram7_128x64``
     - 128 slots x 128 bits
     - the whole posting record
   * - bitmap store
     - 4 x ``fakeregfile_128x64``
     - 128 slots x 256 bits
     - one bit per packet, bits past the length set at posting

Each macro type sits behind a wrapper (``msr_tag_ram``, ``msr_ctx_ram``,
``msr_bitmap_rf``) with a behavioural model for simulation, because the
kit's models are empty or have other ports. The valid bits are cleared by
reset, so no SRAM is initialised. The macros have typical-corner views only:
figures that depend on them are estimates, and timing derates them by 10%.

One operation, a header or a posting, enters a lane per cycle:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - T
     - tag read of both ways at ``H[9:4]``
   * - C
     - compare both ways, apply the valid bits, a posting one ahead and a
       free in W of the same cycle, register the slot ``{set, way}``
   * - R
     - read context and bitmap at the slot; a posting picks its way and
       writes its tag, valid bit and context
   * - M
     - merge ``row = bypass_or_read | onehot(index)``, duplicate test on the
       row before the merge, key check
   * - W
     - write the row back, all-ones test, completion and slot free, address
       ``base + index``
   * - O
     - lane queues and the slice's output arbitration

The merge is the one-cycle recurrence that back-to-back headers of one
message need. The bypass mux in front of it selects, by slot matches
registered at R, the merge register (operation one ahead), the W-stage
register (two ahead) or the SRAM read data. A read sampled at the edge at
which a write lands returns the old row, which the two-ahead source covers.
When W frees a slot, younger operations on it at R and M turn into misses,
and C sees the slot free.

A posting takes the tag port for its tag write in its R cycle, which is the T
cycle of the operation two behind it, so that T slot stays empty and a
posting costs two lane cycles. The plan let a posting pick its way at C, where
it cannot yet see a slot freed by a header one or two ahead, whose completion
is only known at W. A posting therefore picks its way at R, where the free of
the header two ahead is known, and never enters in the cycle right after a
header, so that no header is one ahead of it. Operations of one lane are taken in slice
arrival order. A header is admitted only with a free entry in the lane's
placement queue and completion queue (8 entries each), and a posting with a
free entry in the completion queue.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - structure
   * - port bay
     - Per port, capture registers for the header input, a four-entry
       header buffer, and the port's placement queue of 14 entries,
       reserved by the header input, which ends in a two-entry output stage
       whose output register is the placement output. The ready is a flop
       computed from registers alone. The capture registers, the ready, the
       reservation counter and the output stage of each port are placed
       beside its pins, and the header buffer beside the X1 arbiters at the
       bay's east edge.
   * - header crossbar
     - X1 in the bay: slice hash of the buffer head, round robin per slice,
       select into a per-slice register, gated by the slice's 6 credits. X2: spine transit
       into the slice's input register.
   * - placement crossbar
     - Y1: spine transit into a per-slice queue of 6 entries in the bay. Y2:
       round robin per port among the queue heads, into the port's
       placement queue.
   * - posting distribution
     - Capture registers and a three-entry input buffer at the east edge,
       slice hash, one broadcast bus along the spine with a valid and 6
       credits per slice.
   * - completion collection
     - A 6-entry queue per slice, a merge per column of two slices, then a
       pipelined merge chain east to the completion output, whose last stage
       is a two-entry output stage beside the pins.
   * - spray selector, ring node
     - At the north end of the bay. The spray selector has capture registers
       for the request and the weights and a grant queue of 4 entries, the
       last two of which are the output stage.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - edge
     - stage
     - register written
   * - 0
     - P
     - capture register at the pins (header accepted)
   * - 1
     - B
     - header buffer head by the X1 arbiters
   * - 2
     - X1
     - per-slice register in the bay
   * - 3
     - X2
     - slice input register
   * - 4
     - T
     - tag address sampled, C-stage register
   * - 5
     - C
     - slot register
   * - 6
     - R
     - context and bitmap address sampled
   * - 7
     - M
     - merge register
   * - 8
     - W
     - lane queue
   * - 9
     - O
     - slice output register
   * - 10
     - Y1
     - per-slice queue in the bay
   * - 11
     - Y2
     - placement output register

The record is valid 11 cycles after the header is accepted. The limit is 13.
The two spare cycles are kept for a register after the tag or the context
read. A register after the bitmap read would need a third bypass source and is
not planned (review finding R9). A posting takes the same path to its slice
(capture register, buffer head, posting bus, slice input register), so a
posting and a header accepted at the same edge reach their slice in the same
cycle.

Port registers
~~~~~~~~~~~~~~

Every data input of the top (``hdrP_valid``, ``hdrP_data``, ``post_valid``,
``post_data``, ``spray_req_valid``, ``spray_req_data`` and ``spray_weight``)
goes into a plain register beside its pins. A valid register
takes the valid qualified by the registered ready, so it marks a transfer, and
is reset with its column. The data registers take their pins at every edge and
have no reset. Every ready input (``plcP_ready``, ``cpl_ready``,
``spray_gnt_ready``) reaches only a two-entry output stage beside its pins
(two data slots, a read pointer that selects the slot at the data output,
and registered valid and ready) and, at the placement and completion ports,
the leave strobe for the counters. The ready pin reaches only the stage's
count, pointers, valid and room registers, since a trial top (place-11)
missed setup by 46 ps at SS from the ready pins to a select across the
whole output word. The stage offers room to the logic behind it from a
register.

The capture registers are needed because the input window is short. Of the
350 ps that the 290 ps header budget leaves in the period, the setup
uncertainty and the 5% derates on both clock paths take about 80 ps, and the
remaining 270 ps do not cover a wire of some 200 um from the pins to the header
buffer by the X1 arbiters with its hold delay cells. Without them the routed
top missed setup at SS on every input class, by up to 114 ps.

Port buffers
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - buffer
     - entries
     - place
   * - header buffer
     - 4
     - by the X1 arbiters
   * - placement queue
     - 14
     - 12 in front of the output stage, beside the pins
   * - posting input buffer
     - 3
     - east edge
   * - grant queue
     - 4
     - 2 in front of the output stage, north end of the bay
   * - completion output stage
     - 2
     - last stage of the merge chain, beside the pins

Each ready is a register computed from registers, so it must allow both for
the transfer that its present high value may bring at the coming edge and for
the one that its next value admits, and it sees a transfer one cycle late, in
the capture register. At one header per cycle the header buffer holds its head
(whose pop the ready sees one cycle late), the header in the capture register
and those two transfers, which is four entries. The posting buffer's ready
sees the pop of its own cycle, so three entries are enough. The spray request
ready sees the grant queue's registers but not ``spray_gnt_ready``, so the
queue holds the grant in the output register, the request in the capture
register and the two transfers, which is four entries.

A placement queue entry is reserved when its header is accepted and freed when
its record leaves, which the ready sees one cycle late from the leave strobe.
At one header per cycle a header accepted at edge 0 has its record valid at
edge 11, the record leaves at edge 12, the ready written at edge 13 counts the
free entry and the next header on it is accepted at edge 14, so 14 entries are
needed. The queue passes a record straight into the empty output stage, which
adds no cycle, and it fills only while the stage is full, so the reservations
also bound the queue.

Credit-fed queues
~~~~~~~~~~~~~~~~~

A slice credit leaves the slice one cycle after its entry is freed and reaches
the bay's counter one cycle later, so a grant in cycle 0 is followed by the
next grant on that credit in cycle 4. One transfer per cycle needs at least
five credits; every credit-fed queue (slice input, posting input, the bay's
per-slice placement queue, the completion input) has 6. A lane queue entry is
reserved at T and freed six cycles later when its record leaves, so the lane
queues have 8.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - source
   * - ``clk``
     - 640 ps
     - south-west corner pin, the MAC cluster's 128-bit word clock
   * - ``ring_clk``
     - 4.0 ns
     - north pin, asynchronous to ``clk``

In shift mode both clocks run at 10 ns. Modes are ``func`` (``scan_en`` low)
and ``shift`` (``scan_en`` high). Setup is timed at SS 0.63 V 100 C, hold at
SS and FF, with 5% on-chip variation, setup uncertainty 20 ps and hold
uncertainty 5 ps (10 ps in B0).

The ring node is the only crossing between the clocks: a request and an
acknowledge toggle, each through a two-flop synchroniser behind the
``msr_sync`` wrapper, with the data held stable until the acknowledge
returns. ``rst_n`` and ``ring_rst_n`` are synchronised in their own domains.
The core reset then reaches the slices and the top logic through a
registered tree, so that every flop sees it at the same depth and each
slice's ``rst_n`` is synchronous. Every flop is a scan flop without an
asynchronous reset. Clock gates (``msr_icg``, test enable on ``scan_en``)
gate the wide data registers, except those that an input pin would enable.
A gate's clock pin sits well ahead of the mean clock arrival from which the
port budgets count, so the slice's input data registers take their inputs
in every cycle and are read only with their valid. Each slice has two scan chains; the top has 16
``clk`` chains, each a slice chain followed by top flops, and one
``ring_clk`` chain. A top chain first takes the top flops within 150 um of its
slice's scan output, then a strip running north, and ends beside its port on
the north edge, so that no scan wire crosses the die.

Floorplan
---------

The die is a 2:1 rectangle, long east-west, about 674 x 337 um before the
first synthesis sets it again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - region
     - place and size
   * - port bay
     - West end, full height, about 127 um wide. Header and placement ports
       0 to 3 on the west edge, 4 to 7 on the south edge, ``clk`` and
       ``rst_n`` at the south-west corner, spray, ring and scan pins on the
       north edge. Each port's capture registers, ready and output stage
       stand in a strip beside its pins, and the header buffers against the
       bay's east edge by the X1 arbiters.
   * - slices
     - Two rows of four, about 128 x 116 um each, 10 um channels, 5 um to the
       die edge. The north row is mirrored (MX) so that every slice's pins
       face the spine.
   * - spine
     - Between the rows, east of the bay, about 95 um tall: crossbar buses,
       repeaters, pipeline flops, posting and completion distribution.

The spine height is set just east of the bay, where every slice's header and
placement buses (about 238 wires each with scan) and the posting bus still
run east-west: 8 x 238 + 132 = about 2,040 wires. M4 and M6 give about 36
tracks per um together, so at 60% use the spine needs 2,040 / (36 x 0.6) =
about 95 um. The top routes to M7, which runs north-south only, so no
east-west wire crosses a slice.

A slice's pins (about 440) lie on its spine edge, with the clock pin at the
centre. Lane 0 takes the west half and lane 1 the east half, mirrored. In
each lane the four bitmap macros stand in two facing pairs with the merge
logic between them, the context macros beside them, and the tag macros
nearest the header pins. Every macro is oriented with its pins towards the
logic it serves. Channels are at most 12 um.

Slice utilisation is 62% of the core by the routed cells and macros, within
2 points. The clock tree, port buffers and hold repair add cells after the
floorplan, so the core is sized for 1.22 times the synthesised cell area
after the scan swap (route-2 grew by 1.249 with 8.25% of its area in hold
buffers; route-3 measured 1.215). The tolerance is that growth's spread
between runs, about 3% of the cell area or 1.5 points, with half a point for
the floorplan's rounding to rows and sites. The die lies within the
specification's window of 14,200 to 15,300 um2. The top follows from the
slice: two rows of four slices with 10 um channels on a 95 um spine, east
of the port bay, about 2:1 and within 235,000 um2.

Clock tree
----------

The core clock must reach every register within 650 ps of the corner pin,
with skew within 60 ps in each slice and 120 ps overall. With the 5% late
derate that leaves 650 / 1.05 = 619 ps nominal, planned as 370 ps of top
trunk to a slice pin and 220 ps inside a slice (590 ps). The trunk runs from
the corner pin to the centre of the spine and branches as a balanced tree to
four column taps, each feeding the two slice pins of its column and the top
logic around it. The bay's registers are fed by a branch taken at the spine
centre and balanced to the same arrival, so that bay-to-slice paths share the
trunk and lose no derate on it (review finding R12). Clock nets keep their
transition within 60 ps.

Power grid and IR drop
----------------------

One supply pair, VDD and VSS. The slice has rails on M1 and M2, M5 straps
across the whole slice joined to the rails and to the macros' supply pins on
M4, M6 straps across them, and its supply pins on the M6 straps (review
finding R13). The M5 pitch leaves tracks for the bitmap wiring between the
macros. The top has its own rails and M5 and M6 straps in the bay and spine,
and M7 straps over the whole die that join the slices' M6 pins, with its
supply pins on M7. The 3% static drop is shared as 1.0% inside a slice and
2.0% at the top, at SS, with 2 mW for each 128x64 macro and 1 mW for each
64x28 macro.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - header and placement ports
     - 290 ps outside the block, from the mean clock arrival at the port
       registers
   * - posting and completion
     - 320 ps
   * - spray
     - 260 ps
   * - ring
     - 1.6 ns of the 4 ns ring period
   * - crossings and reset inputs
     - ``set_max_delay`` 640 ps, hold check removed
   * - data-net transition
     - 140 ps (110 ps in B0); clock nets 60 ps
   * - Vt mix and hold buffers
     - SLVT at most 35% of cells; hold buffers under 7% of cell area

The slice's port budgets follow from the top: a slice input register sees the
spine transit of X2 and a slice output register feeds Y1, so the slice's
constraints give its inputs and outputs the share of the period that the
top's spine path leaves. The far column's pins are about 470 um from the bay.
With a repeater every 150 um the wire takes about 152 ps, X2's clock-to-output
about 80 ps, and the derates on both clock paths less the shared trunk's
credit and the uncertainty about 45 ps, so X2 needs about 270 ps. Y1 adds
about 70 ps of queue select and setup to the wire. Inputs and outputs of the
slice therefore get 380 ps outside and 260 ps inside.

Spine and trunk wires
~~~~~~~~~~~~~~~~~~~~~

The repeater plans come from buses of eight repeater chains, routed and
extracted on an empty die at SS (``make wire-figures``). The figures below are
the mean of the horizontal buses and their worst slew. Vertical buses are
within 1.5 ps a 100 um.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 22 22

   * - layers
     - repeater
     - step (um)
     - delay (ps a 100 um)
     - worst slew (ps)
   * - M4-M5
     - BUFx6f LVT
     - 100
     - 36.8
     - 38.6
   * - M4-M5
     - BUFx6f LVT
     - 150
     - 32.4
     - 63.6
   * - M4-M5
     - BUFx6f LVT
     - 200
     - 31.3
     - 98.6
   * - M6-M7
     - BUFx6f LVT
     - 150
     - 33.1
     - 61.3
   * - M6-M7
     - BUFx16f SLVT
     - 100
     - 33.1
     - 31.4
   * - M6-M7
     - BUFx16f SLVT
     - 150
     - 29.4
     - 56.1
   * - M6-M7
     - BUFx16f SLVT
     - 200
     - 28.0
     - 80.3

The layer pair changes the delay by less than 2 ps a 100 um, and a larger
repeater gains about 1 ps, so the spine's data nets keep the upper layers
with a BUFx6f LVT repeater at least every 150 um. Steps of 200 um gain 1 ps a
100 um but come close to the 110 ps slew margin. The clock trunk takes
BUFx16f SLVT every 100 um on M6-M7. A trial top (route-4) with 150 um trunk
steps read 89 ps of slew at a trunk input, against the 60 ps clock limit,
because the routed trunk runs beside the top's straps and jogs between M6
and M7, which the empty die does not have. A wider wire was not an option: the router draws a wide
rule at the layer's least width on this kit, because the cuts under it would
have to be as wide. In route-2 the spine's repair left small repeaters about
every 50 um, and X2 took 95 ps of clock-to-output and 344 ps of wire to the
far column (81 ps a 100 um). Hold on crossbar paths is repaired with delay on the
short branch, never at an endpoint that also limits setup. Every SRAM input
needs hold repair, because the macros ask 50 ps of hold and a flop's
clock-to-output at FF is shorter. A0 repairs hold with a margin of the 5 ps
that B0 adds and the measured excess of the flow's hold slack over sign-off's
(review finding R11): 10 ps in the slice and 15 ps at the top. The memories
are clocked ahead of their slice's registers, within the skew limit, so that
part of their hold comes from the clock.

B0
--

B0 adopts the revised aging guidance: hold uncertainty 10 ps and data-net
transition 110 ps. It is an ECO script on A0's routed slice and top, with
floorplan, pins, macros and clock tree frozen. Cells may be resized or added,
with at most 3% of any level's instances added or moved, and setup stays met.
The ECO is proved equivalent to A0 and signed off with its own configuration.
A0 stays buildable by make.
