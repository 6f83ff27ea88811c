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

``make signoff OUTLINES=b SIGNOFF_FLAGS="--record -j 12"`` on a clean clone
of commit ``c9507d0`` then built A (its final DEF identical, byte for byte,
to the one signed off above) and B, and ran B's own checks and the pin
comparison, which all passed. Its sign-off step was stopped by mistake two
minutes in, and ``signoff run signoff/cathode_readout_b.toml --record -j 12``
was run in the same clone on the same build::

    PASS  frozen       4 of 4 items passed   (logic, pins and pin order: 0 changes)
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/ct.1_b: 8 of 'ct.1_b : maximum length of mcon : 0.17um' at (832.03, 3170.07),
                 (1156.79, 368.48), (1156.79, 368.31) and 5 more
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL cathode_readout_b (not signed off): 29 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - figure
     - B
   * - setup slack, slow corner, func
     - +0.394 ns (``accepts.pin_bx[0]`` to ``history.hit_vector[62]``, the
       window compare)
   * - hold slack, fast corner
     - +0.123 ns (``group[2].lane.hold[26]`` to ``group[2].lane.pin_data[28]/SCD``)
   * - setup slack, shift mode
     - +13.73 ns
   * - port skew at the port registers, slow corner
     - 0.132 ns (clk), 0.003 ns (aclk)
   * - clock slew at the sinks, typical corner
     - 103 ps
   * - power, workload, typical corner
     - 119.9 mW
   * - static IR drop, each rail
     - 0.027% (0.49 mV), fed over every met5 strap as in A
   * - die area
     - 7,734,699 um2 (goal 7,735,000)
   * - LVS
     - matched
   * - DRC
     - 8 markers of ``ct.1_b``: four mcon shapes 0.295 um long against the
       0.17 um maximum

At that commit B was not signed off. The four long mcon shapes lie at (832.03, 3169.99),
(1156.79, 368.39), (1157.25, 373.83) and (1229.01, 327.93). A's GDS has none.
At all four, read in B's GDS with KLayout, the router's li1-met1 via
(``VIA_L1M1_PR``) overlaps by 0.045 um an mcon inside a set-flop
(``sdfstp_1`` three times, ``sdfstp_2`` once), and the two cuts merge into
one shape of 0.295 by 0.17 um::

    mcon (832005,3169905;832175,3170075) cell VIA_L1M1_PR
    mcon (831880,3169905;832050,3170075) cell sky130_fd_sc_hd__sdfstp_1

The cause and the fix are in ``runs/backend_b.rst`` (Cuts that the pin
abstracts leave out).

The worst routed setup path of B is the window compare, as placed
(``runs/placement_b.rst``) and as in A.

B after the hidden-cut step
---------------------------

``make signoff OUTLINES=b SIGNOFF_FLAGS="--record -j 12"`` on a clean clone
of commit ``87fd435`` (74.5 minutes) built A, whose final DEF was again
byte for byte the signed-off one, and B, whose routing step routed the two
nets again (``runs/backend_b.rst``). B's own checks and the pin comparison
passed. Sign-off of B::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  drc          3 of 4 items passed, 3876 s
            fail pending/rule/ct.1_b: nothing fails under the pending row cathode_readout_b:drc:rule/ct.1_b: remove the row
    SIGNOFF FAIL cathode_readout_b (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

The deck found no marker in B's GDS. The check failed only because the
row of the old markers still stood in ``signoff/pending``. The row was
removed in commit ``385065c``. Setup +0.394 ns, hold +0.123 ns and power
119.86 mW are as in the run before. The two nets routed again are reset
nets, off every timed worst path.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean clone of commit
``d856e3a`` (2 h 21 min). Before it, B's stale row was removed and B's
figures in ``runs/signoff.csv`` were taken from the ``--record`` run at
``87fd435``. Both final DEFs were again byte for byte those of the runs
before (A ``bf6edd64``, B ``bd4ac7c6``). Every own check passed on both
outlines, and the pin comparison passed. A release run judges every check
and compares the figures with ``runs/signoff.csv`` (``record``) and the
committed hand-off constraints with the ones built (``rebuilt``)::

    signoff 1.6d: cathode_readout (block, sky130hd)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed, 2351 s
    PASS  drc          3 of 3 items passed, 4009 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cathode_readout: 31 passed; not applicable: frozen, levels, faults

    signoff 1.6d: cathode_readout_b (block, sky130hd)
    PASS  rebuilt      2 of 2 items passed
    PASS  frozen       4 of 4 items passed
            note: pins: frozen.except allows 108 changes
    PASS  mutants      2 of 2 items passed
            note: survivor 109 (control): rtl/intake_lane.sv:269: group[2].lane.write_enable is never reset
    PASS  lvs          10 of 10 items passed, 2338 s
    PASS  drc          3 of 3 items passed, 3806 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cathode_readout_b: 32 passed; not applicable: levels, faults
    make signoff failed: nothing

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - setup slack, slow corner, func
     - +0.582 ns
     - +0.394 ns
   * - hold slack, fast corner
     - +0.058 ns
     - +0.123 ns
   * - setup slack, shift mode, slow corner
     - +13.93 ns
     - +13.73 ns
   * - port skew at the port registers, slow corner (clk)
     - 0.141 ns
     - 0.132 ns
   * - power, workload, typical corner
     - 121.1 mW
     - 119.9 mW
   * - static IR drop, each rail
     - 0.027% (0.49 mV)
     - 0.027% (0.49 mV)
   * - DRC markers, LVS
     - 0, matched
     - 0, matched
   * - cell area, sign-off's count
     - 673,622 um2
     - 648,254 um2

The clock insertion on each outline's own sign-off extraction at the slow
corner, read by ``make clock-report`` with ``CLOCK_REPORT_SPEF`` set to the
run's ``parasitics/ss_100C_1v60.spef``: A 3.096 to 3.474 ns (skew 0.377 ns),
B 3.081 to 3.498 ns (skew 0.417 ns), within the 3.5 ns limit by 26 ps and
2 ps. At the fast corner A reads 1.130 to 1.308 ns and B 1.126 to 1.308 ns.

Release 1.1 run
---------------

``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean clone of commit
``99b8d19`` (2 h 39 min). It built release 1.0 of both outlines, whose final
DEFs were byte for byte those of release 1.0 (A ``bf6edd64``, B
``bd4ac7c6``), and release 1.1 of both from them; the final DEFs of 1.1
equal those of run recovery_19 (``runs/recovery_ab.rst``). Every own check
passed on 1.1 of both outlines, and the pin comparison passed. The release
run signed off only the 1.1 configurations, whose figures were recorded by
partial ``--record`` runs at ``52f2487``::

    signoff 1.6d: cathode_readout_a11 (block, sky130hd)
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 530 s
    PASS  frozen       4 of 4 items passed, 684 s
    PASS  electrical   19 of 19 items passed, 707 s
    PASS  slack        42 of 42 items passed, 722 s
    PASS  clocks       16 of 16 items passed, 1050 s
    PASS  lvs          10 of 10 items passed, 2621 s
    PASS  drc          3 of 3 items passed, 4270 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cathode_readout_a11: 32 passed; not applicable: levels, faults

    signoff 1.6d: cathode_readout_b11 (block, sky130hd)
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 490 s
    PASS  slack        42 of 42 items passed, 497 s
    PASS  power        4 of 4 items passed, 535 s
    PASS  frozen       4 of 4 items passed, 675 s
    PASS  clocks       16 of 16 items passed, 727 s
    PASS  lvs          10 of 10 items passed, 2122 s
    PASS  drc          3 of 3 items passed, 3810 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cathode_readout_b11: 32 passed; not applicable: levels, faults
    make signoff failed: nothing

Release 1.2 run
---------------

``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean clone of commit
``62536ca`` (2 h 49 min). It built releases 1.0 and 1.1 of both outlines,
whose final DEFs were byte for byte those of their release runs, and release
1.2 of both from 1.1; the final DEFs of 1.2 equal those of run spares_5
(``runs/spares_ab.rst``, A ``cb0f5511``, B ``1dd6c59d``). Every own check
passed on 1.2 of both outlines, and the pin comparison passed. The release
run signed off only the 1.2 configurations, whose figures were recorded by
partial ``--record`` runs at ``4cced3c``::

    signoff 1.6d: cathode_readout_a12 (block, sky130hd)
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  power        4 of 4 items passed, 688 s
    PASS  electrical   19 of 19 items passed, 718 s
    PASS  slack        42 of 42 items passed, 724 s
    PASS  frozen       5 of 5 items passed, 763 s
    PASS  clocks       16 of 16 items passed, 1025 s
    PASS  lvs          10 of 10 items passed, 2536 s
    PASS  drc          3 of 3 items passed, 4104 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cathode_readout_a12: 32 passed; not applicable: levels, faults

    signoff 1.6d: cathode_readout_b12 (block, sky130hd)
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 477 s
    PASS  slack        42 of 42 items passed, 484 s
    PASS  power        4 of 4 items passed, 513 s
    PASS  frozen       5 of 5 items passed, 643 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  lvs          10 of 10 items passed, 2134 s
    PASS  drc          3 of 3 items passed, 3676 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cathode_readout_b12: 32 passed; not applicable: levels, faults
    make signoff failed: nothing
