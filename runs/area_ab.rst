Cell area added by the flow, and outline B's budget
===================================================

Outline B must end at 47% utilization or less with taps counted. Its core
is 7,606,328 um2, so with the macros (2,845,385 um2) and B's taps
(75,387 um2) its cells may take at most 654,202 um2. Outline A ends with
674,391 um2 of cells, so B could not simply take A's cells.

Where A's area comes from
-------------------------

``make area-breakdown LAYOUT_VARIANT=a`` reads every saved database of A's
layout (commit ``d03d093``, the signed-off layout) and lists, stage by
stage, the area of the cells that the stage added, removed or resized,
grouped by the prefix of their instance names. Taps, filler and macros are
left out.

.. list-table:: A's cell area by stage
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - added by the stage
   * - floorplan, flops swapped for scan flops
     - 38,584
     - 489,611
     -
   * - global placement, chains stitched, scan enable and reset trees
     - 57,187
     - 606,244
     - +116,633
   * - repair of slew and load
     - 60,867
     - 639,003
     - +32,759
   * - clock tree and its repair
     - 60,481
     - 657,242
     - +18,239
   * - global route and its repair
     - 60,870
     - 672,758
     - +15,516
   * - detailed route, clock branches evened out
     - 61,305
     - 674,391
     - +1,633

The same comparison between the floorplan and the final database gives the
area by cause:

.. list-table:: A's final cell area over the floorplan's, by cause
   :header-rows: 1

   * - cause (instance names)
     - cells
     - area (um2)
   * - repeaters of timing-driven global placement (``rebuffer``)
     - 17,451
     - 118,541
   * - repair of slew, load and wire length (``load_slew``, ``max_length``)
     - 2,933
     - 25,580
   * - clock tree, own trunk and branch delay cells (``clkbuf``, ``clock``)
     - 1,348
     - 25,225
   * - larger sizes of the synthesized cells (net of smaller ones)
     - 8,225 resized
     - +14,388
   * - logic rebuilt by timing repair (``remap``), net of the cells it replaced
     - 1,199 added
     - 7,993 - 13,575
   * - hold buffers (``hold``)
     - 943
     - 5,224
   * - port buffers, scan enable and reset trees
     - 771
     - 4,730
   * - antenna diodes and antenna buffers
     - 336
     - 1,266

Repeaters are most of it: 144,121 um2 of buffers and inverter pairs for
timing, slew and load, against 25,225 um2 of clock tree. Timing-driven global
placement put 19,053 of them in while cells were still far from their final
places (it buffers at an overflow of 0.3 and again at 0.18), and the later
repairs worked on top of them.

Cause and fix
-------------

To see how much of the buffering the final places need, every repeater that
A's repairs added was taken out of A's routed database and the repairs were
run again on the same places (``flow/outline_b.tcl``; A's clock tree, scan
enable and reset trees and port buffers stay). The trial runs, each from A's
routed database in B's outline:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells placed (um2)
     - setup placed (ns)
     - cells at the end (um2)
     - utilization at the end
   * - place_b_0
     - B placed anew from A's final netlist, A's buffering removed, unit bands
     - 723,105 (47.9% with taps)
     - -3.236
     - not routed
     -
   * - place_b_1
     - A's places, repeaters planned again, default repair
     - 665,563
     - +0.214
     - not routed
     -
   * - place_b_3
     - as place_b_1, spare slack given back as area
     - 617,342
     - +0.192
     - 644,773
     - 46.72%, with 9,625 taps missing and 25,615 router violations
   * - place_b_6
     - as place_b_3, synthesized sizes restored first
     - 624,012
     - +0.139
     - 659,202
     - 47.07%
   * - place_b_7
     - as place_b_3, A's soft blockages taken out before the rows are made
     - 617,318
     - +0.189
     - 646,157
     - 46.89%
   * - b
     - as place_b_7, ports keep buffers, 10% slew margin after global
       routing and after the router's antenna repair, A's clock branches
       evened out at the slow corner
     - 619,055
     - +0.125
     - 648,254
     - 46.92%

Placing B anew (place_b_0) left the logic that A's repairs had rebuilt
outside every unit's band, and long chains of repeaters between the bands
gave -3.236 ns. Keeping A's places avoids that, since A's cells already
stand west of B's edge but for 366 cells that A's later repairs pushed into
the strip, which are moved to the edge and legalized.

With A's repeaters gone, repair of slew and load on the final places needs
73,667 um2 (place_b_1), against A's 144,121 um2. Setup repair then rebuffered
the design wholesale for a miss of 0.066 ns and added 48,315 um2. Under
``set_opt_config -spend_slack 1`` (``tools/router_b.tcl``) the same repair
closed that miss by resizing four cells (place_b_3). place_b_3 also lost
rows under A's soft placement blockages, which the new floorplan cut, so
taps were missing there, and A's supply pins, left in place, stood where
B's grid had no metal (25,615 router violations); place_b_7 removes the
blockages and A's supply pins first. Restoring
the synthesized sizes (place_b_6) only made repair buy them back at a
higher price, and was dropped.

Run b adds a buffer for each of the 307 ports that one of A's repeater trees
drove or fed, since sign-off found eight ports meeting logic directly, and
keeps a 10% slew margin in the repair after global routing, since antenna
diodes and buffers added after it had pushed 20 pins over the 0.5 ns limit
(``runs/backend_b.rst``). It starts from A's layout with the clock branches
evened out at the slow corner (``runs/clock_ab.rst``). The repair after
global routing adds 23,480 um2 in B (slew and load buffers on the real
routes, 10,971 um2; sizes, 10,052 um2 net; antenna buffers), against
15,516 um2 in A, and the slew repair after detailed routing 339 um2.

.. list-table:: B against A at the end
   :header-rows: 1

   * - figure
     - A
     - B
   * - cells at the end (um2)
     - 673,622
     - 648,254
   * - repeaters of slew, load and timing (um2)
     - 144,121
     - 94,029 (75,279 placed with 7,779 of inverters and port buffers,
       10,971 after global routing), and the 81 buffers of the repair after
       routing
   * - utilization at the end, taps counted
     - 44.28%
     - 46.92%

A's figures at the end are those of its layout at commit ``b7039ef``, whose
cells are those of the signed-off layout less the clock delay cells that the
new balance took out; its breakdown above is that of the signed-off layout.
B's figures come from run b (``make LAYOUT_VARIANT=b handoff``, commit
``68409b3``). No target was eased: the constraints and the router's limits
are A's. A keeps its own placement and repair, since it meets 47%.
