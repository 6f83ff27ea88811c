Pin comparison check
====================

``make pin-compare`` runs ``scripts/compare_pins.py`` on the final DEFs of
outlines A and B and writes ``runs/pins_ab.rst``. It exits with 1 on any
difference and with 2 when a DEF cannot be read or a PINS entry is not
understood. Outline B has no layout yet, so the check was run on the signed-off
DEF of A against a B made from it by ``tests/cases/make_b_outline.py``. That
script moves the die edge, the rows, the east pins and the ends of the met5
supply straps 131.10 um west (131100 DEF units, ``UNITS DISTANCE MICRONS
1000``) and leaves the rest of A's DEF as it is. The copy of A is
``build/handoff/a/cathode_readout.def``, the test inputs are in
``build/pin_tests``.

Test inputs
-----------

.. code-block:: sh

   python3 tests/cases/make_b_outline.py build/handoff/a/cathode_readout.def build/pin_tests/b.def
   python3 tests/cases/make_b_outline.py build/handoff/a/cathode_readout.def \
     build/pin_tests/b_west_moved.def --move 'fe2_data[7]' 0 0.68
   python3 tests/cases/make_b_outline.py build/handoff/a/cathode_readout.def \
     build/pin_tests/b_east_swapped.def --swap 's_axi_araddr[0]' 's_axi_rdata[5]'
   head -n 688800 build/pin_tests/b.def > build/pin_tests/b_truncated.def
   head -n -2 build/pin_tests/b.def > build/pin_tests/b_no_end.def
   sed '/^PINS /,/^END PINS/d' build/pin_tests/b.def > build/pin_tests/b_no_pins.def
   sed 's/^\(        \)+ FIXED ( 400 430100 ) N ;/\1;/' build/pin_tests/b.def > build/pin_tests/b_unplaced.def

The west pin moves by one met3 track (0.68 um). The truncated copy ends inside
the PINS section, 1141 lines into its 2365. ``b_no_end`` lacks the last
two lines (``END NETS`` and ``END DESIGN``), and ``b_unplaced`` has its
``fe0_data[0]`` entry without the ``FIXED`` location.

Each case was run as

.. code-block:: sh

   make pin-compare PIN_COMPARE_B=build/pin_tests/CASE.def \
     PIN_COMPARE_TABLE=build/pin_tests/pins_CASE.rst PIN_COMPARE_STRIP=131.10

Results
-------

Every run printed the outline sizes first. For A the die is 2033.200 x
4066.400 um and the core 2012.960 x 4041.920 um, for the derived B the die is
1902.100 x 4066.400 um and the core 1881.860 x 4041.920 um. A has 517 ports:
70 north, 85 south, 252 west, 108 east and the two supply pins.

.. list-table::
   :header-rows: 1

   * - B input
     - exit
     - key lines
   * - ``b``
     - 0
     - ``compare_pins: PASS, north, south and west pins identical, east pins
       moved with the edge in order``
   * - ``b_west_moved``
     - 1
     - ``FAIL north, south and west pins identical (layer, position, shape):
       1 difference``, ``fe2_data[7]: at (0.400, 1606.500) in A, (0.400,
       1607.180) in B``
   * - ``b_east_swapped``
     - 1
     - ``FAIL east pins on the east edge of B with the same layer, shape and
       y: 2 differences``, ``FAIL same order along every edge (east by y): 2
       differences``, ``east edge, place 59: s_axi_araddr[0] in A,
       s_axi_rdata[5] in B``
   * - ``b_truncated``
     - 2
     - ``b_truncated.def: file ends inside the PINS section``
   * - ``b_no_end``
     - 2
     - ``no END DESIGN, the file ends with 'NEW met3 ( 1029250 15235 ) RECT
       ...'``
   * - ``b_no_pins``
     - 2
     - ``b_no_pins.def: no PINS section``
   * - ``b_unplaced``
     - 2
     - ``b_unplaced.def:687979 (pin fe0_data[0]): a port has no PLACED or
       FIXED location``
   * - ``b`` with ``PIN_COMPARE_STRIP=131.56``
     - 1
     - ``die of B is 131.100 um narrower, not 131.560 um``
   * - none (``build/handoff/b`` absent)
     - 2
     - ``build/handoff/b/cathode_readout.def: No such file or directory``

A pass takes about 6 s, most of it spent reading the two 227 MB DEFs to their
``END DESIGN``.

Not checked
-----------

The derived B is a test input and not a layout. Its components, nets and grid
are A's, so only the header, rows and PINS section mean anything. The
comparison of the real outline B and ``runs/pins_ab.rst`` wait for B's final
DEF. Supply pins are compared by layer and strap heights only, because their
length follows the core width.
