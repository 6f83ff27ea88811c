Interface specification
=======================

``cathode_readout`` buffers the cathode strip data of five front-end boards
and sends it out in frames when a level-1 accept matches a recent track
candidate. This document gives what is seen at the ports and registers, with
every number and ordering rule that verification needs. The plan, floorplan
and clocking are in ``doc/specification.rst``.

Operation
---------

A track candidate arrives on ``tc_data`` at most once a cycle. Its key strip
selects one strip group, and a second one when the track's strip range
crosses a board boundary. For each selected group the block either allocates
a free event slot in that group's buffer and pulses ``feN_req``, or refuses
the group and records it as deadtime. The candidate enters the history with
its bunch crossing, its slots and its deadtime flags.

Front-end board N answers each ``feN_req`` pulse with one group event of 192
words on ``feN_data``, in request order. The intake lane folds the 48-bit
words into 64-bit buffer words and writes them into the slot.

A level-1 accept on ``l1a_*`` is matched on arrival against every history
entry whose bunch crossing lies in its window. For each group, the slot of
the oldest hit entry that owns a slot in that group is chosen. The accept
becomes a frame descriptor, and frames leave on ``ser_*`` in accept order:
a header, 144 words for each chosen group in ascending group order, and a
trailer with a CRC-32.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``HISTORY_DEPTH``
     - 84 (48 to 96)
     - live history entries at most
   * - ``GROUPS``
     - 5
     - strip groups, lanes and buffer banks
   * - ``SLOTS``
     - 3
     - event slots a group
   * - ``SLOT_WORDS``
     - 144
     - buffer words a slot (slot ``k`` holds addresses ``144k`` to ``144k+143``)
   * - ``EVENT_WORDS``
     - 192
     - stream words a group event
   * - ``QUEUE_DEPTH``
     - 16
     - frame descriptors waiting for the frame builder
   * - ``FE_START_MAX``
     - 128 cycles
     - front-end bound from request to first word (see Front-end ports)
   * - ``FE_EVENT_MAX``
     - 256 cycles
     - front-end bound from first to last word of one event
   * - ``FE_GAP_MAX``
     - 8 cycles
     - front-end bound on idle cycles between two words of one event
   * - ``FE_EVENT_GAP``
     - 4 cycles
     - idle cycles the front end leaves between two events, at least
   * - ``FIRST_WORD_TIMEOUT``
     - 256 cycles
     - wait for a first word before the lane gives up
   * - ``EVENT_TIMEOUT``
     - 32 cycles
     - gap inside an event after which the lane closes it as truncated
   * - ``DRAIN_CYCLES``
     - 2048 cycles
     - lane recovery time after an event error
   * - ``RST_MIN_CYCLES``
     - 2048 ``clk`` cycles
     - shortest ``rst_n`` pulse
   * - ``ARST_MIN_CYCLES``
     - 4 ``aclk`` cycles
     - shortest ``aresetn`` pulse

Cycles are ``clk`` cycles (12.475 ns) unless ``aclk`` is named. In every
mask and per-group field, bit ``g`` of the field stands for group ``g``.

Ports
-----

All ports are active high unless the name ends in ``_n`` or ``n``. Every
output comes from a register. The core's inputs ``feN_data``, ``feN_valid``,
``tc_*`` and ``l1a_*`` are captured by a register at the pin, and
``ser_ready`` acts on the output stage in the cycle it is sampled. Every
AXI4-Lite input passes logic in the AXI front before its first register:

- ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` decide the ready
  outputs and the start of an access,
- ``s_axi_awaddr``, ``s_axi_araddr``, ``s_axi_wdata`` and ``s_axi_wstrb`` pass
  the select of the access register,
- ``s_axi_bready`` and ``s_axi_rready`` end the response in the cycle they are
  sampled.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80.16 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``feN_data`` (N = 0 to 4)
     - in
     - 48
     - ``clk``
     - front-end stream word, four 12-bit samples
   * - ``feN_valid``
     - in
     - 1
     - ``clk``
     - ``feN_data`` holds a word
   * - ``feN_req``
     - out
     - 1
     - ``clk``
     - one-cycle digitize request
   * - ``tc_data``
     - in
     - 32
     - ``clk``
     - track candidate
   * - ``tc_valid``
     - in
     - 1
     - ``clk``
     - ``tc_data`` holds a candidate
   * - ``l1a_bx``
     - in
     - 12
     - ``clk``
     - bunch crossing of the accept
   * - ``l1a_evn``
     - in
     - 24
     - ``clk``
     - event number of the accept
   * - ``l1a_valid``
     - in
     - 1
     - ``clk``
     - an accept is present
   * - ``ser_data``
     - out
     - 64
     - ``clk``
     - frame word
   * - ``ser_valid``
     - out
     - 1
     - ``clk``
     - ``ser_data`` holds a word
   * - ``ser_last``
     - out
     - 1
     - ``clk``
     - the word is a trailer
   * - ``ser_ready``
     - in
     - 1
     - ``clk``
     - the serializer takes the word
   * - ``aclk``
     - in
     - 1
     -
     - register clock, 40.08 MHz, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     - async
     - register interface reset, low active
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - read data channel
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers and deselects the SRAMs

In functional operation ``scan_en`` and ``test_mode`` are held low and
``scan_in`` is ignored. ``scan_out`` is low in the RTL; the chains are
stitched after placement.

Track candidates
----------------

.. list-table::
   :header-rows: 1

   * - bits of ``tc_data``
     - field
   * - 31:20
     - bunch crossing (0 to 4095)
   * - 19:11
     - key strip (0 to 479)
   * - 10:7
     - pattern
   * - 6:3
     - quality
   * - 2:0
     - unused, ignored

The key strip's group is ``key / 96``. The pattern gives a half-width ``w``
from the table below. If ``key - w`` lies below the group's first strip and
the group is not 0, group ``g - 1`` is selected too. If ``key + w`` lies above
the group's last strip and the group is not 4, group ``g + 1`` is selected
too. Since ``w`` is at most 12, at most two groups are selected.

.. list-table::
   :header-rows: 1

   * - pattern
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``w``
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
     - 8
     - 10
     - 12

Groups disabled in ``CONTROL.GROUP_ENABLE`` are removed from the selection.
A candidate is ignored, with no request, no history entry and a count in
``CANDIDATES_IGNORED``, when its key strip is 480 or more, its quality is below
``QUALITY_MIN``, or no enabled group is left.

For every other candidate, each selected group is granted the lowest-numbered
free slot of that group, provided its lane is not recovering from an error
(``STATUS.LANE_RECOVERY``). A granted group gets one ``feN_req`` pulse. A group
with no free slot, or whose lane is recovering, is refused and its deadtime
flag is set in the entry. Each refusal counts once in ``DEADTIME_REFUSALS``.
The candidate then enters the history, refused groups and all, and counts in
``CANDIDATES``.

Timing of a candidate: captured at edge 0, its requests are high on
``feN_req`` from edge 3 to edge 4, and its entry is written at edge 3, so it
is seen by every accept captured at edge 3 or later and by none captured
earlier. Candidates are taken on consecutive cycles, and each one sees the
slots that the previous one took.

Slots
-----

A slot is free when no history entry owns it, it is not filling, and no frame
waiting or being sent will still read it. Granting makes it owned and
filling. Its owner entry gives it up when it leaves the history. It stops
filling when its event is complete or closed by an error (see Front-end
ports). Each descriptor that chooses it counts one use, which ends when the
frame builder has issued the read of its last word. A slot that an entry owns
can be chosen by any number of accepts while the entry is in the history.

The block sees these changes through registers, so a slot can appear busy for
up to three cycles longer than it is. That costs capacity only.

History
-------

The history keeps up to ``HISTORY_DEPTH`` entries in arrival order. An entry
leaves when it is older than ``HISTORY_TIMEOUT`` cycles (it expires), or when
a new candidate arrives while ``HISTORY_DEPTH`` entries are live, in which case
the oldest entry leaves (it is evicted). Entries stay in the history when an
accept hits them, so later accepts with overlapping windows see them too.

At most one entry leaves per cycle. After a cut of ``HISTORY_TIMEOUT`` several
old entries may therefore leave over several cycles. An entry expires at most
``HISTORY_DEPTH`` cycles after its age reaches the timeout.

An entry is live from the cycle after it is written. Each entry's age is
compared with the current ``HISTORY_TIMEOUT``, so a new value applies to the
entries already in the history as well. It expires at the end of
the first cycle in which it has been live for ``HISTORY_TIMEOUT`` cycles, so
with 0 or 1 it is live for one cycle only. ``HISTORY_TIMEOUT`` takes 0 to 4095.

An entry is live for at most 4095 + ``HISTORY_DEPTH`` cycles (4179), or about
2090 crossings of the bunch clock. The window compare uses only the two
crossing numbers, modulo 4096 (see Accepts), and relates neither to time. An
entry whose crossing number falls in the window only after a whole wrap
therefore hits as well. Its crossing lies 4096 - ``WINDOW_AFTER`` to 4096 +
``WINDOW_BEFORE`` crossings before the accept's, or 4096 - ``WINDOW_BEFORE``
to 4096 + ``WINDOW_AFTER`` after it, so at least 3841 (4096 - 255) from it.
No such entry is live while the candidates' crossing numbers follow the bunch
clock with a fixed delay and the accepts' with a delay that is no shorter and
less than 3841 crossings longer. A live entry's crossing then lies at most
about 2090 crossings before the accept's and less than 3841 after it. The
block does not check the crossing numbers, so sources that break this can get
an aliased hit.

Accepts
-------

An accept captured at edge 0 is compared in cycle 1 against every entry live
in that cycle. An entry hits when ``(entry_bx - (l1a_bx - WINDOW_BEFORE)) mod
4096 <= WINDOW_BEFORE + WINDOW_AFTER``. An entry that expires or is evicted at
the end of cycle 1 still hits, and its slot stays reserved for the frame.

For each group, the hit entries that own a slot of that group are taken, and
the slot of the oldest of them is chosen. The descriptor holds:

- the event number and bunch crossing of the accept,
- the group mask: the groups for which a slot was chosen,
- the deadtime mask: every group that some hit entry was refused,
- the chosen slot of each group in the mask,
- the lost flag: set when an accept was dropped since the previous descriptor.

A group can be in both masks. An accept with no hit, or whose hits own no
slot, gives a frame of a header and a trailer only.

Overflow is decided in cycle 1, before matching. When the accepts that passed
this decision and have not yet been taken by the frame builder number
``QUEUE_DEPTH``, the accept is dropped: it counts in ``ACCEPTS_DROPPED``, sets
the lost flag for the next descriptor, and changes no history entry and no
slot. Every accept counts in ``ACCEPTS``. The frame builder takes a descriptor
when it starts the frame, and can be up to five frames ahead of the
serializer.

Accepts may arrive on consecutive cycles.

Frames
------

Frames leave in accept order. A frame is:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - header
     - ``[63:40]`` event number, ``[39:28]`` bunch crossing, ``[27:23]`` group
       mask, ``[22:18]`` deadtime mask, ``[17]`` lost flag, ``[16:0]`` zero
   * - data
     - 144 buffer words of each group in the mask, lowest group first, in
       address order
   * - trailer
     - ``[63:42]`` zero, ``[41:37]`` overlong mask, ``[36:32]`` truncated mask,
       ``[31:0]`` CRC-32

``ser_last`` is high with the trailer only. The truncated and overlong masks
give, for each group in the mask, how the slot's event was closed (see
Front-end ports). Both are zero for groups outside the mask.

Buffer word ``i`` of an event holds stream bits ``64i+63`` to ``64i``, where the
event's stream words are laid end to end with word 0 in bits 47:0, word 1 in
bits 95:48 and so on. Buffer word 0 is therefore ``{w1[15:0], w0}``, word 1
``{w2[31:0], w1[47:16]}`` and word 2 ``{w3, w2[47:32]}``. In a truncated event
the buffer words that were not completely received hold undefined data.

CRC-32: polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection,
final XOR with ``0xFFFFFFFF``. It covers the header, every data word and
trailer bits 63:32, in that order, each word most significant bit first. This
equals CRC-32/BZIP2 over the words sent as big-endian bytes; it gives
``0xFC891918`` for the ASCII bytes ``123456789``.

A group is read only once its slot is complete or closed. The frame builder
then reads one word a cycle across group boundaries without a gap. With every
chosen slot complete and ``ser_ready`` held high:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - bound
   * - accept latency
     - from the edge that samples ``l1a_valid`` to the edge that samples the
       first data word with ``ser_valid`` and ``ser_ready``, queue empty
     - 8 cycles
   * - five-group frame
     - from the edge that takes the header to the edge that takes the
       trailer, both counted (722 words)
     - 730 cycles
   * - accept rate
     - five-group frames completed a second, accepts offered faster than
       frames can leave
     - 100 kHz

``ser_valid`` stays high until the word is taken. ``ser_data`` and
``ser_last`` hold still while ``ser_valid`` is high and ``ser_ready`` low. A
word is taken at an edge where ``ser_valid`` and ``ser_ready`` are both high.

Front-end ports
---------------

Front-end board N takes each edge at which it samples ``feN_req`` high as one
request, so two grants in consecutive cycles give a request two cycles long.
Request times below count from that edge, and event ends from the edge that
samples the last word. The front end answers
each request with one event, in request order, and holds up to three requests.
The block relies on these bounds:

- the first word comes within ``FE_START_MAX`` cycles after the request or
  after the end of the previous event, whichever is later,
- an event is 192 words, within ``FE_EVENT_MAX`` cycles from first to last,
  with at most ``FE_GAP_MAX`` idle cycles between two words,
- two events are separated by at least ``FE_EVENT_GAP`` idle cycles.

The lane does not check ``FE_EVENT_MAX`` or ``FE_GAP_MAX``. It acts only on
the cases of the table below.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - 192 words, then ``FE_EVENT_GAP`` idle cycles
     - the slot is complete
   * - a word within ``FE_EVENT_GAP`` cycles after the 192nd
     - the slot is closed as overlong, the word is dropped and counted, and
       the lane recovers
   * - more than ``EVENT_TIMEOUT`` idle cycles inside an event
     - the slot is closed as truncated, and the lane recovers
   * - no first word within ``FIRST_WORD_TIMEOUT`` cycles after the request or
       after the end of the previous event, whichever is later
     - the slot is closed as truncated, and the lane recovers
   * - a word while no request is waiting
     - the word is dropped and counts in ``LANE_DROPPED_WORDS``

A first word exactly ``FIRST_WORD_TIMEOUT`` cycles after its reference, and a
word after exactly ``EVENT_TIMEOUT`` idle cycles, still belong to the event.
Each timeout may act up to four cycles after the figure given, because it is
counted behind the pin registers.

Let edge S sample the idle cycle at which the timeout acts, or the overlong
word. Recovery closes every other slot still waiting for the lane as
truncated, and lasts from edge S+1 to edge S+2048 (``DRAIN_CYCLES``). Words
sampled at those edges are discarded and counted in ``LANE_DROPPED_WORDS``,
and the group is refused to candidates captured at them.
``STATUS.LANE_RECOVERY`` is set meanwhile. A candidate captured at S-2 to S,
decided before the flag was seen, is granted the group, and the grant is
closed as truncated at once and sends no request; one captured earlier gets
its request. ``DRAIN_CYCLES`` covers a front end that still sends three full
events. Each slot closed by an error counts once in ``LANE_ERRORS``; each
complete slot counts in ``LANE_EVENTS``.

Register interface
------------------

The registers are reached over AXI4-Lite on ``aclk`` and live in the ``clk``
domain. The interface takes one access at a time. Write address and write
data are taken together, in the cycle after both are valid, so ``awready``
and ``wready`` rise together. A write is taken before a read offered in the
same cycle. Byte strobes apply to every writable register.

Each access crosses to ``clk`` by a four-phase request and acknowledge and is
performed there exactly once. The response follows on ``s_axi_bvalid`` or
``s_axi_rvalid``, which stay high until taken. With the core out of reset, an
access is performed in the ``clk`` cycle after its handshake, and
``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the next ``aclk`` edge.
Responses are ``OKAY`` (0) or ``SLVERR`` (2). An access to an address not
listed below answers ``SLVERR``, with read data 0, and changes nothing. A
write to a read-only register answers ``OKAY`` and changes nothing. Addresses
that are not a multiple of four are not listed.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x43524231``
     - block identifier
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x0000001F``
     - ``[4:0]`` ``GROUP_ENABLE``
   * - ``0x008``
     - ``WINDOW``
     - RW
     - ``0x00020002``
     - ``[7:0]`` ``WINDOW_BEFORE``, ``[23:16]`` ``WINDOW_AFTER``
   * - ``0x00C``
     - ``HISTORY_TIMEOUT``
     - RW
     - ``0x00000190``
     - ``[11:0]`` timeout in cycles (400 at reset)
   * - ``0x010``
     - ``QUALITY_MIN``
     - RW
     - ``0x00000000``
     - ``[3:0]`` least quality taken
   * - ``0x014``
     - ``STATUS``
     - RO
     -
     - ``[4:0]`` ``LANE_RECOVERY``, ``[12:8]`` accepts waiting for the
       frame builder (0 to 16),
       ``[30:16]`` free slots (bit ``16 + 3g + k`` for slot ``k`` of group ``g``)
   * - ``0x020``
     - ``CANDIDATES``
     - RW
     - 0
     - candidates that entered the history
   * - ``0x024``
     - ``CANDIDATES_IGNORED``
     - RW
     - 0
     - candidates ignored
   * - ``0x028``
     - ``DEADTIME_REFUSALS``
     - RW
     - 0
     - groups refused
   * - ``0x02C``
     - ``ACCEPTS``
     - RW
     - 0
     - accepts received
   * - ``0x030``
     - ``ACCEPTS_DROPPED``
     - RW
     - 0
     - accepts dropped on overflow
   * - ``0x034``
     - ``FRAMES``
     - RW
     - 0
     - trailers taken by the serializer
   * - ``0x040 + 4N``
     - ``LANE_EVENTS`` (N = 0 to 4)
     - RW
     - 0
     - complete events of lane N
   * - ``0x060 + 4N``
     - ``LANE_DROPPED_WORDS``
     - RW
     - 0
     - dropped words of lane N
   * - ``0x080 + 4N``
     - ``LANE_ERRORS``
     - RW
     - 0
     - slots of lane N closed by an error

Bits outside the listed fields read 0, and writes to them are ignored.
Counters are 32 bits and wrap. Each counts its event within six cycles of the
port transfer that causes it. A count that idle cycles cause instead is made
at the third edge after the one that samples the deciding idle cycle. For a
complete event that is the ``FE_EVENT_GAP``-th idle cycle after the last word,
so ``LANE_EVENTS`` changes at the seventh edge after the one that samples the
last word. For a slot closed by a timeout it is the idle cycle at which the
timeout acts (see Front-end ports). A write loads the written bytes. A write
and an increment of the same counter in one cycle give the written value; the
increment is lost. A configuration write takes effect for candidates and
accepts captured at least three cycles after the cycle in which it is
performed in the ``clk`` domain; one captured after the handshake but earlier
may see either value. ``STATUS`` is sampled in the cycle the read is
performed.

Resets
------

``rst_n`` resets the core: the history, slots, lanes, queue, frame builder and
every register of the address map. ``aresetn`` resets the AXI front only.
Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, and either may be asserted at any time, alone
or with the other.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest pulse
     - why
   * - ``rst_n``
     - 2048 ``clk`` cycles
     - the front ends finish up to three outstanding events within it, so no
       old word reaches a lane afterwards
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - clears the synchronizer and the handshake

While the core is in reset, ``ser_valid`` and ``feN_req`` are low, and stream
words, candidates and accepts are ignored. The AXI front samples ``rst_n``
with one ``aclk`` register, so ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are raised at no ``aclk`` edge after the first at which
``rst_n`` is sampled low until the core takes inputs again. An access offered
meanwhile waits and is then performed. An access whose handshake completes at
the next edge, or that has no response by the first edge at which ``rst_n`` is
sampled low, is answered with ``SLVERR`` (read data 0). The first edge at
which the core takes an input again is the fourth rising edge of ``clk`` at
which ``rst_n`` is sampled high. While ``aresetn`` is low every AXI output is
low; the AXI front samples an access again from the third ``aclk`` edge at
which ``aresetn`` is sampled high, so the first handshake completes at the
fourth.

No transfer reaches logic that is in reset. The core's ports take nothing
while ``rst_n`` holds the core in reset, and no AXI handshake completes while
``aresetn`` holds the AXI front in reset. The AXI ports belong to the AXI
front, so a handshake on them can still complete while only the core is in
reset. The front then answers that access itself with ``SLVERR`` and never
passes it to the core, whose end of the handshake ``rst_n`` holds in reset.

A reset of one domain alone never creates or repeats an access:

- ``aresetn`` alone: an access whose request was not yet seen by the core is
  abandoned. One the core has seen is performed once, with no response.
- ``rst_n`` alone: an access that is pending is abandoned and answered with
  ``SLVERR`` (read data 0). The core end accepts a new request only after it
  has seen the request low once after its reset, so a request that was raised
  before the reset is never performed after it.
- Both together: every access in progress is abandoned with no response.

Test mode
---------

With ``test_mode`` high both reset synchronizers are bypassed, so ``rst_n``
and ``aresetn`` reach the registers directly, and every SRAM is deselected.
The edge at which inputs are taken again after a reset released in test mode
is not specified.
``scan_en`` high shifts the eight scan chains and opens every clock gate.
