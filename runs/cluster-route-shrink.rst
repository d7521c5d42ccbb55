=======================================
tc_cluster, the frozen outline, routed
=======================================

The cluster follows the slice's frozen outline (``slice-route-shrink``): the
slice die is 92.016 um wide, the slice pitch on the 0.432 um grid 101.952 um,
the channels 9.936 um, and the die 815.184 x 206.606 um (168,422 um2, 3.95 to
1), within the goal of 168,450 um2. The far slice starts 718.416 um from the west edge. The strip, the port
band, the grid and the trunk are as before. Both runs went from synthesis to
GDS at eight threads.

First run (commit 6ec7c5f)
--------------------------

At global routing the router left 19 gcell edges over the adjusted capacity,
all with free tracks, and its tightest area was the L2 end of the strip at
105%, as on the old outline (17 edges, 104%). The flow's timing at global
routing read -94.2 ps:

::

  Startpoint: u_spine.u_miss_arbiter.gen_half[0].u_node.u_skid.spare_valid_q$_DFF_P_
  Endpoint: u_spine.u_miss_arbiter.gen_half[0].u_node.u_skid.u_out_gate.u_icg
                        571.5  571.5   clock network delay (propagated)
                        408.2 1408.2   clock network delay (propagated)
                               -94.2   slack (VIOLATED)

The launching flop sits at the end of a chain of twelve single-fanout
buffers that the tree builder put under leaf 5 to bring the spine's flops
level with the slice's registers, and the gate's clock pin taps that chain
near its top. The same path read on the routed layout with the flow's
extracted parasitics: the flop's clock arrives at 508.9 ps instead of 571.5,
the data path takes 700 ps instead of 883, and the slack is +97.0 ps. The
global-route estimate is about a quarter pessimistic on these wires, so the
run was taken on. The routed layout met timing in the flow (+45.9 ps setup,
+11.4 ps hold) with 0 router violations.

Its whole sign-off run failed one check:

::

  FAIL  electrical   11 of 13 items passed, 338 s
          fail slew/func/SS: 1 pins over; worst u_slice3/scan_en 0.2838 ns (at most 0.2304)
          fail slew/shift/SS: 1 pins over; worst u_slice3/scan_en 0.2838 ns (at most 0.2304)

The repair stage puts a buffer under each slice's ``scan_en`` pin, and the
final layout had seven. Repair had taken slice 3's out again, which left
that pin on a leaf of the scan enable tree. The buffers are now kept from
repair, as the port buffers are (commit d982fa6).

Second run (commit d982fa6)
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - old outline (commit 1407944, rerun at four threads)
     - first run
     - second run
   * - die
     - 836.136 x 206.606 um, 172,751 um2
     - 815.184 x 206.606 um, 168,422 um2
     - same
   * - own cells, routed
     - 17,463
     - 17,700
     - 17,867
   * - gcell edges over the adjusted capacity (all with free tracks)
     - 17
     - 19
     - 22
   * - WNS at global routing (flow)
     - +31.4 ps
     - -94.2 ps
     - +56.0 ps
   * - WNS, hold on the routed layout (flow)
     - +47.7 ps, +17.3 ps
     - +45.9 ps, +11.4 ps
     - +63.9 ps, +11.8 ps
   * - insertion delay, skew at SS (flow)
     - 520.3 ps, 60.4 ps
     - 513.8 ps, 57.7 ps
     - 513.1 ps, 58.9 ps
   * - router DRC
     - 0
     - 0
     - 0
   * - ``scan_en`` buffers under the slices
     - 8
     - 7
     - 8

The sign-off figures of the second run are in
``signoff-tc_cluster-shrink.rst``.

.. image:: ../doc/images/tc_cluster_route.png
   :width: 400

The second run's routed cluster (``make tc_cluster-route-picture``): eight
slices under the north edge, the spine strip along the south edge.
