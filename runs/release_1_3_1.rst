===================================================
Release run: release 1.3.1, views and parent timing
===================================================

Release 1.3.1 changes no layout. It writes the hand-off views of release
1.2 (variant ``base``) and release 1.3 (variant ``rejection_causes``) again
with Liberty models that hold the block's OCV in every arc, adds models of
the shift mode, and times the block inside a parent of its own, flat and on
its models (integration notes, section 2). Run ``release_1_3_1`` is its
release run.

1 Models
========

The models of earlier releases were ``write_timing_model`` output. That
command sets the session's derates aside, so no arc held the block's OCV,
and the early model only moved the late clock-to-output tables to the
early arrival. Flat timing inside the parent of section 2, in development
sessions on the views of run ``release_1_2``, found three more faults in
them and in the plain SDC files:

- ``write_timing_model`` gave each output pin the capacitance of the
  block's own port net, which its tables already hold, so a parent's load
  on the pin counted that net twice (3.0 fF on ``eq_data[27]``, 8.2 ps of
  clock-to-output at SS).
- The ``rst_n`` arc held the clock tree's latency against a bound that
  ignores clock latency (``set_max_delay -ignore_clock_latency``), 330 ps
  optimistic at SS.
- The port's driving cell of the plain SDC was counted twice, once in the
  arcs, which start at the port, and once by the parent. With the drivers
  in both the session and the parent, the models were up to 15.1 ps off at
  ``haddr[5]`` and 2 ps at most pins.

``flow/views/arcs.tcl`` now writes every arc value from timing on the
extracted layout, one session for each corner and mode, under the block's
own derates and without clock uncertainty. A setup arc is the late data
path with the setup time, less the early clock path; a hold arc the late
clock path with the hold time, less the early data path; a clock-to-output
arc the late or early path at the SDC's 10 fF, with the load slope of the
skeleton scaled by the derate. Every pin takes an ideal edge, the plain
SDC files give no input driver, and output pins carry no capacitance.
``write_timing_model`` still gives the pins, capacitances and table
indices. In the shift mode, OpenSTA passes no rising edge through a clock
gate whose ``SE`` is held at 1. A first set of shift models therefore had
no arcs at ``scan_in[4]`` to ``[14]`` and ``scan_out[3]`` to ``[15]``
(706 tables against 1,030), and the flat runs timed none of those pins
either. The shift sessions, and the flat runs of the shift mode, hold the
20 gates' ``SE`` at 0 instead, with the enable free.

The following table gives how far the arcs of release 1.2's SS models
committed at bb9154b moved against those of 0dffc40, in ps, as
``scripts/lib_arcs.py`` prints them for the two files (clock-to-output at
the 11.52 fF index; the early row compares the early models).

.. table:: New arcs against those of 0dffc40, SS, release 1.2

   ==============================  ==========  ===============  ===============
   Arc                             Arcs        Mean             Range
   ==============================  ==========  ===============  ===============
   setup (rise, fall)              164, 164    +23.8, +25.9     +14.0 to +38.2
   hold (rise, fall)               164, 164    +23.9, +26.0     +12.5 to +31.2
   ``rst_n`` setup                 1, 1        +330.6, +330.5   \-
   clock-to-output, late           91, 91      +24.8, +24.0     +15.6 to +43.1
   clock-to-output, early          91, 91      +2.8, +2.3       +0.7 to +21.3
   clock tree path, max            2, 2        +14.2, +15.9     +9.0 to +21.9
   clock tree path, min            2, 2        -11.3, -12.2     -16.0 to -7.9
   ==============================  ==========  ===============  ===============

The largest setup move, +38.2 ps, is at ``hresetn``.

2 Parent timing
===============

``make parent-timing`` builds the parent ``saker_parent`` from the block's
netlist (``flow/parent/netlist.py``), a port of the same name on every pin.
The flat run reads the block's netlist and one SPEF for the whole parent
(``flow/parent/spef.py``). With the block's SPEF read by ``read_spef
-path u_irc``, OpenSTA left every port net without its wire, because the
net's driver is then the parent's port (the ``clk`` net read 4.53 fF of
its 16.59 fF). The parent's SPEF names the port nets after the parent's
ports, 17 of which have other names inside the block, and every other
name under ``u_irc/``. The flat runs then report 831 unannotated drivers
(run ``release_1_3_1``), which the development sessions found to be
unconnected ports and clock load cells, as in the block alone.

The parent is timed at SS and FF, in the functional and shift modes, once
flat and once on the models, under the plain SDC files of the views, which
carry the port budgets. ``flow/parent/compare.py`` compares the worst slack
through each pin and check and fails a pin whose model slack lies more than
0.5 ps over or 10 ps under the flat slack, a pin timed in one run only, a
missing run or a line it cannot parse. Its self-test
(``flow/parent/test_compare.py``, in CI) shows it failing on each of those.

3 Layout rebuilt from the committed files
==========================================

The build folders of runs ``release_1_2``, ``rejection_causes`` and
``release_1_3``, which the release run was to start from, were lost with
the machine that held them, together with the development sessions of
sections 1 and 2. Run ``rebuild_1_3_1`` therefore built release 1.2's
layout again from the committed files: ``make gds`` of variant ``base`` in
the main checkout at the flow files of bb9154b, from an empty build
folder, at the flow's 12 threads, on 2026-12-28 from 02:10 to 04:35 UTC
(2 h 25 min, against about 4 h 40 min for the same stages in run
``release_1_2`` on the earlier machine).

.. table:: Stages of run rebuild_1_3_1

   ===========================  ===========  ==============================================
   Stage                        Time         Result
   ===========================  ===========  ==============================================
   synthesis                    5 min 36 s   \-
   floorplan                    1 min 7 s    \-
   placement                    7 min 52 s   \-
   clock tree and repair        3 min 30 s   \-
   global route                 5 min 54 s   \-
   detailed route               38 min 39 s  0 violations after 7 iterations (30,361,
                                             3,801, 2,352, 56, 6, 6, 0), as in run
                                             ``release_1_2``
   ECO round 1, repair          11 min 25 s  1,851 new or resized cells, of them HB1
                                             fallback cells in four rounds of 10, 5, 5
                                             and 5 endpoints, as in run ``release_1_2``
   ECO round 1, route           30 min 47 s  0 violations after 5 iterations (14,581, 796,
                                             369, 2, 0), as in run ``release_1_2``
   ECO round 2, repair          7 min 7 s    138 cells, as in run ``release_1_2``
   ECO round 2, route           26 min 51 s  0 violations after 4 iterations (2,302, 191,
                                             125, 0), as in run ``release_1_2``
   final stage, GDS             6 min 1 s    \-
   ===========================  ===========  ==============================================

The times up to the detailed route are the sums of the flow logs'
elapsed times, and the later ones the gaps between the logs' last
writes. Every violation count of the three routes and every cell count of the two
repair rounds is the one that run ``release_1_2`` logged. No database of
the earlier runs is left to compare bytes with, so section 4 judges the
rebuilt layouts by their views, against the LEF abstracts and models that
the earlier runs wrote and that are committed, and by sign-off's record.

4 Release run
=============

Run ``release_1_3_1`` is ``scripts/release_run.sh 1b168b2 CLONE BUILD
SEED``: a fresh clone of 1b168b2 beside the lock folder, whose ``build/``
started as a copy of run ``rebuild_1_3_1``'s ``flow`` folder (results,
logs, reports, objects, plan and stamps of variant ``base``, not its
views), every copied file dated after the checkout. It ran ``make signoff
SIGNOFF_ARGS=--record`` at the flow's 12 threads from 04:35:46 UTC, then
the release bars of both configurations, each in a run of its own, then
``make views-check`` and ``make parent-timing-old`` of both layouts.
Content checksums of the build folder before and after ``make signoff``
show what it built. None of the 140 files copied from run
``rebuild_1_3_1`` changed. The 781 new files are the stages of variant
``rejection_causes`` (36 results, from the patched synthesis to
``6_final.gds``, with their logs and reports), the patched tree, the views
and parent timing of both variants, and the outputs of the own checks.
``make signoff`` ended with exit 0 after 7,271 s (2 h 1 min).

No stage of variant ``base`` was rebuilt: the own checks started at once.
The ECO of release 1.3 was built again from its committed patches, beside
release 1.2's own checks: the patched tree, synthesis (4 min 8 s), the
edit (``eco_function: 26316 endpoints, 34 changed or new, 0 gone``; 173
new cells, 6 hold cells in front of the new scan links, setup +23.6 ps),
the route (2,617, 136, 111 and 0 violations, 25 min 46 s), a second round
that found nothing to repair and every net routed, finish and GDS, from
04:36:37 to 05:19:01 UTC. These are the figures of runs
``rejection_causes`` and ``release_1_3``.

.. table:: Results of run release_1_3_1

   ==================================  ============================================
   Step                                Result
   ==================================  ============================================
   own checks, release 1.2             slices (480 of 480), scan shift (16 chains,
                                       12,726 flops), SLVT 0.49%, hold cells
                                       (3,016), floorplan, four-state pass
   views, release 1.2                  all nine committed views equal to the
                                       rebuilt ones, byte for byte
   parent timing, release 1.2          PASS, 256 pins compared in 8 runs; 2,044
                                       pin, corner, mode and check pairs timed in
                                       both runs, largest difference -0.011 ps
                                       (``haddr[8]``, FF, setup)
   parent timing fault, release 1.2    caught: ``tone_data`` hold 5.00 ps
                                       optimistic at SS
   own checks, release 1.3             slices (480 of 480), scan shift (16 chains,
                                       12,741 flops), SLVT 0.49%, hold cells
                                       (3,022), floorplan, four-state pass
   views, release 1.3                  all nine committed views equal to the
                                       rebuilt ones, byte for byte
   parent timing, release 1.3          PASS, 256 pins compared in 8 runs; 2,044
                                       pairs, largest difference +0.011 ps
                                       (``eq_data[14]``, SS, hold)
   parent timing fault, release 1.3    caught: ``tone_data`` hold 5.00 ps
                                       optimistic at SS
   ``signoff-release``                 SIGNOFF PASS, 29 passed, last check after
                                       1,701 s
   ``signoff-eco``                     SIGNOFF PASS, 30 passed, goals 10 of 10,
                                       last check after 1,613 s
   ``runs/signoff.csv``                rewritten by both runs, unchanged
   release bars, release 1.2           SIGNOFF PASS, 30 passed, record 19 of 19
                                       (``--release``, 1,484 s)
   release bars, release 1.3           SIGNOFF PASS, 31 passed, record 19 of 19,
                                       goals 10 of 10 (``--release``)
   ==================================  ============================================

The committed views were written from the layouts of run ``release_1_3``
on the earlier machine (bb9154b). Since every view of both layouts came
out equal byte for byte, and the LEF abstract and each of the eight models
read the whole extracted layout, the rebuilt layouts are taken as those
of release 1.3. Their databases and GDS could not be compared with the
earlier ones, which are lost. The tables of the parent timing are
``doc/tables/parent_timing_base.rst`` and
``doc/tables/parent_timing_rejection_causes.rst``, copied from the run.

The models of 0dffc40 fail the same check (``make parent-timing-old``,
functional mode, under the derate rule of their own SDC). The following
table gives the largest differences of model and flat slack, in ps, where
a positive one is optimistic, on each layout.

.. table:: Models of 0dffc40 against the flat block, run release_1_3_1

   ================================  =======  ==========  ==========  ==========  ==========
   Ports                             Layout   SS setup    SS hold     FF setup    FF hold
   ================================  =======  ==========  ==========  ==========  ==========
   inputs but ``rst_n``              1.2      +38.2       +28.8       +20.6       +17.8
   inputs but ``rst_n``              1.3      +39.5       +28.8       +21.3       +17.8
   ``rst_n``                         1.2      +330.5      \-          +218.9      \-
   ``rst_n``                         1.3      +330.5      \-          +218.8      \-
   outputs                           1.2      +4.1        -29.8       +5.8        -18.6
   outputs                           1.3      +4.1        -29.8       +5.8        -18.6
   ================================  =======  ==========  ==========  ==========  ==========

On both layouts the largest input figures lie at ``hresetn`` (setup) and
at ``chest_data[10]`` (SS) and ``scan_in[12]`` (FF) for hold, the output
ones at ``hreadyout`` (setup) and ``scan_out[0]`` (hold). On each layout
the check failed all 256 pins that it timed, in 989 of the 1,022 pin,
corner and check pairs that both runs timed.
``scripts/parent_summary.py`` gives these figures from the run's folders
(``build/flow/views/VARIANT/parent_old``), and the pair counts above from
``build/flow/views/VARIANT/parent``.

5 Figures of the views
======================

``make views-check`` read every plain SDC file without the port budget
helper and timed the east outputs on the early and late models:

.. table:: East outputs on the models, run release_1_3_1

   =======  ======  =====================  =====================  =====================
   Release  Corner  Early arc (ps)         Late arc (ps)          Worst hold slack (ps)
   =======  ======  =====================  =====================  =====================
   1.2      SS      403.50 to 461.81       474.12 to 536.78       +68.27 (``eq_sinr[6]``)
   1.2      FF      251.87 to 280.42       292.85 to 324.43       +29.06 (``eq_sinr[6]``)
   1.3      SS      403.72 to 462.02       474.35 to 537.01       +68.15 (``eq_sinr[6]``)
   1.3      FF      252.03 to 280.59       293.03 to 324.62       +28.95 (``eq_sinr[6]``)
   =======  ======  =====================  =====================  =====================

The shift models give the same figures at the east outputs.

6 Not done or not checked
=========================

- The models are scalar in the edge at the pins (integration notes,
  section 10). A parent driver, a parent clock edge slower than ideal, or
  a parent's wire to the pin are not represented, and the parent of
  section 2 has none of them.
- The parent holds no logic of its own, so hold between a real parent's
  registers and the block, with the parent's clock tree, is not judged.
- The flat and model runs both rest on OpenSTA. A fault that OpenSTA makes
  in both, such as the clock gates of the shift mode, is only found by
  sign-off's own timing of the block alone.
- The views of releases 1.2 and 1.3 were written by the generator of this
  release. The older views are replaced in ``views/`` and
  ``views/rejection_causes``, and remain only in the history of 0dffc40.
- The databases and GDS of the rebuilt layouts were not compared with
  those of release 1.3, which were lost with the earlier machine
  (section 4). The equality rests on the views, the logged counts of each
  route and repair, and sign-off's record.
- The figures of section 1 on the faults that flat timing found in the
  earlier models (3.0 fF on ``eq_data[27]``, 15.1 ps at ``haddr[5]``,
  4.53 fF of the ``clk`` net) come from the development sessions, whose
  files were lost with the earlier machine; they were not measured again.
- ``make views-check`` and ``make parent-timing-old`` of both layouts ran
  by hand in the release clone while its sign-off runs went on, from the
  views that its ``make signoff`` had written, and their figures are the
  ones given here. The script's own runs of them, after the release bars
  (07:29 to 07:36 UTC), gave the same figures: ``views-check`` passed on
  both layouts (exit 0), and ``parent-timing-old`` failed 256 pins on
  each (exit 2, as it must on the old models).
