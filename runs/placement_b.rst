Outline B: placement
====================

Outline B is A's die and core less a full-height strip of 131.10 um on the
east edge (``flow/floorplan.tcl`` derives the strip from the netlist; the
outline is ``build/flow/outline_b.mk``, made from A's). B takes A's routed
database as it stands: the netlist with its scan chains, the clock tree and
every cell's place. ``flow/outline_b.tcl`` then

- removes A's taps, antenna diodes, wires, soft placement blockages and
  supply pins, and makes B's rows, tracks, pins, taps and grid with A's
  scripts (``flow/pins.tcl``, ``flow/tapcell.tcl``, ``flow/pdn.tcl``),
- moves the 364 cells that A's repairs after placement had pushed into the
  strip to the new edge, for legalization,
- takes out the 19,128 repeaters of A's repairs (8,135 trees), keeps one
  inverter where a tree inverted some of its loads (1,151) and a buffer for
  each port that such a tree drove or fed (307),
- repairs slew and load, then setup, on B's placement with A's clock tree
  propagated, and legalizes (``3_place.odb``), and repairs hold
  (``4_cts.odb``, where global routing starts).

The router keeps A's logic (``set_opt_config -keep_logic 1``) and gives
slack beyond the target back as area (``-spend_slack 1``), both in
``tools/router_b.tcl``. ``runs/area_ab.rst`` explains why B's repeaters are
planned again, and lists the trial runs place_b_0 to place_b_7.

Run b
-----

``make LAYOUT_VARIANT=b place`` at commit ``b7039ef`` (A rebuilt at the same
commit, A's placement identical to the signed-off one), slow corner, wires
estimated from the placement, A's tree propagated:

.. list-table::
   :header-rows: 1

   * - step
     - cells (um2)
     - setup (ns)
     - hold (ns)
   * - A's routed database in B's outline
     - 672,979
     - +0.551
     - +0.037
   * - A's repeaters taken out
     - 544,328
     - -94.094
     - -0.274
   * - slew and load repaired
     - 618,217
     - -0.287
     - -0.274
   * - setup repaired, legalized (``3_place``)
     - 619,055
     - +0.125
     - -0.277
   * - hold repaired (``4_cts``)
     - 623,499
     - +0.125
     - +0.200

The floorplan check (``make place-check LAYOUT_VARIANT=b``) passes on the
placed DEF: 46.54% utilization as placed, taps counted, pins on their sides
and layers, macros in A's places and orientations, eight chains of 1,101 or
1,102 flops.

Worst placed path
-----------------

As on A, the worst path is the history's window compare, a ripple of ten
full-adder carries from an accepted bunch crossing into ``hit_vector``::

    Startpoint: accepts.pin_bx[1]$_DFF_PP0_
    Endpoint: history.hit_vector[3]$_DFF_PP0_
      3.552  clock network delay (propagated)
      6.186  history._24272_/COUT (sky130_fd_sc_hd__fa_2)
     13.396  history._24286_/COUT (sky130_fd_sc_hd__fa_1)
     14.408  data arrival time
      3.019  clock network delay (propagated), capture
      0.125  slack (MET)

The carries take 7.6 ns of the 12.475 ns period. A read -0.835 ns on the same
path at ideal clocks after its own placement (``runs/placement_a.rst``); B,
placed with A's built tree, reads +0.125 ns, although the accept registers'
branch arrives 0.53 ns after the history's. The RTL is frozen, so the compare
stays as it is.
