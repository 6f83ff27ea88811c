Surviving mutants
=================

The sign-off mutant check left three survivors on the frozen RTL, two in the
history (2 and 21, drawn over all modules) and one in a lane (109, drawn in
control logic). Mutants 2 and 21 are proved equivalent to the RTL at the
block's size (``HISTORY_DEPTH`` 84). The lane's mutant changes the SRAM
contents; 109 stays open in ``signoff/pending``, the project's one list of
open items.

Proofs
------

``make mutant-proofs`` writes each mutant as a copy of ``track_history``
(``formal/mutate.py``), puts the RTL and the mutant in two views with the same
internal names (``formal/history_views.sv``), and runs the open synthesis
tool's structural equivalence check on them (``formal/history_equivalence.ys``). Every signal
that has the same name in both copies must agree in every cycle, given that all
of them agreed in the cycle before. This holds from any pair of equal
start states and after any reset. ``equiv_status -assert`` fails the target
on any point left unproven, and ``timeout`` fails it after 100 minutes
(``PROOF_SECONDS``).

Mutant 2 inverts bit 0 of the tail in the comparison of place 11. For an odd
place ``p >= tail`` and ``p >= tail ^ 1`` agree, and the check proves all
5722 points at ``HISTORY_DEPTH`` 84 in 70 s.

Mutant 21 removes the reset of ``entry_slot``. After a reset the two copies
can hold different slot fields, so ``entry_slot``, ``tail_slot`` and
``after_slot`` are left unmatched. The views compare each slot field masked by
its owned bit instead (``owned_slot``, ``owned_tail_slot``), which is all that
the outputs read. With these points the induction closes. The proof finishes
at ``HISTORY_DEPTH`` 8 (16 s), 16 (67 s) and 32 (under 6 minutes). An earlier
run at 84 was stopped after 11 minutes without an answer. Given up to 100
minutes, ``make mutant-proof-entry-slot-reset PROOF_DEPTH_entry-slot-reset=84``
at commit ``87fd435`` proved all 4,581 points at depth 84 in 4,226 s
(10.0 GB)::

    Proved 900 previously unproven $equiv cells.
      Of those cells 4581 are proven and 0 are unproven.
    End of script. Logfile hash: 9a00f7ae45, time: 4226.19s, user: 4211.74s, system: 28.72s, MEM: 10017.08 MB peak

The target now runs both proofs at the block's depth. Mutant 21 changes no
output of the block: after any reset the two copies may differ only in slot
fields whose owned bit is clear, and no output reads those.

The target was seen to fail on a mutant that is not equivalent. With
``make mutant-proof-tail-place TAIL_PLACE=12`` the same fault sits at an even
place, and the check leaves one point open::

    Unproven $equiv ...: \history.at_or_after_tail_gold [12] \history.at_or_after_tail_gate [12]
    ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.
    make: *** [Makefile:51: mutant-proof-tail-place] Error 1

An earlier miter of the two copies with explicit invariants under SBY did
not finish at depth 84. The SMT solver (z3) was still at the second base step
after 30 minutes. ``abc pdr`` was stopped early because the mutant's
``entry_slot`` was read as a memory whose read ports became free inputs.

Mutant 109
----------

Mutant 109 removes the reset of a lane's ``write_enable``. A core reset in the
middle of an event then lets the pending write reach the SRAM at the first
edge of the reset. The RTL drops that write. Every slot is free after the
reset, a complete event rewrites all 144 words of its slot, and the interface
leaves undefined those words of a truncated event that were not received. No
port therefore shows a difference that the interface rules out.
A scoreboard of the SRAM write port would catch the
extra write. The interface gives the layout it would need (slot ``k`` at
addresses ``144k`` to ``144k+143``). It does not say that the buffer stays
unwritten while the core is in reset, and the bench may not reach inside the
design (sign-off's ``bench/inside`` item). The mutant is not equivalent, so
a proof is not possible either.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors with an equivalence proof
     - none
     - 2 and 21, at depth 84
   * - survivors open
     - 2, 21, 109
     - 109
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - accept rate, five-group frame, accept latency
     - 111 kHz, 723, 7 cycles
     - 111 kHz, 723, 7 cycles

The sign-off mutant check counts a proof only when its own proof finds one,
so its table is unchanged. The mutant figures come from
``signoff run signoff/cathode_readout.toml --only mutants`` (-j 3, 457 s), which gave the same
verdict for every mutant as the run before the proofs. The rest come from
``--only lock,design,bench,coverage`` (-j 2), in which every check passed.
The testbench and the RTL are unchanged. Gate-level runs and the
full sign-off were not run.
