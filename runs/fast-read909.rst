==============================================================
The 1.1 GHz grade's starting point: release 1.0 read at 909 ps
==============================================================

Release 1.0's changed layouts (``build/eco/tc_slice`` and
``build/eco/tc_cluster`` of commit 7a956b9) timed at 909 ps without any
rebuild, as the starting point of the grade. Each level was read by
sign-off's ``slack`` check (``--only slack``) with the locked limits of the
grade and the changed version's constraints at 909 ps, and flat by
``make flat-timing`` with ``constraints/tc_cluster_fast_func.sdc``, on the
flow's extracted parasitics. The cluster was timed on the changed slice's
views, which were written at 1.0 GHz.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - failing endpoints
     - worst path
   * - tc_slice
     - -16.1 ps
     - 58 of 16,299, -254 ps in all
     - ``u_directory.g_entry[0].u_entry.state[0]`` to ``u_directory.miss_pointer[2]``
   * - tc_cluster
     - -29.2 ps
     - 5 of 9,967, -100 ps in all
     - ``u_slice7/miss_valid`` to the enable of ``u_spine.gen_skid[7].u_miss_skid.u_out_gate``
   * - flat, func SS
     - -28.6 ps
     - 1,509, -17,960 ps in all
     - ``u_slice*/u_req_port.out_data[70]`` to ``u_slice*/u_addr_unit.out_sample[102]``

Hold held at every corner (slice, cluster and flat; flat hold +10.0 ps at FF).
The cluster also failed the slice view's minimum period, 937.6 ps at SS, on
each slice's clock pin.

::

  fail setup/func/SS: -0.016081 ns (at least 0), u_directory.g_entry[0].u_entry.state[0]$_DFFE_PP_/QN to u_directory.miss_pointer[2]$_DFFE_PP_/D; 58 of 16299 endpoints miss, by 0.2542 ns in all
  fail setup/func/SS: -0.029173 ns (at least 0), u_slice7/miss_valid to u_spine.gen_skid[7].u_miss_skid.u_out_gate.u_icg/ENA; 5 of 9967 endpoints miss, by 0.1 ns in all
  fail min_period/func/SS: -0.028554 ns (at least 0), u_slice0/clk; 8 of 8 endpoints miss, by 0.2284 ns in all
  func SS: setup wns -28.6 ps tns -17960.3 ps (boundary -26.5 ps); hold wns 26.0 ps tns 0.0 ps (boundary 63.6 ps)

Failing flat endpoints by class
-------------------------------

Each failing endpoint of the flat run is counted once, by the units of its
start and end point. Every class repeats in all eight slices.

.. list-table::
   :header-rows: 1

   * - class
     - from, to
     - endpoints
     - worst
   * - address unit
     - request register to address stage A
     - 888
     - -28.6 ps
   * - directory
     - inside the directory (compare, state and miss pointer)
     - 448
     - -26.2 ps
   * - crossbar
     - inside the crossbar, the border substitution
     - 64
     -
   * - fill to directory
     - fill input register to directory state
     - 48
     -
   * - FIFO, ports
     - FIFO internal 32, directory to request port 8, to miss port 8,
       address unit to directory 8
     - 56
     -
   * - slice to spine
     - a slice's reset register, through ``miss_valid``, to spine skid clock gates
     - 5
     - -26.5 ps
   * - SRAM read to crossbar
     - bank registers to crossbar
     - 0
     -

No path through an SRAM read, the fill bus across the strip or the L2 ports
failed. The clock tree's part: flat insertion was 544.0 ps and skew 83.8 ps,
most of it the border registers, which take their clock from a buffer
behind each gate that the ECO added.

Diagnosis
---------

The slice's own paths miss by 16 to 29 ps, which is what synthesis and
placement against 1,000 ps left them. The layouts use 2.0% SLVT cells of
the 32% allowed and were never sized for 909 ps, so the grade synthesizes,
places and routes the standard cells afresh against 909 ps on the kept
floorplan, and expects to close without an RTL change.

The cluster's failing path is review finding G1. The slice met its 150 ps
budget on ``miss_valid``, while the cluster's side of the miss request, into
the skid's clock gates and registers with their early clock, takes up to
294 ps. The grade's
slice budgets are therefore derived again from the flat paths of this
version at 1.0 GHz (``make flat-budgets-eco``, in the specification's
section on the grade).
