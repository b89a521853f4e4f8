Design review
=============

The plan was reviewed before design work by readers who had no part in it.
Each finding below was shown with a concrete failing case and has been fixed
in the plan and in this specification. The last column names the bench run
(``bench:level:run``), model or flow run that covers the finding. A second
reading of the plan later added S1 and S2. The input capture at the top's
pins, which followed the first full pass, was read the same way against the
requirements and the changed specification, and gave T1 to T3.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slice credit returns four cycles after the grant that spent it, so
       a queue of one or two entries gives a lane one header in four cycles.
       Lane queues reserved at T and freed six cycles later have the same
       fault.
     - high
     - Credit-fed queues hold 6 entries with 6 initial credits, lane queues
       8 entries.
     - ``bench:msr_slice:workload``, ``bench:msr_top:workload``
       (``lane_rate_permille``)
   * - R2
     - A ring read of a ``clk`` counter cannot be answered within its slot,
       a write in the next slot is lost while the first is in flight, and
       with ``rst_n`` asserted no answer ever comes.
     - high
     - The node answers from ``ring_clk`` copies; a free-running handshake
       carries CTRL to the core and a counter snapshot back; during a core
       reset the node answers from the last snapshot with ``core_reset``
       set.
     - ``bench:msr_top:ring``, ``bench:msr_top:ring_core_reset``
   * - R3
     - With one lane per slice, two messages whose ``H`` differ only in
       ``H[3]`` share a set and a 28-bit tag, so one message's packets are
       placed in the other's buffer.
     - high
     - With ``LANES`` = 1, ``H[3]`` of each slot is kept in flip-flops and
       compared in C.
     - ``bench:msr_slice:alias`` (``LANES`` = 2) and the ``LANES`` = 1
       bench (``make test-lanes1``)
   * - R4
     - With ``cpl_ready`` held low, postings are still admitted; a rejected
       posting finds no completion-queue entry and its reject is lost.
     - high
     - A posting enters a lane only with a free completion-queue entry,
       which a stored posting releases.
     - ``bench:msr_slice:posting``, ``bench:msr_top:cpl_hold``
   * - R5
     - Just east of the bay all eight slices' buses and the posting bus run
       east-west, about 2,040 wires, 70% of the tracks of an 80 um spine
       before straps.
     - high
     - The spine is sized at that cut, about 95 um, and the outline becomes
       about 674 x 337 um.
     - top placement congestion map in ``runs/``
   * - R6
     - The bubble after a posting was in the cycle after it, where the tag
       port is idle, while the operation two behind reads the tag array as
       the posting writes it.
     - medium
     - The T slot of the cycle of the tag write stays empty.
     - lane pipeline model (``make model``), ``bench:msr_slice:bypass``,
       case ``r6_*``
   * - R7
     - A throughput window that counts every record scores 1000 with
       rotating messages or misses, while a broken one-ahead bypass loses
       bits of back-to-back headers.
     - medium
     - The window is runs of 256 back-to-back headers of one message,
       counts only placed records, and every message must complete.
     - ``bench:msr_slice:workload``, ``bench:msr_top:workload``
   * - R8
     - A weight set to zero keeps its loaded credits and receives about 240
       more grants; with all weights zero no grant is defined.
     - medium
     - Credit is masked by a nonzero weight in every cycle, and
       ``spray_req_ready`` is low while every weight is zero.
     - ``bench:msr_top:spray``
   * - R9
     - A register after the bitmap read lets header A1 of A0, B, C, A1 read
       the row before A0's write and find no bypass source, so bit 0 of A
       is lost and A never completes.
     - medium
     - Spare cycles are kept for the tag and context reads only.
     - lane pipeline model (variant with the extra register fails),
       ``bench:msr_slice:bypass``, case ``r9_*``
   * - R10
     - With ``plc3_ready`` held low, port 3's records block the shared
       per-slice queues, all slices lose placement credit and every header
       input stops.
     - medium
     - Header input p reserves an entry of port p's placement queue before
       it accepts a header.
     - ``bench:msr_top:plc_hold``
   * - R11
     - An endpoint repaired to 5 ps of hold in a slice reads 4 to 6 ps worse
       flat, and B0 adds 5 ps of uncertainty on a frozen tree, so B0 would
       need about 1,000 edits a level against 1,080 allowed.
     - medium
     - A0 repairs hold with a 15 ps margin; the first full pass counts the
       nets and endpoints in the B0 band and sets the margins.
     - counts in run records route-1 and route-2 (``make repair-margins``);
       the 15 ps hold margin stays, and the slice repairs its data
       transitions to 110 ps since route-2 (745 nets in the band before, 1
       after)
   * - R12
     - 400 ps of top trunk and 230 ps in a slice read 661 ps with the 5%
       late derate, over 650 ps; a bay branch taken at the pin loses 63 ps
       of setup on bay-to-slice paths.
     - medium
     - 370 plus 220 ps nominal, and the bay branch leaves the trunk at the
       spine centre.
     - ``make flat-timing``: insertion 663 to 671 ps in run route-1,
       650.5 to 674.1 ps in route-2, 637.5 to 660.9 ps in route-13 and
       627.4 to 645.8 ps in route-15, 631.4 to 651.7 ps in route-18 and
       634.1 to 648.8 ps in route-22 against 650 ps (missed by 1.7 ps in
       route-18, met in route-15 and route-22), skew 61.4 ps overall in
       route-2, 72.6 ps in route-13, 67.4 ps in route-15, 69.4 ps in
       route-18 and 55.5 ps in route-22
   * - R13
     - Slice M5 straps only over the macros leave most M1 and M2 rails
       without vias, so the grid, IR drop and LVS fail.
     - high
     - M5 straps run across the whole slice, joined to the rails and to M6.
     - slice power grid check in the flow, ``signoff`` grid and ir checks
       (run route-1: grid passes, ir fails at 6.9% on the memories; run
       route-2, with memory straps: both pass, 0.90%)
   * - S1
     - A single-packet message completes and its slot is freed while a
       retransmitted copy is still on another port. The host posts the same
       message id again, and the late copy is placed into the new buffer.
     - medium
     - The header carries the memory key, which must match the posted key.
       A message id may be posted again only after every copy of its old
       packets has arrived, or with a new memory key.
     - ``bench:msr_slice:reuse``, case ``reuse_new_key``
   * - S2
     - ``ring_in`` has no ready, so a frame that arrives while the node is
       in reset, or in the cycles after ``ring_rst_n`` rises, is lost.
     - medium
     - Output ``ring_out_live`` is low while the node is in reset; the
       upstream node holds its frames until it rises.
     - ``bench:msr_top:resets``
   * - T1
     - Port 0 with all 14 placement entries reserved: a record leaves at
       cycle 176, ``hdr0_ready`` is low at 177 and high at 178, and a header
       is taken at 178. The bench still expects ready in the cycle after the
       leave, so ``plc_hold`` fails although the design follows the
       interface (a freed entry takes a header at N + 2 at the earliest).
     - medium
     - The bench's check expects ready exactly two cycles after the leave,
       and its messages print the queue depth from the package.
     - ``bench:msr_top:plc_hold``
   * - T2
     - The README's status table still gives an idle latency of 10 cycles
       and the old freeze commit, where the workload run reports 11.
     - low
     - README and run table updated with the change.
     - ``bench:msr_top:workload`` (``placement_latency_cycles``)
   * - T3
     - The spray request, weight and grant registers have no region beside
       their north-edge pins, though the spray budget (260 ps) is the
       tightest, and the interface says that valid inputs reach their
       registers "before any logic" where each passes an AND with the
       registered ready.
     - low
     - A spray region on the north pins (the region script now takes every
       edge), and the interface's wording.
     - top placement and sign-off setup on the ``spray_*`` inputs
