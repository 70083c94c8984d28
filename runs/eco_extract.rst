==================================================================
Run eco_extract: why the ECO routes after a hold repair crashed
==================================================================

Run ``hold_eco`` (``runs/hold_eco.rst``) repaired hold on the extracted
routed layout and its ECO route crashed after 1.77 million violations in its
first iteration. Run ``eco_extract`` found the cause and tested the fix on
copies of that run's databases (flow variants ``r12_full``, ``r12_eco2``,
``r12_single``, ``r12_chain``), all at 12 threads, on 2026-12-27.

1 A small repair crashed too
============================

Variant ``r12_eco2`` ran the ECO stage (``make eco-copy``) on the full
detailed route of the repaired netlist (variant ``hold_eco_full``, worst
hold +3.56 ps), with a margin of 12 ps. The repair found 30 endpoints under
12 ps and added 27 cells (26 HB4xp67, one resized); ``flow/eco_clear.py``
removed the wires of 139 nets over them. The ECO route then reported
2,588,381 violations at the end of its first iteration, lost the
connectivity of 221 nets (among them the SRAM read data nets
``chest_read_data[*]``, far from any new cell) and ended with a
segmentation fault. So the crash does not follow the size of the edit.

2 The sessions that crashed had extracted
=========================================

The following table lists every ECO route of the project's records with
what its ECO session did.

.. table:: ECO routes and the ECO session's extraction

   ==============  ====================  ==================  ==========================  ==========================
   Variant         Edit                  Cleared nets        Extraction in the session   First iteration
   ==============  ====================  ==================  ==========================  ==========================
   ``eco_r3``      2 HB1 (list)          12                  no                          188, converged
   ``v4``          591 buffers, 2 moves  14 + edits          no                          5,724, converged
   ``hold_eco``    1,837 (repair)        6,012               yes                         2,065,066, crashed
   ``r12_eco2``    27 (repair)           139                 yes                         2,588,381, crashed
   ==============  ====================  ==================  ==========================  ==========================

``scripts/rcx_wire_probe.tcl`` decodes the wire of every 500th signal net
of a routed database that was never extracted (run ``hold_eco``'s
``5_3_fillcell.odb``), runs the flow's ``extract_parasitics`` and decodes the
same wires again. It printed ``rcx wire probe: 224 of 224 sampled nets
changed``: the extraction rewrites each wire in place, in a different order
of paths, vias and junctions, and stores its RC network in the database.
The ECO session then wrote that database for the ECO route, which read
every wire of the design in that form.

3 Fix
=====

``flow/extract.tcl`` now extracts the filled route in a session of its own
and writes only the SPEF (``5_4_eco.spef``). ``flow/eco.tcl`` loads the
database that was never extracted and reads the SPEF with ``read_spef
-corner`` for each corner, which gives the same hold slack as the
extraction in the session did (1,893 endpoints under 13 ps, worst
-11.4 ps, in both). ``flow/eco.tcl`` and ``flow/eco_route.tcl`` also remove
any RC network that an earlier session left in the database
(``destroyParasitics``) before the route.

4 The repair of run hold_eco, routed incrementally
==================================================

Variant ``r12_single`` ran the ECO stage of this tree with the fix on a
copy of run ``hold_eco``'s first route (``make eco-copy
ECO_FROM=r12_chain FLOW_VARIANT=r12_single SAKER_ECO_HOLD_MARGIN=13
SAKER_ECO_HOLD=``). The repair was that of run ``hold_eco``: 1,837 new or
resized cells, 11 of them HB1 fallback cells, worst hold +13.0 ps at the
estimate, and ``flow/eco_clear.py`` removed the wires of 6,012 more nets.
The ECO route read 14,371 violations after its first iteration, against
2,065,066 in run ``hold_eco``.

The route converged in five iterations (14,371, 905, 451, 9, 0 violations)
in 49 min 37 s at 12 threads, peak 36.8 GB. The final database holds 2,864
hold cells (``make hold-cells``: 2,747 HB and 117 BUFx2; 1,444 on scan
links only, 82 on scan and logic, 1,338 functional). Its own checks passed
(slices, scan shift, SLVT share, floorplan, four-state), ``make views`` and
``make views-check`` passed, and ``signoff run signoff/saker_irc.toml -D
variant=r12_single -j 12 --out build/signoff/r12_single`` ended in SIGNOFF
FAIL with 28 checks passed: ``goals`` failed on hold, +4.4 ps against
+10.0 ps, and on the pending row of cell area, which nothing failed under
any more; ``record`` failed on cell area, 15,744 um2 against the recorded
16,631 um2 (the run did not renew the record). Setup read +23.4 ps at SS,
power 101.23 mW, wire 528,570 um, and DRC, LVS, IR drop, clocks and
electrical passed.

The sign-off ran at 6d97882 (excerpt ``runs/r12_single_signoff.txt``).
Its ``rebuilt`` check compared the views of ``r12_single``, which ``make
views-update`` had copied into the working tree for that run; they were
not committed, and the committed views stay those of release 1.1. ``scripts/power_groups.py`` splits sign-off's
instance power (TT, the workload's activity) by group, against the
sign-off of release 1.1 (``build/signoff/release_eco``, run ``eco_r3``).
Sign-off's total adds 14.00 mW for the macros (``[power.macro_mw]`` of the
limits) to both, which gives 102.12 and 101.23 mW.

::

   group                        release_eco              r12_single
   macros                   6      25.36 mW           6      25.37 mW
   clock network        1,605      16.13 mW       1,605      16.11 mW
   registers           12,726      19.92 mW      12,726      20.00 mW
   hold cells          11,628       1.23 mW       2,864       0.27 mW
   logic               96,756      25.49 mW      96,747      25.48 mW
   physical           146,772       0.00 mW     148,971       0.00 mW
   all                269,493      88.12 mW     262,919      87.23 mW
   leakage                          0.91 mW                   0.91 mW

Two endpoints read under 10 ps at FF, both in the functional mode:
``u_sequencer/sos_line_q[145]/D`` (+4.4 ps, from ``sos_line_q[144]/QN``
through one inverter, no hold cell) and ``u_tone_buffer/g_macro[2].u_macro/we_in``
(+7.2 ps); 145 endpoints read under 13 ps. The first path launches under
``clkbuf_1_0_0_clk_regs`` and captures under ``clkbuf_1_1_0_clk_regs``.
``flow/eco_clear.py`` had removed the wires of 390 of the 946 clock nets,
``clknet_1_0_0_clk_regs`` among them, since they ran on M1 or M2 over new
cells, and their new routes moved whole branches of the tree.

5 Clock nets kept
=================

Variant ``r12_clk`` ran the same ECO with ``flow/eco_clear.py`` leaving
the clock nets' wires in place (5,622 nets cleared in place of 6,012). Its
route read 12,744 and 861 violations after its first two iterations and
stopped in the third with DRT-1231 (``u_apply/weight_q[121]/D`` has no
access point); ``flow/eco_route.tcl`` removed that net's wires and routed
again. The second route read 13,442, 1,567, 1,154 and 702 violations and
then 701 in each of its last 60 iterations (48 min 32 s): 212 metal
spacing, 200 end-of-line keep-out, 190 recheck, 55 shorts and 44 others,
197 of them naming a supply net and 88 a clock net. The stage stopped
(FLW-0126) and no sign-off ran. The change to ``flow/eco_clear.py`` was
taken back, so the flow on main is that of ``r12_single``, whose sign-off
misses hold by 5.6 ps; the hold target is listed in ``signoff/pending``.
A second ECO round on the extracted ECO route was started (section 6); a
margin that covers the rerouted clock nets was not tried.

6 A second ECO round, and the nets that the repair leaves estimated
===================================================================

Variant ``r12_round2b`` ran the ECO stage of main once more on the final
route of ``r12_single`` (``make eco-copy ECO_FROM=r12_round2
FLOW_VARIANT=r12_round2b SAKER_ECO_HOLD_MARGIN=13 SAKER_ECO_HOLD=``, where
``r12_round2`` holds that route as ``5_3_fillcell.odb``). Its session read
the worst hold as +4.4 ps, sign-off's figure, found 147 endpoints under
13 ps in its two-corner session (sign-off had 145 at FF) and repaired them
with 143 new or resized cells; ``flow/eco_clear.py`` removed the wires of
704 nets, 66 of them clock nets (against 390 in the first round). The route
converged in four iterations (2,417, 166, 135, 0 violations; 36 min 50 s
at 12 threads). The final stage and the GDS then ran in a later session
from the routed database (``make do-finish do-gds`` of the flow for that
variant).

``signoff run signoff/saker_irc.toml -D variant=r12_round2b -j 6 --out
build/signoff/r12_round2b`` (3,057 s, at 2fbc31b's configuration) ended
in SIGNOFF FAIL, 26 passed: ``rebuilt`` failed since no views were built
for the variant, ``record`` on the cell area (15,758 against the record's
16,631 um2) and ``goals`` on hold alone. The following table gives its
figures beside those of ``r12_single``.

.. table:: Variants r12_single and r12_round2b at sign-off

   ==============================  ===================  ===================
   Figure                          ``r12_single``       ``r12_round2b``
   ==============================  ===================  ===================
   hold, func FF                   +4.4 ps              +6.7 ps
   hold, shift FF                  +4.4 ps              +11.6 ps
   hold, SS and TT                 +25.8, +19.0 ps      +27.4, +19.4 ps
   endpoints under 10 ps at FF     2                    1
   setup, SS                       +23.4 ps             +23.6 ps
   cell area                       15,744 um2           15,758 um2
   hold cells                      2,864                3,007
   power                           101.23 mW            101.24 mW
   wire length                     528,570 um           528,700 um
   ==============================  ===================  ===================

The hold cells are 2,890 HB and 117 BUFx2: 1,543 on scan links only, 83 on
scan links and logic, 1,381 functional (``make hold-cells``). Every
register endpoint now meets 10 ps; the one endpoint under it is the write
enable of a tone buffer macro, ``u_tone_buffer/g_macro[2].u_macro/we_in``,
at +6.7 ps (+7.2 ps in ``r12_single``), and the next is at +11.3 ps. Its
path, from ``u_sequencer/tone_pending_q`` through ``hold14603``,
``_3892_`` and ``_960_``, has the same cells in both variants, so neither
round put a cell on it.

Cause, from sessions on the round's input (``5_3_fillcell.odb`` of
``r12_round2b`` with its ``5_4_eco.spef``, 2 threads): before the repair
the endpoint read +7.15 ps at the fast corner, sign-off's figure, and was
one of the 147 under 13 ps; after ``repair_timing -hold`` it read
+17.8 ps with the same cells, its data arriving 10.6 ps later. The repair
had touched the first net of the path, ``u_sequencer/_0054_``, whose other
sink is ``sos_line_q[147]``, and every net that ``repair_timing`` touches
loses its extracted parasitics for the placement estimate, even where the
change is taken back. The fallback rounds then saw no endpoint under
13 ps. Read again after the repair (``read_spef -corner`` at each corner),
the extraction gave the endpoint back its +7.15 ps, and five endpoints
stood under 13 ps: ``we_in`` and ``ce_in`` of that macro and three scan
or data inputs of registers (12.4 to 13.0 ps). The STA-1651 warnings of
that reading name the pins that the repair moved to new cells.

Fix (63fcb43): each fallback round of ``saker_repair_hold`` reads the
round's extraction again before it looks for endpoints under the margin.
On the same input (variant ``fixprobe``, ``flow/eco.tcl`` alone at
4 threads) the first fallback round put an HB1 cell in front of those five
pins (two in ``u_tone_buffer``), the second found none, and the repair
came to 148 cells. It was not routed or signed off as a variant: the
release run carries it (``runs/release_1_2.rst``).

7 Fresh clone and variants left unfinished
==========================================

- Run ``r13``, ``make eco`` in a fresh clone of 6d97882 (the flow with
  the fix and release 1.2's margins) with an empty ``build/``, from 02:31
  UTC: its ``3_place.odb`` and ``4_cts.odb`` equal run ``hold_eco``'s
  byte for byte, so the first route of ``r12_single`` and ``r12_clk`` is
  the one that this flow builds up to the clock tree. Its ``5_1_grt.odb``
  holds the same cells, masters, places, orientations and nets in the same
  order, and its ``route.guide`` is equal, but 60 KB of the database's
  114 MB differ (a count of 114 against 115 at byte 61,652,018, 12 bytes
  more in all); which table that is was not found. The run was stopped in
  detailed routing's pin access, so whether its routed database equals
  run ``hold_eco``'s was not seen.
- ``r12_chain`` repaired hold on the first route in the same way (1,837
  cells) and started a detailed route of every signal net, to be followed
  by a small ECO. It was stopped in the route's first iteration once
  ``r12_eco2`` had shown that the ECO after it would crash the same way,
  and that way was dropped after ``r12_single``.
- The clock arrival at the 12,746 register clock pins moved by -2.5 to
  +3.9 ps (median +0.14 ps, 1% beyond -1.4 and +2.5 ps) from the first
  route to the full route of variant ``hold_eco_full`` (a session at FF
  with each route's own SPEF, one corner), so rerouting the clock nets
  alone moves hold by several ps.

8 Commands
==========

The variants ran from a copy of the working tree (``build/`` linked to
the project's cache) at 12 threads::

   make eco-copy ECO_FROM=r12_full  FLOW_VARIANT=r12_eco2   SAKER_ECO_HOLD= SAKER_ECO_HOLD_MARGIN=12
   make eco-copy ECO_FROM=r12_chain FLOW_VARIANT=r12_single SAKER_ECO_HOLD= SAKER_ECO_HOLD_MARGIN=13
   make eco-copy ECO_FROM=r12_chain FLOW_VARIANT=r12_clk    SAKER_ECO_HOLD= SAKER_ECO_HOLD_MARGIN=13

where ``r12_full`` holds run ``hold_eco``'s results with the full route of
``hold_eco_full`` as ``5_3_fillcell.odb``, and ``r12_chain`` a copy of run
``hold_eco``'s results. ``r12_eco2`` ran a working copy whose ECO session
extracted before it wrote the database, as 8c4f072's does;
``r12_single`` ran the ECO scripts of 6d97882 behind a stage that
6d97882 dropped, which left the database unchanged byte for byte; and
``r12_clk`` ran them with ``flow/eco_clear.py`` skipping nets of type
CLOCK, a change that was taken back. The
own checks, ``make views``, ``make views-check`` and ``make views-update``
ran with ``FLOW_VARIANT`` set and ``CHECK_ODB`` naming the final database,
then::

   signoff run signoff/saker_irc.toml -D variant=r12_single -j 12 --out build/signoff/r12_single

The probe, in the flow environment of run ``hold_eco``'s build at 2
threads::

   make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=/var/cache/saker_irc/r12_build/flow NUM_CORES=2 FLOW_VARIANT=base \
     SAKER_PLAN=/var/cache/saker_irc/r12_build/flow/plan/base \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R' \
     run RUN_LOG_NAME_STEM=rcx_wire_probe RUN_SCRIPT=$PWD/scripts/rcx_wire_probe.tcl

Power by group comes from ``python3 scripts/power_groups.py
build/signoff/release_eco build/signoff/r12_single``.
