Synthesis size and history depth
================================

``HISTORY_DEPTH`` is the one parameter that moves the size of the block, and the
architects accept any value from 48 to 96. The first synthesis of the complete
RTL was run at 48, 64 and 96 to pick the value that comes nearest the planned
38,000 cells, and at 80 and 88 to see how the count grows in between. Each run
maps onto sky130_fd_sc_hd at the slow corner (ss, 1.60 V, 100 C) under
``constraints/func.sdc``, with every register kept under its RTL name::

    make synth HISTORY_DEPTH=48 SYNTH_DIR=build/synth/depth_48
    make synth HISTORY_DEPTH=64 SYNTH_DIR=build/synth/depth_64
    make synth HISTORY_DEPTH=80 SYNTH_DIR=build/synth/depth_80
    make synth HISTORY_DEPTH=88 SYNTH_DIR=build/synth/depth_88
    make synth HISTORY_DEPTH=96 SYNTH_DIR=build/synth/depth_96

Cells are counted as sign-off counts them. ``synth_cells`` holds every standard
cell (the ten clock gates included, the ten SRAMs aside), and ``logic_cells``
leaves out buffers and tie cells. The area is that of the standard cells. The
slack by estimate is the synthesis estimate of the placed design, and the report
slack is the worst setup path timed with ideal clocks and wire loads by fan-out,
before any repair.

.. list-table::
   :header-rows: 1

   * - ``HISTORY_DEPTH``
     - synth_cells
     - logic_cells
     - registers
     - area (um2)
     - slack by estimate (ns)
     - report slack (ns)
   * - 48
     - 31,221
     - 31,211
     - 6,906
     - 322,539
     - +0.07
     - -3.23
   * - 64
     - 32,585
     - 32,575
     - 7,677
     - 360,937
     - +0.001
     - -4.01
   * - 80
     - 35,926
     - 35,916
     - 8,445
     - 400,694
     - +0.05
     - -3.72
   * - 88
     - 37,671
     - 37,661
     - 8,829
     - 421,233
     - +0.06
     - -3.80
   * - 96
     - 39,728
     - 38,799
     - 9,213
     - 448,460
     - +0.02
     - -3.34

Of the three candidate values, 96 comes nearest 38,000, with 39,728 cells
(4.5% over) and 38,799 logic cells. 88 comes nearer still, at 37,671 cells. The
count does not grow evenly with the depth: at 96, synthesis adds 927 buffers,
against 8 at every other depth. Sign-off's size check passed on the netlist of
depth 64 (``synth_cells=32585``, 32,575 logic cells of the 76,000 planned).

Every depth meets 12.475 ns by the estimate, with little to spare, because
synthesis trades the remaining slack for area. At depth 64 the latest estimated
path runs from ``group[4].lane.count_error[0]`` to ``registers.counter[20][31]``;
at 96 it runs from ``accepts.pin_bx[0]`` to ``history.hit_vector[46]``. The
report slack is set at every depth by the 32-bit event counters of the register
file, whose increment is built as a carry chain of about 30 gates::

    Endpoint registers.counter[15][31]$_DFF_PP0_/D, slack -4.0111
    Startpoint registers.counter[15][0]$_DFF_PP0_/CLK, rising edge of clk

The same depth-64 netlist in OpenSTA at the slow corner, with pin loads and no
wires, gives that path 3.67 ns of slack, and its worst logic path ends at
``history.hit_vector[34]`` with 1.07 ns. The three figures disagree because
their wire models do. The counters must be watched after placement.

The netlists of depth 64 and 96 were proved equal to the RTL (``make equivalence``),
with the SRAMs compared at their pins. Nothing here was placed, so no figure
includes the clock tree, the scan flops or repair, and the SRAM timing rests on
its typical view alone.

After the last RTL changes of this round (frame builder trailer masks, AXI
front), 88 was synthesized again, and 89 and 90 were added to bracket the
target (``make synth HISTORY_DEPTH=N SYNTH_DIR=build/synth/depth_N``):

.. list-table::
   :header-rows: 1

   * - ``HISTORY_DEPTH``
     - synth_cells
     - logic_cells
     - buffers
   * - 88
     - 37,796
     - 37,786
     - 8
   * - 89
     - 38,813
     - 37,924
     - 887
   * - 90
     - 39,345
     - 38,368
     - 975

From 89 on, synthesis buffers the history's wide fan-outs and adds about 900
buffers at once. ``HISTORY_DEPTH`` is set to 88, whose netlist of 37,796 cells
is the nearest to 38,000 counted as synthesized; 89 comes nearer in logic cells
alone (37,924) only because the buffers are left out of that count.

Named synthesis and the final depth
-----------------------------------

Once the unit bands became the default, the implemented netlist is the one
that names every cell after its unit and keeps the borders of the banks and
the output stage (``SYNTH_UNIT_NAMES``, after the frame builder split). Its
count differs from the flat netlist's, so the depth was chosen again on it
(``make synth HISTORY_DEPTH=N SYNTH_DIR=build/synth/named_N SYNTH_UNIT_NAMES=1``):

.. list-table::
   :header-rows: 1

   * - ``HISTORY_DEPTH``
     - synth_cells
     - logic_cells
     - buffers
   * - 72
     - 34,513
     - 34,503
     - 8
   * - 76
     - 35,483
     - 35,473
     - 8
   * - 80
     - 36,118
     - 36,108
     - 8
   * - 84
     - 37,592
     - 37,582
     - 8
   * - 86
     - 37,639
     - 37,629
     - 8
   * - 87
     - 38,161
     - 37,321
     - 838
   * - 88
     - 41,357
     - 40,426
     - 929

``HISTORY_DEPTH`` is 87, whose 38,161 cells come nearest 38,000. As before,
synthesis buffers the history's wide fan-outs from a certain depth on, here
from 87.

After the later RTL changes
---------------------------

The reset stages, the registered header and the new window compare moved the
count of depth 87 to 39,345 cells (965 of them buffers), so the depth was set
once more on the RTL as it then stood (``SYNTH_DIR=build/synth/cur_N``, named
synthesis):

.. list-table::
   :header-rows: 1

   * - ``HISTORY_DEPTH``
     - synth_cells
     - logic_cells
     - buffers
   * - 84
     - 38,104
     - 37,190
     - 912
   * - 85
     - 38,480
     - 37,554
     - 924
   * - 86
     - 38,641
     - 37,821
     - 818
   * - 87
     - 39,345
     - 38,378
     - 965

``HISTORY_DEPTH`` is 84, at 38,104 cells the nearest to 38,000.

