====
Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, scan flops
and clock gates in, ideal clocks and estimated wires until the clock tree is
built. Hold before the clock tree is with ideal clocks and is repaired at that
stage. Cells are placed cells without fill, tap and decap. Utilization is the
specification's: placed standard-cell area over the core less the SRAMs.
Overflow and DRC count stay empty until a run reaches global and detailed
routing. Hold from the clock tree on is the worst of the slow and the fast
corner, and timing of a routed run is on extracted wires, by the flow's
extraction or, in a sign-off row, by sign-off's. (1) Gcell edges over the
adjusted capacity after the incremental routes, none of them short of
tracks.

The RTL was frozen at commit a73abcd (``FIFO_DEPTH`` 8) for release 1.0. It
changed once since, at commit 332ed8b: the directory's hold on the slots of
the request that waits for them, after the cluster's wait run showed that
request starving (`directory-wait`_). An RTL change needs a reason from a
report, a review or a failing test, and a record here.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 8 8 8 8 6 10 9 10 10

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - die (um2)
     - commit
   * - `slice-place-depth12`_
     - tc_slice
     - placement
     - +68.5
     - 0
     - -8.9
     -
     -
     - 27,913
     - 45.1%
     - 17,841
     - fd4d13d
   * - `slice-place-depth8`_
     - tc_slice
     - placement
     - +83.8
     - 0
     - -9.5
     -
     -
     - 26,700
     - 45.2%
     - 16,744
     - a73abcd
   * - `slice-route-first`_
     - tc_slice
     - routed, GDS
     - +36.4
     - 0
     - +9.0
     - 8 (1)
     - 0
     - 29,095
     - 47.7%
     - 16,744
     - 5ae5233
   * - `signoff-tc_slice-first`_
     - tc_slice
     - sign-off, PASS
     - +44.4
     - 0
     - +10.8
     -
     - 0
     - 29,095
     - 47.7%
     - 16,744
     - 5ae5233
   * - `cluster-place-first`_
     - tc_cluster
     - placement
     - +83.8
     - 0
     - -6.6
     -
     -
     - 11,840 own
     - spine strip
     - 170,268
     - f589162
   * - `cluster-route-first`_
     - tc_cluster
     - routed, GDS
     - +53.0
     - 0
     - +17.5
     - 5
     - 0
     - 17,405 own
     - spine strip
     - 172,751
     - 97f2fcf
   * - `signoff-tc_cluster-first`_
     - tc_cluster
     - sign-off, ir FAIL (second run; the first also failed structure)
     - +61.2
     - 0
     - +10.0
     -
     - 0
     - 17,452 own
     - spine strip
     - 172,751
     - b6e7e29
   * - `slice-route-shrink`_
     - tc_slice
     - routed, GDS
     - +65.8
     - 0
     - +12.1
     - 3 (1)
     - 0
     - 29,443
     - 50.1%
     - 16,248
     - 6ec7c5f
   * - `signoff-tc_slice-shrink`_
     - tc_slice
     - sign-off, PASS
     - +74.9
     - 0
     - +10.3
     -
     - 0
     - 29,443
     - 50.1%
     - 16,248
     - 6ec7c5f
   * - `cluster-route-shrink`_
     - tc_cluster
     - routed, GDS
     - +63.9
     - 0
     - +11.8
     - 22 (1)
     - 0
     - 17,867 own
     - spine strip
     - 168,422
     - d982fa6
   * - `signoff-tc_cluster-shrink`_
     - tc_cluster
     - sign-off, PASS
     - +79.7
     - 0
     - +9.1
     -
     - 0
     - 17,867 own
     - spine strip
     - 168,422
     - d982fa6
   * - `make-signoff-frozen`_
     - both
     - sign-off, PASS
     - +74.9
     - 0
     - +9.1
     -
     - 0
     - 29,443 a slice
     - 50.1%
     - 168,422
     - 1802119
   * - `slice-eco-first`_
     - tc_slice ECO
     - routed, GDS
     - +62.4
     - 0
     - +10.0
     -
     - 0
     - 30,260
     - 51.9%
     - 16,248
     - 7a956b9
   * - `make-signoff-both`_
     - both, both versions
     - sign-off, frozen PASS, ECO FAIL
     - +74.9
     - 0
     - +9.1
     -
     - 0
     - 30,237 a changed slice
     - 51.8%
     - 168,422
     - 6e44006
   * - `signoff-eco`_
     - tc_slice ECO
     - sign-off, PASS
     - +74.9
     - 0
     - +9.7
     -
     - 0
     - 30,260
     - 51.9%
     - 16,248
     - 7a956b9
   * - `signoff-eco`_
     - tc_cluster ECO
     - sign-off, PASS (second run; the first lacked the synthesis)
     - +61.8
     - 0
     - +9.1
     -
     - 0
     - 17,867 own
     - spine strip
     - 168,422
     - 7a956b9
   * - `make-signoff-release`_
     - both, both versions
     - sign-off and ``--release``, all four PASS
     - +61.8
     - 0
     - +9.1
     -
     - 0
     - 30,260 a changed slice
     - 51.9%
     - 168,422
     - b1acf37

   * - `fast-read909`_
     - both, changed, at 909 ps
     - release 1.0's layouts read
     - -16.1 slice, -29.2 cluster, -28.6 flat
     - -254 slice, -17,960 flat
     - +10.0
     -
     - 0
     - 30,260
     - 51.9%
     - 16,248
     - 7a956b9
   * - `fast-layout`_ run 1
     - tc_slice_fast, tc_cluster_fast
     - routed, GDS, flat timing
     - -18.9 flat
     - -35.0 flat
     - +7.3
     -
     - 0
     - 30,598
     -
     - 16,248
     - before ccb5f3d
   * - `fast-layout`_ run 2
     - tc_slice_fast
     - routed
     - -54.5
     - -54.5
     - +9.7
     -
     - 0
     - 30,476
     -
     - 16,248
     - before ccb5f3d
   * - `fast-layout`_ run 3
     - tc_slice_fast
     - sign-off slack, electrical FAIL
     - +17.2 flat
     - 0
     - +5.0
     -
     - 0
     - 30,294
     -
     - 16,248
     - before ccb5f3d
   * - `fast-layout`_ run 4
     - tc_slice_fast
     - whole sign-off, ir FAIL
     - +15.0
     - 0
     - +6.1
     -
     - 0
     - 30,406
     - 51.9%
     - 16,248
     - ccb5f3d
   * - `fast-layout`_ run 5
     - tc_slice_fast, tc_cluster_fast
     - routed, GDS, flat timing
     - +33.2 flat
     - 0
     - +12.1 flat
     -
     - 0
     - 30,356
     - 51.8%
     - 16,248
     - bf09df7
   * - `fast-signoff`_
     - tc_slice_fast
     - sign-off, PASS
     - +20.7
     - 0
     - +7.7
     -
     - 0
     - 30,356
     - 51.8%
     - 16,248
     - bf09df7
   * - `fast-signoff`_
     - tc_cluster_fast
     - sign-off, electrical FAIL (scan enable slew)
     - +27.8
     - 0
     - +13.6
     -
     - 0
     - 17,659 own
     - spine strip
     - 168,422
     - bf09df7
   * - `fast-layout`_ run 6
     - tc_cluster_fast
     - sign-off slack FAIL, flat FAIL
     - -0.6 flat
     - -0.6 flat
     - -11.8
     -
     - 0
     - 17,325 own
     - spine strip
     - 168,422
     - after bf09df7
   * - `fast-layout`_ run 7, `fast-signoff`_
     - tc_cluster_fast
     - sign-off checks but drc, mutants, gatesim, equiv
     - +32.1
     - 0
     - +10.9
     -
     - 0
     - 17,580 own
     - spine strip
     - 168,422
     - c8bd0c6
   * - `make-signoff-release11`_
     - both levels, all three versions
     - sign-off, all six PASS, and the grade's ``--release``
     - +32.1 grade cluster, +20.7 grade slice
     - 0
     - +7.7
     -
     - 0
     - 30,356 a grade slice
     - 51.8%
     - 168,422
     - 3345e31

   * - `square-layout`_
     - tc_cluster_square
     - routed, GDS (run 6)
     - +82.2
     - 0
     - +16.2
     - 320 (1)
     - 0
     - 17,006 own
     - channel 44.8%
     - 157,576
     - 6b43ad1
   * - `make-signoff-release12`_
     - all levels, all four versions
     - sign-off, all seven PASS, and the square's ``--release``
     - +75.9 square cluster
     - 0
     - +15.8
     -
     - 0
     - 17,006 square spine
     - the changed slice's
     - 157,576
     - 59c8bb7
   * - `lp-baseline`_
     - tc_slice_lp, tc_cluster_lp
     - sign-off's power on release 1.0's changed layouts
     -
     -
     -
     -
     -
     - 30,260
     - 51.9%
     - 16,248
     - a1c9b8a
   * - `lp-layout`_
     - tc_slice_lp
     - routed, GDS (whole run 3's layout)
     - +62.7
     - 0
     - +12.9
     -
     - 0
     - 29,753
     - 51.8%
     - 16,248
     - a1c9b8a
   * - `lp-layout`_
     - tc_cluster_lp
     - routed, GDS
     - +33.5
     - 0
     - +12.7
     -
     - 0
     - 17,759 own
     - the slice's
     - 168,422
     - 91377a5
   * - `lp-signoff`_
     - tc_slice_lp, tc_cluster_lp
     - sign-off, both PASS (25.41 and 216.95 mW)
     - +78.1 slice, +38.6 cluster
     - 0
     - +12.2, +1.0
     -
     - 0
     - 29,753, 17,759 own
     - 51.8%
     - 16,248, 168,422
     - 91377a5
   * - `make-signoff-release13`_
     - all levels, all five versions
     - sign-off, all nine PASS, and the low-power version's ``--release``
     - +38.6 low-power cluster
     - 0
     - +1.0
     -
     - 0
     - 17,759 low-power spine
     - 51.8%
     - 168,422
     - 4bd83f1
   * - `spare-layout`_
     - tc_slice_spare
     - routed, GDS
     - +57.5
     - 0
     - +9.0
     -
     - 0
     - 30,165 and 405 spares
     - 52.5%
     - 16,248
     - 7feed32
   * - `spare-layout`_
     - tc_cluster_spare
     - routed, GDS
     - +21.9
     - 0
     - +13.9
     -
     - 0
     - 17,302 and 225 spares own
     - the slice's
     - 168,422
     - 7feed32
   * - `metal-layout`_
     - tc_slice_metal
     - metal-only change, routed, GDS
     - +58.1
     - 0
     - +8.8
     -
     - 0
     - the spare slice's
     - 52.5%
     - 16,248
     - 7feed32
   * - `spare-signoff`_
     - spare and metal, both levels
     - sign-off, all four PASS (25.60, 217.91, 25.60, 217.95 mW)
     - +69.9 slices, +2.7 clusters
     - 0
     - +8.9 slices, +13.8 and +11.2 clusters
     -
     - 0
     - as above
     - 52.5%
     - 16,248, 168,422
     - 7feed32, b65b7c6
   * - `make-signoff-release14`_
     - all levels, all seven versions
     - sign-off, all thirteen PASS, and the spare and metal versions' ``--release``
     - +2.7 spare and metal clusters
     - 0
     - +1.0
     -
     - 0
     - 17,302 and 225 spares, spare spine
     - 52.5%
     - 168,422
     - 0aa913b
   * - `half-layout`_
     - tc_slice_half
     - routed, GDS (``half-route-restitch``)
     - +38.0
     - 0
     - +9.6
     - 0
     - 0
     - 21,015 and 330 spares
     - 52.9%
     - 11,530
     - 46bed34
   * - `half-layout`_
     - tc_slice_half
     - sign-off, PASS (25.50 mW)
     - +48.5
     - 0
     - +9.9
     -
     - 0
     - 20,476 synthesized
     - 52.9%
     - 11,530
     - 46bed34
   * - `half-cluster-layout`_
     - tc_cluster_half
     - routed, GDS (run 4), sign-off group runs (218.3 mW)
     - +60.4
     - 0
     - +18.6
     - 0
     - 0
     - spine 11,099 placed
     - the slice's
     - 124,866
     - 46bed34
   * - `budgets-1ghz`_
     - every 1.0 GHz cluster, flat
     - routed layouts rebuilt, flat port shares of each slice group
     -
     -
     -
     -
     -
     -
     -
     -
     - bd5ac37
   * - `directory-wait`_
     - tc_cluster (metal and half-capacity benches)
     - RTL, wait run: worst wait 1,009 and 1,976 cycles with the hold, 16,101 without
     -
     -
     -
     -
     -
     -
     -
     -
     - 332ed8b
   * - `relayout-mend`_
     - tc_slice and its versions
     - routed, sign-off slack and electrical; ECO equivalence mended (8bc0a2c), its clock slew mended by a stronger leaf buffer (af69740)
     - +80.2 frozen, +59.7 low-power
     - 0
     - +6.2
     -
     - 0
     - 25,676 synthesized
     -
     - 16,248
     - 8bc0a2c
   * - `directory-proofs`_
     - tc_slice, tc_directory
     - induction proofs: the three surviving directory mutants equivalent in the slice
     -
     -
     -
     -
     -
     -
     -
     -
     - af69740
   * - `make-signoff-relayout`_
     - all levels, all eight versions
     - sign-off of commit 433be0a, stopped: 10 PASS, tc_slice_eco FAIL, the rest not ended
     -
     -
     -
     -
     -
     -
     -
     -
     - 433be0a
   * - `make-signoff-af69740`_
     - all levels, all eight versions
     - sign-off of commit af69740: 14 PASS, the metal cluster FAIL (setup); its mend's whole run PASS at 85da069
     - -3.5 metal cluster, +56.2 after the mend
     - -11.0, 0 after the mend
     - +3.3
     -
     - 0
     -
     -
     -
     - af69740, 85da069

.. _slice-place-depth12: slice-place-depth12.rst
.. _slice-place-depth8: slice-place-depth8.rst
.. _slice-route-first: slice-route-first.rst
.. _signoff-tc_slice-first: signoff-tc_slice-first.rst
.. _cluster-place-first: cluster-place-first.rst
.. _cluster-route-first: cluster-route-first.rst
.. _signoff-tc_cluster-first: signoff-tc_cluster-first.rst
.. _slice-route-shrink: slice-route-shrink.rst
.. _signoff-tc_slice-shrink: signoff-tc_slice-shrink.rst
.. _cluster-route-shrink: cluster-route-shrink.rst
.. _signoff-tc_cluster-shrink: signoff-tc_cluster-shrink.rst
.. _make-signoff-frozen: make-signoff-frozen.rst
.. _slice-eco-first: slice-eco-first.rst
.. _make-signoff-both: make-signoff-both.rst
.. _signoff-eco: signoff-eco.rst
.. _make-signoff-release: make-signoff-release.rst
.. _fast-read909: fast-read909.rst
.. _fast-layout: fast-layout.rst
.. _fast-signoff: fast-signoff.rst
.. _make-signoff-release11: make-signoff-release11.rst
.. _square-layout: square-layout.rst
.. _make-signoff-release12: make-signoff-release12.rst
.. _lp-baseline: lp-baseline.rst
.. _lp-layout: lp-layout.rst
.. _lp-signoff: lp-signoff.rst
.. _make-signoff-release13: make-signoff-release13.rst
.. _spare-layout: spare-layout.rst
.. _metal-layout: metal-layout.rst
.. _spare-signoff: spare-signoff.rst
.. _half-layout: half-layout.rst
.. _half-cluster-layout: half-cluster-layout.rst
.. _make-signoff-release14: make-signoff-release14.rst
.. _directory-wait: directory-wait.rst
.. _budgets-1ghz: budgets-1ghz.rst
.. _relayout-mend: relayout-mend.rst
.. _make-signoff-relayout: make-signoff-relayout.rst
.. _directory-proofs: directory-proofs.rst
.. _make-signoff-af69740: make-signoff-af69740.rst
