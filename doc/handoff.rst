Hand-off views
==============

The chip top takes ``cathode_readout`` as a hard macro. For each outline
``make views LAYOUT_VARIANT=a`` (or ``b``) writes its views from the signed-off
final layout of that outline into ``build/handoff/<variant>/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cathode_readout.gds``
     - the layout as signed off, pin shapes on datatype 16 and 20
   * - ``cathode_readout.def``, ``cathode_readout.v``
     - the final DEF and netlist as signed off
   * - ``cathode_readout.lef``
     - the abstract: size, pins, supply pins and obstructions
   * - ``cathode_readout_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the functional mode, one cell each
   * - ``cathode_readout_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout at each corner
   * - ``cathode_readout_func.sdc``, ``cathode_readout_shift.sdc``
     - stand-alone constraints of the two modes

Abstract
--------

The abstract is the layout tool's ``write_abstract_lef -bloat_occupied_layers``
with its obstructions rewritten by ``scripts/write_abstract.tcl``. Signal pins
keep the shapes, layers and antenna figures of the layout: met2 on the north
and south edges, met3 on the east and west edges. ``VDD`` and ``VSS`` are the
horizontal met5 straps of the grid (1.6 um wide on a 27.2 um pitch for each
net), with ``USE POWER`` and ``USE GROUND``. The top joins them with met5
straps laid over them.

Every layer of the block, from the wells through li1, met1 to met4 and the
cut layers up to via4, is obstructed over the whole die, and met5 over all
of it but the supply straps, so the top routes nothing across the block.
Round each pin shape the obstruction leaves a clearance of one track pitch
on the pin's layer (0.46 um on met2, 0.68 um on met3, 3.4 um on met5), so
that the top's router can reach the pin. The layout tool's own abstract
covers every pin with its obstruction and leaves the cut layers open.

Timing views
------------

Each view is written in a session of its own, with one corner loaded, from
the final layout, the extracted parasitics of that corner and
``cathode_readout_func.sdc`` without its ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - view
     - cells
     - SRAM
     - wire RC rules
   * - slow
     - ss, 1.60 V, 100 C
     - typical, derated by 10%
     - sky130A max
   * - typ
     - tt, 1.80 V, 25 C
     - typical, derated by 10%
     - sky130A nom
   * - fast
     - ff, 1.95 V, -40 C
     - typical, derated by 10%
     - sky130A min

The kit has a typical view only for the SRAM, so every path into or out of
an SRAM is an estimate at the slow and fast corners. Each view says so in
its library comment.

The arcs count from the edge at the ``clk`` or ``aclk`` port and include the
block's clock insertion delay. Setup and hold arcs hold the block's paths
with its 5% derates. Clock-to-output arcs carry no derate, so the top
derates the view's cell as it derates its own cells. The inputs ``rst_n`` and
``aresetn`` are asserted asynchronously. Their arcs in the view include the
insertion delay, while the constraints bound them by
``set_max_delay -ignore_clock_latency``, which the top keeps. ``tc_data[2:0]``
are read by nothing and have no arcs.

Parasitics and netlist
----------------------

Each SPEF is extracted from the final layout with the kit's rules for its
corner and the kit's typical via resistances (mcon 9.3, via 4.5, via2 and
via3 3.41, via4 0.38 ohm). The netlist holds no physical-only cells (taps,
fill, decaps and antenna diodes), so a timer that reads it with a SPEF warns
about the diode nodes of the SPEF. Each diode adds under 1 fF to its net.

Constraints
-----------

``scripts/handoff_sdc.tcl`` generates the hand-off constraints from
``constraints/func.sdc`` and ``constraints/shift.sdc`` on the final layout with
all three corners loaded. They source no file and call no helper: clocks,
uncertainty, case analysis, drive and load, derates, port budgets and the
reset bounds stand as literal values, with the comments of the source. Each
port budget counts from the clock at one register, named by
``-reference_pin``, which lies nearest the mean arrival of its clock in
every corner. The file's first lines give the mean arrivals.

The generated files are committed in ``constraints/handoff/<variant>/``.
``make views`` stops when a newly generated file differs from the committed
one. ``make handoff-sdc`` then copies the new files there for review and
commit.

Checks
------

``make view-check`` compares the abstract with the final DEF: die size, pin
names, directions, uses, layers and rectangles must agree exactly. It also
requires the obstructions above, and that none of them covers a pin.

``make view-timing-check`` times every port that has a budget in
``cathode_readout_func.sdc`` at each corner twice: flat, on the final netlist
and SPEF, and through the view in a wrapper that holds only the block's
cell. Both sessions take the same port delays, counted from the clock port.
The worst setup and hold slack from each input and the worst late and early
slack at each output must agree within 20 ps. The views sample their tables
at six slews and three to five loads, and the differences measured on
outline A stay under 9 ps. A view of a neighbouring corner misses by more
than 0.5 ns. ``VIEW_CHECK_LIB`` names another view to check at every corner.
