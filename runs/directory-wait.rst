=====================================================================
A request starved by invalidations at the directory, and the hold
=====================================================================

A request that waits in the directory's result stage for slots could wait
for ever while its volume was invalidated more often than its fills
completed. The request re-qualified its registered matches every cycle and
dropped those on entries that a packet had turned stale. Each such entry
kept its slot until its fill completed, the request allocated the brick
again, and the next packet turned the new entries stale in turn. With a
request that needs more than half of the slots, the stale entries that it
left behind always held enough of them that it never had all of its bricks
at once.

The wait run
------------

The read-sharing patch's cluster bench has a run for it, ``+test=wait``,
which the half-capacity bench inherits (``make metal-sim``,
``make half-sim``). One slice is offered a request in about 30% of cycles,
each with two samples in volume 2 whose base indices are (8a+7, 8a+7, 7)
and (8b+7, 7, 8b+7), a from 0 to 3 and b from 4 to 7, so that every sample
crosses a brick boundary on each axis and a request needs 16 bricks (two
passes of 8 in the half-capacity slice). An invalidate packet for volume 2
comes every 150 cycles, never inside a data fill, and L2 accepts every
request at once and delivers its beats 600 to 900 cycles later, as late as
the integration limit allows when 16 fills come together (the latest was
956 cycles). A request must return within 16 x 1,000 + 100 cycles of the
later of its acceptance and its slice's previous return, and at least 20
requests must return.

Results, default seed, each run alone:

.. list-table::
   :header-rows: 1

   * - tree
     - directory
     - worst wait (cycles)
     - requests returned
     - cycles run
     - wall time
   * - metal
     - with the hold
     - 1,009
     - 57
     - 56,946
     - 6.5 s
   * - half-capacity
     - with the hold
     - 1,976
     - 46
     - 89,767
     - 9.8 s
   * - metal
     - re-qualifying (``make wait-bad``)
     - 16,101, the request accepted at 37,894 stuck from 40,900
     - 40
     - fails at 57,001
     - 7.7 s
   * - half-capacity
     - re-qualifying
     - 16,101, the request accepted at 1,620
     - 2
     - fails at 21,459
     - 2.4 s

::

  BENCH FAIL cycle 57001: slice 7: the request accepted at 37894 has not returned 16100 cycles after cycle 40900
  FIGURE wait_worst_cycles 16101 requests 40

With the hold, 20 seeds of each tree passed (worst waits 1,009 to 1,012
and 1,967 to 1,983 cycles). With the old directory
(``tests/cases/wait_requalify.sed`` on both directory files) the run failed
on its bound in each of 100 seeds on each tree. The old design sticks only
when a packet lands within about 14 cycles of an allocation, so the run
lasts 50,000 cycles in the metal tree and 80,000 in the half-capacity tree,
past the latest stuck request over those seeds (accepted at 44,944 and
72,549). That length rests on these seeds, not on a proof. The bound of
16,100 cycles is far above the waits seen, so a stuck request is flagged
only that long after it starts to wait. Sign-off's own bench does not run
the wait run; ``make metal-sim`` and ``make half-sim`` do, in CI.

The mend
--------

The waiting request keeps its registered matches, also on entries that turn
stale, since it was accepted before the packet and may take old data, and
holds every slot that it uses (``entry_hold`` in ``rtl/tc_directory.sv``,
``hold`` in ``rtl/tc_directory_entry.sv``): a held entry is never a victim
and does not retire, so it keeps sending its miss and taking its fill until
the push has taken the references. The half-capacity patch's directory
takes the same change. The Murphi slice pipeline model holds its slots too
(``HOLD_MATCHES``, ``HOLD_STALE``), and its new progress check fails under
the old rule ("waiting request lost a slot and allocates its brick again",
689 states); its ``VALID_AFTER_WRITE`` mutant no longer fails, since the hold
leaves no stale entry without a reference or a hold that awaits a fill
(``model/murphi/README.rst``).

After the mend a stale entry with a count of 0 and no hold is always filled,
so the retire term for an unsent miss (``~miss_sent & ~miss_candidate``) and
the term ``filled`` in ``tc_directory_entry`` decide nothing, and no mutant
of them can be caught (proved by induction on the slice in
``runs/directory-proofs.rst``). The whole layouts of every version were made again
(``runs/relayout-mend.rst``).
