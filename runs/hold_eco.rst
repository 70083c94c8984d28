==================================================
Run hold_eco: hold repair on the routed layout
==================================================

Run ``hold_eco`` was the first attempt at release 1.2. It is
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of dfb8525 with an
empty ``build/``, at the flow's 12 threads, started at 18:59 UTC on
2026-12-26. That commit moved hold repair to the routed layout, as run
``hold_spread`` suggested: after the tree and at global route hold was
repaired at 0 ps, without the 10 ps more at registers behind input ports,
and the ECO stage extracted the routed layout as sign-off does, repaired
hold to 13 ps while keeping 20 ps of setup, and routed the changed nets
again. The layout was built to the ECO stage, whose route crashed, so the
run has no sign-off. The flow's defaults went back to those of release
1.1 afterwards (8e445a0).

1 Repair by stage
=================

Stages 1 to 3 equal those of release 1.1 (``3_place.odb`` has run
``eco_r3``'s checksum). The following table gives the hold repair at each
later stage, from the stage logs and from ``make hold-cells`` on the ECO
database.

.. table:: Hold repair of run hold_eco

   ================================  ==========  ===============================  ==========================
   Stage                             Endpoints   Cells added                      Slack after, flow
   ================================  ==========  ===============================  ==========================
   after the tree, 0 ps              784         910 (903 HB4xp67, 7 HB1xp67)     hold +0.008, setup +5.1
   global route, 0 ps                102         117 BUFx2                        hold +0.021, setup +5.1
   routed and extracted, 13 ps       1,893       1,826 by repair_timing, 11 HB1   hold +13.0, setup +22.8
   ================================  ==========  ===============================  ==========================

The tree stage took 6 min 20 s and global route 11 min 0 s, against 18 min
41 s and 18 min 13 s at the 25 ps margin (run ``repro``). The detailed
route converged in seven iterations (30,361, 3,801, 2,352, 56, 6, 6, 0
violations) to 527,269 um of wire, 1 h 17 min for the stage and 35.4 GB at
most.

On the extracted layout the worst hold slack was -11.4 ps
(``u_weight_buffer/hold_data_q[170]`` D). ``repair_timing`` stopped with
RSZ-0064 and left two endpoints under 0 ps. The worst was a scan link from
an input port at SS:

::

   scan_in[4] (in)                                 332.64
   port_buffer_scan_in_4_/Y (BUFx2_ASAP7_75t_L)    370.23
   u_inverter/inverse[248]$_DFFE_PP_/SI            399.12   data arrival time
                                                   401.16   data required time
                                                    -2.04   slack (VIOLATED)

Why the repair gave up on it was not found. The ECO stage was stopped in
its route, and from efbb36b it puts an HB1xp67 in front of each pin that
the repair leaves under the margin. The clone was brought to that commit
and ``make signoff`` started again. Only the ECO stage ran again, since no
other stage's inputs had changed. Five endpoints took one cell, and two of
them took three more in later rounds, after which the flow read +13.0 ps.

2 ECO route
===========

The ECO database held 1,837 new cells, and ``flow/eco_clear.py`` removed
the wires of 6,012 other nets over them, so 9,849 nets were to be routed
again. The first iteration of the route reported 804,337 violations at
half way and 1,773,081 at 90%. It then printed
``Error: checkConnectivity break, net scan_en`` and thousands of lines
``Error2: bp.y() >= ep.y()``, and OpenROAD stopped with a segmentation
fault (exit 139) at 22:06 UTC. Run ``eco_r3``'s route, with 2 new cells
and 12 cleared nets, had started at 188 violations. On the ECO database
every new cell lies on a row in the row's orientation and overlaps no
other cell. The cause of the crash was not found.

3 Full route of the repaired netlist
===================================

To tell the ECO route's fault from the netlist's, the ECO database was
copied to variant ``hold_eco_full``, every signal wire was removed with
the guides kept, and ``detailed_route`` ran on the whole design at 12
threads. It converged in nine iterations (30,250, 3,670, 2,301, 82, 10, 7,
3, 3, 0 violations) in 1 h 12 min, at 35.1 GB and 528,711 um of wire, as
the flow's own detailed route had. The repaired netlist therefore routes,
and the crash belongs to the incremental ECO route.

A session with the layout extracted as sign-off extracts it, read for
each corner, then gave the following, in ps.

::

   worst slack min 3.56      (u_sequencer/sos_line_q[145] D)
   worst slack max 22.14     (u_inverter/u_fma/magnitude5_q_q[35] D)
   endpoints under 0 ps: 0
   endpoints under 10 ps: 4
   endpoints under 13 ps: 130

A full route moves the wires of every net, so hold on four endpoints fell
below the 10 ps target, which the 3 ps allowance for an incremental route
does not cover. Such a layout would need a second, small ECO of a few
cells, of the size that run ``eco_r3`` routed. Sign-off, the fill, the own
checks and the views were not run on it.

4 Figures against release 1.1
=============================

The following table compares the ECO database of run ``hold_eco`` with
release 1.1. Its area is the sum of the cell outlines without fill, which
on release 1.1's final database gives 16,752.9 um2 against sign-off's
16,631, so the estimate for run ``hold_eco`` at sign-off's count is about
15,744 um2. Power, slack at sign-off and the IR drop were not measured.

.. table:: Run hold_eco against release 1.1

   ================================  ====================  ====================
   Figure                            release 1.1           hold_eco, ECO stage
   ================================  ====================  ====================
   hold cells                        11,628                2,864
   HB delay cells                    11,233                2,747
   BUF hold cells                    395                   117
   on scan links only                8,298                 1,444
   on scan links and logic           2,132                 82
   on functional paths only          1,198                 1,338
   cell area, no fill (um2)          16,752.9              15,865.5
   detailed route                    6 iterations          7 iterations
   wire after detailed route (um)    537,503               527,269
   ================================  ====================  ====================

5 Commands
==========

::

   make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record     # fresh clone of dfb8525, then of efbb36b
   make hold-cells CHECK_ODB=build/flow/results/asap7/saker_irc/base/5_4_eco_grt.odb
   # variant hold_eco_full: dbWire_destroy on every signal net, then
   detailed_route -drc_report_iter_step 1 -verbose 1 -droute_end_iter 64

6 Not done
==========

- No sign-off, own checks or views, since the ECO route did not finish.
  The full route of section 3 was timed by the flow only, and its script
  is not part of the flow.
- The cause of the route's crash, and why ``repair_timing`` left two
  endpoints, were not found.
- The layout did not come from one commit: the ECO stage ran at efbb36b,
  the stages before it at dfb8525.
