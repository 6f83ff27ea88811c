Cathode strip readout
=====================

``cathode_readout`` is the trigger-matched readout of the cathode strips of one
muon chamber. It serves five front-end boards of 96 strips each, keeps three
group events a board in SRAM, and sends the groups that a level-1 accept
selects as one frame. It is a flat block in sky130hd at 80.16 MHz, with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, shipped in two outlines (A, and B
with a narrower east edge). What is seen at its ports and registers is
specified in ``doc/interface.rst``.

Units
-----

Each unit is one module in one file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - module
     - copies
     - job
   * - ``cathode_readout``
     - 1
     - top: ports, the read bus OR, scan ports
   * - ``intake_lane``
     - 5
     - captures one stream, folds words, writes its slot, checks the
       front-end bounds, drives ``feN_req``
   * - ``event_buffer``
     - 5
     - two ``sram_512x32`` at one address (low and high halves), read
       registers at the macro pins, AND with the registered group select
   * - ``candidate_loop``
     - 1
     - candidate decode, the 15 slot states, grant or refuse in one cycle,
       history write
   * - ``track_history``
     - 1
     - entries in arrival order, window compare, oldest hit per group, expiry
       and eviction
   * - ``accept_queue``
     - 1
     - accept capture, overflow decision, 16 frame descriptors
   * - ``frame_builder``
     - 1
     - descriptor pop, header fields, read addresses and chip selects in
       group order, wait for filling slots, slot unpin, trailer masks; placed
       in the north band beside ``accept_queue`` and ``candidate_loop``
   * - ``output_stage``
     - 1
     - read delay line, output FIFO, CRC-32, trailer word, ``ser_*``
       registers with ``ser_ready`` acting directly, frame count; placed at
       the south pins
   * - ``control_registers``
     - 1
     - AXI4-Lite front on ``aclk``, register file on ``clk``, each count
       pulse registered once before its counter
   * - ``sram_512x32``
     - 10
     - wrapper of the kit macro
   * - ``clock_gate``
     - 10
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_4``, test enable on ``scan_en``
   * - ``reset_sync``
     - 2
     - two-stage reset synchronizer with test bypass
   * - ``reset_stage``
     - 16
     - one flop of the core reset's release for each unit, with test bypass

``HISTORY_DEPTH`` is the only size parameter. It is 84, the depth at which
the synthesized block comes nearest 38,000 cells (see ``runs/``).

Slot states
-----------

``candidate_loop`` holds, for each of the 15 slots, an owned bit, a filling
bit, a use count (5 bits) and the closing status (truncated, overlong). A slot
is free when it is not owned, not filling and its use count is zero. The
free vector is a register, recomputed every cycle from the next state, so the
grant decision reads only flops.

.. list-table::
   :header-rows: 1

   * - event
     - source
     - reaches the loop
   * - grant: owned and filling set, status cleared
     - the loop itself
     - at once
   * - owner left the history: owned cleared
     - ``track_history``
     - two registers after the entry leaves
   * - slot complete or closed: filling cleared, status set
     - ``intake_lane``
     - one register
   * - use added (pin)
     - descriptor register of ``track_history``
     - no further register
   * - use ended (unpin)
     - ``frame_builder``
     - one register

An accept's hit vector is registered at the edge that ends cycle 1, and its
descriptor, with the pins, at the end of cycle 2. An entry that is hit in
cycle 1 leaves the history at the end of cycle 1 at the earliest. Its owner
release then reaches the loop at the end of cycle 3, the same edge as the pin,
so the slot's use count is one before its owned bit clears. A release that
comes later finds the use count already raised. This equal delay is what
keeps a hit slot from being granted again before its frame has read it, and
it is checked by the cycle model in ``model/``.

The slot models in ``model/`` rest on these rules, which the units keep:

- a pin is never overtaken by the release of an entry that its accept hit,
  and it reaches the use count no later than the frame builder's first read
  of the slot (both at edge 3 at the earliest),
- a pin and an unpin of one slot in one cycle leave the use count unchanged,
  which needs 5 bits (16 queued, one frame being sent and an unpin in its
  register make 18 at most),
- a new entry is written into the place after the youngest one, and an
  eviction and an expiry of the tail in one cycle are one leave,
- a lane closes a slot no earlier than the write of the event's last word,
  and a grant that reaches a recovering lane stays filling until its close
  arrives two edges later.

The history stores ``HISTORY_DEPTH + 1`` entries but keeps at most
``HISTORY_DEPTH`` live. A new entry is therefore written into a place that was
empty in the cycle before, and the entries of a registered hit vector keep
their contents through cycle 2, when their slots are read.

Accept pipeline
---------------

Edges are counted from the one that captures the accept.

.. list-table::
   :header-rows: 1

   * - edge
     - what is registered
   * - 0
     - accept at the pins
   * - 1
     - overflow decision, window compare of every entry: hit vector and tail
       position
   * - 2
     - per group, the slot of the oldest hit entry that owns one; group and
       deadtime masks; descriptor and pins (the descriptor bypasses an empty
       queue)
   * - 3
     - header request and fields, first read address and chip select, all in
       ``frame_builder``
   * - 4
     - header in the output stage's input register; the macro samples the
       address, and its data follows the falling edge
   * - 5
     - read data in the registers at the macro pins; header in the output
       register
   * - 6
     - data across the macro field on the read bus, output register and the
       CRC's input register
   * - 7
     - the serializer takes the first data word

The accept latency is 7 cycles against the bound of 8.

Frame output
------------

``frame_builder`` and ``output_stage`` stand up to 4 mm apart, so every
signal between them leaves a register on one side and enters a register on
the other. The frame builder asks for each word of a
frame in frame order, and each word enters the FIFO a fixed number of
cycles after its request is registered. A word that finds the FIFO empty and
the output register free goes straight into the output register.

.. list-table::
   :header-rows: 1

   * - request
     - from ``frame_builder``
     - word enters the FIFO
   * - header
     - ``header_push`` and ``header_word``, registered at the pop
     - two cycles later, after one register in the output stage
   * - data
     - ``read_issued``, registered with the read address
     - three cycles later, from the read bus, after two registers in the
       output stage that match the bank latency
   * - trailer
     - ``trailer_push`` and ``trailer_masks``
     - two cycles later, after one register in the output stage

The CRC takes each header and data word from a register one cycle after the
word enters the FIFO, so that the read bus crossing the macro field ends in
flops and not in the CRC network. Two rules in the frame builder keep the
words in order and the CRC complete:

- the trailer is requested no earlier than the third cycle after the last
  read or the pop, so the CRC holds the last data word, or the header of a
  frame without groups, when the trailer word is formed,
- no descriptor is popped in the cycle after a trailer request, so that the
  next header cannot enter the FIFO together with the trailer.

The frame builder reserves one place for each word that it requests and
gets it back through ``word_taken``, which is registered in the output stage
and again in the frame builder. A read therefore holds its place for six
cycles with ``ser_ready`` high: three until it reaches the output register,
one there and two for the return. One read a cycle thus needs six places.
The FIFO holds 8 words, which with the output register gives 9 places, so
reads go on one a cycle without a pause while ``ser_ready`` stays high, and
the header and trailer find room beside them. A five-group frame then takes
723 cycles from the edge that takes the header to the edge that takes the
trailer.

Candidate pipeline
------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - candidate captured at the pins
   * - 1
     - group by comparison with 96, 192, 288 and 384, neighbour from the
       pattern's half-width, quality and enable checks
   * - 2
     - grant or refuse against the free vector and the lanes' recovery
       flags; slot states, history entry and lane grants registered
   * - 3
     - ``feN_req`` high

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 12.475 ns (80.16 MHz)
     - everything but the AXI front
   * - ``aclk``
     - 24.95 ns (40.08 MHz)
     - AXI4-Lite front and its half of the handshake

Both clocks come from one source with rising edges aligned, so the paths
between them are timed as synchronous and carry no synchronizer. A register
access crosses from ``aclk`` to ``clk`` by a four-phase request and
acknowledge. Request, address and data stay still while the request is high,
and read data and response stay still while the acknowledge is high. Both
ends' idle state is their reset state.

Each domain has its own reset, released through ``reset_sync`` (asynchronous
assertion, two-stage synchronous release). The synchronized core reset then
passes through one ``reset_stage`` flop for each unit (each lane, each bank,
the candidate loop, history, accept queue, sequencer, output stage and
register file), which is asserted at once and released one cycle later. The
release therefore crosses the die from one flop to some twenty in one cycle,
and spreads over one unit from each of them in the next, instead of reaching
about seven thousand flops across 4 mm in one cycle. The handshake flops take their
domain's synchronized reset as a synchronous reset, so the other domain never
sees an asynchronous change. The core end is armed only after it has seen the
request low once after its reset, and the AXI front drops a pending request
with ``SLVERR`` while it sees the core in reset.

The core reset must last 2048 ``clk`` cycles. A front end holds at most three
requests, and each takes at most ``FE_START_MAX + FE_EVENT_MAX + FE_EVENT_GAP``
= 388 cycles, so 1164 cycles drain them all. The same 2048 cycles serve as
``DRAIN_CYCLES`` after a lane error.

In shift mode both clock ports carry the 25 MHz scan clock. ``scan_en`` shifts
the chains and opens every clock gate through the gate's test enable, and
``test_mode`` bypasses both reset synchronizers and deselects the SRAMs, so
the macros see no access while the chains shift.

Clock gates
-----------

Every gate is ``sky130_fd_sc_hd__sdlclkp_4`` behind ``clock_gate``.

.. list-table::
   :header-rows: 1

   * - gate
     - copies
     - clocks
     - enable
   * - lane
     - 5
     - the lane's logic behind its pin registers, and port 0 of its two macros
     - a captured word, a waiting slot, a grant, a write, a running timer or
       recovery
   * - bank
     - 5
     - the read registers and port 1 of its two macros
     - a read select in this or the previous cycle

The 20 macro clock pins therefore sit behind 10 gates.

Memories
--------

Each group has two ``sky130_sram_2kbyte_1rw1r_32x512_8`` at one address, the
low half holding bits 31:0 and the high half bits 63:32. Port 0 writes and
port 1 reads, so intake and readout never compete. Three slots of 144 words
use 432 of the 512 addresses. The macros read out after the falling edge of
their clock, and their outputs may drive only 27.6 fF, so the read registers
stand beside the ``dout1`` pins. The kit gives a typical view only. Sign-off
derates it by 10%, and every macro timing figure is an estimate.

Floorplan
---------

Utilization is the area of the standard cells, taps included and fill aside,
plus the macros, over the core. The core is sized from the synthesized netlist
with every flop counted as its scan twin, and with the taps that the rows will
carry (1.65% of the row area, measured on a trial core), for 42% at the start.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after the scan swap (``HISTORY_DEPTH`` 84)
     - 486,366 um2
   * - macros (ten of 683.1 by 416.54 um)
     - 2,845,385 um2
   * - core of A, (cells + macros less their tap share) / (0.42 - 0.0165),
       in whole sites and rows
     - 2012.96 by 4041.92 um (8.14 mm2)
   * - die of A, 2:1 with the long side on the west
     - 2033.20 by 4066.40 um
   * - outline B's east strip, a tenth of A's core less the macros over the
       core height, in whole sites
     - 131.10 um
   * - core of B
     - 1881.86 by 4041.92 um
   * - die of B
     - 1902.10 by 4066.40 um
   * - outline A at the start
     - 42.0%
   * - outline B at the start
     - 44.8%

The die and core figures are those of both final layouts of release 1.1.
Outline B must end within 47%, so with taps at 1.65% of its row area its
cells may grow from 486,366 um2 to about 651,000 um2 (34%) through placement,
the tree and repair.

The macros stand in two columns of five, one row per group with group 0 at
the south, on a 558.9 um pitch. The low halves form the west column in R0 and
the high halves the east column in MY, so every read port faces the 100 um
read spine between the columns and every write port faces outward. The
columns are centred in outline B's core, which leaves about 208 um for the
lanes on the west, and 339 um on the east in outline A (208 um in B). Each
macro's top edge lies 0.8 um above a multiple of the 6.9 um routing grid. The
channel between groups 2 and 3 is at mid-height, where ``clk`` enters.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``feN_*`` beside the row of group N, ``clk``, ``rst_n``
     - met3
   * - north
     - ``tc_*``, ``l1a_*``
     - met2
   * - south
     - ``ser_*``, ``scan_*``, ``test_mode``
     - met2
   * - east
     - ``s_axi_*``, ``aclk``, ``aresetn``
     - met3

North and south pins lie within outline B's width, so they keep their places
in B.

Power grid
----------

The grid has met1 rails on the rows, vertical met4 straps (1.6 um on a
27.14 um pitch) and horizontal met5 straps (1.6 um on a 27.2 um pitch). The
met5 straps are the block's supply pins, where the top joins it, because met5
is shared with the top. Each macro's ``vccd1`` and ``vssd1`` rings join the
met5 straps that cross them by a macro grid. Signals use met1 to met4 only.
