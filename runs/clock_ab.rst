Clock insertion delay at the slow corner
========================================

The specification limits the insertion delay of the clock tree to 3.5 ns at
the slow corner, macro clock pins included, and its skew to 0.6 ns. Sign-off
does not measure insertion delay, so ``scripts/clock_report.tcl`` does.

Finding
-------

Until now the project's check read the flow's own extraction of the final
layout, made with the platform's pattern rules, and A passed there at 3.109
to 3.394 ns (``runs/own_checks_a.rst``). Sign-off extracts the slow corner
with the kit's maximum-RC rules, and on those the same layout (commit
``d03d093``) missed the limit:

.. list-table::
   :header-rows: 1

   * - extraction of A's signed-off layout, slow corner
     - clk sinks (ns)
     - mean (ns)
     - skew (ns)
   * - the flow's own (pattern rules)
     - 3.109 to 3.394
     - 3.231
     - 0.285
   * - the kit's maximum RC (the hand-off views' extraction)
     - 3.205 to 3.519
     - 3.353
     - 0.314
   * - sign-off's own SPEF of the run
     - 3.191 to 3.583
     - 3.409
     - 0.392

The latest sink, ``group[1].lane.hold[15]``, lies behind the lane's clock
gate, its drive buffer and a delay cell of 0.538 ns (``clkdlybuf4s15_1``)::

    clock_root31302/X      clkbuf_16       0.472   12.993
    clock_spine31287/X     clkbuf_16       0.715   13.708
    lane_gate.gate_cell    sdlclkp_4       0.589   14.297
    clock_gate_drive30836  clkbuf_16       0.433   14.730
    clock_delay40019/X     clkdlybuf4s15_1 0.538   15.268
    clock_gated_tap30821   clkbuf_16       0.256   15.524
    (two levels of the tree) ...                   16.058  (3.583 after the edge)

All 197 clk branches carried one to four delay cells (23 one, 107 two, 49
three, 17 four). ``flow/clock_balance.tcl`` chooses them against the latest
branch, once on estimated wires after the tree and once more after routing,
and only ever adds cells. The second pass read the flow's lighter extraction,
so the cells matched there, and on the heavier slow-corner wires the
branches with most wire in front of their delay cells came out late. Without
its delay cells the latest branch (``clock_tap31143``) arrived at 3.167 ns on
sign-off's SPEF, so the tree itself had room.

Fix
---

After routing, ``flow/post_route.tcl`` now extracts with the kit's maximum-RC
rules (``CLOCK_BALANCE_RULES``), and ``rebalance_clock_branches`` reads each
branch's own arrival as its mean less what its delay cells add, takes the
latest of these as the target, and chooses the delay cells of every branch
anew where they are more than the tolerance (0.1 ns) from what the branch
needs, removing cells as well as adding them. The changed nets are routed
again as before. ``make signoff`` now measures insertion and skew on the
hand-off extractions at both corners (``make clock-reports``).

On A (rebuilt at commit ``b7039ef``; placement and global routing identical
to the signed-off ones) the pass kept the cells of 88 branches and chose new
ones for 109, with 145 delay cells put in and 194 nets routed again, and left
no router violations. B inherits A's tree and runs the same pass on its own
routing (28 delay cells, 47 nets).

.. list-table:: after the change, hand-off extractions (``make clock-reports``; A at commit ``191a623``, B at ``c9507d0``)
   :header-rows: 1

   * - outline, corner
     - clk sinks (ns)
     - skew (ns)
     - aclk (ns)
     - skew at the crossing (ns)
   * - A, slow
     - 3.024 to 3.397
     - 0.372
     - 3.230 to 3.239
     - 0.195
   * - A, fast
     - 1.096 to 1.263
     - 0.167
     - 1.232 to 1.236
     - 0.118
   * - B, slow
     - 3.057 to 3.397
     - 0.340
     - 3.202 to 3.207
     - 0.171
   * - B, fast
     - 1.100 to 1.267
     - 0.166
     - 1.223 to 1.226
     - 0.111

A sign-off run of the timing checks alone on A's new layout
(``--only slack,electrical,clocks``) passed with setup +0.582 ns and hold
+0.058 ns, against +0.726 ns and +0.111 ns before: the branches now arrive
differently, and the worst hold path lost 53 ps.
