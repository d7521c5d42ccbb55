==================================================
Proofs of the directory's three surviving mutants
==================================================

The slice's mutant check leaves three mutants of the directory alive after
the hold (``runs/directory-wait.rst``). Each changes a term that we expected
the hold to make redundant, so that no test can catch it.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 21
     - ``rtl/tc_directory.sv:162``
     - port ``miss_candidate`` of ``g_entry[9].u_entry`` stuck at 1
   * - 104
     - ``rtl/tc_directory_entry.sv:102``
     - ``~miss_candidate`` stuck at 0 in ``retire`` (entry 11)
   * - 90
     - ``rtl/tc_directory_entry.sv:93``
     - ``(state == PENDING) | (state == STALE)`` stuck at 1 in
       ``awaiting_fill`` (entry 13)

The port ``miss_candidate`` is read only by ``retire``, so mutants 21 and 104
both turn the retire rule of one entry into
``(state == STALE) & (references == 0) & ~hold & filled``. The two differ from
the design only in a stale, unfilled entry without references or hold,
which the hold should never leave. Mutant 90 differs only in an invalid or
valid entry with ``miss_sent & ~filled``. All three are now proved
equivalent in the slice. Mutant 21 and 104 are not equivalent at the
directory's own ports.

The equivalence checker
-----------------------

We first proved the RTL against the synthesized netlist of a mutated copy
(``make proofs-equivalence``, ``tools/directory_mutants.sh``), from reset with
``scan_en`` low, on two threads with a budget of 600 s. Its last lines are in
``tools/directory_mutants.rst``.

.. list-table::
   :header-rows: 1

   * - unit
     - mutant
     - outcome
     - wall time
   * - ``tc_directory``
     - 21
     - not equivalent, a difference at ``fifo_entry[11]`` in frame 50
     - 17 s
   * - ``tc_directory``
     - 104
     - not equivalent, a difference at ``fifo_entry[11]`` in frame 59
     - 17 s
   * - ``tc_directory``
     - 90
     - no answer, no relation between the registers found in the budget
     - 7 min 27 s
   * - ``tc_slice``
     - 21
     - no answer, no relation between the registers found in the budget
     - 9 min 6 s

The two differences are real at that boundary. The directory's
``release_valid`` and ``release_mask`` are free there, so a release can take
the last reference of a stale entry whose fill has not arrived. The design
then frees it and the mutant keeps it. In the slice a release comes only
from the crossbar, four cycles after the scheduler issued the request, and
the scheduler issues only when every slot in the request's mask is ready.
Mutant 90 and the slice were left without an answer because the checker
pairs registers and the terms are redundant only over the reachable states.
The slice's comparison of mutants 104 and 90 was not run, because each takes
the whole budget.

The induction proofs
--------------------

The invariants are proved by k-induction with SymbiYosys (smtbmc, Yices), on
the smallest unit for which each holds, with no assumption statement in
either proof.

.. list-table::
   :header-rows: 1

   * - invariant
     - unit
     - statement, for every entry
   * - ``valid_filled``
     - both
     - a valid entry is filled
   * - ``pending_unfilled``
     - both
     - a pending entry is not filled
   * - ``invalid_owes_no_fill``
     - both
     - an invalid entry has no miss sent without its fill
   * - ``candidate_onehot``
     - both
     - a waiting miss candidate names exactly one entry
   * - ``awaiting_fill_exact``
     - both
     - ``awaiting_fill == miss_sent & ~filled`` (mutant 90)
   * - ``unfilled_kept``
     - slice
     - a pending or stale entry that is not filled has a reference or is held
   * - ``references_counted``
     - slice
     - the count equals the requests that carry the slot: stored FIFO
       entries, the FIFO head, and popped requests in the issue, read, bank
       and release registers
   * - ``issue_ready`` to ``release_ready``
     - slice
     - every slot of a popped request is ready
   * - ``retire_filled``
     - slice
     - ``retire`` implies ``filled`` (mutants 21 and 104)
   * - ``fifo_*``
     - slice
     - FIFO count at most the depth, write pointer equal to read pointer
       plus count, no ``space`` when full, no stored entry without a head

Mutant 90 needs only the directory. An invalid entry can get ``miss_sent``
only from a send to the candidate, a send needs the candidate's own
``miss_needed``, and the candidate names one entry, whatever the
neighbours do. The retire rule needs the slice. The
references are counted exactly, at most 8 + 1 + 4 = 13 with the slice's FIFO
depth of 8, so the 6-bit count never wraps. A slot stays ready while it has a
reference, so the issue check at the FIFO head still holds at the release.
A slot that is not yet filled therefore keeps a reference or the hold until
its fill completes, and no stale entry without either is unfilled. These are
the slice's own modules, not assumptions.

Where a term equals its mutated form in every reachable state of the design,
the mutant follows the same states and gives the same outputs from reset for
every input sequence, so it is equivalent. ``retire_filled`` and
``awaiting_fill_exact`` are that equality, for all 16 entries at once, so they
also cover the mutants of entries 9, 11 and 13 alone. For mutant 90 we also
proved a miter (``make proofs-miter``): the directory beside a copy with the
mutant, from the same power-up state in reset, keeps every register, clock
gate latch and output equal. A miter of the slice for mutants 21 and 104
would double a proof that already takes 7 minutes, and was not built.

The model
---------

The clock toggles on every solver step (``multiclock on``). The clock gates
are the latch model of ``tb/models/ICGx1_ASAP7_75t_R.sv``, the model that the
benches use, so a gated register loads exactly when its enable was high
before the edge. Every input of the unit comes from a register on the clock,
like the flops that drive the slice's ports, so any input sequence of whole
cycles is possible. ``scan_en`` and ``scan_in`` are held low, as in both
benches. The SRAM macro is a port shell (``tests/proofs/fakeram_256x64.sv``).
Its read data reaches only the footprints, not the directory. The checks
start after the first clock edge with the reset asserted, and the reset is
free after that, so resets in mid-traffic are covered. The initial state is
otherwise free.

Results
-------

Commands as ``make proofs``, ``make proofs-bad`` and ``make proofs-cover``
with ``tests/proofs.mk`` included, one job at a time under ``nice -n 19``,
while a sign-off run held the machine at a load of about 16.

.. list-table::
   :header-rows: 1

   * - job
     - result
     - wall time
   * - ``directory`` (prove, depth 3)
     - ``successful proof by k-induction``, ``DONE (PASS, rc=0)``
     - 2 s
   * - ``miter`` (prove, depth 3)
     - ``successful proof by k-induction``, ``DONE (PASS, rc=0)``
     - 2 min 6 s
   * - ``slice`` (prove, depth 3)
     - ``successful proof by k-induction``, ``DONE (PASS, rc=0)``
     - 7 min 16 s
   * - ``directory_bad`` (BMC, 26 steps)
     - ``Assert failed in tc_directory_proof: g_entry[0].awaiting_fill_exact``
       at step 21, ``DONE (FAIL, rc=2)``
     - 13 s
   * - ``slice_bad`` (BMC, 26 steps)
     - ``Assert failed in tc_slice_proof: g_entry[1].retire_filled`` at step
       25, ``DONE (FAIL, rc=2)``
     - 2 min 59 s
   * - ``directory_cover`` (24 steps)
     - ``cover_stale_fill`` at step 17, ``DONE (PASS, rc=0)``
     - 9 s
   * - ``slice_cover`` (26 steps)
     - ``cover_invalidate`` 9, ``cover_lookup`` and ``cover_allocate`` 13,
       ``cover_push`` 17, ``cover_stale_unfilled_held`` 21,
       ``cover_stale_fill`` 25, ``DONE (PASS, rc=0)``
     - 60 s

At depth 4 the slice's proof also passed, in 7 min 40 s and, on a busier
machine, in 10 min 17 s, past the 10 minutes that we allow a proof here, so
``PROOF_DEPTH`` is 3. Depth 2 passed in 7 min. ``abc pdr`` on the slice did
not finish in 10 minutes. The miter's run above was made separately with
``make proofs-miter``, after the ``make proofs`` run that gave the other two.

Each induction proof was seen to fail on a bad input in ``tests/cases/``,
and ``make proofs-bad`` passes only on a failed assertion of the name it
expects. ``directory_retire_unheld.sed`` restores the old retire rule without
the hold. The slice then frees a stale entry that the waiting request holds
before its miss is sent, and ``retire_filled`` fails about 12 cycles after
reset. ``directory_filled_uniform.sed`` marks an entry filled only by a
uniform fill, so that an entry completed by data beats is valid while still
awaiting its fill, and ``awaiting_fill_exact`` and ``valid_filled`` fail.

What is left open
-----------------

- The miter has not been seen to fail from reset. Its bad input
  (``make proofs-bad-miter``, mutant 104, which the directory's ports can
  tell apart) failed at once from a free power-up state, and its BMC from
  reset was stopped after 32 minutes at step 17. It is not part of
  ``make proofs-bad``.
- The covers of the slice stop at 26 steps (13 cycles), where a held stale
  entry without its fill and its late fill are reached. A release and a
  retire lie past 36 steps, where one step takes minutes. A cover run to 44
  steps was stopped after 28 minutes at step 37 without them, and
  ``make proofs-cover-deep`` was not run.
- The slice is proved at its FIFO depth of 8, the depth that the cluster
  builds. A slice built at 12 or 16 needs its own run (``FIFO_DEPTH`` of
  ``tc_slice_proof``).
- Scan shift (``scan_en`` high) and the states before the first reset are
  outside the proof.
- The equivalence checker was not run on the slice for mutants 104 and 90.
- The retire term ``filled`` is redundant by the same invariant, so a
  mutant of it is equivalent too. The same holds for
  ``tests/cases/tc_directory_entry_retire_unsent.sed`` (retire on ``filled``
  alone, in every entry), which ``make bench-bad`` expects the cluster
  bench's directory run to catch. Since the hold, no bench can catch it.
  ``make bench-bad``, run afterwards on the same sources, passes its two
  slice cases and ends on ``cluster bench missed the entry that is never
  freed`` (exit 2), which is now a listed miss (``tests/checks.mk``).
