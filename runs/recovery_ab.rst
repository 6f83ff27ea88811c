Release 1.1: area, power and clock latency recovered
====================================================

Release 1.0 met every limit with little room left. Outline B ended at
46.92% utilization against 47%, A carried 144,121 um2 of repeaters, and the
latest ``clk`` sink of B arrived 2 ps inside the 3.5 ns limit on
sign-off's own extraction. Release 1.1 takes each outline's 1.0 routed
database (variants ``a11`` and ``b11``) and plans its repeaters, sizes and
clock delay cells again on the final places. Netlist logic, scan chains,
pins, outline, taps and grid stay as in 1.0, and sign-off holds each 1.1
layout to its 1.0 start with ``[frozen]``.

Causes
------

Repeaters. ``make area-breakdown`` on both 1.0 layouts showed that most
repeaters came from timing-driven global placement on estimates that later
moved (A, ``rebuffer``, 118,541 um2), and that the repairs after global
routing sized thousands of cells up while a handful of endpoints failed.
The router's repair after global routing sizes every cell together once any
endpoint misses ("all cells are sized together, for slack and area, whichever
ends fail"), which on B 1.0 added 14,493 um2. The slew limit of the
constraints (0.5 ns on every net at the slow corner) is what the remaining
load buffers serve: on B 1.0's extracted wires most buffered nets reach
0.2 to 0.4 ns at their sinks.

Clock latency. The tree's trunk buffers (``clkbuf_16``) each drove 0.2 to
0.33 pF of met3 and met4, so every trunk stage passed on 0.35 to 0.48 ns of
slew and took 0.5 to 0.65 ns. The latest 1.0 sink was the end of five such
stages. The balancing of 1.0 lifted every branch to the latest one with
one to four delay cells.

Extraction. The 80 to 100 ps between the two extractions of 1.0 is the
extractor, not the layout. The router's extractor and sign-off's, given the
same layout, rules file and cut resistances, differ in the capacitance of
each layer: sign-off's gives the long met4 clock spines about 10% more
(``clock_spine31278``: 174.5 fF against 192.3 fF), mostly coupling to the
supply straps, and so the spine buffers are slower. On A's latest sink the
difference was +77 ps (cells +59 ps, wires +18 ps), and +64 ps on average
over all ``clk`` sinks. None of the router's earlier extraction versions
matches sign-off's.

Fix
---

``flow/recovery.tcl`` runs on the 1.0 routed database of the same outline:

- antenna diodes and signal wires are removed, and every repeater that a
  repair planned (clock-cell repeaters and the inverters that B kept for
  inverted loads included) is taken out, as B's own flow did to A;
- the synthesized cells go back to their floorplan sizes;
- trunk drivers over 0.15 pF share their loads with a twin beside them, and
  those still over 0.25 pF are split once more;
- the clock delay cells are chosen anew to a skew aim of 0.25 ns below the
  latest sink without delay cells, instead of to the latest branch;
- slew and load are repaired, and setup is judged on global routes; cells of
  paths that miss there return to their 1.0 sizes, and the setup repair then
  changes only the cells of failing paths, without the finish that sizes
  every cell.

After global routing the same confined setup repair runs, and the antenna
repair uses metal bridges only. After detailed routing, on the extracted
wires, the taps and the tree builder's leaf buffers take the smallest clock
buffer whose loads stay within 0.20 ns at the slow corner, the branches are
evened out to the skew aim again, and the slew repair (10% margin) includes
the scan enable tree, whose case analysis hides it from repair. The hand-off
parasitics of 1.1 are extracted by the same extractor as sign-off's, from
the final DEF (``tools/views.mk``), so the views and sign-off agree.

Runs
----

Cell area at the end counts every cell but taps, fill and macros, as
sign-off's ``cell_area_um2`` does; 1.0 ended at 673,622 um2 (A) and
648,254 um2 (B). Each run is the flow from the 1.0 routed databases to the
final layout of both outlines, at the commit of its change.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - A (um2)
     - B (um2)
     - result
   * - recovery_1
     - repeaters planned again on each outline's own 1.0 database, delay
       cells to a 0.35 ns skew aim, stock repairs
     - 642,730 at global route
     - 640,860 at global route
     - the repair after global routing sized 2,693 cells of A up
   * - recovery_2
     - the repair after global routing confined to failing paths
     - 631,838 at global route
     -
     - 8 cells sized instead of 3,053
   * - recovery_3
     - synthesized cells at their floorplan sizes, clock-cell repeaters
       removed too
     - 660,577
     - 634,634
     - A's placement repair closed -0.559 ns with 14,678 buffers; A's
       latest sink 3.438 ns, skew 0.633 ns on sign-off's extraction
   * - recovery_4
     - placement repair confined to failing paths, trunk drivers split at
       0.2 pF
     - 620,169
     - 637,354
     - B's placement left -1.086 ns, and global routing sized 5,434 cells up
   * - recovery_5
     - cells of failing paths back at their 1.0 sizes
     - 620,428
     - 623,015
     - A's skew 0.648 ns: branches needing under 0.2 ns got no delay cell
   * - recovery_6
     - a delay cell may overshoot the need by the 0.1 ns tolerance
     - 622,749
     - 625,212
     - sign-off (partial, B): setup -0.435 ns, since twin nets took their
       cells' names and lost their parasitics in the netlist
   * - recovery_7
     - twin nets named apart
     - 622,749
     - 625,212
     - sign-off (partial): slew 0.583 ns on 11 scan enable pins (A), 0.502 ns
       on 3 clock pins (B); power 120.3 mW (A), 120.5 mW (B)
   * - recovery_8
     - leaf buffers sized to 0.18 ns, B's kept inverters taken as repeaters
     - 617,981
     - 617,577
     -
   * - recovery_9
     - trunk split at 0.15 pF, scan enable repaired on extracted wires
     - 616,890
     - 617,843
     -
   * - recovery_11
     - taps sized too, to 0.20 ns, setup margin 0.1 ns
     - 636,990
     - 616,969
     - the margin made global routing size 6,754 cells of A up; dropped
   * - recovery_12
     - antenna repair after global routing by diodes only
     - 614,651
     - 615,747
     - 1,468 diodes per outline
   * - recovery_13
     - antenna repair after global routing by metal bridges only
     - 610,872
     - 612,008
     - skew 0.604 ns (A), 0.674 ns (B); sign-off (partial, B): 0.5005 ns at
       one clock gate, setup -0.033 ns
   * - recovery_14
     - skew aim 0.25 ns
     - 611,161
     - 631,069
     - B failed by 1.04 ns at global route, which sized 6,204 cells up
   * - recovery_16
     - heavy trunk halves split again, finish of setup repair left out
     - 611,232
     - 634,161
     - B still sized 6,539 cells up after global routing
   * - recovery_17
     - setup judged on global routes in the recovery
     - 611,478
     - 612,942
     - 23 and 32 cells sized after global routing; latest sink 3.332 and
       3.304 ns, skew 0.560 and 0.550 ns on sign-off's extraction; sign-off
       (partial, recorded): power 117.0 and 117.1 mW, setup +0.088 and
       +0.112 ns, hold +0.088 and +0.126 ns; 0.517 and 0.524 ns at lane 0's
       clock gate, and one net of A at its antenna limit
   * - recovery_18
     - nets near their antenna limit repaired again with a 10% margin
     -
     -
     - 521 bridges and 51 diodes on A
   * - recovery_19
     - single long trunk loads repeated halfway after routing
     - 611,720
     - 613,109
     - latest sink 3.331 and 3.343 ns, skew 0.503 and 0.587 ns; sign-off
       (partial): antenna, slew and slack pass on both

Run recovery_10 stopped in routing (a net of a removed delay chain was read
after it was destroyed), and recovery_15, which also split the twins,
added 101 trunk buffers and moved the latest sink to 3.46 ns; both were
dropped.

Result
------

Release run (``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean checkout of commit ``99b8d19``). Cell area, utilization and the clock figures
are those of ``make utilization-final`` and ``make clock-reports`` on the
release's layouts (the same as recovery_19, whose final DEFs the release
rebuilt byte for byte); the rest is sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - A 1.0
     - A 1.1
     - B 1.0
     - B 1.1
   * - cell area at the end (um2)
     - 673,622
     - 611,720 (-9.2%)
     - 648,254
     - 613,109 (-5.4%)
   * - utilization at the end
     - 44.28%
     - 43.52%
     - 46.92%
     - 46.46%
   * - latest ``clk`` sink, slow, sign-off's extraction (ns)
     - 3.474
     - 3.331
     - 3.498
     - 3.343
   * - ``clk`` skew, slow (ns)
     - 0.377
     - 0.503
     - 0.417
     - 0.587
   * - ``clk`` at the fast corner (ns)
     - 1.130 to 1.308
     - 1.037 to 1.248
     - 1.126 to 1.308
     - 1.028 to 1.237
   * - setup, slow corner
     - +0.582 ns
     - +0.151 ns
     - +0.394 ns
     - +0.113 ns
   * - hold, fast corner
     - +0.058 ns
     - +0.087 ns
     - +0.123 ns
     - +0.047 ns

.. list-table:: Power of the workload by group, typical corner (sign-off power check)
   :header-rows: 1

   * - group
     - A 1.0 (mW)
     - A 1.1 (mW)
     - B 1.0 (mW)
     - B 1.1 (mW)
   * - clock tree
     - 23.10
     - 20.83
     - 23.16
     - 20.87
   * - registers
     - 29.36
     - 29.43
     - 29.45
     - 29.44
   * - combinational logic
     - 13.95
     - 12.12
     - 12.53
     - 12.17
   * - SRAMs
     - 54.71
     - 54.71
     - 54.71
     - 54.71
   * - total
     - 121.12
     - 117.09
     - 119.86
     - 117.20

The clock tree's power fell with its leaf buffers and taps, most of which
are now ``clkbuf_8`` or ``clkbuf_4`` in place of ``clkbuf_16``, and with
fewer delay cells; the combinational logic's with the repeaters. The SRAMs'
power is that of their typical view and the configuration's 5 mW each, and
did not change.

Not done: the slew repair keeps its 10% margin, and the hold repair its
0.2 ns margin, since both covered differences between the flow's estimates
and sign-off in 1.0. B's clock skew (0.587 ns) is close to its limit,
because the delay cells are chosen from a table of four sizes with a
tolerance of 0.1 ns on the flow's extraction, which reads the clock lighter
than sign-off's.
