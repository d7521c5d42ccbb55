=========================================
tc_slice, the late change as an ECO
=========================================

The clamp-to-border change (``eco/clamp_to_border.patch``) on the frozen
routed slice of ``slice-route-shrink``, by ``make tc_slice_eco-final
tc_slice_eco-views tc_slice_eco-share``, first on commit 6e44006 and then,
after the three fixes below, on commit 7a956b9.

Netlist change
--------------

Synthesis of the patched RTL with the frozen settings gives 26,267 cells
against 25,672 (+595, of them 320 flops and 8 clock gates), and keeps every
frozen register and clock gate name. It redraws the rest, though: a first
comparison of the two netlists by structure (each net a hash of its driver
and inputs) found 8,952 cells added and 8,913 removed for a stand-in change
of 39 cells, and ordering gate inputs freely still left 7,820. The same
function came out with its AND5 inputs permuted and its AND trees grouped
otherwise. The netlist change is therefore found by function
(``flow/eco/netlist_diff.py``): every net is simulated from the register,
clock gate, macro and port outputs under 4,096 random patterns, nets of the
frozen netlist that match an ECO net are reused, and every match of unlike
cells is proved with a solver. Before the proof step, sign-off's ``equiv``
check caught two false matches from simulation alone
(``u_addr_unit.out_outside[1]`` and ``[2]``).

::

  ECO netlist build/eco/tc_slice/synth.v: 26267 cells (+595)
  cells added 978 (328 holding state), removed 257, reconnected pins 256
  pairs of nets of equal values but other cells, decided by the solver: 6099, 5989 of them equal
  removed by function: AO32 256, INV 1

The 256 removed AO32 cells are the last stage of the texel select, which
the substitution replaces.

Layout
------

The stage applies the change to ``route.odb`` of the frozen slice, places the
new registers in regions around the frozen registers they ride with (the
border values and the substitution around the footprint registers, the
carried bits around their FIFO, scheduler, directory and address stages),
stitches the new flops into the chains by clock leaf, repairs at SS and FF
with every frozen cell locked, and routes incrementally. A first placement
without regions left the border registers beside the configuration
decoder, 48 um from the nearest footprint register, and the carried bits
25 to 30 um from their stages; with the regions they are 4.1 um and 3 to
13 um away. Logic kept out of the crossbar's region piled up at its edge
and the router ended with 3,832 violations, so the region takes the new
logic that feeds its registers too.

::

  frozen instances 31401 (fill left out), ECO instances 32218
  kept in place 31132, share 99.14% (at least 97%)
  cells added 1085, removed 268, resized 4, moved 1
  PASS: 99.14% of the frozen instances in place

.. image:: ../doc/images/tc_slice_eco.png
   :width: 250

The picture (``make tc_slice_eco-picture``) shows the region of the change
in the centre column: new cells highlighted in the first colour, and the
frozen registers whose inputs the change reconnected, the footprint
registers, in the second. The substitution and the border registers stand
around the footprint registers at the north end, and the carried bits
along the pipeline stages below them.

The one moved and four resized cells are scan-out drivers of chains that
gained an odd number of flops, which swap between an inverter and a buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen slice
     - after the ECO
   * - cells
     - 29,443
     - 30,260
   * - cell area, utilization (specification's)
     - 5,038.2 um2, 50.1%
     - 5,218.1 um2, 51.9% (limit 53%)
   * - setup WNS at SS (flow)
     - +65.8 ps
     - +62.4 ps
   * - hold WNS at FF (flow)
     - +12.1 ps
     - +10.0 ps
   * - router DRC
     - 0
     - 0
   * - scan chains
     - 6 of 1,246 and 1,247 flops
     - 6 of 1,246 to 1,405 flops

The worst setup path after the ECO runs from a request port register
(+62.4 ps), a frozen path. On the first layout the
worst was a frozen FIFO path, from ``u_fifo.count[2]`` to
``u_fifo.head_entry[102]`` (+59.2 ps), whose select net gained the loads of
the twelve new read multiplexers. Placing those multiplexers in the FIFO's
region too moved them 25 um from the net's other loads and took this path to
+40.2 ps, so they are left to the placer.

The first whole sign-off run of the changed slice (in ``make signoff`` on a
fresh clone of commit 6e44006) failed the clock slew at the border
registers:

::

  FAIL  clocks       8 of 10 items passed, 742 s
          fail slew/func/TT: 95.255 ps (at most 60), u_border.g_volume[3].value[9]$_DFF_P_/CLK; 128 of 7799 pins over

Each new clock gate drove its sixteen registers, spread over the crossbar's
region, with no tree. A clock buffer at the registers' centre behind each
gate took the worst to 63.6 ps with BUFx6f (``--only clocks``), and the
ECO now puts a BUFx12f there. The same run also showed that the chain whose scan-out
driver swaps from an inverter to a buffer took a BUFx2 where repair had made
the frozen inverter an INVx4: the cluster's ``scan_out[5]`` nets then missed
their slew limit on the changed views and the cluster stage repaired them.
The twin now keeps the frozen driver's strength (BUFx4), and the cluster
stage finds nothing to repair.

Flat timing with the changed slice in all eight places (``make flat-eco``)
then missed by 1.8 ps at SS, from ``u_slice7/rst_n_q`` to ``req_ready[7]``.
The change adds sixteen loads to the inverted reset (the new clock gates'
enables), and repair had put them and a frozen AND gate of that path behind
one new buffer (``load_slew3391``, 17 loads, 125.6 ps). New loads of four or
more on a frozen net now hang behind a buffer of their own at their centre
(18 such buffers), the frozen loads stay on the frozen driver, and flat
timing met at +62.4 ps.

The change came out at 180 um2, under the
245 um2 estimate and the 290.8 um2 that the frozen slice left under 53%.
The LEF of the changed slice has the frozen outline and all 811 pins
(``make tc_slice_eco-views``). The whole sign-off run of the changed slice
is in ``signoff-eco.rst``.
