Outline A from placement to GDS
===============================

The placed database of outline A (run place_a_1) was taken through the clock
tree, timing repair, global and detailed routing on met1 to met4, antenna
repair, fill and the GDS merge with ``flow/backend.mk`` and its hooks, on
eight threads. Setup is read at the slow corner (ss, 1.60 V, 100 C) and hold
at the fast corner (ff, -40 C, 1.95 V), both with propagated clocks. Inside
the flow both corners share one session. The final figures come from one
session per corner on the extracted SPEF of the flow. The SRAM figures rest
on its typical view, derated by 10%, and are estimates.

Clock tree
----------

The tree builder alone met neither the insertion delay nor the balance of
``aclk``. Its tree ran 11 to 14 levels deep and reached the registers of
``clk`` 4.03 to 4.11 ns after the pin, and those of ``aclk`` after 0.89 ns.
Where it grew a whole lane's gated net in a later try, its latest path ran
through a chain of single clkbuf_4 and clkbuf_8 cells across the row, up to
2.4 ns behind the gate, and these gated nets set the latency of the rest.

The tree is therefore built by ``flow/clock_tree.tcl`` down to taps, and the
builder only grows each tap into a small subtree:

* a root buffer at the west pin drives the spine buffers in the middle of the
  spine, one for each group of at most six loads of a clock line, grouped by
  side and then by direction;
* the lines are the south band, the four channels and two lines in the north
  band, since the macros block met1 to met4 and the clock can cross the
  field only there; a line more than 1200 um from the middle of the spine
  gets a repeater half way;
* on each line, drivers on the spine feed sectors of at most six taps to the
  west and to the east;
* every register group of 140 um square gets a ``clkbuf_16`` tap at its
  centre;
* each clock gate moves to the middle of the box round its loads, takes its
  clock from the spine buffer of its line, one level ahead of the register
  taps, and drives taps of its own through strong buffers beside it.

The branches (the 124 register taps, the 110 gated taps and ``aclk``) are
then evened out by ``flow/clock_balance.tcl``: delay cells go ahead of every
branch that arrives early on average. This is done on estimated wires after
the tree, and once more on extracted wires after detailed routing, with the
delay cells routed in as an ECO. The second pass is needed because the routed
branches differed from their estimates by up to 0.56 ns, which left a skew of
0.69 ns without it.

``scripts/clock_report.tcl`` measures insertion delay and skew at the slow
corner on every register and macro clock pin without the variation derates.
On the builder's own tree it failed as it should::

    clk all                  7602    4.032    4.155    4.083    0.122
    crossing skew 3.210 ns
    FAIL: clk insertion delay 4.155 ns over 3.5 ns
    FAIL: skew between the crossing registers 3.210 ns over 0.6 ns

On the final layout it passes::

    group                    pins      min      max     mean     skew
    clk registers            7582    2.938    3.178    3.053    0.240
    clk macro pins             20    2.932    3.131    3.029    0.199
    aclk registers             95    3.114    3.121    3.117    0.006
    crossing clk              745    2.965    3.157    3.052    0.192
    crossing skew 0.192 ns
    largest clock slew at a sink 0.157 ns

.. list-table::
   :header-rows: 1

   * - tree
     - read on
     - insertion (ns)
     - skew (ns)
     - aclk against clk (ns)
     - result
   * - builder alone
     - estimated wires
     - 4.155
     - 0.122
     - 3.210
     - fails insertion and crossing
   * - spine lines, builder on each line, balanced after the tree
     - estimated wires
     - 4.087
     - 0.340
     - 0.117
     - fails insertion
   * - taps of 140 um, sectors of six, balanced after the tree
     - extracted wires
     - 3.262
     - 0.689
     - 0.370
     - fails skew
   * - the same, trimmed again after routing
     - extracted wires
     - 3.354
     - 0.259
     - 0.137
     - passes, but 0.51 ns edges on a far spine net
   * - repeaters on far lines, gates at the box centre
     - extracted wires
     - 3.185
     - 0.281
     - 0.210
     - passes, but 0.54 ns edges at sign-off on a gate's drive net
   * - groups of loads split by side first (final)
     - extracted wires
     - 3.178
     - 0.246
     - 0.192
     - passes

Grouping the loads of a driver only by direction once put taps at both
ends of a channel on one drive net of lane gate 3, and sign-off read
0.541 ns at its far loads against the limit of 0.5 ns
(``clock_delay25458/A``). Splitting by side first brought the slowest trunk
edge to 0.43 ns on the flow's extraction, and sign-off passes. Groups of four
in place of six gave the root more loads (0.49 ns) and 3.35 ns of insertion,
so six stayed. The slowest edge at a register clock pin is 0.157 ns at the
slow corner, and sign-off's clock check, which limits it at the typical
corner, passes.

Scan enable
-----------

A timing run of sign-off on the fourth layout of the table failed its
electrical check on the scan enable::

    fail slew/func/ss_100C_1v60: 7729 pins over; worst group[1].lane.queue_count[0]$_DFF_PP0_/SCE 1.266 ns (at most 0.5)

The placed database already has 2.2 ns there. Case analysis holds
``scan_en`` constant in the constraints, so repair never sees its tree, and
timing repair took out some of its buffers (301 at placement, 264 after
routing). ``flow/scan_enable_repair.tcl`` repairs the design with the shift
enable free and then holds the tree below the port. Run once after the tree,
it brought the scan enable pins to 0.39 ns, but sign-off still found the
upper levels of the tree at 3.18 ns once routed::

    fail slew/func/ss_100C_1v60: 83 pins over; worst scan_enable_buffer_0_15/A 3.178 ns (at most 0.5)

It now runs again after global routing, on routed estimates, and the final
layout has no slew over 0.5 ns in shift mode with the enable free. Holding
the port's own net as well left 6.4 ns at the first buffers, which repair
could then no longer buffer, so that net stays free.

Routing
-------

With the kit's 0.2 derating of every layer, global routing left 704 tracks
of overflow on 682 edges, in the crowded north of the east strip (x 1500 to
2000 um, y 2750 to 3250 um) and at the mouth of channel 1 beside the spine.
The router reported free tracks at every edge. Without the derating there is
no overflow, and detailed routing ends with no violation. The incremental
route of the clock trim left 2 tracks over on one edge, which detailed
routing cleared. Antenna repair with a margin of 30% after global routing
left one net, which the repair after detailed routing cleared.

Stages of the final run
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router violations
     - design area (um2)
   * - clock tree, repaired
     - +1.420
     - 0
     - +0.200
     -
     -
     - 3,477,102
   * - global route, repaired
     - +1.228
     - 0
     - +0.198
     - 0
     -
     - 3,488,814
   * - detailed route with the clock trim
     -
     -
     -
     -
     - 0
     - 3,490,461
   * - final, slow corner alone
     - +1.092
     - 0
     - +0.535
     -
     -
     -
   * - final, fast corner alone
     - +4.126
     - 0
     - +0.141
     -
     -
     -

The flow figures read both corners in one session, with a hold margin of
0.2 ns. The trim after routing comes after hold repair and moves clock
branches. Fast-corner hold on the final SPEF was +0.029 ns with a margin of
0.1 ns and +0.075 ns with 0.15 ns, where sign-off read +0.050 ns. The trim
added 119 delay cells and rerouted 240 nets. Standard cells without fill and
taps cover 564,000 um2 against about 530,000 um2 at placement, and
utilization as sign-off counts it (cells, taps and macros over the core) is
43.9%.

Sign-off
--------

Sign-off's timing group, run with the level's configuration pointed at the
final DEF and GDS, passed all eight checks (slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics)::

    figures: period_ns=12.475 setup_slack_ns=1.0356 hold_slack_ns=0.13516 timed_endpoints=37844

Its placement, macros, grid, antenna and routing checks passed as well, with
``cell_area_um2=5.6416e+05`` and ``wire_length_um=3.6063e+06``. The antenna
check notes that the SRAM inputs go unchecked, because the configuration
names the kit's LEF of the macro, which has no gate areas, and not the copy
that the flow uses.

Not checked
-----------

drc, lvs, power and ir were not run on these layouts. The hand-off SPEF is
the flow's own extraction with the nominal rules, for one corner.

The final netlist
-----------------

After the unit bands, the split frame builder, the reset stages and the new
window compare, ``HISTORY_DEPTH`` 84 was taken through the same back end
(``make synth place final handoff clock-report``, run backend_a_7). Placement
(place_a_11) read -0.835 ns with ideal clocks, the worst path again the
window compare's ripple carries. Timing repair after the tree brought it to
+0.73 ns at global route and +0.70 ns in the flow's final report. Global
routing ended with no overflow (the first routes had 13,470 tracks over, on
the channel mouths), detailed routing with no violation, and antenna repair
inserted 85 diodes. The clock report on the routed SPEF::

    group                    pins      min      max     mean     skew
    clk registers            8715    3.110    3.394    3.231    0.284
    clk macro pins             20    3.109    3.366    3.217    0.257
    aclk registers             95    3.187    3.195    3.192    0.009
    crossing clk              746    3.133    3.332    3.228    0.199
    crossing skew 0.199 ns
    largest clock slew at a sink 0.167 ns
    clock tree within 3.5 ns insertion and 0.6 ns skew

The scan enable's port net had been held since placement, so its first
buffers saw edges of 12 ns at sign-off on the depth-87 layout; it is now
buffered by the repair after the tree (``flow/scan_enable_repair.tcl``), and
sign-off's electrical check passes on the depth-84 layout.

