=================================================
make signoff on a fresh clone, both versions
=================================================

``make signoff`` on a fresh clone of commit 6e44006, with an empty build
folder and an empty HOME: both levels rebuilt from RTL to GDS, the ECO of
the late change on the frozen slice and the cluster with the changed
slices, the hand-off of both versions, the sign-off command on all four
configurations, and the project's checks on both versions.

::

  ok   slice-layout (117 s), see build/make_signoff/slice-layout.log
  ok   cluster-layout (80 s), see build/make_signoff/cluster-layout.log
  ok   eco-slice-layout (446 s), see build/make_signoff/eco-slice-layout.log
  ok   eco-cluster-layout (46 s), see build/make_signoff/eco-cluster-layout.log
  ok   handoff (8 s), see build/make_signoff/handoff.log
  ok   slice-signoff (846 s): SIGNOFF PASS tc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, see build/make_signoff/slice-signoff.log
  ok   cluster-signoff (1982 s): SIGNOFF PASS tc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults, see build/make_signoff/cluster-signoff.log
  FAIL eco-slice-signoff (754 s): SIGNOFF FAIL tc_slice_eco (not signed off): 27 passed; failed: clocks, record; not applicable: lock, antenna, rebuilt, levels, faults, see build/make_signoff/eco-slice-signoff.log
  FAIL eco-cluster-signoff (337 s): , see build/make_signoff/eco-cluster-signoff.log
  ok   checks (381 s), see build/make_signoff/checks.log
  ok   eco-checks (372 s), see build/make_signoff/eco-checks.log
  ok   flat (84 s), see build/make_signoff/flat.log
  ok   flat-eco (83 s), see build/make_signoff/flat-eco.log
  make signoff: 2 of 13 steps failed

The frozen design is signed off by this run: both levels SIGNOFF PASS with
every figure within 2% of ``runs/signoff.csv``, and its scan, four-state and
flat checks pass. Every layout, the ECO's included, came out byte-identical
to the project's own build of the same commit.

The changed slice failed two checks. ``clocks`` found 95.3 ps of clock slew
at the 128 border registers against 60 ps, and ``record`` found no row for
the configuration in ``runs/signoff.csv``, which only a run with
``--record`` writes. The cluster's changed run was stopped after 337 s,
because its ``levels`` check reads the changed slice's run, which had
failed, and its ``record`` check had no row either. In this run the ECO's
own checks (``eco-checks``: scan shift through the changed chains, 7,799
flops a slice and 65,553 in the cluster, and the four-state runs on the
patched RTL and netlist) and ``flat-eco`` passed, the latter with an
insertion delay of 542.8 ps and a skew of 82.0 ps at SS.

The fixes that followed are in ``slice-eco-first.rst`` (a clock buffer
behind each new clock gate, the scan-out drivers' strength, and buffers
that hold new loads off frozen nets), and the changed configurations' whole
runs with ``--record`` on the fixed layouts in ``signoff-eco.rst``. This
target was not run again from a fresh clone after those fixes, so release
1.0 has no single ``make signoff`` run in which all four configurations
pass, and ``signoff run --release`` was not run.
