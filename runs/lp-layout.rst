==============================================
Low-power version, from the patch to sign-off
==============================================

Both levels of the low-power version were built with ``make
tc_slice_lp-final tc_slice_lp-views`` and ``make tc_cluster_lp-final
tc_cluster_lp-views``, eight threads, about a minute a level; the slice's
trials of single levers ran at four threads in folders of their own under
``build/lp-exp`` (a run at four threads gave the same DEF as at eight). Each
slice was judged by sign-off's power check (``--only power``, with ``ir`` where
the table says so) and the flow's final timing, then by whole sign-off runs.
All runs are on the working tree before commit a1c9b8a, which holds the
settings of whole run 3, and on that commit.

The levers on the slice
-----------------------

Power is sign-off's ``power_mw`` (the same measure as the baseline of
``runs/lp-baseline.rst``), the drop that of both rails where it was read.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 16 26

   * - layout
     - power (mW)
     - change
     - drop VDD / VSS
     - note
   * - release 1.0's changed slice (baseline)
     - 41.24
     -
     - 0.29% / 0.28%
     - its sign-off run
   * - SRAM clock gates alone, every port buffered
     - 26.62
     - -14.62
     - 0.50% / 0.36%
     - the 1.1 GHz slice's port rule
   * - and the write data gates (run 1)
     - 25.70
     - -0.92
     - 0.39% / 0.27%
     - drop read on the same settings (the recovery trial, taken back)
   * - registers stand at data ports again (whole run 1)
     - 25.45
     - -0.25
     - 0.22% / 0.19%
     - 154 port buffers against 416
   * - port buffers kept, slew repaired after hold (whole run 3)
     - 25.41
     - -0.04
     - 0.21% / 0.20%
     - signed off
   * - LVT clock tree, on run 1
     - 25.79
     - +0.08
     - 0.45% / 0.25%
     - not taken
   * - power recovery at 50, 30 and 20 ps, on run 1
     - 25.70
     - 0.00
     - 0.39% / 0.27%
     - taken back by the repair; not taken
   * - leaves aimed at 55 ps of slew, on run 1
     - 25.53
     - -0.18
     - 0.46% / 0.33%
     - not taken

The SRAM gate takes 14.6 of the 15.8 mW. Its enable is the registered
``sram_enable``, and the eight gated clocks rise in 32% to 36% of the cycles
in the activity file of whole run 3 (33% on average).

Buffering every port (the 1.1 GHz slice's rule) put 256 port buffers on the
fill data pins. They cost 0.26 mW and sat in the bottom row along the south
edge, where the worst drop of every trial lay (``port_buffer1102`` at 0.50%
of VDD in the first). With registers standing at the data ports again, as in
the changed slice, and only scan inputs buffered, the worst drop moved to a
hold cell at 0.22%.

The LVT tree's leaves are slower, so the builder used more of them, and its
insertion rose from 205 to 219 ps to 242 to 260 ps. Power recovery
(``repair_timing -recover_power 100`` after setup repair on the global
routes, with each setup margin) ended each time in::

  [INFO RSZ-9930] The repair is taken back (WNS 27.612, TNS 0.0, area +0.0%): it saved no area, or it cost slack.

Leaves aimed at 55 ps cut the leaf buffers from 457 to 426 and saved 0.18
mW, but the largest slew at a register rose from 45 to 55 ps in the
builder's estimate, against sign-off's 60 ps limit at TT, for under 1% of
the slice.

Whole run 1: a port that met logic
-----------------------------------

::

  FAIL  electrical   12 of 13 items passed, 235 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: miss_ready

The repair stage gave ``miss_ready`` no port buffer, because it met a buffer
that placement had added. Setup repair later took that buffer out, and the
port met an ``AO221`` directly. The changed slice had a port buffer there by
chance. Fix: with ``keep_port_cells``, every port buffer and every buffer or
inverter that stands at a port in place of one is kept from later repair.
Every other check passed, with 25.45 mW, +67.6 ps and +12.1 ps, and 27 of 30
and 18 of 20 mutants caught.

Whole run 2: hold cells in front of a long wire
------------------------------------------------

::

  fail slew/func/SS: 12 pins over; worst u_fill_input.beat_data[96]$_DFF_P_/D 0.7062 ns (at most 0.32)
  fail capacitance/func/SS: 6 pins over; worst hold3315/Y 28.53 fF (at most 23.04)

Hold repair on the global routes put ``HB2xp67`` cells at six ``fill_data``
pins, in the bottom row, in front of the wire to beat registers 135 um north
(``beat_data[96]`` at y = 136.6 um). Every hold cell's limit is 23.04 fF, and
nothing repaired slew after hold repair. The flow's own report of the final
stage listed the same pins (``final.limits.txt``), which was not read before
the run. Fix: ``repair_after_hold``, slew and capacitance repaired again after
hold repair. The run was stopped after the electrical check.

Whole run 3
-----------

SIGNOFF PASS with every check passing (``runs/lp-signoff.rst``).

The cluster
-----------

The first cluster, on run 1's slice, met its own timing by 26.0 ps on the
eight ``req_valid`` inputs::

     1    1.1   28.7   58.9  973.7 v port_buffer5028/Y (HB2xp67_ASAP7_75t_R)
                28.8    0.2  973.8 v u_slice5/req_valid (tc_slice)
                     -220.8  999.8   library setup time

The low-power slice closes ``req_valid`` to its 410 ps budget (a setup of
215 ps at the pin in its view, against 110 ps in the changed slice's), and the
``HB2xp67`` port cell, chosen for the data pins' hold, takes 59 ps of the
cluster's 10 ps of wire. ``req_valid`` asks 49 ps of hold at FF against 88 ps
at the data pins, so it takes the plain buffer (``plain_port_inputs``), and
the cluster met by 59.5 ps.

On whole run 3's slice the cluster's worst path became an L2 fill input,
behind five hold cells, at +23.9 ps. Flat timing on the same layouts met
setup by 37.2 ps and hold by 4.4 ps (a scan input of the spine at FF).
