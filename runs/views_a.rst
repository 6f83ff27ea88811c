Hand-off views of outline A
===========================

``make views`` wrote the hand-off views of outline A from the signed-off
final layout (the layout of commit ``d03d093``, which the clean rebuild at
``6be77f6`` reproduced), in a clone at commit ``48dc508``. Every step ran in
the layout tool on four threads. The whole target took 90 s wall and at most
1.1 GB: three extractions of about 15 s each, the two hand-off constraint
files of 11 and 16 s (three corners loaded each), three timing views of
about 5 s each, the abstract in 1 s and the copies. ``make view-check`` took
1.5 s and ``make view-timing-check`` 5.1 s for all three corners.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff/a``
     - size
     - source
   * - ``cathode_readout.gds``
     - 233.9 MB
     - ``final.gds``, byte for byte (same MD5 as the signed-off file)
   * - ``cathode_readout.def``, ``cathode_readout.v``
     - 226.6 MB, 9.6 MB
     - ``final.def``, ``final.v``
   * - ``cathode_readout.lef``
     - 388 kB
     - 515 signal pins (met2, met3), ``VDD`` and ``VSS`` on 297 met5 straps,
       1,765 obstruction rectangles on 13 layers
   * - ``cathode_readout_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.1 to 1.3 MB
     - 388 setup and 386 hold groups, and a late and an early
       clock-to-output group for each of 120 outputs
   * - ``cathode_readout_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 100 to 108 MB
     - 62,605 nets each
   * - ``cathode_readout_func.sdc``, ``_shift.sdc``
     - 5.3 kB, 4.1 kB
     - 36 and 26 commands, identical to ``constraints/handoff/a``

Flat timing in the sessions that wrote the views, on the hand-off SPEF and
constraints without the driving cell:

.. list-table::
   :header-rows: 1

   * - corner
     - setup ``clk``
     - hold ``clk``
     - hold ``aclk``
     - mean arrival ``clk``
   * - slow
     - +0.66 ns
     - +0.21 ns
     - +0.56 ns
     - 3.353 ns
   * - typ
     - +4.05 ns
     - +0.04 ns
     - +0.23 ns
     - 1.855 ns
   * - fast
     - +4.50 ns
     - -0.01 ns
     - +0.12 ns
     - 1.226 ns

Sign-off read +0.726 ns of setup at the slow corner and +0.111 ns of hold at
the fast corner on its own extraction, with the ``sky130_fd_sc_hd__buf_4``
driver at every input. Without that driver the fast hold of
``fe3_data[3]`` into ``group[3].lane.pin_data[3]`` reads -0.01 ns
(``timing_view_fast.log``): the input's hold margin rests on the driver that
the top gives it. The views carry that path in their hold arcs, so the top
sees it with its own driver.

Abstract
--------

The layout tool's ``write_abstract_lef -bloat_occupied_layers`` covered the
whole die on nwell, pwell, li1 and met1 to met5, every pin included, and
left the cut layers open. ``make view-check`` on it failed as it should::

    FAIL: obstruction on mcon covers 0.00% of the die, 100.00% at least
    FAIL: obstruction on met3 covers 360 pin shapes, the first at (2032400, 1740990, 2033200, 1741290)
    FAIL: obstruction on met5 covers 297 pin shapes, the first at (10120, 934880, 2023080, 936480)

``scripts/write_abstract.tcl`` keeps the pins as written and replaces the
obstructions, which then pass::

    abstract .../cathode_readout.lef: 2033.2 by 4066.4 um, 515 signal pins, 2 supply pins, pin layers met2 met3 met5
    PASS: .../cathode_readout.lef matches .../cathode_readout.def

The check was seen to fail on each of these inputs (copies of the abstract
in ``build/views/a/bad``, passed as ``VIEW_CHECK_LEF``):

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``fe0_data[0]`` moved down by one met3 pitch
     - ``pin fe0_data[0] shapes differ``, exit 2 from make
   * - ``s_axi_rdata[31]`` removed
     - ``pin s_axi_rdata[31] is missing from the LEF``
   * - ``ser_valid`` given ``DIRECTION INPUT``
     - ``pin ser_valid is INPUT in the LEF, OUTPUT in the DEF``
   * - a ``RECT`` with a word in place of two numbers
     - ``could not convert string to float`` with the line, exit 2
   * - a missing file
     - ``No such file or directory``, exit 2

Timing views
------------

``make view-timing-check`` times every port with a budget in
``cathode_readout_func.sdc`` (389 inputs, 120 outputs) flat and through the
view, with the same port delays counted from the clock port. Since both
sides take the same constraints, a difference in slack is the difference
between the view's arc and the flat path. The tolerance is 20 ps. The
views' tables are sampled at six slews and three to five loads, and the
netlist lacks the 492 antenna diodes of the SPEF, which add under 1 fF
each. Hold slacks of about -2.3 ns are expected here, since the budgets
count from the clock port and not from the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - latest output
     - earliest output
   * - slow
     - -4.9 ps (``l1a_bx[3]``)
     - +8.7 ps (``l1a_bx[3]``)
     - -4.8 ps (``ser_data[15]``)
     - -5.1 ps (``s_axi_awready``)
   * - typ
     - -2.9 ps
     - +4.9 ps
     - -4.0 ps
     - -2.8 ps
   * - fast
     - -1.8 ps
     - +2.8 ps
     - -1.7 ps
     - -1.9 ps

The figures are the largest differences, view less flat, over 386 inputs
and 120 outputs. ``tc_data[2:0]`` are read by nothing and have no path on
either side. Some rows of ``build/views/a/timing_check_slow.rpt``::

    port                 check             flat       view difference
    fe0_data[0]          setup           6.8626     6.8626     0.0000
    l1a_valid            hold           -2.4225    -2.4185     0.0040
    ser_data[0]          output_max      2.2205     2.2195    -0.0010
    s_axi_rdata[31]      output_min      4.1619     4.1572    -0.0047

The first run of the check failed at every output: the views' clock-to-output
arcs came out up to 0.33 ns (5%) faster at the slow corner than flat timing,
while setup and hold agreed. The layout tool writes the derates into the
setup and hold arcs and leaves them out of the delay arcs. The top derates
the view's cell as it derates its own, so the check's view session now keeps
the 5% derates of the constraints, and the outputs agree within 5 ps.

A view written with ``set_driving_cell`` in the constraints agreed with the
flat layout without it within 9 ps at the slow corner, so the layout tool
did not count the driver into the arcs. The views are written without it.

The check was seen to fail on these inputs (``VIEW_CHECK_LIB``):

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the typical view at every corner
     - slow fails (1.23 ns of hold, 3.23 ns at the outputs), typ passes,
       fast fails (0.54 ns of hold, 1.32 ns at the outputs)
   * - the slow view cut off after 200 kB
     - ``syntax error: a group has no end`` at every corner
   * - a missing file
     - ``can't be read: No such file or directory`` at every corner

Hand-off constraints
--------------------

Flat timing at the slow corner with ``constraints/func.sdc`` (the sign-off
helper choosing its reference register with one corner loaded) and with the
generated ``cathode_readout_func.sdc`` (the register chosen over three
corners) differs by at most 1.1 ps:

.. list-table::
   :header-rows: 1

   * - path
     - source SDC
     - hand-off SDC
   * - setup ``clk``, ``aclk``, asynchronous
     - 0.6582, 8.1495, 1.5284 ns
     - 0.6582, 8.1496, 1.5284 ns
   * - hold ``clk``, ``aclk``, asynchronous
     - 0.4528, 0.7364, 0.7236 ns
     - 0.4538, 0.7363, 0.7236 ns
   * - setup from ``tc_valid``, to ``fe2_req``
     - 4.1411, 3.5069 ns
     - 4.1400, 3.5078 ns
   * - hold from ``l1a_valid``, to ``ser_data[0]``
     - 0.8593, 0.9600 ns
     - 0.8603, 0.9589 ns

A committed copy with one budget changed (6.8 to 6.0 ns on the front-end
inputs) stopped ``make views`` with the difference and
``run make handoff-sdc and commit it``.

Not run
-------

No top has read the views yet: the abstract was read by OpenROAD's LEF
reader (517 pins, 1,765 obstructions) and the fast view by its Liberty
reader, but nothing was placed or routed against them. The shift mode has
constraints but no timing view. The SPEFs were not compared with sign-off's
own extraction, the antenna figures of the pins are the layout tool's and
were not checked, and the views were not run through the sign-off command.
SRAM paths in every view rest on the typical SRAM view and are estimates.
Outline B has no layout yet. Its views come from the same targets with
``LAYOUT_VARIANT=b``, after ``make handoff-sdc LAYOUT_VARIANT=b`` and a
commit of its constraints.
