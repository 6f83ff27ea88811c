Integration
===========

The chip top takes ``cathode_readout`` as a hard macro in sky130hd, in one of
two outlines. Outline A is the full block. Outline B is the same netlist in a
die that is narrower by a full-height strip of the east edge, which the anode
readout takes in the next stepping. The north, south and west pins of both
outlines are identical, the east pins move west with the edge, and signals
use met1 to met4 only, so met5 over the block carries the supply straps alone.

Outline A is signed off (``runs/signoff_a.rst``). Outline B is laid out, and
its scan shift, four-state reset run, clock report and final utilization have
been run with ``LAYOUT_VARIANT=b``, but its sign-off has not been run and its
hand-off views are not built. Every B figure that only sign-off or the views
can give reads "not yet measured" below.

Outlines
--------

Both outlines have their origin at the south-west corner of the die, with the
core inset by 10.12 um on the west and east, 10.88 um on the south and
13.60 um on the north. Outline B is outline A less the strip from
x = 1902.10 um to 2033.20 um. The strip is a tenth of A's core area less the
macros, over the core height, rounded up to whole placement sites of 0.46 um
(``flow/floorplan.tcl``). The macros stand at the same places in both
outlines.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - record
   * - die (width by height)
     - 2033.20 by 4066.40 um
     - 1902.10 by 4066.40 um
     - ``make pin-compare`` (``runs/pins_ab.rst``)
   * - core, lower left to upper right
     - (10.12, 10.88) to (2023.08, 4052.80) um
     - (10.12, 10.88) to (1891.98, 4052.80) um
     - ``make pin-compare``
   * - east strip given up
     - none
     - 131.10 um, full height
     - ``make pin-compare`` with ``PIN_COMPARE_STRIP=131.10``
   * - utilization at the end (cells, taps and macros over the core)
     - 44.29%
     - 46.89% (limit 47%)
     - ``make utilization-final``, ``runs/own_checks_a.rst`` for A,
       ``LAYOUT_VARIANT=b`` for B
   * - SRAM macros
     - ten, 683.1 by 416.54 um
     - the same, at the same places
     - ``doc/specification.rst``, section Floorplan

Pins
----

Pins lie on the die edge. Signal pins on the west and east edges are met3
rectangles of 0.80 by 0.30 um, and those on the north and south edges met2
rectangles of 0.14 by 0.49 um. Positions below are the centres along the edge
in micrometres, from the south on the west and east edges and from the west
on the north and south edges. ``make pin-compare`` compares the final DEFs of
both outlines and writes every port with its edge, layer, position, shape and
order to ``runs/pins_ab.rst``. On the final DEFs of A and B it found no
difference in the north, south and west pins, and the east pins 131.10 um
further west with the same layer, shape, height and order.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - count
     - positions
   * - west
     - ``fe0_data[0:47]``, ``fe0_req``, ``fe0_valid``
     - 50
     - 430.100 to 838.100, beside the SRAM row of group 0
   * - west
     - ``fe1_*`` in the same order
     - 50
     - 989.060 to 1397.060
   * - west
     - ``fe2_*``
     - 50
     - 1548.020 to 1956.020
   * - west
     - ``clk``, ``rst_n``
     - 2
     - 2026.060, 2036.940, in the channel between groups 2 and 3
   * - west
     - ``fe3_*``
     - 50
     - 2106.980 to 2514.980
   * - west
     - ``fe4_*``
     - 50
     - 2665.940 to 3073.940
   * - north
     - ``tc_data[0:31]``, ``tc_valid``, ``l1a_bx[0:11]``,
       ``l1a_evn[0:23]``, ``l1a_valid``
     - 70
     - 760.610 to 1141.490 on a 5.52 um pitch
   * - south
     - ``scan_en``, ``ser_data[0:63]``, ``ser_last``, ``ser_ready``,
       ``ser_valid``, ``test_mode``
     - 69
     - 872.850 to 1029.250 on a 2.30 um pitch
   * - south
     - ``scan_in[i]`` and ``scan_out[i]`` for each chain ``i``
     - 16
     - ``scan_in[0]`` at 124.890, each next chain about 235.3 um further
       east, ``scan_out[i]`` 5.52 um east of ``scan_in[i]``
   * - east
     - ``aclk``, ``aresetn``, then ``s_axi_aw*``, ``s_axi_w*``,
       ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*`` (each group in name order)
     - 108
     - 1741.140 to 2323.220 on a 5.44 um pitch, at x = 2032.80 in A and
       1901.70 in B

With the two supply pins the block has 517 ports. The north and south pins lie
within B's width, which is why they could keep their places.

Supply and routing
------------------

The grid (``flow/pdn.tcl``) has met1 rails on the cell rows, vertical met4
straps and horizontal met5 straps. The met5 straps are the supply pins
``VDD`` and ``VSS`` of the DEF and the abstract, where the top joins the
block.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch for each net
     - placement
   * - met5, ``VSS``
     - horizontal
     - 1.6 um
     - 27.2 um
     - 149 straps, centres at y = 24.48 + 27.2 k um (k = 0 to 148)
   * - met5, ``VDD``
     - horizontal
     - 1.6 um
     - 27.2 um
     - 148 straps, centres at y = 38.08 + 27.2 k um (k = 0 to 147)
   * - met4, ``VSS``
     - vertical
     - 1.6 um
     - 27.14 um
     - centres at x = 23.69 + 27.14 k um, 74 in A and 69 in B
   * - met4, ``VDD``
     - vertical
     - 1.6 um
     - 27.14 um
     - centres at x = 37.26 + 27.14 k um, 74 in A and 69 in B
   * - met1, both nets
     - horizontal
     - 0.48 um
     - cell rows
     - on every row

Every met5 strap runs the core's width, from x = 10.12 um to 2023.08 um in A
and to 1891.98 um in B, at the same heights in both outlines. The top joins
the block by laying its own met5 straps of the same net over these, on the
same 27.2 um pitch. The block's IR figure assumes every strap fed, so the top
should connect each of the 297 straps. Each SRAM's ``vccd1`` and ``vssd1``
rings join the met5 straps that cross them through met4.

Signals are routed on met1 to met4 only (sign-off's routing check of A
found no net above met4). The abstract obstructs the wells, li1, met1 to met4
and every cut layer up to via4 over the whole die, and met5 over all of it
except the supply straps, so the top routes no signal and places nothing over
the block. The obstruction leaves one track pitch round each pin
on its own layer (0.46 um on met2, 0.68 um on met3, 3.4 um round the met5
straps), so that the top's router can reach the pins from outside. The block
carries metal fill on met1 to met4 and none on met5. The GDS has its pin
shapes on datatype 16 and again on 20.

Clocks
------

``clk`` (80.16 MHz) enters on the west edge and ``aclk`` (40.08 MHz, rising
edges aligned with ``clk``) on the east edge. Both come from one source and
the paths between them are timed as synchronous. In shift mode the tester
drives one 25 MHz clock into both ports, and ``scan_en`` opens every clock
gate. The shift clock runs through the same tree, so its insertion delay is
that of the functional clocks.

The insertion delays below were read by ``scripts/clock_report.tcl`` on the
final DEF of each outline, without the variation derates, at every register
and SRAM clock pin (8,735 sinks of ``clk`` of which 20 are SRAM pins, and 95
of ``aclk``). The extraction is named in each row. The hand-off extraction
uses the kit's maximum RC rules at the slow corner and the minimum rules at
the fast one, as ``make views`` does (``scripts/extract_corner.tcl``), and
is the parasitic view that the top receives. The fast corner on the hand-off
extraction, for example, is read by::

    make clock-report LAYOUT_VARIANT=a CLOCK_REPORT_CORNER=fast \
      CLOCK_REPORT_SPEF=build/handoff/a/cathode_readout_fast.spef

B's views are not yet built, so its hand-off extractions were made by the
same script with the same rules outside ``make views``. Sign-off's own
extraction is the one that the sign-off run of A made at each corner.

.. list-table::
   :header-rows: 1

   * - outline
     - corner
     - extraction
     - ``clk`` (ns)
     - ``clk`` mean
     - ``clk`` skew
     - ``aclk`` (ns)
     - crossing skew
   * - A
     - slow
     - hand-off
     - 3.205 to 3.519
     - 3.353
     - 0.314
     - 3.230 to 3.239
     - 0.227
   * - A
     - slow
     - sign-off's own
     - 3.191 to 3.583
     - 3.409
     - 0.392
     - 3.237 to 3.245
     - 0.232
   * - A
     - slow
     - the flow's (``make clock-report``)
     - 3.109 to 3.394
     - 3.231
     - 0.285
     - 3.187 to 3.195
     - 0.199
   * - A
     - fast
     - hand-off
     - 1.136 to 1.298
     - 1.226
     - 0.162
     - 1.232 to 1.236
     - 0.124
   * - A
     - fast
     - sign-off's own
     - 1.150 to 1.324
     - 1.265
     - 0.174
     - 1.241 to 1.244
     - 0.123
   * - B
     - slow
     - hand-off
     - 3.320 to 3.591
     - 3.447
     - 0.271
     - 3.354 to 3.360
     - 0.193
   * - B
     - slow
     - sign-off's own
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - B
     - slow
     - the flow's (``make clock-report``)
     - 3.255 to 3.473
     - 3.329
     - 0.218
     - 3.316 to 3.322
     - 0.169
   * - B
     - fast
     - hand-off
     - 1.187 to 1.320
     - 1.256
     - 0.133
     - 1.277 to 1.280
     - 0.071
   * - B
     - fast
     - sign-off's own
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured

The crossing skew spans the registers that exchange data between ``aclk``
and ``clk`` (45 of ``aclk`` and 746 of ``clk``). The specification limits the
insertion delay to 3.5 ns and the skew to 0.6 ns at the slow corner. Every
skew meets its limit. The latest ``clk`` sink meets 3.5 ns on the flow's
extraction, which ``make clock-report`` and ``make signoff`` read, but not on
the kit's maximum RC rules: it is 3.519 ns (A) and 3.591 ns (B) on the
hand-off extraction and 3.583 ns on sign-off's own extraction of A. The
means stay below 3.5 ns on every extraction.

The top balances its trigger interface (``tc_*``, ``l1a_*``), serializer
(``ser_*``), front ends and register master against the clock at the block's
port registers, which is what the port budgets count from. Sign-off measures
it at the registers behind the ports:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, 923 port registers: mean, spread
     - ``aclk``, 92 port registers: mean, spread
     - record
   * - slow (ss, 1.60 V, 100 C)
     - 3.41 ns, 0.203 ns
     - 3.241 ns, 0.005 ns
     - sign-off of A, clocks check (``runs/signoff_a.rst``)
   * - typical (tt, 1.80 V, 25 C)
     - 1.913 ns, 0.095 ns
     - 1.858 ns, 0.003 ns
     - sign-off of A
   * - fast (ff, 1.95 V, -40 C)
     - 1.265 ns, 0.062 ns
     - 1.243 ns, 0.002 ns
     - sign-off of A
   * - every corner, outline B
     - not yet measured
     - not yet measured
     -

Sign-off limits the spread to 0.5 ns on ``clk`` and 0.7485 ns on ``aclk``.

Port budgets
------------

The specification's budgets are in ``signoff/cathode_readout.limits.toml``
(``[[timing.port]]``). ``signoff/cathode_readout.toml`` adds a delay for the
ports outside their own mode, since every port needs one in every mode. Each
budget is the largest external delay, with 0 ns as the smallest, and counts
from the clock at a register of the block that lies nearest the mean
arrival of its clock (``-reference_pin`` in the hand-off constraints, which
name it). Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every
output loaded with 20 fF.

Slack is sign-off's for outline A in the mode of each row, setup at the slow
corner and hold at the fast corner, the worst over the ports of the row. It
comes from the timing reports of the sign-off run (``runs/signoff_a.rst``),
which hold the slack of every corner. No port path touches an SRAM.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget
     - from
     - A setup
     - A hold
     - B
   * - ``fe*_data``, ``fe*_valid``
     - in
     - 6.8 ns
     - specification
     - +2.544 ns
     - +0.112 ns
     - not yet measured
   * - ``fe*_req``
     - out
     - 6.8 ns
     - specification
     - +3.340 ns
     - +0.337 ns
     - not yet measured
   * - ``tc_*``
     - in
     - 5.6 ns
     - specification
     - +3.827 ns
     - +0.216 ns
     - not yet measured
   * - ``l1a_*``
     - in
     - 6.2 ns
     - specification
     - +2.161 ns
     - +0.153 ns
     - not yet measured
   * - ``ser_ready``
     - in
     - 5.0 ns
     - specification
     - +1.340 ns
     - +0.239 ns
     - not yet measured
   * - ``ser_data``, ``ser_valid``, ``ser_last``
     - out
     - 5.0 ns
     - specification
     - +3.619 ns
     - +0.290 ns
     - not yet measured
   * - ``s_axi_*`` inputs
     - in
     - 12.5 ns
     - specification
     - +8.186 ns
     - +0.161 ns
     - not yet measured
   * - ``s_axi_*`` outputs
     - out
     - 12.5 ns
     - specification
     - +10.326 ns
     - +0.289 ns
     - not yet measured
   * - ``scan_in``, ``scan_out`` in functional mode
     - in, out
     - 6.2 ns
     - ``cathode_readout.toml``
     - +3.015 ns
     - +0.177 ns
     - not yet measured
   * - ``rst_n``
     - in
     - 12.475 ns maximum delay
     - ``constraints/func.sdc``
     - +3.830 ns
     - not checked
     - not yet measured
   * - ``aresetn``
     - in
     - 24.95 ns maximum delay
     - ``constraints/func.sdc``
     - +23.327 ns
     - not checked
     - not yet measured
   * - ``scan_*`` in shift mode
     - in, out
     - 20 ns
     - specification
     - +16.740 ns
     - +0.177 ns
     - not yet measured
   * - every other port in shift mode
     - in, out
     - 20 ns
     - ``cathode_readout.toml``
     - +13.865 ns
     - +0.112 ns
     - not yet measured

The worst ports are ``fe1_data[38]`` (setup) and ``fe3_data[3]`` (hold) of the
front ends, ``l1a_evn[22]`` and ``l1a_evn[3]`` of the accepts, and
``ser_ready`` in shift mode. The reset inputs are asserted asynchronously and
bounded by ``set_max_delay -ignore_clock_latency`` to one period of their
clock, while removal is left to their synchronizers. Their paths in the
timing views include the insertion delay, and the top keeps the bounds of
the constraints. The hold margin of the inputs rests on the ``buf_4``
driver: without it ``fe3_data[3]`` reads -0.01 ns at the fast corner
(``runs/views_a.rst``).

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer on its own clock. The outcomes are specified
in ``doc/interface.rst``, section Resets, and the synchronizers and reset
stages in ``doc/specification.rst``, section Clocks, resets and modes.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest pulse
     - clears
     - first transfer after release
   * - ``rst_n``
     - 2048 ``clk`` cycles
     - the core and every register of the address map
     - at the fourth rising ``clk`` edge at which ``rst_n`` is sampled high
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - the AXI front and its half of the handshake
     - from the third ``aclk`` edge at which ``aresetn`` is sampled high

Either reset may be asserted at any time, alone or with the other, so the
two may also be released in either order. No port accepts a transfer while
the logic behind it is in reset. A core reset alone holds
``feN_req`` and ``ser_valid`` low, ignores stream words, candidates and
accepts, keeps the AXI ready outputs low and answers a pending access with
``SLVERR``. An AXI reset alone holds every AXI output low and never creates
or repeats an access in the core. With ``test_mode`` high both synchronizers
are bypassed.

Scan
----

Every flop is on one of eight chains, stitched after placement. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``, and none inverts. The tester
drives both clock ports with the 25 MHz shift clock, holds ``scan_en`` and
``test_mode`` high, and holds ``rst_n`` and ``aresetn`` high (inactive), since
``test_mode`` passes them straight to every register clear
(``constraints/shift.sdc``). In functional operation ``scan_en`` and
``test_mode`` are held low.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - record
   * - scan flops, chains
     - 8,810 on 8
     - 8,810 on 8
     - ``scripts/scan_chains.py`` in ``make scan-shift``
   * - chain length
     - 1,102 for chains 3 and 7, 1,101 for the other six
     - the same
     - ``make scan-shift``
   * - shift through every chain at 25 MHz
     - 0 wrong or unknown bits
     - passed
     - ``make scan-shift``, ``runs/own_checks_a.rst`` for A,
       ``LAYOUT_VARIANT=b`` for B
   * - shift-mode setup, slow corner
     - +13.865 ns
     - not yet measured
     - sign-off of A

Not covered: no capture patterns exist for the block, so only the shift has
been simulated. The SRAMs carry no scan and no self-test. ``test_mode``
deselects them, so they see no access while the chains shift.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - record
   * - power of the sustained workload, typical corner
     - 121.4 mW
     - not yet measured
     - sign-off of A, bench run ``test=workload``
   * - of which in the ten SRAMs
     - 54.7 mW
     - not yet measured
     - sign-off of A
   * - static IR drop, ``VDD``
     - 0.49 mV (0.027%)
     - not yet measured
     - sign-off of A
   * - static IR drop, ``VSS``
     - 0.49 mV (0.027%)
     - not yet measured
     - sign-off of A

Sign-off takes the power of each SRAM from its typical view and the 5 mW
assumed for each macro (``signoff/cathode_readout.toml``, ``[power]``), so the
power and both IR figures are estimates. The IR drop is static, with ideal
supplies at all 148 ``VDD`` and 149 ``VSS`` straps on met5. The drop of the top's own grid down to
the straps is not included, and adds to the block's within the 3% that the
specification allows each rail.

The SRAM has a typical timing view only, which every corner takes, derated
by 10% in the constraints. Every slack on a path into or out of an SRAM, the
SRAM arcs of the timing views, and the power and IR figures above are
therefore estimates. The port budgets and the clock figures do not pass
through an SRAM.

Views
-----

``make views LAYOUT_VARIANT=a`` (or ``b``) writes the views of an outline from
its final layout into ``build/handoff/<outline>/``. For outline B only the
GDS, the final DEF and the netlist exist so far. B's abstract, timing views,
parasitics and hand-off constraints are not yet built, and its constraints
are not yet committed in ``constraints/handoff/b``.

.. list-table::
   :header-rows: 1

   * - step at the top
     - file in ``build/handoff/<outline>/``
   * - floorplan, placement, routing, the power grid
     - ``cathode_readout.lef``: size, signal pins, the met5 supply straps
       (``USE POWER``, ``USE GROUND``) and the obstructions
   * - GDS merge, DRC and LVS
     - ``cathode_readout.gds``, the layout as signed off
   * - timing with the block as one cell
     - ``cathode_readout_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - flat timing across the hierarchy
     - ``cathode_readout.v`` with ``cathode_readout_slow.spef``, ``_typ.spef``,
       ``_fast.spef``
   * - the block's constraints, functional and shift mode
     - ``cathode_readout_func.sdc``, ``cathode_readout_shift.sdc``
   * - gate-level simulation, equivalence, LVS netlist
     - ``cathode_readout.v``
   * - checks against the layout (pins, grid)
     - ``cathode_readout.def``, the final DEF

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

Abstract
~~~~~~~~

The abstract keeps the signal pins of the layout with their shapes, layers
and antenna figures, and takes ``VDD`` and ``VSS`` as the met5 straps. Its
obstructions are written by ``scripts/write_abstract.tcl`` as described under
Supply and routing, because the layout tool's own abstract covers every pin
and leaves the cut layers open.

Timing views
~~~~~~~~~~~~

Each view is written in a session of its own with one corner loaded, from
the final layout, the extraction of that corner and
``cathode_readout_func.sdc`` without its ``set_driving_cell``. The arcs count
from the edge at the ``clk`` or ``aclk`` port and include the block's
insertion delay. Setup and hold arcs hold the block's paths with its 5%
derates. Clock-to-output arcs carry no derate, so the top derates the view's
cell as it derates its own. ``tc_data[2:0]`` are read by nothing and have no
arcs. The shift mode has constraints but no timing view.

Parasitics and netlist
~~~~~~~~~~~~~~~~~~~~~~

Each SPEF is extracted from the final layout with the kit's rules for its
corner and the kit's typical via resistances (mcon 9.3, via 4.5, via2 and
via3 3.41, via4 0.38 ohm). The netlist holds no physical-only cells (taps,
fill, decaps and antenna diodes), so a timer that reads it with a SPEF warns
about the diode nodes of the SPEF. Each diode adds under 1 fF to its net.

Constraints
~~~~~~~~~~~

``scripts/handoff_sdc.tcl`` generates the hand-off constraints from
``constraints/func.sdc`` and ``constraints/shift.sdc`` on the final layout with
all three corners loaded. They source no file and call no helper: clocks,
uncertainty, case analysis, drive and load, derates, port budgets and the
reset bounds stand as literal values, with the comments of the source. Each
port budget names its reference register, the one nearest the mean arrival
of its clock in every corner, and the file's first lines give the mean
arrivals. The generated files are committed in
``constraints/handoff/<outline>/``, and ``make views`` stops when a newly
generated file differs from the committed one until ``make handoff-sdc`` has
copied it there.

Checks
~~~~~~

``make view-check`` compares the abstract with the final DEF (die size, pin
names, directions, uses, layers and rectangles must agree exactly) and
requires the obstructions above without any covering a pin.
``make view-timing-check`` times every port with a budget at each corner, flat
on the final netlist and SPEF and through the view, with the same port
delays. The worst setup and hold slack of each input and the worst late and
early slack of each output must agree within 20 ps. On outline A the
differences stayed under 9 ps, and a view of a neighbouring corner missed by
more than 0.5 ns (``runs/views_a.rst``). No top has yet placed or routed
against the views, and outline B's views have not been checked.
