=================================================
Slice port budgets at 1.0 GHz from the flat paths
=================================================

The 1.0 GHz slices had estimated port budgets (410 ps on the north ports,
300 ps on the fill bus, ``miss_ready`` and ``rst_n``, 150 ps on ``miss_valid``
and ``miss_key``). A slice closed exactly to them would fail its cluster at
the ports, because the cluster's side of those paths is longer. The budgets
now take the cluster's share of each port group from the flat paths of every
cluster that the slice goes into, as the 1.1 GHz grade's did.

Shares
------

Every layout of commit bd5ac37, whose layouts are those of releases 1.0 to 1.4
and of the derivative, was rebuilt at eight threads in a scratch clone, and
``flow/flat_budgets.tcl`` read each cluster with its slices in ``func`` mode
at SS on the flow's parasitics: ``make flat-budgets``, ``flat-budgets-eco``,
``flat-budgets-square``, and ``make flat-lp``, ``flat-spare``,
``flat-metal`` and ``flat-half`` with ``FLAT_GOALS=flat-budgets`` (about 20 s
each). The changed cluster's shares equal the figures that release 1.0 gave
the grade to the tenth of a picosecond, so the rebuild is the released
layout. Worst share over the 100 worst paths of each group in each slice:

.. list-table::
   :header-rows: 1

   * - cluster
     - north in
     - north out
     - fill control
     - fill payload
     - spine handshake
     - miss request
     - slices' mean clock
   * - tc_cluster
     - 553.2
     - 481.0
     - 442.2
     - 661.4
     - 472.4
     - 291.7
     - 448.8 to 451.5
   * - tc_cluster_eco
     - 554.1
     - 482.2
     - 439.7
     - 661.5
     - 469.9
     - 294.1
     - 451.3 to 454.0
   * - tc_cluster_square
     - 551.1
     - 512.7
     - 412.6
     - 650.4
     - 369.4
     - 295.6
     - 362.9 to 364.2
   * - tc_cluster_lp
     - 535.7
     - 508.4
     - 503.7
     - 690.3
     - 473.0
     - 288.9
     - 461.5 to 465.3
   * - tc_cluster_spare
     - 522.6
     - 506.3
     - 482.7
     - 666.7
     - 395.4
     - 321.8
     - 457.1 to 459.0
   * - tc_cluster_metal
     - 522.6
     - 505.6
     - 479.5
     - 663.5
     - 392.2
     - 325.0
     - 460.3 to 462.2
   * - tc_cluster_half
     - 500.5
     - 471.8
     - 455.7
     - 637.4
     - 417.6
     - 257.1
     - 428.7 to 431.3

All figures in ps. Some of the worst paths:

::

  north_in   tc_cluster_eco   u_slice5  hold2227/A          554.1  slack 198.4
  north_out  tc_cluster_square u_slice5 _25905_/Y           512.7  slack 242.0
  control_in tc_cluster_lp    u_slice0  port_buffer720/A    503.7  slack 260.0
  fill_in    tc_cluster_lp    u_slice4  hold2286/A          690.3  slack 177.9
  miss_out   tc_cluster_metal u_slice0  port_buffer789/Y    325.0  slack 165.3

Budgets
-------

Each slice takes the worst share of its set rounded up to 5 ps. The frozen
and the changed slice go into the frozen, changed and square clusters; the
low-power, spare and metal slices read one constraints file and go into
their three clusters; the derivative's slice goes into its own.

.. list-table::
   :header-rows: 1

   * - set
     - north in
     - north out
     - fill control
     - fill payload
     - spine handshake
     - miss request
   * - estimated, every 1.0 GHz slice
     - 410
     - 410
     - 300
     - 300
     - 300
     - 150
   * - frozen and changed
     - 555
     - 515
     - 445
     - 665
     - 475
     - 300
   * - low-power, spare and metal
     - 540
     - 510
     - 505
     - 695
     - 475
     - 325
   * - half-capacity
     - 505
     - 475
     - 460
     - 640
     - 420
     - 260

The first set is in ``constraints/tc_slice_interface.sdc``, the second in the
low-power patch's hunk on that file, and the third in the derivative's patch;
the slices' sign-off configurations carry the same figures. The slices were
laid out again with them (``runs/make-signoff-relayout.rst``).
