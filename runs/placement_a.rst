Outline A through global placement
==================================

The synthesized netlist (``HISTORY_DEPTH`` 64, 32,595 cells, 7,677 registers)
was taken through floorplan, pins, macros, taps, grid, scan swap, global
placement with chain stitching and the scan enable tree, repair and detailed
placement under ``constraints/func.sdc``, with eight threads::

    make place place-check utilization layout-image

Timing is read at placement with ideal clocks, setup at the slow corner
(ss, 1.60 V, 100 C) and hold at the fast one. The SRAM figures rest on its
typical view, derated by 10%, and are estimates.

Outline
-------

``flow/floorplan.tcl`` sizes the core from the netlist with every flop counted
as its scan twin and with the taps that the rows will get.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after the scan swap
     - 409,060 um2
   * - macros
     - 2,845,385 um2
   * - tap share of the row area
     - 1.65%
   * - die
     - 2009.28 x 4018.56 um
   * - core
     - 1989.04 x 3995.68 um
   * - east strip given up by outline B
     - 127.88 um
   * - utilization at the start (cells, taps and macros over the core)
     - 42.01%

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
   * - place_a_1
     - as planned, units placed freely
     - +0.478
     - 0
     - +0.051
     - 43.49%
   * - place_a_2
     - registers of each unit held to its band by inclusive regions
     - failed in detailed placement
     -
     -
     - 88% (repair)
   * - place_a_3
     - soft halo of the macro placer cut from 40 to 10 um
     - -1.311
     - -17.3
     - +0.056
     - 43.6%
   * - place_a_bands_1
     - depth 88, gates named by unit, every unit held to its planned band
     - -9.654
     - -5721.8
     - +0.018
     - 46.06%
   * - place_a_bands_2
     - as place_a_bands_1, units placed freely
     - -0.442
     - -5.1
     - +0.056
     - 43.66%
   * - place_a_bands_3
     - as place_a_bands_1, accept queue and frame builder placed freely
     - -0.219
     - -0.5
     - +0.054
     - 43.95%
   * - place_a_bands_4
     - frame builder in the east strip with the register file
     - -0.907
     - -3.9
     - +0.008
     - 43.85%
   * - place_a_bands_5
     - east strip at full height, north band west of it
     - -0.392
     - -0.8
     - +0.005
     - 43.87%
   * - place_a_bands_6
     - as place_a_bands_5, serializer port registers at the foot of the spine
     - -1.221
     - -19.6
     - -0.002
     - 44.02%

place_a_1 meets the placed target. Its worst paths all lie in the track
history, so these are the paths for the RTL to shorten first::

    registers.cfg_window_before[0] -> history.hit_vector[63]   +0.478
      six full-adder carries (fa_2, 0.76 ns each), two maj3, nor4b
    history.hit_vector[57] -> history.match_slot[3]            +0.542
      oldest-hit priority over the 65 entries, or4 and nand4b chains

The window compare computes ``bx - WINDOW_BEFORE`` for every entry with a
ripple carry. A registered copy of the window bounds per compare group, or a
precomputed bound register, removes about 4 ns from the first path.

place_a_2 tried to hold each unit to its band of the floorplan (history, loop
and accepts north, frame builder south, registers east, lanes west beside their
rows). Only registers carry module names in the flat netlist, so only they
joined the regions. Timing-driven placement then buffered the stretched nets
to a design area of 6.66 mm2, repair added 35,187 buffers, and detailed
placement stopped with DPL-0036 at 88%. Without bands, place_a_1 leaves most
logic in the east part of the core and round mid height (19,000 of 32,000
cells east of x = 1700 um), and the north band nearly empty. Bands need the
gates grouped too, which takes a hierarchical netlist or grouping by fan-in
cone.

place_a_3 shows that the soft halo that the macro placer puts round the fixed
macros shapes the result: at 10 um, cells crowd the macro edges, and the
history's compare paths lose 1.8 ns. The flow keeps the placer's 40 um.

Unit bands
----------

From place_a_bands_1 on, the netlist is synthesized at ``HISTORY_DEPTH`` 88 with
``UNIT_BANDS=1``, which has synthesis keep the unit hierarchy for naming only.
Logic is still optimised across the unit borders and the netlist is written
flat, so registers keep their names and every gate takes its unit's path
(``history._12_``). Of 37,796 cells, 109 at the top level (the read bus OR)
belong to no unit. No cell changes: the count of every cell type equals that of
the flat netlist of place_a_4. Placed freely (place_a_bands_2), the named
netlist reached -0.442 ns against +0.423 ns for place_a_4, so the names alone,
through the placer's order, move the placed slack by about 0.9 ns, and smaller
differences between the runs below are within that spread. Equivalence with the RTL passes on the synthesized netlist and on the
placed, stitched netlist of place_a_bands_5 (the equivalence checker reported the netlists equivalent, exit 0).

Each band is an inclusive region, and every cell of its units joins the
region's group for global placement alone (``flow/unit_bands.tcl``). The
regions are removed again after global placement, so that repair and
legalization place their buffers freely and later steps see no regions. The
outline of the 88-deep netlist has a core of 2009.74 by 4036.48 um and an
east strip of 130.64 um. All runs below use eight threads.

place_a_bands_1 follows the plan: history, candidate loop and accept queue at the
north edge, frame builder at the south edge, register file in the east strip,
lanes beside their rows and banks above their rows. It fails by 9.7 ns::

    accepts.queue_group_mask[9][2] -> frames.slot_unpin[3]       -9.654
      9.6 ns of slew buffers across the field, then 11 ns in the frame builder
    accepts.fill[4] -> accepts.queue_deadtime_mask[10][1]         -3.694
      out through the frame builder's pop and back into the queue's write
    core_reset.stages[1] -> accepts.queue_evn[7][16] (recovery)   -4.410
    group[4].bank.read_register[56] -> frames.crc[14]             -3.350

The accept queue's head reaches the frame builder without a register, the
frame builder's pop returns to the queue's write enable in the same cycle, and
the history's match result takes the same way through the queue's bypass. The
accept queue and the frame builder can therefore not stand on opposite sides of
the macro field. With both left free (place_a_bands_3) timing nearly closes, but the
placer moves them into the strip that outline B gives up (8,306 cells east of
B's edge, against 5,956 for free units in place_a_bands_2).

place_a_bands_4 puts the frame builder into the east strip with the register file.
Only counter paths from the lanes to the register file fail, a 3.3 ns crossing
of the field followed by 8.3 ns of 32-bit increment. place_a_bands_5 lets the east
strip run to the top of the core and ends the north band at the field's east
edge. The frame builder then stands at the top of the strip beside the accept
queue, the register file below it beside the AXI pins, and three counter
endpoints remain::

    group[3].lane.count_error[1] -> registers.counter[19][31]    -0.392

place_a_bands_5 is the setting that ``UNIT_BANDS=1`` gives. Its units stand in their
bands (per band, share of the unit's cells inside it after legalization):

.. list-table::
   :header-rows: 1

   * - band
     - units
     - inside
   * - north
     - history, candidate loop, accept queue
     - 99.8%
   * - east strip (inside outline B)
     - register file, frame builder
     - 98.6%
   * - west strip beside each row
     - lanes 0 to 4
     - 99.3 to 100%
   * - channel above each row
     - banks 0 to 4
     - 80.0 to 87.5%

The north band is filled, 1,392 of 58,675 cells stand east of outline B's
edge, and ``make place-check`` passes (43.87% as placed, 42.36% without the
cells that the flow added, 8 chains of 1,103 or 1,104 flops).

The frame builder's output stage is then about 2.8 mm from the serializer
pins (``frames.ser_valid`` at y = 2788 um), which meets the 5.0 ns output
budget at placement but does not keep the port registers beside their pins.
place_a_bands_6 holds the 66 ``frames.ser_*`` registers at the foot of the spine.
``ser_ready`` then runs to the output FIFO in the east strip and back
(-0.881), and the reset tree's buffering misses recovery by 1.221 ns. The
output FIFO and its gates would have to move with the port registers, which
needs the output stage to be a module of its own, so that its gates carry
their own name.

``runs/placed_a.png`` shows place_a_bands_5, drawn from the placed DEF with
one colour a unit: history blue, candidate loop cyan, accept queue purple,
frame builder red, register file orange, lanes green, banks brown, other cells
grey and macros pale grey, with outline B's edge dashed. The layout picture of
``make layout-image`` shows only the power grid at this size, because its
display settings take effect only in the GUI.

The remaining misses ask for RTL changes: a registered descriptor between the
accept queue and the frame builder (the spare latency cycle allows one), the
lane event pulses registered in the register file before the counters, and
the registered window bounds for the history's compare.

Flow checks
-----------

Each check of the flow was run once on a bad input in a scratch variant:

.. list-table::
   :header-rows: 1

   * - input
     - stage
     - result
   * - constraints with ``get_ports fe9_valid``
     - floorplan
     - FLW-0931, 1 query matches nothing
   * - constraints without the serializer's output delays
     - global placement
     - FLW-0934, 66 unconstrained endpoints
   * - spine width of 100.003 um
     - grid
     - FLW-0932, 5 macros off the manufacturing grid
   * - grid without the body connections of the cells
     - grid
     - FLW-0933, 32,961 supply pins unconnected
   * - ``EAST_STRIP`` of 500 um, given to the floorplan check
     - check_floorplan
     - 5 macros and 4 scan ports in the strip, exit 1

A grid without the SRAM supplies stops pdngen itself (PDN-0217) before the
check runs.

Not checked
-----------

Global routing was not run, so there is no overflow figure and no router DRC.
The unit band runs (place_a_bands_1 to place_a_bands_6) were not given to ``signoff run
--early``, and place_a_bands_1 ran under a copy of the constraints that left
``scan_en`` free, the later ones with it held at 0.
The clock tree is not built, and hold is read with ideal clocks. The placed DEF
of place_a_1 passed ``signoff run --early`` (lock, exceptions, constrained,
sdc, and the tap rule on all 49,880 placed cells; SIGNOFF PARTIAL, as an early
run gives).

Scan enable in the layout constraints
-------------------------------------

Run place_a_scan_en_free left ``scan_en`` free in the layout's constraints, so
that the chain paths would get hold repair at the functional clocks. On the
same depth-64 netlist as place_a_1 the worst slack fell from +0.478 to
-4.526 ns (TNS -337 ns). The scan enable reaches 7,687 pins from a port with
6.2 ns of input delay, and the placement then spent its effort elsewhere: the
worst path became the accept queue's head through the frame builder's pop
(``accepts.fill[1]`` to ``frames.reserved[3]``, 60 cells, most of them
buffers). Holding ``scan_en`` at 0 again gave back +0.478 ns. The chain paths
are left to a shift-mode hold repair after the clock tree.

Depth 88
--------

Run place_a_4 places the netlist of ``HISTORY_DEPTH`` 88 (37,796 cells) in the
outline derived from it (die 2029.98 by 4059.96 um, core 2009.74 by
4036.48 um, 42.02% at the start). The worst setup slack is +0.423 ns at the
slow corner and the worst hold slack +0.052 ns at the fast corner, both with
ideal clocks. Placed utilization is 43.67%. The eight chains hold 1,103 or
1,104 of the 8,829 scan flops each. The placed netlist was proved equal to the
RTL, and ``signoff run --early`` on the placed DEF passed lock, exceptions,
constrained, sdc and the tap rule.

Split frame builder with unit bands
-----------------------------------

After the frame builder was split into a sequencer and an output stage
(review row F1), the sequencer joined the north band and the output stage got
a band of its own at the south pins. The bands are now the default
(``UNIT_BANDS = 1``). Synthesis keeps the borders of ``event_buffer`` and
``output_stage`` even with the units named: in a first try the banks' AND
with the group select had been merged into the output stage's cells and
pulled south, and the select then snaked across the field
(``group[3].bank.group_select`` to ``outputs.ser_data[23]``, -2.54 ns).

Run place_a_5 met the functional paths within 0.18 ns, but the core reset
missed recovery by 2.03 ns::

    registers.lane_error_seen[9]/RESET_B   required 12.39   arrival 14.42   -2.03
      core_reset.stages[1] -> mux2i -> 40 repair buffers in a chain -> east strip

The floorplan and placement repair had built the reset's fan-out to 7,009
flops as a chain of buffers and inverters. ``flow/reset_tree.tcl`` now takes
every net that reaches over a thousand reset pins, removes its repeaters
(929 here) and builds a tree by location of fan-out 24, as the scan enable
gets. Run place_a_6 then met recovery, and its worst path is the history's
window compare again:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - worst path
   * - place_a_5
     - -2.030
     - -25.3
     - +0.013
     - core reset recovery
   * - place_a_6
     - -0.208
     - -0.89
     - +0.012
     - ``cfg_window_before`` to ``history.hit_vector[12]``

In place_a_6 every unit lies in its band (north 99.8%, lanes 99.5 to 100%,
banks 70 to 92%, east 99.8%, south 99.9%), 814 of 61,268 cells lie in outline
B's strip, utilization is 43.79%, the eight chains hold 1,117 flops each, the
placed netlist was proved equal to the RTL, and ``make place-check`` passed.
The window compare (a 12-bit add and compare per entry, with the window bound
computed from the configuration in the same cycle) is the next RTL change if
the tree and routing take the margin away.

Reset stages, header register and window compare
------------------------------------------------

At ``HISTORY_DEPTH`` 87 in the named netlist, four more runs followed the
worst placed path from one RTL cause to the next:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - worst path
   * - place_a_7
     - read-bus OR cells held to the spine
     - -1.718
     - core reset recovery through the reset tree's root
   * - place_a_8
     - one ``reset_stage`` flop of the core reset for each unit
     - -2.640
     - ``frames.header_push`` to ``outputs.ser_data[40]``, the header
       crossing the die into the output register without a register
   * - place_a_9
     - header registered at the output stage
     - -1.169
     - ``accepts.pin_bx[0]`` to ``history.hit_vector[10]``
   * - place_a_10
     - window compare as a distance from the accept
     - -1.012
     - ``accepts.pin_bx[0]`` to ``history.hit_vector[61]``

In place_a_8 the reset recovery is met with 2.48 ns to spare, and from
place_a_9 on the worst path is the history's window compare alone. In
place_a_10 it is a single 12-bit subtraction, which synthesis built for area
as a ripple of ten ``fa_1`` carries at about 0.91 ns each::

    accepts.pin_bx[0]/Q                      0.890
    history._29279_/COUT (fa_1) ... _29288_  2.943 .. 11.218
    history.hit_vector[61]/D                 12.442   slack -1.012

Placement repair does not resize it, and the timing repair after the clock
tree does: the same netlist reached +0.37 ns at global route (backend_a_6 in
``runs/backend_a.rst``). The placed figure of the final netlist therefore
misses the trial target of about -0.6 ns by 0.4 ns, while every later stage
meets timing. Synthesis for speed on this compare is the next step if margin
is wanted at placement.
