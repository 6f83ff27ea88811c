Stuck-at patterns of release 1.2 (release 1.3)
==============================================

Release 1.3 adds stuck-at scan patterns to the views of release 1.2's two
layouts, which do not change. The patterns come from the project's own test
generator (``scripts/atpg``, ``make patterns``) on each outline's final
netlist, and each outline gets its own set. B's chains are A's cell for cell
(the 8,810 cells of ``chains.txt`` agree in name and order), but its repair
buffers differ, so its fault list differs too.

What was tried first
--------------------

ABC, as installed with Yosys (``yosys-abc``), has a SAT-based generator,
``&fftest``. It was run once on A 1.2's capture view (Yosys cut the 8,810
scan flops into 9,531 inputs and 8,930 outputs over 85,513 AND nodes, the
SRAM read data made inputs) with ``&fftest -A 2 -b -T 540`` under a 600 s
wall-clock limit. It stopped at its limit after 42 patterns, with 10.8
million SAT variables, because each new pattern adds a copy of the circuit to
one SAT problem. It printed no fault count, has no fault simulation, puts
faults on AND nodes rather than cell pins, is two-valued, and knows nothing
of the chains, so it cannot serve a block of this size.

Test generator
--------------

The generator reads the final netlist and the kit's Liberty functions and
builds a three-valued model of the capture cycle with ``test_mode`` at 1.
Scan cells are its inputs and their next states its outputs. Each cell's
next state is its scan multiplexer, its clear and set, and its clock gate's
enable. The SRAM outputs and the spare flops' outputs are unknown. Clock
buffers and clock gates stay out of the logic: a fault on a clock pin stops
the cells below it.

1. Random patterns, 2,048 a round, four rounds, with one pattern in 32 a
   reset capture. A pattern is kept only if it is the first to detect a fault
   (a fault simulator in C++, 64 patterns a word).
2. The chain patterns (``0011`` repeated and its shift by two) shifted
   serially from power-up. Most faults on the shift path are settled from the
   good machine's trace: the first cycle at which the faulty cell would take a
   different known value is the first difference, and it shifts unchanged to
   the scan output. A scan enable stuck low whose cell's data depends on cells
   further down its own chain is simulated along that data cone alone, and
   the rest (the scan enable tree, clock gates) in a sequential fault
   simulation, 63 faults a word.
3. A satisfiability search (CaDiCaL through python-sat) for every fault still
   open, 1,000 a round on 14 processes. The good circuit is encoded two-rail
   wherever an SRAM output can reach, so that a test must hold whatever the
   SRAMs give. Where no test exists, a second search with the SRAM outputs free
   and their inputs observed decides between ``sram`` and ``redundant``.
4. Each test cube is cut down to the inputs of one detecting output, then
   relaxed in the fault simulator: 64 lanes at a time leave a growing prefix
   of its care bits unknown, and the longest prefix that still detects is
   dropped. Cubes are packed first-fit, largest first, and the rest is filled
   at random.
5. Reverse-order fault simulation drops every capture pattern that detects no
   fault of its own.

The seed (1) and the thread count (14) are fixed, and every step that runs
in parallel works on faults independently, so the same netlist gives the
same files.

Runs on A 1.2
-------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - patterns
     - test time at 25 MHz
     - test coverage
   * - 1
     - four random rounds, 1,000 faults a round, cubes cut to one output's
       fanin and packed as they came
     - 4,818
     - 0.212 s
     - 97.44%
   * - 2
     - cubes relaxed in the fault simulator and packed largest first
     - 2,483
     - 0.110 s
     - 97.44%
   * - 3
     - chain patterns simulated from an unknown power-up state
     - 2,509
     - 0.111 s
     - 95.49%
   * - 4
     - the fault taken to appear once the first chain pattern is in, as the
       gate-level injection applies it
     - 2,509
     - 0.111 s
     - 97.47%
   * - 5
     - a clock gate's functional enable simulated where a fault can lower
       its scan enable (commit ``04e2203``)
     - 2,487
     - 0.110 s
     - 97.49%

Run 1 kept a pattern for every one or two faults of the top-off, because its
cubes held one to two hundred care bits each and seldom merged. Relaxing them cut
their care bits to about 40% (for example 63,147 to 21,895 in the first
round) and the top-off patterns from 4,604 to 1,230.

Runs 1 and 2 simulated the chain patterns from two power-up states, all
zeros and all ones, and counted a fault where both detected it. The
gate-level simulation starts from unknown values instead. In run 3 a scan
enable stuck low whose cell's data reads cells further down its chain kept
that loop unknown for ever, and 6,520 such faults went undetected. From run
4 on, the fault appears once the first chain pattern is loaded, in the
generator and in the gate-level injection alike. A clock fault then holds a
cell's loaded value, and the generator counts it only if the strobes that
read that cell expect both values, since on silicon the held value is the
cell's unknown power-up value.

Run 4 was the first release run's, at ``2258b3e``; run 5 is the release's, at
``662e543``. Run 5 changes the chain patterns' verdict on 21
collapsed faults (50 uncollapsed), which leaves a different set of faults to each round of the top-off
and so gives another, slightly smaller pattern set.

Results
-------

From ``make patterns`` in the release run at commit ``662e543``, uncollapsed
faults (``doc/integration.rst``, Test patterns, gives them by unit and
cause; ``scripts/coverage_tables.py`` prints these tables from the two
``coverage.txt`` files). A took 466 s and B 494 s on 14 threads. A's and B's
pattern files and raw fault lists are byte for byte those of run 5 and its B
run, made on 7 threads. The test time counts 2,488 loads of 1,102 shift
cycles for A (the last an unload only) and one cycle for each of its 2,485
captures.

.. list-table::
   :header-rows: 1

   * - class
     - A
     - B
   * - detected
     - 394,847
     - 394,935
   * - tied
     - 1,952
     - 1,970
   * - unused
     - 1,921
     - 1,953
   * - redundant
     - 432
     - 412
   * - sram
     - 10,107
     - 10,205
   * - aborted
     - 0
     - 0
   * - undetected
     - 75
     - 75
   * - all faults
     - 409,334
     - 409,550
   * - collapsed
     - 290,172
     - 290,072
   * - test coverage (collapsed)
     - 97.49% (98.32%)
     - 97.46% (98.32%)
   * - fault coverage (collapsed)
     - 96.46% (97.21%)
     - 96.43% (97.21%)
   * - patterns
     - 2,487 (2 chain, 2,468 capture, 17 reset)
     - 2,483 (2 chain, 2,464 capture, 17 reset)
   * - test time at 25 MHz (cycles)
     - 0.110 s (2,744,261)
     - 0.110 s (2,739,849)
   * - measured bits, masked bits
     - 21,596,050, 595,000
     - 21,561,930, 593,400

Gate-level proof
----------------

``make pattern-proof`` applies every pattern to the final netlist in the
four-state simulator with the kit's cell models and the SRAM's behavioural
model: the first and last ten patterns loaded and unloaded serially through
the chains at 25 MHz, the rest loaded in parallel (each cell's scan data,
scan enable and clock forced for one pulse) and compared cell by cell, and
the first and last ten also in parallel.

From the release run at commit ``662e543``:

.. list-table::
   :header-rows: 1

   * - run
     - A
     - B
   * - first and last ten, serially
     - 20 patterns, 173,624 bits compared, 4,736 masked, 0 wrong, 0 unknown
     - 20 patterns, 174,208 bits compared, 4,032 masked, 0 wrong, 0 unknown
   * - the other patterns, in parallel
     - 2,467 patterns, 21,440,046 bits compared, 588,224 masked, 0 wrong, 0
       unknown
     - 2,463 patterns, 21,405,342 bits compared, 587,328 masked, 0 wrong, 0
       unknown
   * - first and last ten, in parallel
     - the serial run's figures
     - the serial run's figures

Serial and parallel loads of the same twenty patterns compared the same bits
with the same outcome, which is what lets the rest load in parallel. A
serial pattern takes 1,102 shift cycles, so all 2,487 of A serially would
take about 40 minutes of simulation (``make scan-shift`` runs 3,370 shift
cycles in 3 s); the three runs together took 3 min 20 s on A in the release run.

Fault simulator against the gate-level simulation
-------------------------------------------------

``make fault-injection`` draws 200 faults from A's fault list with seed 1, at
least eight of every class that has faults (there are no aborted faults),
and the rest at random. Each runs in a simulation of its own: its pin
(given a net of its own, so that a force on an input pin reaches that pin
alone) is forced from the moment the first chain pattern is in, the chain
patterns are shifted serially, and unless they detect it the other patterns
are loaded in parallel. A fault counts as detected in the simulator where a
measured bit is known and differs from the expected value.

At commit ``2258b3e`` (``make fault-injection PATTERN_DIR=... FAULT_LEAST=8
FAULT_JOBS=7`` on A's files, 59 minutes beside the release run), 197 of the
200 verdicts agreed and three did not:

.. code-block:: text

   class        faults  agree  disagree
   detected        154    154         0
   tied             10     10         0
   unused            8      8         0
   redundant         8      8         0
   sram             12     12         0
   undetected        8      5         3

   fault 163472 (load_slew31871 A sa0, undetected): simulator says detected
   fault 257684 (load_slew32699 A sa0, undetected): simulator says detected
   fault 304114 (group[3].lane.lane_gate.gate_cell SCE sa0, undetected): simulator says detected

All three lower the scan enable of a clock gate. In shift mode the generator
kept the gates' functional enables unknown, since a scan enable at 1 opens
the gate whatever they are, so a gate whose scan enable the fault lowered
stayed unknown, and so did the cells below it. Commit ``04e2203`` brings that
enable's cone into the simulation of such a fault. It also changes the
pattern sets (run 5). On its files, made in development runs, A's 2,487
patterns and B's 2,483 passed ``make pattern-proof``, and 200 faults drawn
from each outline's new fault list agreed on every one (43 and 39 minutes).

The release runs at ``44ad1d4`` and ``662e543`` gave those same pattern files
and raw fault lists byte for byte. ``make fault-injection`` was run again on
the files of the run at ``44ad1d4`` (``PATTERN_DIR`` and ``PATTERN_NETLIST``
in its clone, ``FAULT_LEAST=8 FAULT_JOBS=7``). Its comparison now also checks each
detected fault's first detecting pattern against what the fault list names
(the first capture or reset pattern that detects it, or 0 for the chain
patterns, with the chain patterns not simulated for faults that a capture
pattern detects), and fails where it does not fit. A, 45 minutes, partly
beside the release run:

.. code-block:: text

   class        faults  agree  disagree
   detected        155    155         0
   tied              9      9         0
   unused            8      8         0
   redundant         8      8         0
   sram             12     12         0
   undetected        8      8         0

   146 of 155 detected faults agreeing are first detected by the pattern that the list names,
   9 by a chain pattern where the list names a capture pattern, 0 by another pattern

   FAULT CHECK PASS: 200 faults agree with their classes

B, 37 minutes, beside the release run:

.. code-block:: text

   class        faults  agree  disagree
   detected        155    155         0
   tied              9      9         0
   unused            9      9         0
   redundant         8      8         0
   sram             11     11         0
   undetected        8      8         0

   143 of 155 detected faults agreeing are first detected by the pattern that the list names,
   12 by a chain pattern where the list names a capture pattern, 0 by another pattern

   FAULT CHECK PASS: 200 faults agree with their classes

The chain patterns shift every cell's output along the chain, so they also
detect many faults that the random patterns reached first; the fault list
names the capture pattern for those, and the gate-level run, which tries the
chain patterns first, sees the chain pattern. This accounts for every
difference in first pattern, 9 on A and 12 on B. The earlier comparison
counted 145 of A's as the same, since it took as a difference the one fault
that the list names 0 and the second chain pattern, pattern 1, detects
first; the list does not tell the chain patterns apart.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean clone of commit
``662e543`` (``doc/release.rst``), which took 3 h 6 min. The sign-off lines of
A, in the order they ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  gatesim      24 of 24 items passed, 345 s
   PASS  slack        42 of 42 items passed, 648 s
   PASS  frozen       5 of 5 items passed, 666 s
   PASS  clocks       16 of 16 items passed, 947 s
   PASS  routing      6 of 6 items passed, 1508 s
   PASS  lvs          10 of 10 items passed, 2242 s
   PASS  drc          3 of 3 items passed, 3555 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cathode_readout_a12: 31 passed; not applicable: lock, levels, faults

And of B:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  gatesim      24 of 24 items passed, 340 s
   PASS  slack        42 of 42 items passed, 541 s
   PASS  frozen       5 of 5 items passed, 713 s
   PASS  clocks       16 of 16 items passed, 970 s
   PASS  routing      6 of 6 items passed, 1604 s
   PASS  lvs          10 of 10 items passed, 2240 s
   PASS  drc          3 of 3 items passed, 3804 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cathode_readout_b12: 31 passed; not applicable: lock, levels, faults

The clone has no locked limits beside it, so sign-off's lock check had
nothing to compare there. ``signoff lock`` in the project's own checkout, at
the same locked files, gave ``LOCK PASS``.

Two starts came before it. The first, at ``455c5a3``, was stopped two
minutes in to take in ``44ad1d4``, but its shell went on to its sign-off
step after its layout step was stopped, in a clone laid anew at the same
path, and wrote error reports into A's sign-off folder there. The second, at
``44ad1d4``, built everything with the same files as the run at
``662e543``, passed every own check and the pin comparison, and gave
``SIGNOFF PASS cathode_readout_b12: 31 passed``, but sign-off would not run
A into a folder holding files that it had not written (``SIGNOFF ERROR:
build/signoff/cathode_readout_a12 holds files that signoff did not write``),
so ``make signoff`` failed on ``signoff-a12``. The fault injection above ran
on that start's files.

The first release run of 1.3, at ``2258b3e``, gave SIGNOFF PASS on both
outlines too; its views are replaced by this run's.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make atpg-test`` (in CI)
     - an expected class changed (``pick_both`` Y stuck at 1 marked
       detected)
     - 1 disagreement, exit 1
   * - ``make pattern-proof``
     - A's pattern file with one expected unload bit flipped (pattern 100,
       cell 0)
     - parallel run: ``PATTERNS FAIL: 1 wrong, 0 unknown``, exit 1
   * - ``make pattern-proof``
     - A's netlist with ``candidates._0755_`` pin A tied high, a fault that
       the generator first detects with pattern 4
     - ``PATTERNS FAIL``: 27 wrong bits serially, 2,200 in parallel, the
       first in pattern 4, exit 1
   * - ``scripts/check_stil.py``
     - one ``L`` changed to ``H`` in an unload; the file cut at 28 MB
     - 1 difference, exit 1; statement not ended, exit 1
   * - ``make capture-timing``
     - the period cut to 2 ns; a missing SPEF; a port name that matches
       nothing; ``test_mode`` held low
     - 24,522 negative setup endpoints, missing file, SDC error, clears from
       the synchronizer, each exit 1
   * - ``make fault-injection`` (its comparison, ``scripts/sample_faults.py
       compare``)
     - A's dev-run sample with fault 3000's listed first pattern changed
       from 2 to 5, against its simulation runs
     - ``the list names pattern 5, the simulation detects it first with
       pattern 2``, ``FAULT CHECK FAIL``, exit 1
   * - ``make stil-read`` (``scripts/read_stil.py``)
     - a six-pattern STIL with one ``Call "capture"`` renamed; the same at
       the last pattern of A's full STIL; one pattern cut out; the cycle
       set to 50 ns
     - procedure not defined (from the parser), exit 1, on both; 7 labels
       where 8 are expected and 9 calls where 11 are, exit 1; period
       ``50000000fs``, exit 1

STIL read by another parser
---------------------------

``make stil-read`` reads an outline's STIL with the Semi-ATE STIL parser
(Python package ``semi-ate-stil`` 0.3.2, with ``lark`` 1.3.1), which the
project did not write, and compares what it parsed with the test
generator's files. On the release run's files (``make stil-read
LAYOUT_VARIANT=a12``, then ``b12``, in its clone once its views were
written):

.. code-block:: text

   read_stil: build/handoff/a12/cathode_readout.stil: no syntax or semantic error; 2487 patterns (2 chain, 2468 capture, 6 reset_both, 6 reset_core, 5 reset_axi), 8 chains and a 40000000fs cycle as the test generator's files have them
   STIL READ PASS
   read_stil: build/handoff/b12/cathode_readout.stil: no syntax or semantic error; 2483 patterns (2 chain, 2464 capture, 6 reset_both, 6 reset_core, 5 reset_axi), 8 chains and a 40000000fs cycle as the test generator's files have them
   STIL READ PASS

Each took about 10 s. The parser checks the syntax and, in its semantic
pass, among other things that every procedure called is defined (seen
failing below); what else that pass covers was not probed. It does not
check the waveform characters of the data that a procedure call passes: a
``Q`` in a scan load passed it. ``scripts/check_stil.py`` reads that data
back against the pattern files. Its dump compiler, which would expand the
file into tester cycles, stopped on a six-pattern sample with ``INTERNAL
COMPILER ERROR : total vector addresses (7719) does not match with number of
commands (12)``, so no cycle-by-cycle comparison was made with it.

Not run or open
---------------

* No tester software has read the STIL. It has been read back by
  ``scripts/check_stil.py`` and parsed by the Semi-ATE parser, and
  simulated only through the pattern files it was written from.
* The capture timing checks setup, hold, recovery and removal, not slew,
  capacitance or fanout, which do not depend on the mode.
* The fault list names a capture pattern for a detected fault without
  simulating the chain patterns for it, so for some faults an earlier chain
  pattern detects it too (9 of A's and 12 of B's 155 sampled detected
  faults).
* Transition patterns are not made.
