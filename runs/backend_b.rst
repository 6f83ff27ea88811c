Outline B: back end
===================

From the hold-repaired database (``runs/placement_b.rst``) B runs A's back
end: global routing with its repair and antenna repair, detailed routing,
the clock balance after routing, fill and the GDS (``make LAYOUT_VARIANT=b
handoff``). B keeps A's clock tree and does not build one of its own.

First sign-off of B
-------------------

The timing, layout and frozen checks of sign-off were run on B's first
complete layout (trial b7, ``--only lock,frozen,slack,electrical,clocks,
placement,macros,grid,routing,antenna,goals,equiv``). The frozen check
passed (logic and pin order held against A's final DEF, the pin shapes of
the 108 east ports excepted), and so did slack (setup +0.429 ns, hold
+0.100 ns), clocks, placement, routing and equivalence. Electrical failed::

    fail slew/func/ss_100C_1v60: 20 pins over; worst antbuf64004/A 0.6214 ns (at most 0.5),
         ANTENNA_194/DIODE 0.5419 ns (at most 0.5)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: s_axi_awaddr[2],
         s_axi_awaddr[4], s_axi_awaddr[5], s_axi_rdata[12], s_axi_rdata[16] and 3 more

Both came from B's thinner buffering. The pins over the slew limit sat on
nets that the antenna repair after global routing (buffers) or the router
(diodes) had loaded after the last slew repair; with A's heavier buffering
those nets had room. The ports had lost their buffer with the repeater tree
that A's repair had grown from them, and ``flow/outline_b.tcl`` then hung
them on their logic directly; the timing view of ``ser_data[17]`` and
``scan_out[3]``, two ports on one net, was also off by 6 ns.

The fixes: every port that a removed tree drove or fed gets a buffer of its
own (307 ports), and for B the repair after global routing keeps a 10% slew
margin and runs again after the antenna repair (``ROUTE_SLEW_MARGIN`` in
``flow/config.mk``, read by ``flow/pre_global_route.tcl`` and
``flow/post_global_route.tcl``). A does not take these: its nets have the
room, and its layout stays as it was until the clock change.

Second sign-off of B, and a third fix
-------------------------------------

The whole sign-off of B in the clean ``make signoff`` at commit ``191a623``
(``runs/signoff_ab.rst``) failed electrical once more::

    fail slew/func/ss_100C_1v60: 5 pins over; worst antbuf64600/A 0.5293 ns (at most 0.5),
         antbuf64094/A 0.5275 ns (at most 0.5)

These repeaters came from the detailed router's antenna repair (``ANT-9403``:
26 repeaters in place of many diodes), which runs after the last repair of
slew. For B the route stage now extracts with the kit's maximum-RC rules
after the clock balance, repairs slew with the 10% margin and routes the
changed nets again (``flow/post_route.tcl``, commit ``68409b3``): 92 slew
violations at the margin, 81 buffers, 72 cells resized, 176 nets routed
again, after which the antenna repair put in one jumper and no repeater.
Sign-off's electrical, slack, frozen and routing checks then passed on that
layout (``--only electrical,slack,frozen,routing``).

Run b
-----

``make LAYOUT_VARIANT=b handoff`` at commit ``68409b3`` (8 threads, about 4
minutes from A's routed database):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - overflow
     - router violations
     - cells (um2)
   * - placed and hold-repaired (``4_cts``)
     - +0.125
     - +0.200
     -
     -
     - 623,499
   * - global route, repaired
     - +0.245
     - +0.185
     - 0
     -
     - 646,979
   * - detailed route, clock branches evened out, slew repaired, final report
     - +0.37
     -
     - 0
     - 0
     - 648,254

Global routing uses 15.0% of the met1 to met4 capacity, the tightest
gcell at 119% of what detailed routing fills (2.5% of the die above 100%),
and 5,686,808 um of wire. The clock pass after routing kept the delay cells
of most branches and changed 28, with 47 nets routed again
(``runs/clock_ab.rst``).

Power grid
----------

B's grid is A's, made by the same ``flow/pdn.tcl`` on B's core: met1 rails,
met4 straps of 1.6 um every 27.14 um from the core's west edge and met5
straps of 1.6 um every 27.2 um from its south edge, which are the supply
pins. Every strap west of B's edge stands where A's does; B has 69 met4
straps a net against A's 74, and the same 297 met5 straps, each 131.10 um
shorter. Sign-off feeds the grid over every met5 strap in both outlines,
as no [power] sources are given, so B's IR figure rests on the same feeds
as A's.

Cuts that the pin abstracts leave out
-------------------------------------

B's sign-off at commit ``c9507d0`` failed DRC on eight ``ct.1_b`` markers:
four mcon shapes 0.295 um long, at (832.03, 3169.99), (1156.79, 368.39),
(1157.25, 373.83) and (1229.01, 327.93). A's GDS has none.

Diagnosis, from that run's final DEF and the library's views:

- At each place the router's li1-met1 via (``L1M1_PR``) stands on the
  ``SET_B`` pin of a set-flop (``sdfstp_1`` three times, ``sdfstp_2`` once),
  0.125 um east of an mcon of the cell.
- The router's cell abstract draws ``SET_B`` in li1, met1 and one mcon, at
  x 8.94 to 9.11 um. The cell's layout has a second mcon under the pin's west
  pad (x 6.64 to 6.81 um, y 1.445 to 1.615 um), which the abstract leaves
  out. The router therefore does not see it, and its via's cut merges with
  it: 0.17 + 0.17 - 0.045 = 0.295 um.
- All four nets are reset nets that the slew repair after detailed routing
  buffered and routed again (``load_slew45934`` and ``load_slew44236``). A's
  main routing put no via there.

``scripts/hidden_cuts.py`` lists every such cut: mcon shapes of a cell's
layout that lie under a signal pin's li1 or met1 and are not in the pin's
abstract. It finds 24 in 18 cells: ``SET_B`` of ``sdfstp`` and ``sdfsbp``,
``RESET_B`` of ``sdfrtp``, ``sdfrbp``, ``sdfrtn``, ``dfrtp``, ``dfrbp`` and
``dfrtn``, and ``CLK`` of ``dlclkp_2``. The last step after detailed routing
(``flow/pin_cuts.tcl``, run at the end of ``flow/post_route.tcl`` on both
outlines) finds every li1-met1 via nearer such a cut than the mcon spacing
of 0.19 um, and not exactly on it. It then routes those nets again with the
cuts of their pins blocked on the mcon layer, takes the blockages away,
looks again, and stops the flow if a via is left.

Seen on the databases of the sign-off run at ``c9507d0``:

- B's final database: the step finds exactly the four places of the markers.
  A's final database: none.
- With that run's routed B database, the step routed the two nets again in
  about 2 seconds, and none was left. A copy of the step that neither takes
  the wires off nor blocks the cuts fails, as it must::

    hidden cuts:   left net43050 {outputs.crc\[27\]$_DFFE_PN1P_/SET_B} 1229.07 327.93
    Error: t7.tcl, 9 hidden cuts: 4 vias still beside a hidden cut after routing 2 nets again

- Of two weaker copies, one that only takes the wires off and one that only
  blocks the cuts, each also left none. Routed again, the router placed its
  vias elsewhere in both. The blocking is kept, so that the result does not
  rest on where the router happens to start.

In the flow at commit ``87fd435``, A's step finds no via and changes
nothing. A's final DEF is byte for byte the signed-off one (md5
``bf6edd64``). B's step finds the same four vias, routes ``net44748`` and
``net43050`` again and leaves none. B's clock tree, utilization (46.92%) and
own checks are as before.
