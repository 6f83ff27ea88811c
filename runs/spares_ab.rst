Release 1.2: spare cells and the clock trim
===========================================

Releases 1.0 and 1.1 carry no spare cells, so a fix after the base masks
would need new base layers. Release 1.2 (variants ``a12`` and ``b12``) is
release 1.1's routed database of each outline with 40 spare clusters placed
in free sites and routed as an ECO, every other wire held
(``flow/spares.tcl``). Sign-off holds each 1.2 layout to the 1.1 final DEF
of the same outline with ``[frozen]`` (logic, pins, pin order, outline), the
spares excepted.

Spare set
---------

A cluster holds two each of ``nand2_1``, ``nor2_1`` and ``inv_1``, one each
of ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``mux2_1``, a ``buf_8`` and a
``dfrtp_1``, with one ``conb_1`` whose ``LO`` ties every gate input and the
flop's ``D`` and whose ``HI`` ties the flop's ``RESET_B``. NAND2 and NOR2
with inverters make any function of two inputs, the AOI and OAI gates the
common three-input terms in one level, XOR2 and the mux the parity and
select logic of a counter or a register bit, the ``buf_8`` drives a net
across a unit, and the flop holds a new state bit that a reset clears.
Clusters go to the units in proportion to their synthesized cells, at least
one to each lane and to the read spine, and each takes the emptiest 20 um
bin within 60 um of its seed, by cell density plus release 1.1's global
route demand relative to the busiest bin.

Clock trim
----------

B 1.1 ended at 0.587 ns of skew on sign-off's extraction, 13 ps inside the
limit. Its earliest registers hang directly on four taps: seven of
``clock_gated_tap30851`` at 2.756 ns, eleven of ``clock_gated_tap30847`` at
2.806 ns, and three of ``clock_tap31069`` and ``clock_tap31085`` at 2.805 to
2.809 ns, against the latest sink at 3.343 ns. The stage reads 1.1's
hand-off parasitics (OpenROAD's extraction, as sign-off's) and lifts every
branch whose earliest register lies more than 0.52 ns below the latest. A
driver whose own registers are all early is swapped size by size to a slower
clock buffer or delay cell, which keeps its connections and so its extracted
wires. A tap that also feeds later branches gets a delay cell for its early
registers instead, sized on estimated wires for its two changed nets.

Runs
----

Each run is the 1.2 stage on both outlines at the commit of its change, then
the flow's fill, final report, GDS and views.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - spares_1
     - first run, spare flops on the nearest leaf net whose latest register
       lies 50 ps or more before the latest sink, one a net
     - 118 nets of A routed again; flops up to 350 um from their leaf driver
   * - spares_2
     - route demand as a share of the busiest bin, each spare flop on the
       leaf net of its nearest register, gated leaves left out
     - A and B with every net routed again (55,907 on A): a loop variable of
       the clock hook-up overwrote the table of cell places, so every cell
       looked moved; dropped
   * - spares_3
     - early registers of a shared tap behind a ``clkbuf_1``
     - B's latest sink 3.428 ns and skew 0.596 ns at the slow corner: the
       ``clkbuf_1`` added 0.62 ns into eleven registers; dropped
   * - spares_4
     - the delay cell sized on estimates, fastest first, to land between the
       floor and the latest sink
     - skew 0.503 ns (A) and 0.511 ns (B), latest sink 3.331 and 3.343 ns;
       sign-off (whole A, partial B) failed only the clock slew at the
       typical corner, 217 ps (A) and 180 ps (B) against 150 ps, at 48 pins
       of leaf nets that a spare flop joined from up to 244 um away
   * - spares_5
     - each spare flop on the ungated leaf net of a register within 60 um
       whose estimated slew stays within 0.21 ns at the slow corner, two a
       net; the spine's flop, with no such net near, left out
     - skew 0.505 ns (A) and 0.511 ns (B), latest sink 3.332 and 3.343 ns,
       largest clock slew at a register 0.202 and 0.194 ns at the slow
       corner; sign-off (partial, ``--record``, all but DRC and LVS): 29
       passed on each outline

Result
------

Figures of spares_5 at commit ``4cced3c``: sign-off's partial ``--record``
runs, ``make clock-reports`` and ``make utilization-final``.

.. list-table::
   :header-rows: 1

   * - figure
     - A 1.1
     - A 1.2
     - B 1.1
     - B 1.2
   * - spare cells, area
     -
     - 519, 3,829 um2
     -
     - 519, 3,829 um2
   * - cell area at the end (sign-off)
     - 611,720 um2
     - 615,549 um2
     - 613,109 um2
     - 616,995 um2
   * - utilization at the end
     - 43.52%
     - 43.57%
     - 46.46%
     - 46.51%
   * - power, typical corner
     - 117.1 mW
     - 117.3 mW
     - 117.2 mW
     - 117.4 mW
   * - setup, slow corner
     - +0.150 ns
     - +0.150 ns
     - +0.113 ns
     - +0.120 ns
   * - hold, fast corner
     - +0.087 ns
     - +0.087 ns
     - +0.047 ns
     - +0.047 ns
   * - latest ``clk`` sink, slow corner
     - 3.331 ns
     - 3.332 ns
     - 3.343 ns
     - 3.343 ns
   * - clock skew, slow corner (sign-off)
     - 0.503 ns
     - 0.505 ns
     - 0.588 ns
     - 0.511 ns

Each outline gained 519 spare cells and B two delay cells; 244 (A) and 256
(B) nets differ from 1.1 in their wires, and no cell of 1.1 moved or was
resized but B's four trimmed clock drivers. A spare flop on a leaf net slows
that leaf's registers by a few picoseconds, which moved A's latest sink by
1 ps. Hold on B stays at +0.047 ns, at a path that the trim did not touch.
The A 1.2 layout of spares_4 passed DRC and LVS in its whole sign-off run;
those of spares_5 were not run through the decks before the release run.

Spare map
---------

``scripts/spare_map.py`` writes the spare map from the final DEF and fails
when the DEF holds no spare cell or a spare flop has no clock net. Both were
seen to fail: on A 1.1's final DEF (``no spare cell``), and on a copy of A
1.2's final DEF with the clock pin of ``spare_east_00_flop`` taken out of
its net (``spare flops without a clock: spare_east_00_flop``).
