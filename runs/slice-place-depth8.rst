====================================
tc_slice, first placement at depth 8
====================================

The slice with ``FIFO_DEPTH`` at 8, on commit a73abcd. Synthesis gave 25,672
cells. The floorplan rule of the depth-12 run gave a core of 92.664 x 174.420
um and a die of 94.824 x 176.580 um.

::

  cells 26700 (fill, tap and decap left out), by Vt: R 24597 L 2103
  standard-cell area 4764.8 um2
  setup wns 83.8 ps, tns 0.0 ps
  hold worst slack -9.5 ps (ideal clocks)

The floorplan check passed on the placed DEF (utilization 45.2%, SLVT 0%,
six chains of 1,246 and 1,247 flops, ``scan_en`` on at most 32 loads a net).
The synthesized and the placed netlist were proved equal to the RTL, and the
early sign-off run gave SIGNOFF PARTIAL with lock, taps, exceptions,
constrained and sdc passing.

The slice stays 11% over the plan's 24,000 cells at the smallest accepted
depth. The function is not cut and nothing is padded, so the figure stands.

A private trial clock tree on this placement gave an insertion delay of 243 to
320 ps against the 200 ps budget, and hold repair added 5,217 buffers, most of
them on scan-chain inputs. Both are the work of the clock-tree stage: chains
re-stitched by clock latency, the HB delay cells allowed for hold, clock wires
estimated on M5, and the SRAM clock pins hung on the register tree.
