Release 1.0
===========

Release 1.0 of ``cathode_readout`` is the block in both outlines, A and B,
as built from commit ``d856e3a`` and judged there. The views are not
committed: ``make signoff`` (or ``make views LAYOUT_VARIANT=a`` and ``b``)
builds them from a checkout of that commit into ``build/handoff/<outline>/``.
Only the hand-off constraints are committed, in
``constraints/handoff/<outline>/``, and sign-off compares them with the
ones just built.

What was run
------------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` on a clean clone of commit
``d856e3a``. It built both outlines from the RTL to GDS and their views, ran
the project's own checks on each and the pin comparison, and ran the whole
sign-off command with ``--release`` on each outline's configuration. All
own checks passed on both outlines. The verdicts:

.. code-block:: text

   SIGNOFF PASS cathode_readout: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS cathode_readout_b: 32 passed; not applicable: levels, faults

A release run judges every check and allows nothing open under the
configuration's name. It also compares the figures with ``runs/signoff.csv``
(``record``), and the committed hand-off constraints with the ones just built
(``rebuilt``). The checks, their figures and the run are in
``runs/signoff_ab.rst``; the targets against the results are in the README.

Views
-----

Each outline's folder ``build/handoff/<outline>/`` holds the files below;
``doc/integration.rst`` says which step of the top reads which. The
checksums are those of the release run. Every file of B but the GDS was
byte for byte the same in the clean build at commit ``87fd435``, and A's DEF
is the one signed off at commit ``191a623``. The GDS stream carries the time
at which it was written, so its checksum changes with every build.

.. list-table::
   :header-rows: 1

   * - file
     - outline A, md5
     - outline B, md5
   * - ``cathode_readout.gds``
     - (time-stamped) ``cb5adb89``
     - (time-stamped) ``f3b106d0``
   * - ``cathode_readout.def``
     - ``bf6edd644b1ffab67fbd92a33ffbaca3``
     - ``bd4ac7c6111af852488a95bb9ee994f4``
   * - ``cathode_readout.lef``
     - ``31f75f1041bda5724f7c035d6029917a``
     - ``7334cfb4eebed353e032e953d733636a``
   * - ``cathode_readout.v``
     - ``4d3206651cfe799ff3d8fcb7b5051fb6``
     - ``57fcf929b7b77b921cf3b3a50cd1ab6d``
   * - ``cathode_readout_slow.lib``
     - ``1159976573f4cd9d294f1e3db783b5a9``
     - ``db5b14aff5dcaa3d58aa533dc471c6db``
   * - ``cathode_readout_typ.lib``
     - ``56b0fa7aaaf5e44d170878578abe36c4``
     - ``26ffa04409364e67a1b75d0f3f4538ff``
   * - ``cathode_readout_fast.lib``
     - ``10882d7a4a7aba68eae8ae0dff9add98``
     - ``0932d474998b284eed5ea66320ac2832``
   * - ``cathode_readout_slow.spef``
     - ``cdf23b98a524af8f8af0101d973b95ca``
     - ``9958fd0209b0790468dd063c9cbee39e``
   * - ``cathode_readout_typ.spef``
     - ``d52004d9956e3673b983ed41606f95bb``
     - ``61a1e9d2e15d8b20fa614ba8a2048d8b``
   * - ``cathode_readout_fast.spef``
     - ``432a96d7463f94e92925a273f595ed66``
     - ``51125e2454667d259011b1dbf0d1207d``
   * - ``cathode_readout_func.sdc``
     - ``1422aafd3a03279b1eb16c618dd88503``
     - ``f050f1980bc9bfdc4c286ce5b84a4315``
   * - ``cathode_readout_shift.sdc``
     - ``685a033f4e97827419c73faa7dae2560``
     - ``aded22590fb75b2fe160f6676248608c``

What was not run, and what stays open
-------------------------------------

- No top has read the views. The top's placement and routing against the
  abstract, its timing with the views and its flat timing across the
  hierarchy are outside this repository. The abstract and the timing views
  were checked only against this block's own layout (``make view-check
  view-timing-check``).
- Capture-cycle test patterns were not made. Scan was checked by shifting
  through all eight chains in shift mode (``make scan-shift``). Capture
  through the logic and the SRAMs is not covered.
- The SRAMs are black boxes in DRC and LVS, and have a typical timing view
  only. Slack on paths into and out of them, power and IR drop are
  estimates (``doc/integration.rst``, Power).
- The static IR figure assumes ideal supplies at every met5 strap; the
  top's own grid is not included. Density of the metal fill was not checked
  by sign-off.
- Mutant 109 of the sign-off draw (a lane's ``write_enable`` without reset)
  survives the bench and is not equivalent to the RTL. It changes only SRAM
  words that the interface leaves undefined, so no port shows it. Its row
  stands in ``signoff/pending`` (``runs/mutants_survivors.rst``). Sign-off's
  mutant bars count it and pass.
- Nothing was made in silicon, and no measurement of a chip exists.
