Releases
========

Release 1.3
-----------

Release 1.3 of ``cathode_readout`` is release 1.2's layout of each outline,
unchanged, with stuck-at scan patterns among its hand-off views. Its RTL,
testbench, constraints, netlist, scan chains, pins, outlines and final DEFs
are 1.2's, so the top can take its views in place of 1.2's. The new views
are the patterns in STIL, the scan chain list and the fault list
(``doc/integration.rst``, Views and Test patterns). ``runs/atpg_ab.rst``
records how the patterns were made and proved.

What was run
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean clone of commit
``662e543``, which took 3 h 6 min with nothing else heavy on the machine.
It built releases 1.0, 1.1 and 1.2 of both outlines from the RTL, with final DEFs byte for byte those of
their release runs, then 1.2's hand-off views with the pattern views. Every
own check passed on both outlines: views, view timing, clock reports, scan
shift, reset run, floorplan check, final utilization, the capture timing at
both corners and the pattern proof. So did the pin comparison of B against
A. The verdicts:

.. code-block:: text

   SIGNOFF PASS cathode_readout_a12: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS cathode_readout_b12: 31 passed; not applicable: lock, levels, faults
   make signoff failed: nothing

``make stil-read`` then read both STIL files without error. The fault
injection (``make fault-injection``) agreed on all 200 sampled faults of
each outline. It ran on the files of an earlier start of this release run,
at commit ``44ad1d4``, which are byte for byte those of the run at ``662e543``
(pattern files, raw fault lists, netlists and all pattern views); commit
``662e543`` adds only ``make stil-read``. That start passed the same own
checks and the pin comparison and gave SIGNOFF PASS for B, but sign-off
refused A's output folder, which held files written by the sign-off step of
an earlier start at ``455c5a3``: that start had been stopped two minutes in,
and its shell went on to the sign-off step in the new clone
(``runs/atpg_ab.rst``).

This run replaces an earlier release run of 1.3, at commit ``2258b3e``,
which also gave SIGNOFF PASS on both outlines. Its fault lists called three
of A's 200 sampled faults undetected, faults that lower a clock gate's scan
enable and that the chain patterns detect, so it missed the target on the
fault simulator's agreement. Commit ``04e2203`` mended the test generator's
simulation of the chain patterns. It counts 50 more detected faults on each
outline, and since a different set of faults then reaches each round of the
top-off, the pattern sets changed: A 2,509 to 2,487 patterns, B 2,471 to
2,483. Commit ``44ad1d4`` adds to the fault list's header what its pattern
column names. The layouts and every other view are those of the earlier run.

Targets
~~~~~~~

The targets of 1.3 are the project's own and are not locked. Every limit of
the specification and every figure of 1.2 holds, since the layouts are 1.2's.
Figures from the release run at ``662e543``.

.. list-table::
   :header-rows: 1

   * - target of 1.3
     - A
     - B
   * - stuck-at test coverage of the final netlist, >= 95%
     - 97.49% (collapsed 98.32%)
     - 97.46% (collapsed 98.32%)
   * - stuck-at fault coverage, reported
     - 96.46% (collapsed 97.21%)
     - 96.43% (collapsed 97.21%)
   * - patterns failing in four-state gate-level simulation, 0
     - 0 of 2,487
     - 0 of 2,483
   * - fault simulator against gate-level injection, every verdict equal
     - 200 of 200
     - 200 of 200
   * - test time at 25 MHz, <= 0.15 s
     - 0.110 s
     - 0.110 s
   * - layouts, views, every limit of the specification as 1.2
     - final DEF ``cb0f5511``, SIGNOFF PASS
     - final DEF ``1dd6c59d``, SIGNOFF PASS

Checksums
~~~~~~~~~

MD5 sums from the release run at ``662e543``. The final DEFs of 1.0, 1.1 and
1.2 are those of their own release runs (A 1.0 ``bf6edd64``, B 1.0
``bd4ac7c6``, A 1.1 ``3fe93f5a``, B 1.1 ``ff1e012c``).

.. list-table::
   :header-rows: 1

   * - file
     - A 1.3
     - B 1.3
   * - final DEF (1.2's)
     - ``cb0f5511``
     - ``1dd6c59d``
   * - ``build/atpg/<outline>/patterns.txt``
     - ``e8819727``
     - ``ed9fdac7``
   * - ``cathode_readout.stil``
     - ``cf32bd99``
     - ``faa503ac``
   * - ``cathode_readout_scan_chains.csv``
     - ``ef6d953f``
     - ``a0ab3dc6``
   * - ``cathode_readout_faults.txt``
     - ``e8e81c83``
     - ``9c8a4e75``

The STIL and the pattern files carry no date, so a rebuild from the same
netlist gives the same bytes: the pattern files and raw fault lists of this
run equal those of the development runs at ``04e2203``, made on 7 threads.

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No tester software has read the STIL. It was read back by
  ``scripts/check_stil.py`` against the pattern files, and by the Semi-ATE
  STIL parser 0.3.2 (``make stil-read``), whose syntax and semantic passes
  found no error and whose parse gave the chains, cycle, pattern labels and
  procedure calls of the pattern files. That parser does not check the data
  that a procedure call passes, and its compiler to tester cycles stopped
  with an internal error on a six-pattern sample, so no tester cycles were
  compared. The pattern files were applied in gate-level simulation.
* Transition (at-speed) patterns are not made.
* The ten SRAMs have no test of their own, and the logic that only they
  observe or feed is untested. ``doc/integration.rst`` lists it and proposes
  observe points, a test-mode bypass and a memory self-test, none of which is
  in 1.3.
* The fault list names, for a fault that a capture pattern detects, that
  pattern, without simulating the chain patterns for it: in the fault
  injection 9 of A's and 12 of B's 155 sampled detected faults were first
  detected by a chain pattern.
* The items of 1.2 below stand for 1.3 too.

Release 1.2
-----------

Release 1.2 of ``cathode_readout`` is release 1.1's layout of each outline
with 40 clusters of spare cells placed in free sites where each unit's logic
is, tied off and routed as an ECO with every other wire held, and with B's
earliest clock branches lifted on sign-off's extraction. It was built from
commit ``62536ca`` and judged there. It has release 1.1's netlist logic,
scan chains, pins and outlines, so the top can take its views in place of
1.1's, and the views gain the spare map. Sign-off holds each 1.2 layout to
the 1.1 final DEF of the same outline (``[frozen]``: logic, pins, pin order
and outline, the cells named ``spare_*`` excepted). The flow is
``flow/spares.tcl`` on the 1.1 routed database (variants ``a12`` and
``b12``), then the flow's fill, final report and GDS steps;
``runs/spares_ab.rst`` gives the spare set, the trim and every run, and
``doc/integration.rst`` the spare cells and how a metal-only fix uses them.

What was run
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean clone of commit
``62536ca``, which took 2 h 49 min. It built releases 1.0 and 1.1 of both
outlines from the RTL to their final layouts, whose DEFs are byte for byte
those of their release runs (A 1.0 ``bf6edd64``, B 1.0 ``bd4ac7c6``, A 1.1
``3fe93f5a``, B 1.1 ``ff1e012c``), then
release 1.2 of both outlines to their hand-off views and spare maps. All own
checks passed on 1.2 of both outlines (views, view timing, clock reports at
both corners against the 1.2 targets, scan shift, reset run, floorplan
check, final utilization), and so did the pin comparison of B 1.2 against
A 1.2. The verdicts:

.. code-block:: text

   SIGNOFF PASS cathode_readout_a12: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cathode_readout_b12: 32 passed; not applicable: levels, faults
   make signoff failed: nothing

The frozen check held both 1.2 layouts to the 1.1 final DEF of the same
outline, keeping logic, pins, pin order and outline, with the cells named
``spare_*`` excepted. The record check compared the figures with those
recorded by partial sign-off runs of the spares_5 layouts at commit
``4cced3c``, whose final DEFs the release run rebuilt byte for byte (A
``cb0f5511``, B ``1dd6c59d``). Releases 1.0 and 1.1 were not signed off again.
The commits after ``62536ca`` change only the ECO rehearsal (``eco/``,
``tools/eco.mk``), the script of the layout picture and documents, none of
which ``make signoff`` builds from.

Targets
~~~~~~~

The targets of 1.2 stand as goals in ``signoff/cathode_readout_a12.toml``
and ``signoff/cathode_readout_b12.toml`` (cell area, power, clock skew, and
B's utilization), or are held by the project's own clock report
(``CLOCK_INSERTION_TARGET``). Every limit of the specification holds
unchanged.

.. list-table::
   :header-rows: 1

   * - target of 1.2
     - A
     - B
   * - spare gates at least 1% of the synthesized cells (381), at least 24
       spare flops, 2,500 to 5,000 um2
     - 440 gates, 39 flops, 3,829 um2
     - 440 gates, 39 flops, 3,829 um2
   * - cell area at the end, spares counted (A <= 616,800 um2, B <= 618,100
       um2)
     - 615,549 um2 (1.1: 611,720 um2)
     - 616,995 um2 (1.1: 613,109 um2)
   * - utilization at the end, taps and spares counted, B <= 46.9%
     - 43.57%
     - 46.51%
   * - power of the workload, typical corner, <= 118.5 mW
     - 117.3 mW (1.1: 117.1 mW)
     - 117.4 mW (1.1: 117.2 mW)
   * - latest ``clk`` sink, slow corner, sign-off's extraction, <= 3.40 ns
     - 3.332 ns
     - 3.343 ns
   * - clock skew, slow corner, <= 0.55 ns
     - 0.505 ns (1.1: 0.503 ns)
     - 0.511 ns (1.1: 0.588 ns)
   * - setup (slow corner) and hold (fast corner), >= 0 ns
     - +0.150 ns, +0.087 ns
     - +0.120 ns, +0.047 ns

Views
~~~~~

1.2's views are built as 1.1's, and ``make views`` adds the spare map
``cathode_readout_spares.csv`` (``scripts/spare_map.py``).

The GDS stream and the SPEF files carry the time at which they were written,
so their checksums change with every build; the bodies of the SPEF files
were byte for byte those of the spares_5 build.

.. list-table::
   :header-rows: 1

   * - file
     - outline A, md5
     - outline B, md5
   * - ``cathode_readout.gds``
     - (time-stamped) ``46969f3b``
     - (time-stamped) ``7e41a6a4``
   * - ``cathode_readout.def``
     - ``cb0f551141a709b1f3ce2f0f69da37d4``
     - ``1dd6c59d797f2888a92c6f8fcbf76a0a``
   * - ``cathode_readout.lef``
     - ``60f42189d57927f97a9e82fa602f250c``
     - ``5b9d9d3f31f8456340738f72cbc1c4a8``
   * - ``cathode_readout.v``
     - ``5d5b090c9bd748c7471332b226739225``
     - ``80bac1f58877174c9d280f308d73a09d``
   * - ``cathode_readout_slow.lib``
     - ``fdd06b62a0a18d06d2f59d8368f183ea``
     - ``74e3e56826f8844dfb6f6b81f00cc70b``
   * - ``cathode_readout_typ.lib``
     - ``1c8262dd70400cc9515e9c5cf7757915``
     - ``95d93526e7507e58a9d1de651812f6c5``
   * - ``cathode_readout_fast.lib``
     - ``62f17459ada409aae986cb597179afe7``
     - ``232c480fac7dac91bf311daec74b27ee``
   * - ``cathode_readout_slow.spef``
     - (time-stamped) ``49b9f36c``
     - (time-stamped) ``cede0069``
   * - ``cathode_readout_typ.spef``
     - (time-stamped) ``667b11aa``
     - (time-stamped) ``0f59d694``
   * - ``cathode_readout_fast.spef``
     - (time-stamped) ``9c01f3f9``
     - (time-stamped) ``e593e224``
   * - ``cathode_readout_func.sdc``
     - ``442c2e2d772dd0251b74170e9de22001``
     - ``6f788898a9cd829f7cecaf4741bad485``
   * - ``cathode_readout_shift.sdc``
     - ``c64b16d37468a5f717040a48f9273610``
     - ``f1eeb7baa7f67cc51d06ce7bc22ca633``
   * - ``cathode_readout_spares.csv``
     - ``bfce25bf313e0be0b3cdb22806309d00``
     - ``2097174a2fdd3647ae941e70cdc3daf9``


What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The items of 1.0 below stand for 1.2 too. Releases 1.0 and 1.1 were not
signed off again; their layouts were rebuilt as the starts of 1.2.

- The spare flops are on no scan chain, so a flop taken into use by a
  metal-only fix is not scanned. The read spine's cluster has no flop.
- The rehearsal of a metal-only fix on A 1.2 (``runs/eco_rehearsal.rst``)
  is not shipped. Its sign-off ran the logic, timing, layout and decks
  groups on a scratch copy with the patch, and every check of them passed
  (SIGNOFF PARTIAL, 23 passed, run eco_signoff_3); the function group was not run
  on the patched RTL, and the testbench does not check the rehearsal's new
  flag.

Release 1.1
-----------

Release 1.1 of ``cathode_readout`` is release 1.0's layout of each outline
with its repeaters, cell sizes and clock delay cells planned again on the
final places, as built from commit ``99b8d19`` and judged there. It has
release 1.0's netlist logic, scan chains, pins and outlines, so the top can
take its views in place of 1.0's. Sign-off holds each 1.1 layout to the 1.0
final DEF of the same outline (``[frozen]``: logic, pins, pin order and
outline). The flow is ``flow/recovery.tcl`` on the 1.0 routed database
(variants ``a11`` and ``b11``), then 1.0's routing and finishing steps with
the settings of ``flow/backend.mk`` for 1.1; ``runs/recovery_ab.rst`` gives
the causes, the changes and every run.

What was run
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean clone of commit
``99b8d19``, which took 2 h 39 min. It built release 1.0 of both outlines
from the RTL to their final layouts, whose DEFs are byte for byte those of
release 1.0 (md5 ``bf6edd64`` and ``bd4ac7c6``), then release 1.1 of both
outlines to their hand-off views. All own checks passed on 1.1 of both
outlines (views, view timing, clock reports at both corners against the 1.1
targets, scan shift, reset run, floorplan check, final utilization), and so
did the pin comparison of B 1.1 against A 1.1. The verdicts:

.. code-block:: text

   SIGNOFF PASS cathode_readout_a11: 32 passed; not applicable: levels, faults
   SIGNOFF PASS cathode_readout_b11: 32 passed; not applicable: levels, faults
   make signoff failed: nothing

The frozen check held both 1.1 layouts to the 1.0 final DEF of the same
outline, keeping logic, pins, pin order and outline. The record check
compared the figures with those recorded by partial sign-off runs of the
recovery_17 layouts at commit ``52f2487``; the release's layouts differ from
those by the repeaters and antenna repairs of ``418f25f``. Release 1.0 was
not signed off again.

Targets
~~~~~~~

The targets of 1.1 stand as goals in ``signoff/cathode_readout_a11.toml``
and ``signoff/cathode_readout_b11.toml``, or are held by the project's own
clock report (``CLOCK_INSERTION_TARGET``). Every limit of the specification
holds unchanged.

.. list-table::
   :header-rows: 1

   * - target of 1.1
     - A
     - B
   * - cell area at the end, 5% below 1.0 (A <= 639,900 um2, B <= 615,800 um2)
     - 611,720 um2 (1.0: 673,622 um2)
     - 613,109 um2 (1.0: 648,254 um2)
   * - utilization at the end, B <= 46.5%
     - 43.52%
     - 46.46%
   * - power of the workload, typical corner, below 1.0
     - 117.1 mW (1.0: 121.1 mW)
     - 117.2 mW (1.0: 119.9 mW)
   * - latest ``clk`` sink, slow corner, <= 3.40 ns, on sign-off's
       extraction, which is also the hand-off extraction
     - 3.331 ns (1.0: 3.474 ns)
     - 3.343 ns (1.0: 3.498 ns)
   * - clock skew, slow corner, <= 0.6 ns
     - 0.503 ns
     - 0.587 ns
   * - setup (slow corner) and hold (fast corner), >= 0 ns
     - +0.151 ns, +0.087 ns
     - +0.113 ns, +0.047 ns

Views
~~~~~

1.1's views are built as 1.0's, with one difference: the SPEF files are
extracted by sign-off's extractor from the final DEF, with the same rules
and cut resistances, so the views and sign-off read the same parasitics.
1.0's were extracted by the layout tool's own extractor, which reads the
clock spines lighter (``doc/integration.rst``, Clocks).

.. list-table::
   :header-rows: 1

   * - file
     - outline A, md5
     - outline B, md5
   * - ``cathode_readout.gds``
     - (time-stamped) ``c1622b58``
     - (time-stamped) ``f7db323a``
   * - ``cathode_readout.def``
     - ``3fe93f5ae71ab064f4c252b4fd193e39``
     - ``ff1e012c402b5a9deeba003eb437f43b``
   * - ``cathode_readout.lef``
     - ``60f42189d57927f97a9e82fa602f250c``
     - ``5b9d9d3f31f8456340738f72cbc1c4a8``
   * - ``cathode_readout.v``
     - ``316247cd5fea7b503c0f189373771a35``
     - ``23c74061854d89a11d74d49090f572f2``
   * - ``cathode_readout_slow.lib``
     - ``c102b55930112493c44429c0d24c2883``
     - ``401702df3f205aa1f7e294fa576fa86b``
   * - ``cathode_readout_typ.lib``
     - ``94dabfa2df1ec585063298dcd9355073``
     - ``792897bf5b14ebfbf61663c27e098700``
   * - ``cathode_readout_fast.lib``
     - ``9482ca91e2b5bb3aa7fc7b7ed0c5279e``
     - ``8f124b03636a63ab64fd72c8114a4fe8``
   * - ``cathode_readout_slow.spef``
     - ``2d5707272ed61cbb2561f864a517c08d``
     - ``70adcab4f3dc6ee8a5cb2e42e9eae0a3``
   * - ``cathode_readout_typ.spef``
     - ``c334ad42b53ae1489ea42081a21d08cf``
     - ``160844f6c97c260b8f4f05a64143161a``
   * - ``cathode_readout_fast.spef``
     - ``0b91932f9087bf6559e72356f9ee7ec5``
     - ``21e3c2fa59aad1f45d69fd223ecf346d``
   * - ``cathode_readout_func.sdc``
     - ``3f9c3b6c37fdaa1c0933257d3fc67267``
     - ``0c6e23c99fe7004be65e3499529f0fdb``
   * - ``cathode_readout_shift.sdc``
     - ``f36f48e248abbddff8679bf66e51c383``
     - ``7b8a0f218440c35145ef5cb41e45b4fd``

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The items of 1.0 below stand for 1.1 too. Release 1.0 itself was not signed
off again; its layouts were rebuilt as the frozen starts of 1.1.

Release 1.0
-----------

Release 1.0 of ``cathode_readout`` is the block in both outlines, A and B,
as built from commit ``d856e3a`` and judged there. The views are not
committed: ``make signoff`` (or ``make views LAYOUT_VARIANT=a`` and ``b``)
builds them from a checkout of that commit into ``build/handoff/<outline>/``.
Only the hand-off constraints are committed, in
``constraints/handoff/<outline>/``, and sign-off compares them with the
ones just built.

What was run
~~~~~~~~~~~~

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
~~~~~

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

Figures
~~~~~~~

The figures of release 1.0's release run at commit ``d856e3a``, against the
limits of the specification and the targets that held then.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - A 1.0
     - B 1.0
     - run
   * - accept latency, five-group frame, accept rate
     - 8 cycles, 730 cycles, 100 kHz
     - 7 cycles, 723 cycles, 111 kHz
     - (same RTL)
     - sign-off bench, ``test=workload``
   * - size
     - about 38,000 cells (the locked limits allow up to 76,000)
     - 38,104 cells (``HISTORY_DEPTH`` 84)
     - (same netlist)
     - ``make synth`` (``runs/synthesis_size.rst``)
   * - die area
     - 8,268,000 um2 (A), 7,735,000 um2 (B)
     - 8,267,804 um2
     - 7,734,699 um2
     - ``flow/floorplan.tcl``, sign-off frozen check
   * - cell area at the end
     - no target
     - 673,622 um2
     - 648,254 um2
     - sign-off placement check
   * - utilization at the end, taps counted
     - 47% (B)
     - 44.28%
     - 46.92%
     - ``make utilization-final``
   * - power of the workload, typical corner
     - no target
     - 121.1 mW
     - 119.9 mW
     - sign-off power check
   * - setup, slow corner, 5% OCV, 0.37 ns uncertainty
     - 0 ns
     - +0.582 ns
     - +0.394 ns
     - sign-off slack check
   * - hold, fast corner
     - 0 ns
     - +0.058 ns
     - +0.123 ns
     - sign-off slack check
   * - latest ``clk`` sink, slow corner, on sign-off's extraction
     - 3.5 ns
     - 3.474 ns
     - 3.498 ns
     - ``make clock-report`` on sign-off's SPEF
   * - latest ``clk`` sink, slow corner, on the hand-off extraction
     - 3.5 ns
     - 3.397 ns
     - 3.397 ns
     - ``make clock-reports``
   * - clock skew, slow corner
     - 0.6 ns
     - 0.377 ns
     - 0.417 ns
     - ``make clock-reports``
   * - static IR drop
     - 3% a rail
     - 0.027%
     - 0.027%
     - sign-off IR check, fed over every met5 strap
   * - signals on met1 to met4, no overflow, no router violations
     - as stated
     - met, 0, 0
     - met, 0, 0
     - sign-off routing check
   * - north, south and west pins of B as A's, east order kept
     - identical
     -
     - 407 ports identical, 108 east ports in order
     - ``make pin-compare``
   * - mutants caught, line and branch coverage
     - 26 of 30, 14 of 20 in control; 90%
     - 28 of 30, 19 of 20; 100% and 100%
     - (same RTL)
     - sign-off mutants and coverage checks; survivors 2 and 21 proved
       equivalent (``make mutant-proofs``), 109 open
   * - DRC and LVS
     - clean
     - 0 markers, LVS matched
     - 0 markers, LVS matched
     - sign-off run
   * - scan chains flushed in shift mode at 25 MHz
     - every chain
     - 8 chains, 8,810 flops, 0 wrong or unknown bits
     - the same
     - ``make scan-shift``
   * - control outputs known after reset, four states
     - every control output
     - none unknown, RTL and final netlist
     - the same
     - ``make reset-states``
   * - hand-off views against the layout
     - abstract exact, timing views within 20 ps
     - pass
     - pass
     - ``make view-check view-timing-check``

What was not run, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
