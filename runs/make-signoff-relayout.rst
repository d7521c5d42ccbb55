===================================================================
make signoff of the new layouts (commit 433be0a), not a release
===================================================================

One ``make signoff`` on a fresh clone of commit 433be0a, with an empty build
folder and an empty HOME and the locked files beside the clone, rebuilt
every level of all eight versions with the directory's hold and the derived
slice budgets, wrote their hand-off views, and ran the sign-off command on
the fifteen configurations (``SIGNOFF_FLAGS=--record``, and the two
derivative configurations with ``--release`` against the figures that
commit 04be69d records) and the project's checks. Two earlier starts of it
were stopped: on commit 04be69d the frozen slice's whole run failed the port
check, and on commit 77ad36b the ECO stopped on a dont_touch scan_out
driver (``runs/relayout-mend.rst``). This run was stopped after 152
minutes, when the session had to end, so it is no release.

Every layout of the run equals, byte for byte (``cmp`` of final DEF and
netlist), the scratch build of the same sources on which the slices' port,
slack and electrical checks and the derivative's recorded figures were read.
The ECO on the rebuilt frozen slice gave a wrong netlist (12 FIFO head
registers, ``runs/relayout-mend.rst``), so ``tc_slice_eco`` failed and the
changed cluster, the square and their flat and check steps did not run.

Results when the run was stopped
--------------------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (SS), hold
     - power
     - IR drop
   * - tc_slice
     - SIGNOFF PASS
     - +80.2, +6.2 ps
     - 41.04 mW
     - drop 0.25%
   * - tc_cluster
     - SIGNOFF PASS
     - +60.7, +17.4 ps
     - 341.37 mW
     - drop 1.25%
   * - tc_slice_eco
     - SIGNOFF FAIL (gatesim, equiv, rtl, power, ir)
     - +62.4, +8.1 ps
     - 
     - 
   * - tc_cluster_eco
     - not run: it needs the build of eco-slice-signoff, which failed
     - 
     - 
     - 
   * - tc_slice_fast
     - SIGNOFF PASS
     - +17.8, +9.2 ps
     - 45.53 mW
     - drop 0.33%
   * - tc_cluster_fast
     - SIGNOFF PASS
     - +26.3, +12.0 ps
     - 376.97 mW
     - drop 1.39%
   * - tc_cluster_square
     - not run: it needs the build of eco-slice-signoff, which failed
     - 
     - 
     - 
   * - tc_slice_lp
     - SIGNOFF PASS
     - +59.7, +12.2 ps
     - 25.33 mW
     - drop 0.20%
   * - tc_cluster_lp
     - SIGNOFF PASS
     - +63.0, +4.3 ps
     - 215.30 mW
     - drop 0.77%
   * - tc_slice_spare
     - SIGNOFF PASS
     - +50.3, +9.8 ps
     - 25.46 mW
     - drop 0.28%
   * - tc_cluster_spare
     - SIGNOFF PASS
     - +84.4, +3.3 ps
     - 216.37 mW
     - drop 0.77%
   * - tc_slice_metal
     - SIGNOFF PASS
     - +45.3, +12.5 ps
     - 25.40 mW
     - drop 0.29%
   * - tc_cluster_metal
     - not ended
     - 
     - 
     - 
   * - tc_slice_half
     - SIGNOFF PASS
     - +66.5, +9.2 ps
     - 25.55 mW
     - drop 0.24%
   * - tc_cluster_half
     - not ended
     - 
     - 
     -

``tc_slice_half`` ran with ``--release`` and passed with ``release: true``,
its ``record`` check within 2% of the figures that commit 04be69d records
(19 of 19 items). The other runs wrote their figures to the clone's
``runs/signoff.csv`` (``--record``); that file is not committed, because the
run did not end.

The runs took 15 to 21 minutes for a slice and 56 to 62 minutes for a
cluster at four threads, with at most three cluster runs at once. Beside
the run ran the scratch clone's checks of the mended ECO (``runs/relayout-mend.rst``),
which slowed it. The project's own checks and the flat timing steps come
after the sign-off runs in the schedule and had not started when the run
was stopped; the flat clock check was run by hand in the same clone, into
folders of its own, as each pair of whole runs ended:

.. list-table::
   :header-rows: 1

   * - version
     - insertion delay, skew at SS, on sign-off's parasitics (the flow's)
     - at FF
   * - frozen
     - 557.8, 50.8 (524.8, 48.5)
     - 394.6, 38.7 (349.1, 37.2)
   * - 1.1 GHz grade
     - 550.9, 43.8 (518.7, 44.1)
     - 390.2, 33.0 (346.2, 34.1)
   * - low-power
     - 562.4, 65.6 (526.5, 63.3)
     - 396.0, 44.6 (348.4, 43.0)
   * - spare
     - 540.4, 48.3 (507.9, 46.3)
     - 384.7, 35.4 (339.7, 34.2)
   * - half-capacity
     - 502.9, 34.8 (479.2, 35.5)
     - 352.0, 21.9 (318.3, 23.0)

The derivative's figures come from sign-off's parasitics of the scratch
build's recording runs (``--only ... --record``, commit 04be69d), whose
layouts equal this run's byte for byte. Every insertion delay is within
600 ps and every skew within 100 ps. Sign-off's parasitics give the trunk
and the slice pins 26 to 34 ps later at SS than the flow's, and 34 to 48 ps
at FF, which the integration notes state for the timing views.
