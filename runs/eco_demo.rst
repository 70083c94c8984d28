==========================================
ECO demonstration on the closure layout
==========================================

Run ``eco_demo`` is the ECO stage of the flow on a copy of run ``closure``'s
routed database (``5_3_fillcell.odb``), with one real edit: a hold cell in
front of each register data pin whose sign-off hold slack was under 15 ps.
The edit ran at 03:03 UTC and the route at 03:06 with the ECO scripts of
commit 5922ad1, at 8 threads alongside the release run's placement, clock
tree and global route. The route was stopped at 04:20 UTC when the release run's
detailed route left pin access, since two detailed routes of this design do
not fit in the machine's 47 GB. The route had not converged.

1 Edit
======

``scripts/eco_hold_list.py`` read the timing facts of the closure sign-off
(six mode and corner runs, 25,919 endpoints) and listed 22 endpoints under
15 ps. Two macro data pins were left out, so the edit put 20 cells
(HB4xp67, RVT) in front of 20 register pins, the worst of them
``scan_in[10]``'s first register at +5.5 ps. ``flow/eco.tcl`` legalized only
the new cells (largest move 1.2 um), and ``flow/eco_clear.py`` removed the
wires of 103 other nets that ran on M1 or M2 over them. An earlier draft
that also cleared M3 and grew the outlines by 0.3 um on every side removed
266.

The following lines are from the logs.

::

   [INFO FLW-0124] eco: 0 port buffers, 0 scan_en buffers, 0 clock drivers moved, 20 hold cells
   [INFO FLW-0132] eco: 20 wires removed
   [INFO FLW-0157] eco: wires removed from 103 nets over 20 new or moved cells (103 of them untouched by the edit)
   worst slack max -50.7
   worst slack min 20.0

The global-route estimate after the edit read -50.7 ps of setup. The path
ends at ``u_weight_buffer/hold_data_q[164]``, which had 93.1 ps of setup at
sign-off, and the new HB4xp67 took 107.4 ps at SS. The ECO cell is now
HB1xp67 (LVT, 17 to 40 ps at SS), and the list leaves out endpoints with
under 100 ps of setup (commit ac7bc12). No layout of this run was judged
by sign-off.

2 Detailed route
================

The following table gives the router's iterations.

.. table:: ECO route, run eco_demo

   ==============  ==========  ==========  =========================================
   Step            Time        Violations  Note
   ==============  ==========  ==========  =========================================
   pin access      9 min 44 s              the whole design, as in a full route
   iteration 0     28 min 34 s 606         M2 spacing 121, M2 shorts 78, M3 shorts 62
   iteration 1     28 min 42 s 164         M2 spacing 108, M1 spacing 45
   iteration 2     about 3 min             stopped with DRT-1231
   second attempt  stopped                 pin access again, 04:20 UTC
   ==============  ==========  ==========  =========================================

The third iteration stopped on a pin without access point:

::

   [ERROR DRT-1231] Pin u_weights/g_lane\[0\].u_lane/sample_q\[3\]$_DFF_P_/SI does not have access point
   [INFO FLW-0130] eco: route attempt 1 stopped on 1 pins without access point; their nets are rerouted

That register stands at (120.26, 66.15) um, more than 5 um from every new
cell, and its net kept its wire, so neither the edit nor the clearing
touched it. The stage then removed that net's wire and started the route
again, which repeats pin access and the first iterations.

3 Findings
==========

- The first optimization iterations of the router cover the whole die even
  when a few nets are open: 28 minutes each here, against 40 and 50 minutes
  in the full route at the same thread count. An ECO route on this design
  therefore takes at least an hour and a half, and a restart after DRT-1231
  doubles it.
- With the wires over the new cells removed, the violations fell from 606
  to 164 in one iteration. The ECO route of run ``full_pass_2_eco``, without
  the clearing, stood at 253 and then 211. No run has yet shown the
  remaining M1 and M2 spacing markers cleared.
- DRT-1231 struck a register that the ECO did not touch, as it did in run
  ``full_pass_1_eco``. Its cause inside the router was not found.

Open: a converged ECO route with sign-off of its layout. The next attempt is
the same stage on the release layout, with the HB1xp67 cell and the setup
filter.
