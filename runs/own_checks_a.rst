Own checks of outline A
=======================

Sign-off does not trace scan chains, does not run the design from power-up
in four states, and counts utilization only at the end. The project's own
scripts cover these, and ``make signoff`` runs them beside the sign-off
command. The figures below come from ``make signoff`` on a clean clone of
commit ``6be77f6``, whose synthesized netlist and final DEF were identical,
byte for byte, to those of the layout of commit ``d03d093``.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - scan chains traced in the final netlist (``scripts/scan_chains.py``)
     - every scan flop on one of eight chains
     - 8,810 scan flops, chains of 1,101 (six) and 1,102 (two), none inverting
   * - scan shift, shift mode at 25 MHz (``make scan-shift``)
     - each output repeats its input after exactly the chain's length
     - 3,370 shift cycles, 2,268 or more bits checked a chain, 0 wrong, 0 unknown
   * - four-state run from power-up (``make reset-states``)
     - no control output unknown from the fourth edge of reset on, ID and
       CONTROL read back at their reset values
     - RTL and final netlist pass, 2,529 ``clk`` cycles checked each
   * - clock insertion and skew at the slow corner (``make clock-report``)
     - 3.5 ns, 0.6 ns
     - 3.109 to 3.394 ns over 8,735 ``clk`` sinks incl. 20 macro pins, skew
       0.285 ns; ``aclk`` against ``clk`` at the crossing registers 0.199 ns
   * - utilization at the start (``make place-check``)
     - 42%
     - 42.02% at the floorplan, 41.82% of the placed cells without those the
       flow added, 43.86% as placed
   * - utilization at the end (``make utilization-final``)
     - none for outline A
     - 44.29% (cells 674,391 um2, taps 83,822 um2, macros 2,845,385 um2, core
       8,136,223 um2)

Both simulations give the flops one unit of delay and the gates none, so the
clock tree's buffers settle before any flop output moves. Timing itself is
left to sign-off, which passed shift mode with +13.86 ns of setup slack.

Each check was seen to fail on a bad input:

- A shift run told that chain 3 holds 1,101 flops (it holds 1,102) reported
  1,086 wrong bits on chain 3 and exited 1.
- A copy of the final netlist with one flop's scan enable tied low
  (``accepts.compare_bx[0]``) reported 1,187 wrong bits on chain 3 and
  exited 1.
- A copy of the final netlist with the reset pin of the output stage's 94
  flops tied high reported ``ser_valid`` and ``ser_last`` unknown in all
  2,529 checked cycles and exited 1. Tying only the ``ser_valid`` flop's reset
  high did not fail the run, since that flop loads a known value at the first
  clock edge from the reset FIFO pointers.

Not covered: the capture cycle between shifts (no test patterns exist for
the block), and the SRAMs, which are deselected in test mode and carry no
scan.
