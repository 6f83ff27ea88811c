Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and again later by reading the plan against the requirements. Each fault
that could be shown with a failing case is listed here with its fix and the
test or run that covers it. Rows R1 to R9 come from the first review, rows
P1 to P6 from the second, and row F1 from the floorplan's first placements. Severity is high where data is lost or corrupted
without a flag, or the block stops, and medium where a target or margin is
missed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An accept matched when it leaves the queue, 724 cycles after it
       arrived behind a five-group frame, finds its entries expired or a
       candidate from one bunch-crossing wrap later.
     - high
     - Accepts are matched on arrival and queued as frame descriptors. The
       history timeout stays below 4,096 cycles.
     - bench run ``test=bursts``
   * - R2
     - An entry hit in cycle 1 expires in the same cycle, its slot is granted
       again in cycle 2 and pinned for the frame in cycle 3, so the slot has
       two owners.
     - high
     - The owner release reaches the slot state two registers after the
       entry leaves, the same edge at which the pin from the descriptor
       register arrives. A spare history place keeps hit entries intact until
       cycle 2 reads them.
     - cycle model in ``model/``; bench run ``test=window``
   * - R3
     - An accept less than about 46 cycles after an event's first word reads
       the tail of a slot before it is written, under a valid CRC.
     - high
     - A group is read only once its slot is complete or closed.
     - bench run ``test=filling``; message model in ``model/``
   * - R4
     - A registered ``ser_ready`` loses one word and repeats the next when
       ready drops for one cycle. The same holds for the AXI ready inputs.
     - high
     - The ready inputs act directly on the output stage.
     - bench run ``test=backpressure``
   * - R5
     - With a toggle handshake, ``aresetn`` alone after an odd number of
       accesses creates an access, and ``rst_n`` alone repeats the last one.
     - high
     - Four-phase handshake whose idle state is the reset state, with the
       handshake flops reset on their own clock.
     - bench runs ``test=reset_core``, ``test=reset_axi``,
       ``test=reset_both``
   * - R6
     - After a core reset alone, a lane with three events outstanding stores
       the front end's old words into its first new slot, and every later
       event of the group stays shifted. A short or long event does the same.
     - high
     - The core reset lasts at least 2048 cycles, enough for three events to
       drain. Words without a request are dropped and counted. Timeouts and
       the event gap close a bad event and start a recovery.
     - bench run ``test=frontend``
   * - R7
     - Chains restitched on outline B's placement change the frozen netlist.
     - medium
     - Chains are stitched once on outline A and B is placed from that
       netlist.
     - ``[frozen]`` check of B's release sign-off at ``d856e3a`` (run
       signoff_b_4, ``runs/signoff_ab.rst``): logic held to A's final DEF;
       B 1.1 and 1.2 hold it to the release before (runs signoff_b11_1,
       signoff_b12_3)
   * - R8
     - Five 64-bit read buses need about 375 vertical tracks in a spine that
       offers about 273.
     - medium
     - One 64-bit AND-OR read bus with a shared address and five selects.
     - placement and global-route runs in ``runs/``
   * - R9
     - Utilization counted without taps misstates outline A by about 1.6
       points and halves outline B's room for growth.
     - medium
     - Utilization counts taps as sign-off does, and the core is sized from
       the scan-inserted netlist with taps.
     - utilization check in CI
   * - P1
     - A candidate refused in group 1 (all slots busy) and a later one
       granted in group 1 are both in an accept's window. The oldest hit is
       the refused one, which owns no slot, so the frame reads an undefined
       slot or waits forever.
     - high
     - Each entry records which groups own a slot. The oldest hit entry that
       owns a slot is chosen, the group mask holds only such groups, and
       refused groups appear in the deadtime mask alone.
     - bench run ``test=window``
   * - P2
     - After an event timeout the rest of the late event is stored as the
       start of the next one, and every later event of the lane is shifted.
       A request that is never answered leaves its slot filling, and a frame
       that chose it blocks readout.
     - high
     - The wait for the first word is timed too. Any error closes every
       waiting slot of the lane and starts a recovery that refuses requests
       and drops words for 2048 cycles.
     - bench run ``test=frontend``
   * - P3
     - An accept that hits a slot and is then dropped on queue overflow
       leaves the slot pinned with no frame to release it. Three such drops
       take a group out of service until reset.
     - high
     - Overflow is decided in cycle 1, before matching, counting accepts
       still in the pipeline. A dropped accept changes no entry or slot.
     - bench run ``test=bursts``
   * - P4
     - Two accepts with overlapping windows hit the same entry. The first
       removes it from the history, and the second frame goes out without
       the group and without a deadtime flag.
     - high
     - Hit entries stay in the history until they expire or are evicted. A
       slot counts the frames that will read it and is free only when that
       count is zero and no entry owns it.
     - bench run ``test=window``
   * - P5
     - A frame's header leaves before the slot it reads is closed by a
       timeout, so the truncation cannot be reported in it.
     - high
     - Truncation and overlong status go per group into the trailer, inside
       the CRC.
     - bench run ``test=frontend``
   * - P6
     - The core performs a write and raises acknowledge, then a core reset
       clears it before the AXI front sees it. The request is still high
       when the core leaves reset, so the write is done again.
     - high
     - After its reset the core end waits for the request to be low once.
       During a core reset the AXI front drops a pending request and answers
       it with ``SLVERR``.
     - bench run ``test=reset_core``
   * - F1
     - With the accept queue in the north band and the frame builder at the
       south pins, the descriptor bypass, the frame builder's pop and its
       first read cross the 4 mm die in one cycle (-9.65 ns at placement),
       and the output stage that ``ser_ready`` drives cannot sit both at the
       pins and beside the queue. Lane pulses also reach the 32-bit counters
       in the east strip without a register.
     - medium
     - The frame builder is split into a sequencer in the north band and an
       output stage at the south pins, joined only through registers and a
       registered credit, keeping the 7-cycle latency. Counter increments are
       registered at the register file.
     - placement runs ``place_a_bands_1`` to ``place_a_10``; every bench run
