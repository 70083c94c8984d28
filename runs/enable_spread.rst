=================================================
ECO run: release 1.4 layout, scan-enable loads
=================================================

Run ``enable_spread`` is the second layout of release 1.4: ``make
eco-layout`` in the main checkout from the function stage, on the start
database and synthesized netlist of run ``entries_layout``, at the flow's
12 threads. Release 1.2's stages were not built again. Before it, the same
build signed off release 1.2's rebuilt layout again.

1 Cause
=======

Sign-off of run ``entries_layout`` failed ``electrical`` on 93 scan-enable
pins at up to 361.6 ps against 320 ps at SS. A count of the scan-enable
nets of the routed database (own probe, not committed) gave the cause::

   5_6_start.odb  512 SE nets  [(21, 1), (22, 1), (24, 67), (25, 443)]
   6_final.odb    512 SE nets  [... (45, 1), (58, 1), (92, 1)]
   scan_en_tree_0_163_net 92 ('BUFx4f_ASAP7_75t_L', 93)

The scan-enable tree ends in 512 BUFx4f leaves of 21 to 25 flip-flops.
The edit put every new flip-flop of a clock leaf on the scan-enable net of
the one start flip-flop in front of which their scan run sits, and several
clock leaves chose flip-flops on the same scan-enable leaf, which went from
25 to 92 pins. A leaf of 58 pins stayed under the limit.

2 Change
========

Each new flip-flop now takes the scan-enable net of the nearest start
flip-flop whose net has gained fewer than six new ones
(``flow/eco_function.py``, b6c6820). The edit is otherwise unchanged::

   eco_function: 11 clock leaves copied for their new flip-flops
   eco_function: 34 scan-enable nets take new flip-flops, at most 6 each
   eco_function: 471 endpoints changed or new, 171 flip-flops added,
                 143 layout nets reused, 607 cells added (11 clock buffer,
                 171 flip-flop, 425 logic), 212 removed, 909 nets touched

Four of those scan-enable leaves now have new loads more than 40 um from
their buffer, so round 1 put 16 far-load buffers in place of 12, one
beside each of these leaf buffers.

3 Rounds and routes
===================

Round 1 read the same figures as in run ``entries_layout``::

   worst slack min -33.3
   worst slack max 23.6
   eco: hold round 1, 129 endpoints short
   ...
   eco: hold round 8, 0 endpoints short
   eco: 209 delay cells added, 465 steps up the ladder
   worst slack min 10.1
   eco: 832 new cells, 304 wires removed

The first route met 4,370, 258, 145, 7 and 0 violations (38 min 31 s of
detailed routing, peak 37.5 GB, 536,706 um). Round 2 read its
extraction::

   worst slack min 3.6
   worst slack max 23.5
   eco: hold round 1, 40 endpoints short
   eco: 40 delay cells added, 0 steps up the ladder
   worst slack min 10.0

The second route met 309, 74, 65, 10, 10 and 0 violations (43 min 34 s,
peak 36.8 GB, 536,745 um). ``make eco-layout`` took 2 h 3 min from round 1
to the GDS. The function stage ran before it, on its own
(``make eco-function``, 2 min), beside the sign-off run of release 1.2.

The following table compares the two layouts of release 1.4.

.. table:: Layouts of release 1.4

   ===================================  ===============  ===============
   Figure                               entries_layout   enable_spread
   ===================================  ===============  ===============
   edit cells                           607              607
   far-load buffers                     12               16
   delay cells, rounds 1 and 2          209 and 40       209 and 40
   cells added                          868              872
   largest scan-enable net              93 pins          31 pins
   worst slew at SS                     361.6 ps         309.6 ps
   ===================================  ===============  ===============

4 Own checks, views and sign-off
================================

``make signoff-checks-eco`` ran in 28 min 41 s. Slices (480 of 480),
scan shift (16 chains, 12,897 flip-flops), SLVT share (0.49%), hold cells
(3,258), floorplan and four-state passed, and parent timing passed on 256
pins with its fault caught. The new flip-flops still lengthen chains 0 and
1 to 972 and 852 flip-flops. ``make views-update
FLOW_VARIANT=rejection_causes`` then took the eight Liberty models of the
new layout, the LEF being equal.

The first ``make signoff-run-eco SIGNOFF_ARGS=--record`` found no slew miss
and failed ``electrical`` only on the stale pending row::

   FAIL  electrical   13 of 14 items passed, 496 s
           fail pending/slew/*: nothing fails under the pending row
           saker_irc_eco:electrical:slew/*: remove the row

That run was stopped after 16 min, the row was removed, and the run was
started again (excerpt ``runs/enable_spread_signoff.txt``)::

   PASS  electrical   13 of 13 items passed, 564 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  frozen       7 of 7 items passed, 472 s
   OPEN  goals        9 of 10 items passed, 0 s
           fail cells_added: 872 (at most 600) [open: ...]
   SIGNOFF OPEN saker_irc_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The following table gives the figures of release 1.4 against its goals.

.. table:: Goals of release 1.4

   ========================  ==============  ==============  ==============
   Figure                    Goal            entries_layout  enable_spread
   ========================  ==============  ==============  ==============
   setup, SS                 +17.3 ps        +21.5 ps        +23.5 ps
   hold, every corner        +10.0 ps        +10.6 ps        +10.1 ps
   cell area                 15,900 um2      15,859 um2      15,860 um2
   power, workload           102.12 mW       101.82 mW       101.82 mW
   cells added               600             868             872
   ========================  ==============  ==============  ==============

Every other check passed, among them equivalence with the patched
synthesized netlist, the bench on the RTL and the gate-level netlist,
coverage (99.08% of lines, 98.56% of branches), mutants (28 of 30, 17 of
20 in control), routing (0 violations, 536,746 um), DRC on signoff's
sample of windows, LVS and a static drop of 1.89% on VSS and 2.22% on
VDD. The worst slew at SS is 309.6 ps at ``u_regs/eco_function_303/A1``,
a new gate, against 299.6 ps anywhere in release 1.2's layout. Only the
goal of cells added, listed in ``signoff/pending``, keeps release 1.4
from SIGNOFF PASS.

Release 1.2's layout of run ``rebuild_1_4`` was signed off again before
the layout (``make signoff-run-release SIGNOFF_ARGS=--record``, 47 min,
excerpt ``runs/enable_spread_release_1_2.txt``)::

   SIGNOFF PASS saker_irc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its 17 recorded figures equal those of ``runs/signoff.csv`` before the run,
among them setup +23.65 ps, hold +11.47 ps, 15,758 um2 and 101.24 mW.

The release bars ran on their own at cf4dc81 (``signoff run
signoff/saker_irc_eco.toml -D variant=rejection_causes --release -j 8``,
39 min, excerpt ``runs/enable_spread_bars.txt``)::

   FAIL  goals        9 of 10 items passed, 0 s
           fail cells_added: 872 (at most 600) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL saker_irc_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

A release run counts a pending goal as failed, so the bars fail on the
same miss, and every other check and all 19 record items pass.

5 Not done or not checked
=========================

* The goal of cells added stays missed. The four new far-load buffers on
  scan-enable leaves added four cells against run ``entries_layout``.
  Storing the delay line's middle stage inverted and a later clock for its
  last stage were not tried.
* The new flip-flops still join chains 0 and 1 above all, which lengthens
  the shift by 17%.
* The 33 delay-line links that round 2 repairs read 13 ps or more in
  round 1 on the placement estimate, so round 1 still has no allowance for
  the leaf copies' routed wires.
* The probe of section 1 ran in a session of its own on the routed
  databases, and its script is not committed.
