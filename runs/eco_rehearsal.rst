Metal-only ECO rehearsal on A 1.2
=================================

The rehearsal makes one functional change to release 1.2 of outline A in
metal alone, on the spare cells of the register file's region, and signs
the result. No release applies it: the RTL stays as it is, and the patch is
applied only to a scratch copy. ``make eco-rehearsal`` runs every step from
A 1.2's routed database to the GDS and the equivalence check
(``tools/eco.mk``, files in ``eco/rehearsal/``).

Change
------

``eco/rehearsal/rtl.patch`` turns bit 31 of ``STATUS`` (0x014), which read
0, into a sticky flag ``ACCEPTS_LOST``. The flag is set when an accept is
dropped on overflow (the registered count pulse ``dropped_seen``, which also
feeds ``ACCEPTS_DROPPED``), cleared by a write of ``STATUS`` with
``wdata[31]`` and ``wstrb[3]`` set, and cleared by ``rst_n``. A drop in the
cycle of a clear wins.

.. list-table::
   :header-rows: 1

   * - port
     - before
     - after
   * - ``s_axi_rdata[31]`` on a read of ``STATUS``
     - 0
     - ``ACCEPTS_LOST``
   * - a write of ``STATUS``
     - ``OKAY``, changes nothing
     - ``OKAY``, bit 31 written 1 clears the flag

Every other bit and response is unchanged. The block's testbench masks
``STATUS[31]`` (mask ``0x7FFF_1F1F``), so it passes on the patched RTL but
does not check the flag.

Flag testbench
--------------

``eco/rehearsal/accepts_lost_tb.sv`` checks the flag on the register file
alone, patched, and was written from the change described above and the
register interface of ``doc/interface.rst``. A reference model of the flag
follows the drop pulse, which the register file registers once, and the
clock cycle in which each access takes effect (the unit's ``perform``,
observed by hierarchical name), and every read of ``STATUS`` is compared
with it. Fixed expected values at each step guard against an error in the
model. The bench covers reset, set by a drop, the counter
``ACCEPTS_DROPPED``, writes of ``STATUS`` that must not clear (``wstrb[3]``
or ``wdata[31]`` low), the clear, writes and erroneous accesses elsewhere,
``aresetn`` alone (the flag stays), ``rst_n`` (the flag clears, and drops
during reset are not counted), and a sweep of the drop over 40 offsets
around a clearing write, two of which fall in the clear's own cycle.

``make eco-flag-test`` runs it on the patched register file, where it must
pass, and on the release's, where it must fail, and CI runs it. At commit
``a33fe49``:

.. code-block:: text

   sweep phase 0, flag after each offset: 00000000011111111111
   sweep phase 1, flag after each offset: 00000000111111111111
   checks 1340, clears 45, sweep points 40, drop in the cycle of the clear at 2
   FLAGTB PASS
   FLAGTB FAIL: 155 mismatches
   eco-flag-test: passed on the patched register file, failed on the release's

It failed on three changed copies of the patch as well: with the clear given
priority over a drop in the same cycle (2 mismatches, the two sweep points
in the clear's cycle), with ``wstrb[3]`` left out of the clear (10), and
with the flag left out of the core reset (8). The first of these was run
through ``make eco-flag-test ECO_FLAG_PATCH=...``, which stopped with an
error. Note that the bench times the clear by the unit's own ``perform``,
since the interface gives no cycle for a write's effect, and that drops in
the cycles around the release of ``rst_n`` are not exercised. The interface
document does not describe the flag, because no release has it.

Logic and spares
----------------

The patched RTL was synthesized as ``make synth`` does, in the scratch copy
(38,167 cells against 38,104, since synthesis draws the netlist anew); this
is the netlist that sign-off's ``equiv`` compares with. The new logic alone,
``eco/rehearsal/accepts_lost.v``, written on the nets it taps, was
synthesized onto the spare kinds only (``tools/eco_synth.tcl``): one
``dfrtp_1``, three ``nand2_1``, one ``nor2_1``, three ``inv_1``, one
``o21ai_1`` and one ``a21oi_1``. The read side is an OR into the ``D`` input
of ``registers.core_read_data[31]``, whose old ``D`` net reads 0 whenever
``STATUS`` is read. The tapped nets (``eco/rehearsal/taps.txt``) were found
by evaluating the register file's cones over all their inputs:
``registers._0228_`` decodes address 0x014, ``registers._0064_`` is the
access strobe, ``registers._0131_`` the write strobe, and
``registers._0879_`` is the old ``D`` net of ``core_read_data[31]``.

``eco/rehearsal/map_spares.py`` maps the cells onto the spare map of A 1.2.
It puts them in the cluster nearest to their taps, lets a ``nor2_1`` with
its second input on ``LO`` act as an inverter, and gives a new net longer
than 50 um a spare ``buf_8`` beside its driver, because an ``o21ai_1`` rose
in 0.6 ns into 0.018 pF against the 0.5 ns slew limit.

.. list-table::
   :header-rows: 1

   * - cell of the change
     - spare
   * - flag register
     - ``spare_east_00_flop``
   * - two ``nand2_1``, ``nor2_1``, two ``inv_1``, ``o21ai_1``, ``a21oi_1``
     - ``spare_east_00_*``
   * - third ``inv_1``
     - ``spare_east_00_nor2_b``, input B on ``LO``
   * - third ``nand2_1`` (access strobe and address decode)
     - ``spare_east_01_nand2_b``
   * - repeater of that gate's output
     - ``spare_east_01_buf``
   * - repeater of the new ``D`` net of ``core_read_data[31]``
     - ``spare_east_00_buf``
   * - repeater of ``dropped_seen``, 650 um away
     - ``spare_east_04_buf``

That is 13 spares: one flop and twelve gates, ten of them in one cluster.
A cluster has two ``nand2_1`` where the change needs three, so one gate lies
in ``east_01``, 185 um away, and its output needs a repeater. With a third
``nand2_1`` in each cluster the logic would fit in ``east_00``.

Rewiring and route
------------------

``eco/rehearsal/rewire.tcl`` runs on a copy of A 1.2's ``5_route.odb``, fill
cells in place, and adds, moves and resizes no cell. It moves 35 spare pins
and one existing pin (``core_read_data[31]/D`` from ``registers._0879_`` to
the repeated OR output). The 13 new nets and the five that lost a pin
(``registers._0879_`` and the tie nets of ``east_00``, ``east_01`` and
``east_04``) were routed again and held to met1 to met3. The seven tapped
nets kept their wires and got a branch.

.. code-block:: text

   eco: 13 nets new, 18 routed again, 7 nets extended
   eco: 0 nets over the antenna rule
   eco: setup 0.098 ns, hold 0.086 ns after, on the router's estimate
   eco: worst slew on the changed nets 0.452 ns, at spare_east_01_nand2_b/A
   hidden cuts: 0 li1-met1 vias beside a cut that the pin's abstract leaves out

``make eco-compare`` compares the final DEF with A 1.2's. Cells, pins,
blockages and supply nets are identical. Wiring differs on 26 nets: the 13
new ones, 12 changed by the rewiring, and one neighbour (``net45537``, on
met1 to met3). The layers that changed are mcon, met1, met2, met3, via and
via2, and met4 and via3 on ``registers._0064_`` alone: its branch to
``east_01`` is 150 um long, the incremental global route planned the net
anew, and the router redrew part of its met4 wire. met5 and via4 are
unchanged. Metal fill differs on met2 and met3 only.

Timing
------

The flow's final report (extracted wires) reads the same worst slack before
and after, and the changed paths keep their margin.

.. list-table::
   :header-rows: 1

   * - figure
     - A 1.2
     - rehearsal
   * - setup, slow corner
     - 0.067 ns
     - 0.067 ns
   * - hold, fast corner
     - 0.094 ns
     - 0.094 ns
   * - setup into ``core_read_data[31]``, slow
     - 3.626 ns
     - 2.761 ns
   * - hold into ``core_read_data[31]``, fast
     - 0.306 ns
     - 0.393 ns
   * - setup and hold into the flag
     -
     - 4.654 ns, 0.343 ns

The final netlist is equal to the patched RTL (``make eco-equivalence``,
the project's equivalence job):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

A 1.2's own final netlist against the patched RTL differs at
``s_axi_rdata[31]`` only.

What failed on the way
----------------------

- Mapping each cell to the nearest spare of its kind spread the logic over
  four clusters. Two spare outputs then drove 0.043 and 0.057 pF at 0.70 and
  0.93 ns, and the ``o21ai_1`` into ``core_read_data[31]`` 0.60 ns.
- Holding every other net ``dont_touch`` held nothing: more neighbours were
  rerouted, two of them on met4.
- Holding tapped nets that have met4 wire to met1 to met3 took that wire off.
- Taking the access strobe to ``east_01`` from its only copy below met4
  (``net42470``, some 220 um away) raised that net's slew to 0.69 ns.

Sign-off
--------

The rehearsal has its own configuration,
``eco/rehearsal/cathode_readout_eco.toml``, with the locked limits. Its
design description is the scratch copy's, so the RTL check reads the patched
RTL. ``[frozen]`` starts from A 1.2's final DEF and keeps ``base_layers``,
``pins``, ``pin_order`` and ``outline``, and the layers met5 and via4; met4
and via3 are not held, because of ``registers._0064_``. The function group
stays with the release's RTL and bench and was not run on the patched RTL;
the flag has its own unit testbench (Flag testbench, above).

.. list-table::
   :header-rows: 1

   * - run
     - ``files.synth``
     - groups
     - result
   * - eco_signoff_1
     - the patched RTL synthesized anew
     - logic, timing, layout
     - 20 passed; ``equiv`` failed: ``1 of 8821 registers' next states are
       undecided: outputs.crc[11]``
   * - eco_signoff_2
     - the synthesized netlist with the change's own synthesis spliced in
     - logic
     - 6 passed
   * - eco_signoff_3
     - the synthesized netlist with the change's own synthesis spliced in
     - logic, timing, layout, decks
     - 23 passed, none failed

Their verdicts, the groups left out listed as not run:

.. code-block:: text

   SIGNOFF FAIL cathode_readout_eco (not signed off): 20 passed; failed: equiv; not run: lock, design, bench, ...
   SIGNOFF PARTIAL cathode_readout_eco (not signed off): 6 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL cathode_readout_eco (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

eco_signoff_3 is the rehearsal's sign-off: ``signoff run
eco/rehearsal/cathode_readout_eco.toml --only logic,timing,layout,decks -j 12``
on the spliced netlist and the rehearsal's layout, 72 minutes. ``make
eco-rehearsal eco-splice`` run again at commit ``8b938b0`` in an empty work
folder (3.5 minutes) rebuilt both byte for byte (final DEF md5 77802df6,
spliced netlist 49f6d744). Every check of the four groups passed. Its verdict is PARTIAL, not PASS, because ``--only`` left out the
function group and the release checks: the function group stays with the
release's RTL and bench, and the bench was not run on the patched RTL.
Excerpts of its report:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed    base_layers, pins, pin_order, outline, met5, via4: 0 changes;
                                             0 cells added, removed, resized or moved; 27 nets routed again
   PASS  slack        42 of 42 items passed  setup/func/ss_100C_1v60: 0.15048 ns
   PASS  rtl          7 of 7 items passed    33 of 27103 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed  0 opens, 0 shorts; compared 684330 instances, 56470 nets, 517 ports
   PASS  drc          3 of 3 items passed    236 KLayout rules, 0 markers; density was not checked
   figures: ... cell_area_um2=6.1555e+05 power_mw=117.26 setup_slack_ns=0.15048 hold_slack_ns=0.087495

Sign-off's setup and hold (+0.150 ns and +0.087 ns) equal A 1.2's in its
release run, since the rehearsal's paths are not the worst ones.

Synthesized anew, the patched RTL gave 38,167 cells against 38,104, and the
CRC's XOR trees were drawn differently, so ``equiv`` could not decide the
next state of ``outputs.crc[11]`` within its limits; ``rtl`` passed on the
same layout, with 33 of 27,103 compare points (CRC bits) resting on random
cycles, as for A 1.2 itself. A metal change keeps the synthesized netlist
and adds its own logic, so the netlist that the layout implements is the
synthesized one with the change spliced in (``eco/rehearsal/splice_synth.py``,
``make eco-splice``): the change's ten cells on the nets of ``taps.txt``,
and ``core_read_data[31]``'s ``D`` moved to the new OR. ``make
eco-splice-equivalence`` proves it equal to the patched RTL (``Verdict:
EQUIVALENT``), and sign-off's ``equiv`` compares the layout with it. The
splice stops when a tap names no net of the synthesized netlist or the pin
to move does not exist; both were seen to fail on a changed copy of
``taps.txt``. A 1.2's own final netlist against the patched RTL is not
equivalent (it differs at ``s_axi_rdata[31]``), so the equivalence job does
tell the two apart.

The frozen check found no change of base layers, pins, pin order, outline,
met5 or via4, and counted 0 cells added, removed, resized or moved and 27
nets routed again.
