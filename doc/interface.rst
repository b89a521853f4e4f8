Interface specification
=======================

Nanchang-MSR takes the packet headers of eight bonded 200G ports, finds the
message that each packet belongs to, drops duplicates and packets of unknown
messages, marks every accepted packet in a per-message bitmap and returns a
placement address to the port that delivered the header. When the last packet
of a message has arrived it reports a completion to the host. The block also
holds the transmit spray selector and one node of the register ring.

This document fixes what is seen at the ports of ``msr_top`` and
``msr_slice``: the record layouts, the outcome of every request, and the order
of outcomes wherever requests meet on one message, slot or port. It is the
reference from which the testbenches and the reference model are written.
Bit ranges are ``[msb:lsb]``. All multi-bit fields are unsigned.

Message key and ownership
-------------------------

A message is named by its connection id ``conn`` (24 bits) and message id
``msg`` (14 bits). The block maps the pair to a 38-bit value ``H`` by a fixed
bijection:

.. code-block:: text

   x       = {conn[23:3], msg[13:0]}                  35 bits
   H[37:3] = x ^ (x >> 14)
   H[2:0]  = conn[2:0] ^ conn[5:3] ^ conn[8:6] ^ conn[11:9]
           ^ conn[14:12] ^ conn[17:15] ^ conn[20:18] ^ conn[23:21]

``H[2:0]`` selects the slice, so every message of a connection is owned by one
slice. ``H[3]`` selects the lane inside the slice, ``H[9:4]`` the set and
``H[37:10]`` is the 28-bit tag. Slice, lane, set and tag together name exactly
one message, so a tag hit is exact. With one lane per slice (``LANES`` = 1)
``H[3]`` is kept beside each slot's valid bit and compared with the tag.

A lane has 64 sets of two ways, 128 message slots in all. A slot is numbered
``{set, way}`` (7 bits).

Top-level ports
---------------

Every transfer port is valid/ready: a transfer happens at a rising edge of its
clock at which both are high. Once valid is high it stays high, with the data
unchanged, until the transfer. Ready may rise and fall at will. All ports are
synchronous to ``clk`` except the ring ports, which are synchronous to
``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 640 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``hdrP_valid``, ``hdrP_ready``, ``hdrP_data``
     - in, out, in
     - 1, 1, 128
     - header input of port P (P = 0 to 7)
   * - ``plcP_valid``, ``plcP_ready``, ``plcP_data``
     - out, in, out
     - 1, 1, 96
     - placement output of port P
   * - ``post_valid``, ``post_ready``, ``post_data``
     - in, out, in
     - 1, 1, 128
     - posting input
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - completion output
   * - ``spray_req_valid``, ``spray_req_ready``, ``spray_req_data``
     - in, out, in
     - 1, 1, 32
     - spray request
   * - ``spray_gnt_valid``, ``spray_gnt_ready``, ``spray_gnt_data``
     - out, in, out
     - 1, 1, 35
     - spray grant
   * - ``spray_weight``
     - in
     - 64
     - congestion weight of port P in ``[8P+7:8P]``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - ring frame from the upstream node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - ring frame to the downstream node
   * - ``ring_out_live``
     - out
     - 1
     - to the upstream node: high when this node takes frames
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - scan chains: 0 to 15 on ``clk``, 16 on ``ring_clk``

Records
-------

Header (``hdrP_data``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[23:0]``
     - conn
     - connection id
   * - ``[37:24]``
     - msg
     - message id
   * - ``[45:38]``
     - index
     - packet number in the message, 0 to 255
   * - ``[69:46]``
     - key
     - memory key of the target buffer, must equal the posted key
   * - ``[127:70]``
     - handle
     - parser handle, returned unchanged in the placement record

Placement record (``plcP_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[0]``
     - placed
     - the packet is accepted and must be written at ``address``
   * - ``[1]``
     - duplicate
     - dropped: its bit was already set (also an index at or past the length)
   * - ``[2]``
     - miss
     - dropped: no message with this key is posted, or the memory key differs
   * - ``[3]``
     - last
     - set with ``placed`` when this packet completed the message
   * - ``[37:4]``
     - address
     - bits ``[40:7]`` of the byte address, ``(base + index)`` modulo 2^34; zero
       when dropped
   * - ``[95:38]``
     - handle
     - the header's handle

Exactly one of ``placed``, ``duplicate`` and ``miss`` is set.

Posting (``post_data``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[23:0]``
     - conn
     - connection id
   * - ``[37:24]``
     - msg
     - message id
   * - ``[45:38]``
     - last_index
     - number of packets minus one (1 to 256 packets)
   * - ``[69:46]``
     - key
     - memory key of the buffer
   * - ``[93:70]``
     - cookie
     - returned in the completion
   * - ``[127:94]``
     - base
     - bits ``[40:7]`` of the buffer's byte address (128-byte aligned)

The context store keeps the whole posting, 128 bits, in the slot.

Completion record (``cpl_data``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - code
     - 0 message complete, 1 posting rejected (set full), 2 posting rejected
       (message already posted); 3 is never sent
   * - ``[25:2]``
     - cookie
     - the posting's cookie
   * - ``[39:26]``
     - msg
     - message id
   * - ``[63:40]``
     - conn
     - connection id

Spray request and grant
~~~~~~~~~~~~~~~~~~~~~~~~

``spray_req_data[31:0]`` is an opaque request tag. The grant carries it back in
``spray_gnt_data[31:0]`` with the chosen port in ``spray_gnt_data[34:32]``.

Ring frame (``ring_in_data``, ``ring_out_data``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - op
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - ``[2]``
     - error
     - response only: the address is not decoded, or a write to a read-only
       register
   * - ``[3]``
     - core_reset
     - response only: the core was in reset, counters come from the last
       snapshot
   * - ``[7:4]``
     - hop
     - hop count of a request
   * - ``[15:8]``
     - tag
     - requester's tag, returned unchanged
   * - ``[31:16]``
     - address
     - register address
   * - ``[63:32]``
     - data
     - write data, or read data in a read response

Header processing
-----------------

A header is checked against its message in this order, and the first rule that
applies gives the outcome:

#. No slot of the lane holds the message (tag miss, or the slot was freed by
   an older packet that completed the message): **miss**.
#. The header's key differs from the posted key: **miss**.
#. The message's bit for ``index`` is set (an earlier copy of the packet, or
   an index at or past the posted length, whose bits are set at posting):
   **duplicate**.
#. Otherwise the bit is set and the header is **placed** at
   ``address = base + index``. If every bit of the message is now set, the
   record also carries ``last``, a completion with code 0 and the posting's
   conn, msg and cookie is sent, and the slot is freed.

Every header accepted on ``hdrP`` gets exactly one placement record, on
``plcP``. A dropped header changes no state.

Posting processing
------------------

A posting goes to the lane and set of its message. In order:

#. A slot of the set already holds the message: rejected with code 2.
#. Both ways of the set hold other messages: rejected with code 1.
#. Otherwise the posting takes the lowest-numbered free way. The tag, the
   context (the whole posting) and the bitmap row are written. The row has
   bit ``i`` set for every ``i > last_index`` and clear otherwise.

An accepted posting gets no answer. A rejected posting gets a completion with
its own conn, msg and cookie and the reject code.

Ordering and concurrent requests
--------------------------------

Operations of one lane are processed in the order in which they reach the
slice (headers on the header input, postings on the posting input). A posting
and a header that reach the slice in the same cycle are taken posting first.
Each operation sees every effect of every older operation of its lane, however
close behind it follows. The pipeline's bypasses make back-to-back operations
behave exactly as if they were processed one at a time. The cases below follow
from this rule, and the benches test each one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two headers of one message, back to back or at distances 1 to 4
     - both see each other: the second of two copies of one packet is a
       duplicate, and the header that sets the last clear bit completes the
       message, whichever it is
   * - a posting followed by headers of its message at distances 1, 2 and 3
     - every header finds the posting and is placed
   * - a posting followed by a header of another message of the same set
     - the header misses, unless that message is posted too
   * - a header that completes a message, then a late duplicate
     - the late header misses, because the slot is free
   * - a slot freed and posted again while old headers of the freed message
       are in flight
     - headers older than the freeing header are processed against the old
       message; younger ones miss, until the new posting, after which they
       are processed against the new message
   * - set full
     - the posting is rejected with code 1; other sets are not affected
   * - duplicate posting
     - rejected with code 2; the posted message is not affected
   * - header index at or past the length
     - duplicate
   * - headers of one port to different slices or lanes
     - their records may leave ``plcP`` in any order
   * - headers of one port to one lane
     - their records leave ``plcP`` in header order
   * - completions of different lanes
     - may leave ``cpl`` in any order; completions and rejects of one lane
       leave in operation order
   * - a message's completion and its placement record with ``last``
     - may leave in either order

A message id may be posted again, with the same connection id, only after
every copy of every packet of every earlier posting of it, accepted or
rejected, has been delivered on a header input, or with a memory key that
differs from the key of each such earlier posting whose packets can still
arrive. Otherwise a
late copy of an old packet is processed against the new message. The block
cannot detect this, and the benches' posting drivers obey the rule.

Lane timing and arbitration
---------------------------

A lane takes one operation per cycle. A header costs one lane cycle. A posting
costs two: the tag array's single port is taken by the posting's tag write two
cycles after the posting enters, so no operation enters in that cycle. A
posting picks its way one stage after the tag compare, where a free by the
header two ahead of it is already known. To see a free by the header one
ahead too, a posting never enters in the cycle right after a header, so a
posting that follows a header costs one cycle more.

A header is admitted into a lane only while the lane has a free entry in its
placement queue and in its completion queue. A posting needs a free entry in
the completion queue. Each queue has 8 entries; an entry is reserved when the
operation enters the lane and freed when its record leaves the slice. A
stored posting frees its completion entry when it is written.

Between headers and postings of one lane the older is taken first, as stated
above, so neither waits for an operation that arrived after it. An operation
at the head of its slice queue waits at most three cycles for an older
posting, plus any time in which its lane queues are full.

Each slice has one header input queue and one posting input queue, each of 6
entries, fed by credits from the top. A header whose lane cannot admit it
holds the header queue, also for headers behind it of the other lane. A posting
whose lane cannot admit it holds the posting queue in the same way.

The two lanes' placement records leave the slice one per cycle, round robin
between the lanes, and likewise for completions.

Slice-level ports
-----------------

The slice's transfers use a valid and a credit return in place of ready. The
sender holds one credit for each entry of the receiving queue, spends one per
transfer and gets it back from a one-cycle ``credit`` pulse when the receiver
frees the entry.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and reset synchronous to ``clk``, active low
   * - ``hdr_valid``, ``hdr_data``, ``hdr_credit``
     - in, in, out
     - 1, 131, 1
     - header: ``[127:0]`` the header, ``[130:128]`` its source port; 6
       credits
   * - ``plc_valid``, ``plc_data``, ``plc_credit``
     - out, out, in
     - 1, 99, 1
     - placement: ``[95:0]`` the record, ``[98:96]`` destination port; the
       slice starts with 6 credits
   * - ``post_valid``, ``post_data``, ``post_credit``
     - in, in, out
     - 1, 128, 1
     - posting; 6 credits
   * - ``cpl_valid``, ``cpl_data``, ``cpl_credit``
     - out, out, in
     - 1, 64, 1
     - completion; the slice starts with 6 credits
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains

The slice has a parameter ``LANES`` (1 or 2, default 2). It routes a header or
posting by ``H[3]`` when ``LANES`` is 2.

Top-level flow control
----------------------

``hdrP_ready`` is high when the port's header buffer has room and a free entry
in the port's placement queue of 14 entries can be reserved, and control
register bit 0 is set. The entry is reserved when the header is accepted and
freed when its record leaves ``plcP``. A placement output held back therefore
stops only its own header input. The ready is a register that sees each
transfer and each leave one cycle late, so an entry freed by a record that
leaves at edge N can take a header at edge N + 2 at the earliest.

``post_ready`` is high when the posting input buffer has room and control
register bit 1 is set. A posting waits in the buffer for a credit of its slice.
A posting is in force for the headers that reach its slice after it. It can
wait in the posting buffer behind postings for other slices, so a header taken
later on ``hdrP`` can still miss.

``spray_req_ready`` is high when the grant queue has room, control register
bit 2 is set and at least one weight is not zero. It follows the weights two
edges late, so a request is taken at edge N only if a weight sampled at edge
N - 2 is not zero.

Every ready of the top and every ``plcP_valid``, ``cpl_valid`` and
``spray_gnt_valid`` is the output of a flip-flop. The data inputs of the ``clk``
ports and ``spray_weight`` go straight into registers, and each valid input
passes only an AND with its port's registered ready on the way. The inputs
``plcP_ready``, ``cpl_ready`` and ``spray_gnt_ready`` reach only the output
stage of their port.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - buffer
     - entries
     - between
   * - header buffer, per port
     - 4
     - ``hdrP`` and the header crossbar
   * - placement queue, per port
     - 14
     - the placement crossbar and ``plcP``, two of them in the output stage
   * - posting input buffer
     - 3
     - ``post`` and the posting bus
   * - grant queue
     - 4
     - the spray selector and ``spray_gnt``, two of them in the output stage
   * - completion output stage
     - 2
     - the merge chain and ``cpl``

Latency and throughput
----------------------

With no contention, an input accepted at edge 0 gives the output below valid
at the edge given, and the output can be taken at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - input
     - output
     - edge
   * - header on ``hdrP``
     - placement record on ``plcP``
     - 11
   * - header on ``hdrP``
     - header input register of its slice
     - 3
   * - posting on ``post``
     - posting input register of its slice
     - 3
   * - spray request on ``spray_req``
     - grant on ``spray_gnt``
     - 1

The placement latency limit is 13. A header and a posting accepted at the same
edge reach their slice in the same cycle. Each of ``hdrP``, ``post``,
``spray_req``, ``plcP``, ``cpl`` and ``spray_gnt`` takes one transfer per
cycle while the logic behind it keeps up.

Each lane retires one header per cycle, including back-to-back headers of one
message. The figure ``lane_rate_permille`` is 1000 times the number of
placement records with ``placed`` set that come from one lane, divided by the
cycles of a window of at least 2,000 cycles, in which that lane is offered a
header every cycle and no posting, as runs of 256 back-to-back headers of one
message posted before the window. Every message of the window must complete.
At the top, all eight header inputs offer headers for that lane. The required
value is 1000.

Spray selector
--------------

The selector grants one request per cycle, choosing one of the eight ports in
proportion to the weights. Each port has an 8-bit credit counter. A port is
eligible when its weight is not zero and its credit is not zero. The grant
goes to the first eligible port after the previously granted one, in the
order 0 to 7 and round again, and that port's credit falls by one. When no
port is eligible, every credit is loaded from its weight and the grant is
made from the loaded credits. The credits are zero after reset and the
previous grant is taken as port 7.

``spray_weight`` is registered at every edge. A request taken at edge N is
judged by the weights sampled at edge N, and its grant is valid at edge N + 1.
A port whose weight is zero gets no grant from then on, whatever its credit.
While every weight is zero, ``spray_req_ready`` is low. Because the ready is
registered from the registered weights, a request can still be accepted at the
first two edges at which every weight is sampled zero. Such a request is
granted port 0, every credit becomes zero and the previous grant is kept.

Register ring
-------------

The ring carries one frame per ``ring_clk`` cycle in each slot, and has no
back-pressure except ``ring_out_live``. The node registers every frame and
sends it on in the next cycle:

* A request whose hop count is not zero is sent on with the hop count one
  lower.
* A request whose hop count is zero is answered in the same slot: the node
  sends the response in place of the request, one cycle later.
* A response is sent on unchanged.

A response keeps the request's hop count (zero), tag and address, and its
``error`` and ``core_reset`` bits are set by the node.

The node answers from copies of its registers kept in the ``ring_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - address
     - register
     - access
     - contents
   * - 0x0000
     - ID
     - read
     - 0x4D535201
   * - 0x0001
     - CTRL
     - read, write
     - bit 0 header inputs enabled, bit 1 posting input enabled, bit 2
       spray enabled, bit 3 counters enabled; other bits read as 0. Reset
       value 0x0000000F
   * - 0x0010
     - PLACED
     - read
     - placement records that left with ``placed`` set
   * - 0x0011
     - DUPLICATE
     - read
     - placement records that left with ``duplicate`` set
   * - 0x0012
     - MISS
     - read
     - placement records that left with ``miss`` set
   * - 0x0013
     - COMPLETE
     - read
     - completions with code 0 that left ``cpl``
   * - 0x0014
     - REJECT
     - read
     - completions with code 1 or 2 that left ``cpl``

Counters are 32 bits, wrap, count at the block's outputs while CTRL bit 3 is
set, and are cleared by the core reset. A read of an address not listed
returns data 0 with ``error`` set. A write to a register other than CTRL
changes nothing and is answered with ``error`` set. A write response returns
the write data.

A free-running handshake between the two clocks carries the CTRL copy to
``clk`` and brings back a snapshot of the five counters. While ``rst_n`` is
high, a counter read returns a snapshot taken at most 10 ``ring_clk`` cycles
before the response leaves the node. A CTRL write takes effect in the core at
most 12 ``ring_clk`` cycles after the write's response leaves the node.

While the ring side sees the core in reset (``rst_n`` low, synchronised to
``ring_clk``), every response carries ``core_reset`` and counter reads return
the last snapshot taken before the reset. A response that leaves the node
after ``rst_n`` has been low for 4 ``ring_clk`` cycles carries ``core_reset``,
and one that leaves after ``rst_n`` has been high for 4 ``ring_clk`` cycles
does not. A snapshot that was in flight when
``rst_n`` fell may arrive after ``core_reset`` is seen; counter reads are
steady from 4 ``ring_clk`` cycles after ``core_reset`` is first seen. Once the
reset ends, reads reach the cleared counters within 16 ``ring_clk`` cycles.
If ``rst_n`` falls before the second handshake round after a ring reset has
completed, reads during that core reset return zero or the last snapshot that
the core took before ``rst_n`` fell, which can be older than the ring reset.

After a ring reset, counter reads return zero until the second handshake
round after the reset has completed, at most 8 ``ring_clk`` cycles after
``ring_out_live`` rises; the 10-cycle age bound holds from then on.

``ring_out_live`` is low while the node is in reset and rises in the first
cycle in which it takes frames. The upstream node must hold its frames while
``ring_out_live`` is low; a frame sent while it is low is lost.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, each synchronised in its
own clock domain. All flip-flops reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``ring_clk`` cycles (12 ns)
     - Clears all ``clk`` state: every slot free, every queue empty, credits
       at their initial values, counters zero, spray credits zero, the core's
       CTRL copy at its reset value until the handshake brings the ring's
       value, within 12 ``ring_clk`` cycles after the reset ends. Transfers inside the block are lost; a header inside gets no
       record. Every ``clk`` ready is low and every ``clk`` valid output is
       low. The ring node keeps answering, as stated above.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Clears the ring node: CTRL copy at its reset value, snapshot copies
       zero, ``ring_out_valid`` and ``ring_out_live`` low. Frames inside the
       node are lost. The core keeps running; its CTRL copy takes the reset
       value within 12 ``ring_clk`` cycles after the reset ends, and each of
       its bits changes at most once in that window.

A reset takes effect through its synchroniser and the reset tree, so the
readies and valids fall within 6 cycles of the reset's clock after the reset
input falls; a transfer taken in those cycles is lost with the rest of the
state. Readies and ``ring_out_live`` stay low until the logic behind them is
out of reset, and rise within 8 cycles of their clock after the reset input
rises.
A transfer is taken in the first cycle in which its ready is high. The two
resets may be asserted together or in any order, except at power-up: both
must be asserted together before either is released, because the core's CTRL
copy is undefined until the ring side has been reset once.

Scan
----

In shift mode (``scan_en`` high) each chain shifts one bit per clock edge from
``scan_in`` to ``scan_out``. Each ``clk`` chain of the top holds one slice
chain (chain ``2s + c`` holds chain ``c`` of slice ``s``) followed by top
flip-flops. Chain 16 holds the ``ring_clk`` flip-flops. The slice has two
chains. Clock gates pass the clock while ``scan_en`` is high. ``scan_en`` is
low in functional mode.
