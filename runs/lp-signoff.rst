=================================================
Low-power version: the whole sign-off runs
=================================================

Each level was signed off by a whole run of the sign-off command at eight
threads with ``--record``, the slice first, since the cluster's levels check
reads the slice's run. The layouts are those of ``runs/lp-layout.rst``: the
slice's whole run 3, and the cluster built on it with its port nets kept
out of repair, whose scripts and settings are those of commit 91377a5.

The slice
---------

Whole run 3 of the slice, 10 minutes 34 seconds, 6.2 GB at its peak::

  PASS  electrical   13 of 13 items passed, 178 s
  PASS  slack        36 of 36 items passed, 179 s
  PASS  power        3 of 3 items passed, 522 s
  PASS  mutants      2 of 2 items passed, 563 s
  figures: ... synth_cells=26003 die_area_um2=16248 ... power_mw=25.406 period_ns=1
    setup_slack_ns=0.078096 hold_slack_ns=0.012163 timed_endpoints=33350
  SIGNOFF PASS tc_slice_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The drop is 0.21% on VDD and 0.20% on VSS, the clock slew at the registers
33.2 ps at TT (limit 60 ps), and 27 of 30 and 18 of 20 mutants are caught
(the survivors are of the kinds that the changed slice's runs list: clock
gate enables and the clock pin of a gate). The power goal reads 25.406 mW
against 38.0.

The cluster
-----------

The first whole run of the cluster failed one item::

  FAIL  electrical   12 of 13 items passed, 106 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_req_ready

Setup repair had tied an ``OR2x2`` of its own to ``l2_req_ready`` ahead of
the port's buffer, as it had in the square. Fix: the version's cluster keeps
the net between each port and its buffer out of repair (``keep_port_nets``),
and meets its own timing by 33.5 ps. The run was stopped after its power and
drop checks, which read the spine at 13.71 mW and 0.62% and 0.77%.

The second whole run, 32 minutes, 9.0 GB at its peak::

  PASS  electrical   13 of 13 items passed, 104 s
  PASS  power        3 of 3 items passed, 441 s
  PASS  ir           2 of 2 items passed, 729 s
  PASS  mutants      2 of 2 items passed, 1637 s
  PASS  drc          3 of 3 items passed, 1914 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... synth_cells=8034 die_area_um2=1.6842e+05 ... power_mw=216.95 period_ns=1
    setup_slack_ns=0.038555 hold_slack_ns=0.000991 timed_endpoints=25272
  SIGNOFF PASS tc_cluster_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

Its worst setup path is ``l2_req_ready`` to the L2 request skid, and its
worst hold path, +1.0 ps at FF, runs from the spine's scan input
``scan_in[49]`` to the test input of a skid's scan flop in ``func``. The flow
read that path at +12.7 ps with its 20 ps hold margin; the difference is the
trunk's wire resistance, which the flow's extraction takes at under a third
of sign-off's (as the cluster's settings say). Flat timing reads the same
path at +4.9 ps. The margin is met and is the thinnest of the version.

A layout step of another make process wrote the same cluster files in the
first six seconds of this run. A rebuild of both levels in a folder of its
own afterwards gave the same DEF, netlist, parasitics and views byte for
byte, and the GDS differs only in its dates, so the run read these layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - cluster
   * - power (``func``, TT)
     - 25.41 mW (goal 38.0)
     - 216.95 mW (goal 317)
   * - setup, hold
     - +78.1 ps, +12.2 ps
     - +38.6 ps, +1.0 ps
   * - static drop VDD, VSS
     - 0.21%, 0.20%
     - 0.62%, 0.77%
   * - cells (sign-off's count)
     - 26,003
     - 8,034 in the spine
   * - DRC
     - 0
     - 0
