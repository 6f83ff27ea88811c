Own checks of outline B, and of A after the clock change
========================================================

``make signoff`` runs the project's own checks on both outlines before the
sign-off command. A's figures come from that run on a clean clone of commit
``191a623`` (8 layout threads). B's come from ``make signoff OUTLINES=b`` on
a clean clone of commit ``c9507d0``, after the slew repair that B's first
whole sign-off called for (``runs/backend_b.rst``); that run built A first,
and A's final DEF was identical, byte for byte, to the one of the first run.
A's synthesized netlist and placed DEF were identical to those of the
layout signed off at commit ``d03d093``.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - A
     - B
   * - scan chains traced in the final netlist (``scripts/scan_chains.py``)
     - every scan flop on one of eight chains
     - 8,810 flops, chains of 1,101 (six) and 1,102 (two), none inverting
     - the same chains, none inverting
   * - scan shift at 25 MHz (``make scan-shift``)
     - each output repeats its input after its chain's length
     - 3,370 cycles, 0 wrong, 0 unknown
     - 3,370 cycles, 0 wrong, 0 unknown
   * - four-state run from power-up (``make reset-states``)
     - no control output unknown after reset
     - RTL and final netlist pass, 2,529 cycles each
     - RTL and final netlist pass, 2,529 cycles each
   * - clock insertion and skew, slow corner, kit's maximum RC
       (``make clock-reports``)
     - 3.5 ns, 0.6 ns
     - 3.024 to 3.397 ns over 8,735 sinks (20 macro pins included),
       skew 0.372 ns; ``aclk`` 3.230 to 3.239 ns, 0.195 ns against ``clk``
       at the crossing
     - 3.057 to 3.397 ns, skew 0.340 ns; ``aclk`` 3.202 to 3.207 ns,
       0.171 ns at the crossing
   * - the same, fast corner, kit's minimum RC
     - 3.5 ns, 0.6 ns
     - 1.096 to 1.263 ns, skew 0.167 ns
     - 1.100 to 1.267 ns, skew 0.166 ns
   * - largest clock slew at a sink, slow corner
     - 0.5 ns
     - 0.171 ns
     - 0.169 ns
   * - floorplan check (``make place-check``)
     - outline, pins, macros, layers, chains
     - passes; 43.86% as placed, 41.82% without the flow's cells
     - passes; 46.54% as placed, 45.87% without the flow's cells
   * - utilization at the end (``make utilization-final``)
     - 47% for B
     - 44.28%
     - 46.92% (cells 648,254 um2, taps 75,387 um2, macros 2,845,385 um2,
       core 7,606,328 um2)
   * - abstract against the final DEF (``make view-check``)
     - size, pins, layers, shapes, directions
     - passes
     - passes
   * - timing views against flat timing (``make view-timing-check``)
     - 20 ps at each corner
     - passes at slow, typ and fast
     - passes at slow, typ and fast
   * - pins of B against A (``make pin-compare``, ``runs/pins_ab.rst``)
     - north, south and west identical, east order kept
     - 517 ports
     - passes: 70 north, 85 south and 252 west ports identical, 108 east
       ports 131.10 um further west in the same order

For B's floorplan check the outline is B's (A's die less the strip) rather
than A's aspect, and B has no start utilization of its own: it starts from
A's cells. The check now follows the chains through inverters as well as
buffers, since B's chains pass through inverter pairs that A's repair built
into logic.

The checks were seen to fail on bad inputs earlier: the scan shift, reset
run and floorplan check in ``runs/own_checks_a.rst``, the pin comparison in
``runs/pin_compare_check.rst``, the view checks in ``runs/views_a.rst``. The
clock report failed on A's former layout on the kit's maximum RC (3.519 ns,
``runs/clock_ab.rst``), and its corner switch failed on an unknown corner.
The floorplan check reported B's chains broken before it followed
inverters.

Not covered: the capture cycle between shifts (no test patterns exist), and
the SRAMs, which are deselected in test mode and carry no scan.

The release run (``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean
clone of commit ``d856e3a``) ran every own check above again on B's final
layout, which differs by two reset nets routed again
(``runs/backend_b.rst``). All passed with the same figures: clock insertion
3.057 to 3.397 ns at the slow corner (skew 0.340 ns, crossing 0.171 ns) and
1.100 to 1.267 ns at the fast corner, scan shift 3,370 cycles through eight
chains of 1,101 or 1,102 flops, the reset run on the RTL and the final
netlist, utilization 46.54% as placed and 46.92% at the end, the views
within 10.6 ps, and the pin comparison.
