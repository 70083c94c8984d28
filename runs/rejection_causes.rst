==============================================
ECO run: release 1.3, rejection causes
==============================================

Run ``rejection_causes`` is the functional ECO of release 1.3
(``make eco-layout``, variant ``rejection_causes``) on release 1.2's final
database, at the flow's 12 threads. The start is run ``release_1_2``'s
``6_final.odb``, whose stages were copied with their stamps from that run's
build folder, and ``make`` found every stage of variant ``base`` current.
The patched RTL (``eco/rejection_causes/1_rtl.patch``) was synthesized with
the flow's own settings in 9 minutes.

1 Finding the change
====================

The first form of ``flow/eco_function.py`` keyed each net by its structure:
the cell function over the keys of its inputs, down to flip-flops, ports
and macros. Synthesis maps every changed module afresh, and the key of a
flip-flop follows its whole cone, so the sequencer's new outputs moved the
key of every register behind them::

   eco_function: 26316 endpoints, 2291 changed or new, 0 gone

Random-pattern signatures replaced the keys: each net carries its value
under 65,536 patterns of the flip-flops, clock gates, macro outputs and
ports, which have the same names in the old netlist, the new one and the
layout. The same three databases then gave exactly the change of the RTL::

   eco_function: 26316 endpoints, 34 changed or new, 0 gone

These are the D pins of ``u_regs/hrdata[3:0]`` and the D and clock pins of
the fifteen new flip-flops. A constant signature is never reused, since a
counter's carry out has one, and a net is reused only where its support
equals that of the new net.

2 Attempts that failed
======================

The following table lists the attempts of the edit and its first round
that stopped, and the change that followed each.

.. table:: Failed attempts

   ===  ==========================================================  ==========================================================
   No.  What stopped it                                             Change
   ===  ==========================================================  ==========================================================
   1    2,291 endpoints marked changed by structural keys           random-pattern signatures (section 1)
   2    heap corruption in the removal of dead gates, on a net      nets are queued by name and looked up again
        queued twice and destroyed the first time
   3    ``all_fanout`` is not a command of the flow's OpenROAD      own search from the new cells to the endpoints
   4    crash in ``get_property`` on a path after a setup query     endpoints are read before any pin query, as in
                                                                    ``flow/hold_repair.tcl``
   5    ECO route stopped at once with EST-0005: the incremental    ``flow/eco_guides.py`` writes the guides that a full
        global route writes no guide for the 29 nets inside one     global route gives such a net
        cell, and the router then reads no routes at all
   6    global-route estimate of -108.2 ps at                       reuse only where the net's logic lies in the new gate's
        ``u_sequencer/u_causes/causes[2]``: the copy reused the     module or one that contains it (173 cells added against
        reset of ``u_clamps`` (``_326_``, INVx1, 36.8 fF, 478 ps    167)
        slew)
   ===  ==========================================================  ==========================================================

The route of attempt 6 was stopped in its pin access.

3 Edit, repair and route
========================

The edit copied 158 gates and 15 scan flip-flops, reused 61 nets of the
layout and removed the 67 gates of the old read-data cones of
``hrdata[3:0]``. Each new flip-flop joined the nearest flip-flop of its
clock in the patched netlist, found through the tree to the same port or
clock gate, and was stitched in front of it::

   flop u_regs/snapshot_q\[192\]$_SDFF_PP0_: leaf clknet_4_9_0_u_regs\/snapshot_clk, in front of u_regs/snapshot_q\[22\]$_SDFF_PP0_, 0.7 um from its logic
   flop u_sequencer/u_causes/causes\[0\]$_SDFF_PP0_: leaf clknet_leaf_87_clk_regs, in front of u_sequencer/sos_line_q\[146\]$_DFF_P_, 5.2 um from its logic

The first round legalized the 173 new cells alone (largest move 3.2 um)
and put an HB1 cell in front of each of the six endpoints that the new
cells reach and that read under 15 ps of hold, the new scan links. No other
endpoint was under 10 ps, and setup read +23.6 ps. The detailed route then
met 2,617, 136, 111 and 0 violations in four iterations (37 min 50 s,
36.4 GB peak). The second round extracted that route and found nothing to
repair (hold +10.8 ps, setup +23.5 ps in the flow's session), so the
database went on unrouted again to the final stages.

The flow's own timing sessions read the database with its hierarchy and
cannot place the new cells of ``u_sequencer/u_causes``, a module that the
start database lacks, so their nets carry no extracted values there
(STA-1648 and STA-1650 on 1,225 lines of the second round). Sign-off reads
the layout flat, and its ``parasitics`` check found every loaded net
annotated.

4 Sign-off
==========

``signoff run signoff/saker_irc_eco.toml -D variant=rejection_causes -j 8``
(folder ``build/signoff/eco``) passed 29 checks, with ``antenna``,
``levels`` and ``faults`` not applicable, and failed ``rebuilt``, because
the views were not committed yet, and ``record``, which had no row of the
configuration. The views were then committed (a9b8fd9) and the run was
repeated with ``--record`` at that commit (excerpt
``runs/rejection_causes_signoff.txt``): SIGNOFF PASS, 30 passed, with
``record`` not applicable while it writes ``runs/signoff.csv``. ``equiv`` proved the final netlist
against the patched synthesized netlist, ``crossings`` found the four new
snapshot bits behind the snapshot handshake, and ``frozen`` passed with 67
removed gates and 15 new clock sinks under ``except``::

   PASS  equiv        6 of 6 items passed, 378 s
   PASS  crossings    6 of 6 items passed, 577 s
   PASS  frozen       7 of 7 items passed, 600 s
   PASS  goals        10 of 10 items passed, 0 s

The worst hold endpoint is now ``u_sequencer/sos_line_q[145]`` at FF
(+10.455 ps), on the leaf that two of the new flip-flops joined. Its path
was above +11.47 ps in release 1.2, so the new sinks moved it, and it stays
above the goal of 10 ps.

The release bars ran on their own at d461a68 (``signoff run
signoff/saker_irc_eco.toml -D variant=rejection_causes --release``, folder
``build/signoff/eco_release``, excerpt ``runs/rejection_causes_bars.txt``)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saker_irc_eco: 31 passed; not applicable: antenna, levels, faults

5 Before and after
==================

The following table compares release 1.2 (run ``release_1_2``) with the
ECO, both from sign-off.

.. table:: Release 1.2 and release 1.3

   ==================================  ==================  ==================
   Figure                              Release 1.2         Release 1.3
   ==================================  ==================  ==================
   cells placed                        114,094             114,206
   cells added, functional             \-                  173 (15 flip-flops, 158 gates)
   cells added, hold                   \-                  6 (HB1)
   cells removed                       \-                  67
   cells resized or moved              \-                  0
   nets rerouted                       \-                  952
   flip-flops                          12,726              12,741
   hold cells (own check)              3,016               3,022
   setup, func SS                      +23.65 ps           +23.55 ps
   hold, func SS / TT / FF             +25.9 / +19.2 /     +25.8 / +19.1 /
                                       +11.47 ps           +10.46 ps
   hold, shift FF                      +11.87 ps           +10.46 ps
   setup, shift SS                     +6.059 ns           +6.030 ns
   cell area                           15,758.4 um2        15,772.5 um2
   power (workload, TT)                101.24 mW           101.27 mW
   wire                                528,758 um          532,482 um
   static drop VSS / VDD               1.89% / 2.22%       1.89% / 2.22%
   ECO route                           \-                  37 min 50 s, 4 iterations
   ==================================  ==================  ==================

6 Release run
=============

Run ``release_1_3`` is the release run of release 1.3: one ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of 4a1ab72, at the flow's 12
threads, from 19:00:25 to 22:21:20 UTC (3 h 21 min, excerpt
``runs/release_1_3_signoff.txt``). Its ``build/`` started as a copy of run
``release_1_2``'s ``flow`` folder (results, logs, reports, objects, plan,
stamps and views of variant ``base``), with nothing of variant
``rejection_causes``.

Content checksums of the build folder before and after the run show what
was rebuilt. No stage of variant ``base`` was rebuilt. Its views were
written again, because the clone's scripts are newer than the copied
files, and every committed view equalled the rebuilt one (only the SPEF
headers' dates changed). Every stage of variant ``rejection_causes`` was
built: the patched tree, synthesis (9 min 5 s), the start, its
extraction, the edit, both repair rounds and routes, finish and GDS
(20:04 to 21:30), then its own checks and views. The ECO route again met
2,617, 136, 111 and 0 violations, in 41 min 17 s, with 532,482 um of
wire.

.. table:: Results of run release_1_3

   ============================  ============================================
   Step                          Result
   ============================  ============================================
   own checks, base              slices, scan shift (12,726 flops), SLVT, hold
                                 cells (3,016), floorplan, four-state pass
   signoff-release               SIGNOFF PASS, 29 passed
   own checks, ECO               slices, scan shift (12,741 flops), SLVT, hold
                                 cells (3,022), floorplan, four-state pass
   signoff-eco                   SIGNOFF PASS, 30 passed, goals 10 of 10
   ``runs/signoff.csv``          rewritten by both runs, unchanged
   ============================  ============================================

Every figure of section 5 came out the same. The synthesized netlist
differs from run ``rejection_causes``'s only in the source paths of its
attributes, and ``1_synth.odb``, ``5_6_start.odb`` and ``5_6_function.odb``
are equal byte for byte. From the first repair round on the databases
differ in their bytes but not in their content: a dump of every instance
(master, place, orientation, status) and every net (connections, guides
and a hash of its wire) is equal at ``5_6_eco_grt.odb`` and at
``5_route.odb``. The repair scripts remove the wires of ``lsort -unique``
over OpenROAD object handles, whose order follows memory addresses, so
the database's internal order changes from run to run. The views are equal
to the committed ones and to run ``rejection_causes``'s, except the SPEF
headers' dates and the GDS, which differs in 1,128 bytes while KLayout's
layout comparison (``LayoutDiff`` with smart cell mapping) finds the two
layouts equal.

The release bars ran on their own in the same clone and build
(``signoff run signoff/saker_irc_eco.toml -D variant=rejection_causes
--release -j 12``, excerpt ``runs/release_1_3_bars.txt``), from 22:23:18
to 22:51:25 UTC::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saker_irc_eco: 31 passed; not applicable: antenna, levels, faults

7 Not done or not checked
=========================

- The repair rounds of the ECO give a database equal in content but not
  in bytes from run to run (section 6).
- The new cells of ``u_sequencer/u_causes`` stand in the top module of the
  database under hierarchical names (section 3), so the flow's own timing
  reads their nets without parasitics.
- Two mutants of a hand-planted set for the new logic survived the
  testbench of this run. Mutant 19 (the cause bits taken outside the
  snapshot) is caught by the handshake sweep of 0495997, and mutant 11
  (``update`` left on in the closing cycle) is proved equivalent by ``make
  eco-proof`` (Surviving mutants of the sign-off draw, section on the
  planted mutants of release 1.3).
