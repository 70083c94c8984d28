=====================================================
Layout run: release 1.4, route attempts in sessions
=====================================================

Run ``full_1_4b`` is release 1.4's layout: ``make gds FLOW_VARIANT=base``
of the patched sources at 68c6c00, from an empty build folder on the
machine of 2026-12-30 (afternoon), at the flow's 12 threads. The views,
own checks, sign-off with ``--record`` and release bars ran on its final
database at 09a9eab, which adds the views.

1 Cause
=======

Run ``full_1_4`` stopped in the second ECO round's detailed route. The
route stopped once on DRT-1231 at ``u_apply/group_carry_q[1][17]/SE``,
and ``flow/eco_route.tcl`` then removed that net's wires and called
``detailed_route`` again in the same session. That call stayed at 1,380
violations through 64 iterations.

The router keeps its design between two ``detailed_route`` calls of one
session. On the second call it only updates that copy with the database
changes it was told of, so it started from the stopped call's half-done
copy, without the removed wires. The same stop had ended run ``r12_clk``
of release 1.2.

2 Change
========

Since 1eee993 and 68c6c00, each route attempt is a session of its own. A
stopped attempt removes the wires of the nets that its log names, writes
``<stem>_restart_N.odb`` and ends, and the Makefile's ``eco_route`` runs
the next attempt on that database, up to four (design specification,
section 5). The log is read again for up to 10 s, because ``tee`` can
write the error line after the session has read it. The loop was first
run on ORFS's gcd design with a stand-in for the router's stop: attempt 1
wrote its restart, and attempt 2 routed to 0 violations.

3 Stages
========

Every stage before the second round's route gave the figures of run
``full_1_4``, iteration for iteration. The second round's first attempt
stopped on the same pin, and the second attempt routed clean::

   [INFO FLW-0130] eco: route attempt 1 stopped on 1 pins without access
     point (u_apply/group_carry_q\[1\]\[17\]$_DFF_P_/SE); their nets' wires
     are removed and attempt 2 routes 5_5_eco_restart_1.odb
   [INFO FLW-0134] eco: route attempt 2 of 4 reads 5_5_eco_restart_1.odb
   [INFO DRT-0199]   Number of violations = 2219. / 210. / 139. / 0.

The following table gives each stage with its end time (UTC) and result.

.. table:: Stages of run full_1_4b

   =========================  =======  ==============================================
   Stage                      End      Result
   =========================  =======  ==============================================
   synthesis                  15:09    from 15:00
   floorplan                  15:11    as frozen
   placement                  15:25    \-
   clock tree and repair      15:31    709 hold endpoints repaired
   global route               15:46    0 overflow
   detailed route             17:07    30,638, 3,579, 2,573, 121, 0 violations
                                       (1 h 21 min, peak 36.0 GB)
   ECO round 1, repair        17:27    extracted hold -10.7 ps, setup +8.7 ps;
                                       2,007 hold cells (hold +8.4 ps estimated)
   ECO round 1, route         18:22    14,561, 928, 528, 15, 0 violations
   ECO round 2, repair        18:34    extracted hold +10.3 ps, setup +8.6 ps;
                                       3 cells to SLVT, 122 hold cells
                                       (setup +23.7 ps, hold +13.0 ps estimated)
   ECO round 2, attempt 1     18:59    DRT-1231 in iteration 0, restart written
   ECO round 2, attempt 2     19:44    2,219, 210, 139, 0 violations
   final stage and GDS        19:50    ``6_final.gds``
   =========================  =======  ==============================================

The whole layout took 4 h 50 min. The views took 15 minutes more.

4 Sign-off
==========

``make signoff-checks-release`` ran every own check on the final database
and passed: 480 slice registers in place, 16 chains and 12,897
flip-flops shifting through the routed netlist (839 or 840 flip-flops on
``clk``, 299 on ``hclk``), an SLVT share of 0.45%, 3,153 hold cells
against 4,000, the floorplan, the four-state check and the parent timing
(256 pins in 8 runs within the bars, and the planted fault caught).
``make signoff-run-release SIGNOFF_ARGS=--record`` then read SIGNOFF
PASS, 29 passed, goals 9 of 9 (``runs/full_1_4b_signoff.txt``), and
renewed ``runs/signoff.csv``. The following table sets its goals and
figures beside those of the ECO layout of run ``enable_spread``.

.. table:: Release 1.4 goals, layout run and ECO layout

   ===================  ============  ==============  ===============
   Goal                 Bar           full_1_4b       enable_spread
   ===================  ============  ==============  ===============
   setup, extracted     +17.3 ps      +23.7 ps        +23.5 ps
   hold, extracted      +10.0 ps      +12.1 ps        +10.1 ps
   cell area            15,900 um2    15,780 um2      15,860 um2
   power                102.12 mW     101.65 mW       101.82 mW
   cells added          600 (ECO)     not applicable  872 (missed)
   wire length          \-            527,890 um      536,750 um
   ===================  ============  ==============  ===============

The release bars, ``signoff run signoff/saker_irc.toml -D variant=base
--release`` in a run of their own, read SIGNOFF PASS, 30 passed, goals 9
of 9 and record 19 of 19 (``runs/full_1_4b_bars.txt``).

5 Open
======

* The layout was built and signed off in the main checkout, from an empty
  build folder. No release run in a fresh clone (``scripts/release_run.sh``)
  was made for release 1.4.
* Why ``u_apply/group_carry_q[1][17]/SE`` lost its access point in the
  second round was not examined. The route removed that net's wires and
  routed it again from its guides.
* The restart's handling of the router's stop ran for real only in this
  run. On gcd it was tried with a stand-in for the stop.
