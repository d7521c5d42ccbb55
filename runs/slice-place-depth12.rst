=====================================
tc_slice, first placement at depth 12
=====================================

The first full-size run of the slice, with ``FIFO_DEPTH`` at its planned 12,
on commit fd4d13d. Synthesis gave 26,987 cells (8,577 registers and 8 SRAMs).
The floorplan sized the core from the synthesized cell area: 4,428 um2, plus
625 um2 for the scan swap, times 1.15 for taps, repair, clock tree and hold
buffers, at 50% of the core less the SRAMs. That leaves the late change's
roughly 1,500 cells under the specification's 53%. The core came out at
98.874 x 174.420 um, the die at 101.034 x 176.580 um.

Placement, scan stitching (six chains of 1,429 and 1,430 flops) and repair
gave 27,913 cells at 45.1% utilization, with no SLVT cell. Setup met with
+68.5 ps at the slow corner. The worst paths all stay inside the directory:

::

  u_directory.result_sample[38] -> g_entry[*].references[5]   +68.5 ps
  g_entry[12].references[3]     -> victim_pointer[3]           +71 ps
  u_req_port.out_data[68]       -> u_addr_unit.out_sample[53]  +90 ps

The count is 16% over the plan's 24,000 cells, and eight slices of this width
need an 878 um strip against the planned 760 um. The same flow was run at
depths 8 and 10 to choose the depth:

============  ============  ===========
FIFO_DEPTH    placed cells  core width
============  ============  ===========
8             26,700        92.7 um
10            27,366        95.9 um
12            27,913        98.9 um
============  ============  ===========

Depth 8 is the accepted value nearest 24,000 cells and was taken (see
``slice-place-depth8.rst``). Two first tries of the floorplan check failed on
the check itself: the chain polarity count included functional inverters, and
``repair_design`` left 108 loads on one net of the ``scan_en`` tree. Both were
fixed (polarity followed along the chain only, and the tree built by location
with at most 32 loads a net).

Not run here: the clock tree, hold repair, routing, shift-mode timing in the
flow (the early sign-off reads it), the fast corner and IR drop.
