================================================
ECO run eco_r3: hold cells on the release layout
================================================

Run ``eco_r3`` is the ECO stage on a copy of run ``release``'s routed
database (``5_3_fillcell.odb``),
``SAKER_ECO_HOLD=runs/eco_release_hold.txt make eco-copy ECO_FROM=release FLOW_VARIANT=eco_r3 NUM_CORES=12``,
started at 09:24 UTC on 2026-12-26 on main at 4793ec5 with the marker
report of the router written after every iteration. The list is the one of
run ``eco_release`` (``runs/eco_demo.rst``, section 4), now committed as
``flow/eco_hold.txt``. The route converged, and sign-off of the layout
ended in SIGNOFF PASS. This is the third attempt at the hold margin of run
``full_pass_2`` (+11.1 ps), after the repair margins of runs ``closure``
and ``release``, and it meets it.

1 Edit
======

The stage put an HB1xp67 (LVT) in front of two register pins of the list:
``u_weight_buffer/hold_data_q[180]`` (SI, +10.8 ps at FF in the release
sign-off, its worst hold endpoint) and ``u_weights/weights_q[0][126]`` (D,
+14.7 ps). ``u_weight_buffer/hold_data_q[164]`` (+13.0 ps) stayed out for
its 95.1 ps of setup. ``flow/eco_clear.py`` removed the wires of 12 other
nets over the new cells.

::

   [INFO FLW-0124] eco: 0 port buffers, 0 scan_en buffers, 0 clock drivers moved, 2 hold cells
   [INFO FLW-0157] eco: wires removed from 12 nets over 2 new or moved cells (12 of them untouched by the edit)
   worst slack max 2.6
   worst slack min 19.0

2 Detailed route
================

The following table gives the router's steps. The edit and the route are
those of run ``eco_release``, and the first two iterations repeated its
counts exactly.

.. table:: ECO route, run eco_r3

   ==============  ===========  ==========  ============================================
   Step            Time         Violations  Note
   ==============  ===========  ==========  ============================================
   pin access      7 min 50 s               the whole design
   iteration 0     19 min 59 s  188         M2 spacing 98, M1 spacing 44, M5 shorts 12
   iteration 1     18 min 8 s   148         M2 spacing 97, M1 spacing 44
   iteration 2     2 min 4 s    141         M2 spacing 97, M1 spacing 44
   iteration 3     1 min 40 s   0
   total           41 min 52 s              537,510 um, 37.3 GB peak
   ==============  ===========  ==========  ============================================

The marker reports of iterations 1 and 2 name the persistent markers. All
141 of iteration 2 are metal spacing on M1 (44) and M2 (97), 138 of them
on clock nets (``clknet_*``, ``delaynet_*`` and the gated clocks of the
units), 130 against the VDD or VSS rails, and none on a new cell or a net
that the edit touched:

::

   violation type: Metal Spacing
        srcs: net:u_covariance/gated_clk net:VSS
        bbox = (70.3390, 22.6890) - (70.4390, 22.7160) on Layer M2

They lie where clock wires pass the rails. The full route of run ``release`` showed
the same class (35 on M1 and 79 on M2 after its second iteration) and
cleared it in its later iterations. Here the fourth iteration (iteration 3)
cleared all of them in under two minutes, and why the first three did not
was not looked into. Runs ``eco_demo`` and ``eco_release`` had been stopped
in their third iteration, so the markers that stayed whatever the edit were
this class, not a fault of the edit, and the ECO route
converges. The DRT-1231 restart of run ``eco_demo`` did not recur.

3 Sign-off
==========

``make check-slices``, ``scan-shift``, ``vt-share``, ``check-floorplan``,
``four-state`` and ``views`` passed on the ECO layout, its views were
committed (2dc8080), and
``signoff run signoff/saker_irc.toml -D variant=eco_r3 -j 10 --out build/signoff/full --record``
(10:52 to 11:27 UTC) ended in SIGNOFF PASS, 29 passed and 5 not applicable
(frozen, antenna, levels, faults, record), with ``rebuilt`` 3 of 3 and the
lock 2 of 2. The excerpt is ``runs/eco_r3_signoff.txt``, and
``runs/signoff.csv`` holds its figures.

The following table compares the sign-off figures of the release layout
and the ECO layout.

.. table:: Release and ECO layout at sign-off

   ==============================  ===================  ===================
   Figure                          ``release``          ``eco_r3``
   ==============================  ===================  ===================
   setup, SS                       +22.8 ps             +22.8 ps
   hold, FF                        +10.8 ps             +13.3 ps
   worst hold endpoint             hold_data_q[180] SI  hold_data_q[164] D
   cells in the final database     122,713              122,715
   cell area                       16,630.9 um2         16,631 um2
   wire length                     537,504 um           537,510 um
   power                           102.1 mW             102.1 mW
   static drop VSS, VDD            1.89%, 2.22%         1.89%, 2.22%
   slice registers in place        480 of 480           480 of 480
   scan shift                      16 chains, 12,726    16 chains, 12,726
   SLVT share                      0.47%                0.47%
   ==============================  ===================  ===================

The setup path is unchanged (``u_inverter/u_fma/b1_sum_q[18]``), and
every mode and corner meets hold. Against run ``full_pass_2``, setup holds
+22.8 ps against +17.3 ps and hold +13.3 ps against +11.1 ps.

4 Open
======

- The layout came from ``make eco-copy`` on the release layout. The flow
  now applies ``flow/eco_hold.txt`` in its ECO stage and pins 12 threads
  (9dd92c8), and run ``repro``, one ``make signoff`` in a fresh clone,
  built the same final database and passed sign-off (``runs/repro.rst``).
- The next worst hold endpoint, ``hold_data_q[164]`` at +13.3 ps, has
  95.1 ps of setup and takes no ECO cell by the list's rule.

5 Release notes
===============

Release 1.1 is commit a178176, which holds the views and record of this
run. Its release bars had a run of their own,
``signoff run signoff/saker_irc.toml -D variant=eco_r3 --release --out build/signoff/release_eco``,
which ended in SIGNOFF PASS with ``record`` comparing every figure with
``runs/signoff.csv`` (excerpt ``runs/eco_r3_bars.txt``)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saker_irc: 30 passed; not applicable: frozen, antenna, levels, faults

After the release 1.1 review, ``make views-check-fault`` failed the check
on all three of its faults on the views of this run, as it should. The
layout's cell area and 11,628 hold cells miss the goals that release 1.2
added later (15,900 um2 and 4,000 hold cells). The flow has since dropped
``flow/eco_hold.txt`` and the 25 ps hold margin in favour of the repair on
the routed layout of release 1.2 (``runs/release_1_2.rst``).
