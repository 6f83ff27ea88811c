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
     - header, read addressing, CRC-32, trailer, output FIFO and stage
   * - ``control_registers``
     - 1
     - AXI4-Lite front on ``aclk``, register file on ``clk``
   * - ``sram_512x32``
     - 10
     - wrapper of the kit macro
   * - ``clock_gate``
     - 10
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_4``, test enable on ``scan_en``
   * - ``reset_sync``
     - 2
     - two-stage reset synchronizer with test bypass

``HISTORY_DEPTH`` is the only size parameter. It is set at the first synthesis
so that the block comes nearest 38,000 cells (see ``runs/``).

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

The history stores ``HISTORY_DEPTH + 1`` entries but keeps at most
``HISTORY_DEPTH`` live. A new entry is therefore written into a place that was
empty in the cycle before, and the entries of a registered hit vector keep
their contents through cycle 2, when their slots are read.

Accept pipeline
---------------

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - accept captured at the pins
   * - 1
     - overflow decision, window compare of every entry, hit vector and tail
       position registered
   * - 2
     - per group, the oldest hit entry that owns a slot; group and deadtime
       masks; descriptor and pins registered (the descriptor bypasses an
       empty queue)
   * - 3
     - header into the output stage, first read address and chip select
       registered
   * - 4
     - the macro samples the address
   * - 5
     - read data after the falling edge, registered at the macro pins at the
       edge that ends cycle 5
   * - 6
     - data crosses the macro field on the read bus, CRC update, output
       register
   * - 7
     - first data word taken on ``ser_data``

The accept latency is 7 cycles against the bound of 8.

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
