==============================================
ECO run: release 1.4 layout, estimate entries
==============================================

Run ``entries_layout`` is the layout of release 1.4: ``make eco-layout``
in the main checkout on the stages of run ``rebuild_1_4``, at the flow's 12
threads, after run ``estimate_entries`` had stopped its first route at
1,018 cells against the goal of 600 (run record ``estimate_entries``,
section 5). Release 1.2's stages were not built again.

1 Where the first attempt's cells went
======================================

A session on the first attempt's edited database, with the start's
extraction and the round's margins, listed the 314 endpoints under them
before repair (own probe, not committed). The following table groups
them.

.. table:: Short endpoints of the first attempt

   ======================================================  =========  ====================
   Endpoint                                                Endpoints  Hold slack, ps
   ======================================================  =========  ====================
   write data of the chest buffer's two macros             96         -25.8 to -8.1
   scan input of a new ``chest_delay_q`` flip-flop, from   110        +14.6 to +14.9
   another on the same leaf
   data input of a ``chest_delay_q`` flip-flop             56         -1.8 to +14.9
   write address and enable of the chest buffer's macros   12         -27.5 to -9.4
   other scan inputs                                       40         +10.4 to +14.9
   ======================================================  =========  ====================

The macros' write pins need 50 ps of library hold. Release 1.2 gave them
an HB4 delay cell on ``chest_data_q`` and a placement buffer, which now lie
on the path into the first stage of the delay line, while the last stage
drives the pins through one inverter. The scan links missed only the
round's 15 ps margin. The delay line missed hold because the new
flip-flops were put on the leaf of their nearest neighbour: leaves of 14
to 23 sinks took up to 33 new ones, and the delay of
``clkbuf_leaf_50_clk_regs`` rose from about 24 to 41.8 ps at FF, which
delayed the capture clock of every flip-flop on it. One HB1 cell a round
then gave each macro pin three or four cells.

2 Changes
=========

The following changes were made to the ECO scripts, each against one
cause above.

* A leaf that would take more than four new flip-flops gets a copy of its
  buffer, driven from the same net and placed at the centre of its new
  flip-flops (``flow/eco_function.py``). The edit made 11 copies.
* The new flip-flops of a leaf form one run of the scan chain in front of
  one neighbour, so that the chain meets start flip-flops at two links.
* Round 1 repairs the endpoints that the new cells reach to 13 ps, the
  margin of the layout's own ECO, in place of 15 ps.
* A short pin's delay cell is upsized along HB1, HB2, HB3 and HB4 (LVT)
  and HB4 (RVT) before a second cell is added
  (``flow/eco_function_repair.tcl``).

With these, round 1 found 122 endpoints short and added 202 delay cells,
and its route met 2,606, 378, 315, 24 and 0 violations in 43 min 37 s.
Round 2 then read the extracted route and stopped::

   worst slack min 4.6
   worst slack max -120.4
   [INFO FLW-0187] eco: hold round 1, 41 endpoints short
   [ERROR EST-0104] inconsistent parasitics state

The setup misses end on ``u_sequencer/u_errors/count`` and pass through
``u_sequencer/reject``, an INVx1 that now drove 31.9 fF with a slew of
416 ps at SS. The edit had reused that net for a new AND5 195 um away.
Round 1 had read +23.6 ps because it read the start's extraction after the
placement estimate, so the reused net kept its old short wire. Three more
changes followed.

* Round 1 reads the start's extraction without the signal nets that the
  edit touched (``flow/spef_drop.py``), so that those take the placement
  estimate. Clock leaves keep their extraction: with their estimate, 44
  more delay cells were added, 33 of them at the tone buffer's write data,
  which the edit does not reach.
* New loads more than 40 um from the driver of a reused net get a BUFx4f
  beside the driver, so that the old loads keep their short wire. The edit
  made 12, among them one for ``u_sequencer/reject``.
* A round that starts to edit only after timing estimates and reads the
  parasitics again before it inserts a cell, which ends the EST-0104 stop.

3 Round 1
=========

Round 1 read::

   eco: 607 new cells, 889 touched nets
   worst slack min -33.3
   worst slack max 23.6
   eco: the new cells reach 833 endpoints
   eco: hold round 1, 129 endpoints short
   ...
   eco: hold round 8, 0 endpoints short
   eco: 209 delay cells added, 465 steps up the ladder
   worst slack min 10.1
   worst slack max 23.6
   eco: 828 new cells, 284 wires removed

Of the 209 delay cells, 176 lie on the write data of the chest buffer's
macros, 11 on their write addresses, 2 on their write enables, 18 on scan
inputs and 2 on the tone buffer's write data. No delay-line link took one. The edit's 607 cells are 171
flip-flops, 182 inverters (the scan flip-flop has only a QN output), 11
leaf buffer copies and 243 other gates.

4 Routes and round 2
====================

The first route met 4,100, 320, 178, 3 and 0 violations in 46 min 17 s
(peak 37.4 GB), with 536,064 um of wire. Round 2 read its extraction::

   worst slack min 4.6
   worst slack max 23.5
   eco: hold round 1, 40 endpoints short
   eco: 40 delay cells added, 0 steps up the ladder
   worst slack min 10.7

The 40 short endpoints are 33 data inputs of the delay line, 2 of
``chest_data_q``, 4 scan inputs and one of ``u_sequencer/u_causes``. The
delay line read more than 13 ps on the placement estimate of the leaf
copies' new nets and less than 10 ps on their routed wires. The second
route met 303, 72, 69, 10, 10 and 0 violations in 44 min 18 s, with
536,099 um of wire. Finish and GDS followed, and ``make eco-layout`` took
2 h 5 min from round 1's route to the GDS.

The following table compares the attempts.

.. table:: Attempts of release 1.4's layout

   ===================================  ===============  ===============  ===============
   Figure                               First attempt    Second attempt   Final
   ===================================  ===============  ===============  ===============
   run                                  estimate_entries entries_layout   entries_layout
   edit cells                           596              607              607
   far-load buffers                     \-               \-               12
   delay cells, round 1                 422              202              209
   delay cells, round 2                 not run          stopped          40
   cells added                          1,018            809 (round 1)    868
   setup after the first route          not routed       -120.4 ps        +23.5 ps
   ===================================  ===============  ===============  ===============

5 Own checks, views and sign-off
================================

``make -j2 signoff-checks`` ran the own checks, views and parent timing of
both layouts in 31 min. The following table gives their results.

.. table:: Own checks of run entries_layout

   ============================  ==========================================  ==========================================
   Check                         Release 1.2 (variant ``base``)              Release 1.4 (variant ``rejection_causes``)
   ============================  ==========================================  ==========================================
   slices                        480 of 480 in place                         480 of 480 in place
   scan shift                    16 chains, 12,726 flip-flops                16 chains, 12,897 flip-flops
   SLVT share                    0.49%                                       0.49%
   hold cells                    3,016                                       3,258
   floorplan, four-state         pass                                        pass (release 1.2's placed database)
   views                         all nine equal to the committed ones        eight Liberty models changed, LEF equal
   parent timing                 PASS, 256 pins, table unchanged             PASS, 256 pins
   parent timing fault           caught                                      caught
   ============================  ==========================================  ==========================================

The new flip-flops joined chains 0 and 1 above all, which now hold 972 and
852 flip-flops against 828 or 829 in the other chains of ``clk``.
``make views-update FLOW_VARIANT=rejection_causes`` then committed the
release 1.4 models (d00a1a4), and ``make signoff-run-eco
SIGNOFF_ARGS=--record`` ran for 35 min 21 s (excerpt
``runs/entries_layout_signoff.txt``)::

   FAIL  electrical   11 of 13 items passed, 525 s
           fail slew/func/SS: 93 pins over; worst chest_delay_q[36]$_DFF_P_/SE 0.3616 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 536 s
   PASS  frozen       7 of 7 items passed, 575 s
   OPEN  goals        9 of 10 items passed, 0 s
           fail cells_added: 868 (at most 600)
   SIGNOFF FAIL saker_irc_eco (not signed off): 28 passed; failed: electrical; open: goals

The following table gives the figures of release 1.4 against its goals.

.. table:: Goals of release 1.4

   ========================  ==============  ==============
   Figure                    Goal            Run
   ========================  ==============  ==============
   setup, SS                 +17.3 ps        +21.5 ps
   hold, every corner        +10.0 ps        +10.6 ps
   cell area                 15,900 um2      15,859 um2
   power, workload           102.12 mW       101.82 mW
   cells added               600             868
   ========================  ==============  ==============

Every other check passed: equivalence with the patched synthesized
netlist, the bench on the RTL and on the gate-level netlist, coverage
(99.08% of lines, 98.56% of branches), mutants (28 of 30, 17 of 20 in
control), crossings, routing (0 violations, 536,100 um), DRC on
signoff's sample of windows, LVS, and a static drop of 1.89% on VSS and
2.22% on VDD. The slew misses come from the scan runs of section 2: all
new flip-flops of a leaf took the scan-enable net of the one neighbour in
front of which their run sits, up to 33 more pins on one net of the
scan-enable tree. Each should take its own neighbour's net, as the edit
of release 1.3 did. Both misses stand in ``signoff/pending``.

6 Not done or not checked
=========================

* The electrical miss was found after the layout, at the end of the
  session, so no layout with the scan-enable change was built.
* The release bars of release 1.4 were not run.
* The 33 delay-line links that round 2 repaired read 13 ps or more in
  round 1 and less than 10 ps on the route, so the placement estimate of
  the leaf copies' new nets reads their hold at least 3 ps high. Round 1
  has no allowance for it.
* Release 1.3's layout was built with round 1 reading the start's
  extraction on the reused nets too. Whether one of its reused nets gained
  a far load was not checked; its sign-off passed.
* The probes of sections 1 and 2 ran in sessions of their own on the
  round databases, and their scripts are not committed.
