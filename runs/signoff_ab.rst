Sign-off of outlines A and B
============================

Outline A
---------

A's clock branches were evened out anew after routing (``runs/clock_ab.rst``),
so A was signed off again. ``make signoff SIGNOFF_FLAGS="--record -j 12"``
on a clean clone of commit ``191a623`` built both outlines from the RTL, ran
the project's own checks on both (all passed, ``runs/own_checks_b.rst``) and
the whole sign-off command on each. A's synthesized netlist and placed DEF
were identical to those of the layout signed off before (commit
``d03d093``); its final DEF differs by the clock delay cells.

::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cathode_readout: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before (``d03d093``)
     - now
   * - setup slack, slow corner, func
     - +0.726 ns
     - +0.582 ns (``accepts.pin_bx[0]`` to ``history.hit_vector[62]``)
   * - hold slack, fast corner
     - +0.111 ns
     - +0.058 ns (``group[1].lane.hold[10]`` to ``group[1].lane.pin_data[13]/SCD``)
   * - setup slack, shift mode
     - +13.86 ns
     - +13.93 ns
   * - port skew at the port registers, slow corner
     - 0.203 ns
     - 0.141 ns (clk), 0.005 ns (aclk)
   * - clock slew at the sinks, typical corner
     - 102 ps
     - 102 ps
   * - worst data slew, slow corner
     - 0.376 ns
     - 0.376 ns (an SRAM address pin)
   * - power, workload, typical corner
     - 121.4 mW
     - 121.1 mW
   * - static IR drop, each rail
     - 0.03%
     - 0.027% (0.49 mV), fed over every met5 strap
   * - DRC, LVS
     - 0 markers, matched
     - 0 markers (236 rules, density not checked), matched (684,439
       instances, 62,819 nets, 517 ports; SRAMs as black boxes)
   * - cell area, sign-off's count
     - 674,391 um2
     - 673,620 um2

The worst setup path is still the history's window compare. The hold margin
fell because the branches of the lane registers now arrive differently; the
worst hold path is a scan hop inside a lane.

Outline B
---------

B's first whole sign-off, in the same clean run, failed on the slow-corner
slew of five antenna repeaters that the router had put in after the last
repair of slew (``runs/backend_b.rst``). That was mended in commit
``68409b3``.
