=====================================
tc_slice, the frozen outline, routed
=====================================

The slice's outline was derived again from the routed cell area of
``slice-route-first`` (5,027.3 um2) plus 300 um2 for the late change, at
53%. The core went from 1,716 to 1,664 sites (die 94.824 to 92.016 um wide,
176.58 um tall), and the centre column lost 2.8 um. The SRAM columns, pin
sides and the strip stay as they were. The run went from synthesis to GDS
with ``make tc_slice-final tc_slice-views`` at eight threads on commit
6ec7c5f. The row of the old outline is the rerun at four threads that showed
the folded scripts (commit 1407944) leave every layout unchanged.

We judged the new floorplan at global routing. The router's final report
and its list of congested gcells (``global_route -congestion_report_file``
on the repaired database, in a separate session):

::

  old  8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
       M4  130145 of 319154 tracks (40.78%), max H 1
       Tightest area (50.2, 131.1) (52.4, 133.4) um: 114% of what detailed routing can fill
  new  3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
       M4  127488 of 307604 tracks (41.45%), max H 1
       Tightest area (46.7, 130.0) (49.0, 132.2) um: 113% of what detailed routing can fill

The congested gcells of both outlines lie in the centre column at x 45 to
51 um and y 120 to 139 um, where the request port's input buffers fan down to
the address unit. None lies in front of the SRAM pin faces (x 17.8 and
72.2 um), whose M4 edges keep their 15% adjustment and showed no overflow.
The worst setup path at global routing ran inside the directory on both
outlines, from an entry's reference count to the victim pointer (+21.4 ps)
before, and from an entry's state to another entry's key clock gate
(+31.4 ps) after, so the narrower column cost nothing in timing. With no overflow short of tracks and timing
met, the run went on to detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - old outline (1,716 sites)
     - frozen outline (1,664 sites)
   * - die
     - 94.824 x 176.580 um, 16,744 um2
     - 92.016 x 176.580 um, 16,248 um2
   * - cells, global routing and routed
     - 29,095
     - 29,443
   * - cell area
     - 5,027.3 um2
     - 5,038.2 um2
   * - utilization (specification's)
     - 47.7%
     - 50.1% (53.1% with 300 um2 more)
   * - clock buffers (leaf buffers)
     - 423 (351)
     - 547 (453)
   * - tree latency at the flow's estimate, skew
     - 199.0 to 215.3 ps, 16.3 ps
     - 195.5 to 210.5 ps, 14.9 ps
   * - WNS at global routing, routed (flow)
     - +21.4 ps, +36.4 ps
     - +31.4 ps, +65.8 ps
   * - hold, worst corner (flow)
     - +12.1 ps
     - +12.1 ps
   * - router DRC
     - 0
     - 0

The routed cell area came out 10.9 um2 above the area that the outline was
sized from, because the tree builder made 124 more clock buffers (+13 um2)
and hold repair took about 25 um2 more of HB cells, partly offset by
smaller logic. One attempt to hold the tree to the old buffer count
(``-sink_clustering_size 24 -sink_clustering_max_diameter 50``) gave a
latency of 220 ps against the slice's 200 ps budget and a hold slack of
7.3 ps under the 8 ps margin, for 5.3 um2 less, and was dropped. The slice
therefore leaves 290.8 um2 for the late change under 53%, 9.2 um2 less than
the 300 um2 it was taken at, and 45.8 um2 more than its estimate. The ECO
layout's floorplan check holds the result to 53%.
