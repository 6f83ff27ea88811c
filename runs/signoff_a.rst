Sign-off of outline A
=====================

The first whole sign-off run of outline A read the hand-off views of
``HISTORY_DEPTH`` 84 made by ``make synth place final handoff`` at commit
``d03d093`` (``signoff run signoff/cathode_readout.toml -j 12``, 59 minutes,
most of it the kit's DRC deck). Every check but two passed::

    PASS  structure    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 17 of 8806 registers' next states differ from the RTL:
            accepts.queue_lost[0], accepts.queue_lost[10], ... and 12 more
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for cathode_readout
    SIGNOFF FAIL cathode_readout (not signed off): 28 passed; failed: rtl, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func
     - +0.726 ns
   * - hold slack, fast corner
     - +0.111 ns
   * - setup slack, shift
     - +13.86 ns
   * - clock latency and skew (sign-off's count)
     - 3.410 ns, 0.393 ns
   * - port skew
     - 0.203 ns
   * - clock slew at typical
     - 102 ps
   * - power of the workload
     - 121.4 mW, 54.7 mW of it in the macros
   * - static IR drop
     - 0.49 mV (0.03%)
   * - utilization
     - 44.3%
   * - lines and branches covered
     - 98.6% and 99.3%
   * - mutants caught
     - 86.7% (27 of 30)
   * - DRC markers, router violations
     - 0, 0

The rtl check compares the final netlist with the RTL register by register.
Synthesis re-encodes the accept queue's lost flags and the header bit they
feed, so that comparison does not hold for those 17 registers, while the
equivalence of the placed netlist with the RTL as a whole is proved (``make
equivalence-placed``) and sign-off's own equiv check passes. They are listed
under ``[[retimed]]``; the check then passed alone on the same layout
(``signoff run ... --only rtl``, 33 of 27,100 compare points resting on
random cycles, among them the output stage's CRC registers).

The record check needs a row in ``runs/signoff.csv``, which only a whole run
with ``--record`` writes. It stands in ``signoff/pending`` until that run.

The IR figure comes from feeding the grid over every met5 strap, which are
the block's supply pins. The drop that the top adds through its own grid
above them is not included. The macro timing rests on the SRAM's typical view
derated by 10%, so the slack figures are estimates on those paths.

Not checked yet: the scan shift simulation through the chains, the
four-state simulation of the control outputs after reset, utilization at the
end by the project's own script, and outline B.
