===============================================
Run estimate_entries: release 1.4 RTL and bench
===============================================

Run ``estimate_entries`` mends the allocation of estimate entries
(interface specification, section 4.3) as release 1.4, on release 1.3's
patched sources, and tests it on the top-level testbench and in sign-off's
function checks. The layout of release 1.4 was not finished: the machine of
2026-12-28 evening held no build folder, its rebuild of release 1.2's
layout (run ``rebuild_1_4``, section 5) took 4 h 34 min, and the ECO of
release 1.4 was stopped in its first route.

1 Cause
=======

Three RB-slots 144 cycles apart held three entries. Set A (``chest_sos`` at
T0 + 1 of RB-slot n) was ready, set B (T0 + 25 to T0 + 48) was complete, and
set C, the set of RB-slot n + 1, began at T0 + 49. The entry of a replaced
set was freed only when its replacement became ready, four cycles after the
replacement's 24th beat, because a ``tone_sos`` until then still binds the
older set. C's ``chest_sos`` found all five entries in use, so C was not
stored and RB-slot n + 1 was rejected. The new directed test on release
1.3's RTL::

   MISMATCH cycle 1732 eq_data eq_sinr: expected ... actual valid 1 sos 1 data 0x00000000 sinr -128
   MISMATCH ... AHB read 0x014 ... expected 0x00000000 ... actual 0x00000009

The count of release 1.3 allowed three RB-slots, the ready set and the set
being received, and left out the complete set that is not yet ready while
the older ready set must stay bindable. Release 1.3's own tests of
``SET_DROPPED`` built exactly this sequence and expected the drop.

2 Fix
=====

``eco/rejection_causes/3_rtl_entries.patch`` writes estimate beats three
cycles after they arrive (``CHEST_WRITE_DELAY``) and lets a new set take
its entry in the cycle of its first write. A set that ended before the
``chest_sos`` is then ready, and the entry of the set that it replaced is
free, so a new set finds at most three RB-slots and the ready set in the
other entries (design specification, section 10). The frame of the set,
the ready delay of four cycles and the binding at ``tone_sos`` keep their
timing, and every flip-flop of release 1.3 is kept, since the ECO script
cannot remove one. The patch adds 144 data and 12 control flip-flops
(``chest_delay_q`` and ``u_sequencer/write_*_q``) and an assertion,
``entry_found``, that stops the simulation when a new set finds no free
entry. Synthesis of the patched RTL with the flow's settings gives 12,897
flip-flops against release 1.2's 12,726 (15 of release 1.3, 156 of the
mend).

The assertion was seen to fail on a bad input: with ``CHEST_WRITE_DELAY``
set to 2 in a scratch copy, release 1.3's cases stop on it in the
``protocol``, ``core_reset`` and ``fabric_reset`` runs::

   %Error: irc_sequencer.sv:792: Assertion failed in saker_irc_tb.dut.u_sequencer.entry_found: 'assert' failed.

A delay of two leaves the set after the window one cycle short of the freed
entry, so three is the least delay that stores it.

3 Testbench
===========

``eco/rejection_causes/4_bench_entries.patch`` changes the model and the
case generator of release 1.3. The model takes a new set's entry three
cycles after its ``chest_sos``, frees a replaced entry in the cycle in
which the new set becomes ready and a rejected RB-slot's entry in the cycle
after the rejection, and the generator fails when any case drops a set.
The ``protocol`` run gains the failing sequence, with set C at T0 + 49, 50
and 51, RB-slot n + 1 checked bit for bit and ``ERRORS`` and
``REJECT_CAUSE`` read as 0 after each, and a stretch of 60 back-to-back
RB-slots with estimate sets at random spacings (in 62 of its 132
allocations the four other entries are in use). The tests of release 1.3
that built a dropped set keep their sequences, which now store the set and
accept the RB-slot that binds it, and the clear sweep runs over two
rejections in place of a drop. The following table gives ``make
eco-bench`` on both RTLs with the new cases.

.. table:: Patched testbench before and after the mend

   =====================  ==================  ==================
   Runs                   Release 1.3 RTL     Release 1.4 RTL
   =====================  ==================  ==================
   protocol               fail                pass
   core_reset             fail                pass
   fabric_reset           fail                pass
   other nine runs        pass                pass
   =====================  ==================  ==================

The directed test alone, in a scratch case, fails on release 1.3's RTL in
all 216 tones of the three RB-slots n + 1, and the random stretch alone in
144 tones of two RB-slots.

In a scratch copy of the patched generator, that is not committed, the
``protocol`` run passed on the mended RTL with the stretch drawn from eight
more seeds (2001 to 2008), and from six more (3001 to 3006) with RB-slots
that a ``tone_sos`` closes after 6 to 142 cycles or that follow after gaps
of up to 40 cycles, so that rejections free entries too (34 to 44 of 60
RB-slots accepted, 11 to 33 sets stored with four entries in use). No case
dropped a set, and no run stopped on ``entry_found``.

``signoff run signoff/saker_irc_eco.toml --only
design,bench,coverage,mutants -j 4`` on the patched sources (folder
``build/signoff/early_eco``, excerpt ``runs/estimate_entries_function.txt``)
passed all four checks::

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  mutants      2 of 2 items passed, 514 s

Coverage is 99.08% of lines and 98.56% of branches. The mutants check drew
the five survivors of release 1.3's draw again (7, 13, 97, 104 and 105) and
caught 28 of 30 and 17 of 20 in control, as before.

4 Interface figures
===================

The amended figures of the interface specification were derived from the
RTL and compared with traces of the bench runs, taken with ``$display``
lines in a scratch copy of the RTL that is not committed. The following
table gives them.

.. table:: Interface figures against the traces

   ===========================================  ==========  ==========================
   Figure                                       Derived     Trace (runs)
   ===========================================  ==========  ==========================
   accepted RB-slot's entry read, T0 +          359 latest  358 to 359 (eight runs)
   CLAMPS counted, T0 +                         294         294 (workload)
   snapshot capture period, hclk cycles         6           6 (protocol, registers,
                                                                workload)
   snapshot age at read completion, hclk        under 10    9.5 at most (same runs)
   STATUS[0] after hresetn rises, hclk cycles   4           4 (fabric_reset,
                                                                reset_sweep)
   STATUS[0] after rst_n falls, hclk cycles     at most 5   2.75 to 3.5 (core_reset)
   ===========================================  ==========  ==========================

After a fabric reset, a write in the first cycles keeps ``STATUS[0]`` at 1
for its own transfer, so the traces read 10 cycles there, which the
interface specification, section 5.1, covers.

5 Layout
========

Run ``rebuild_1_4`` is ``make gds`` of variant ``base`` in the main
checkout at the flow files of 369fa3d, from an empty build folder, at the
flow's 12 threads. It built release 1.2's layout again from 19:07 to 23:41
UTC (4 h 34 min), about twice as long as run ``rebuild_1_3_1`` on the
machine of the morning (detailed route 80 min against 39). Every router
violation count and every repair count equals run ``release_1_2``'s:
detailed route 30,361, 3,801, 2,352, 56, 6, 6 and 0; ECO round 1 with
1,893 endpoints, 1,851 cells and HB1 rounds of 10, 5, 5 and 5, routed
14,581, 796, 369, 2 and 0; round 2 with 138 cells, routed 2,302, 191, 125
and 0.

``make eco-layout`` then started the ECO of release 1.4 at 23:41. The edit
found the change of both releases::

   eco_function: 26628 endpoints, 471 changed or new, 0 gone
   471 endpoints changed or new, 171 flip-flops added, 143 layout nets reused,
   596 cells added (171 flip-flop, 425 logic), 212 removed, 914 nets touched

The first round legalized the new cells and repaired hold where they
reach, with the flow's session on the start's parasitics and the
placement estimate on the new nets::

   worst slack min -27.5
   eco: the new cells reach 859 endpoints
   eco: hold round 1, 320 endpoints take a delay cell
   eco: hold round 2, 79 endpoints take a delay cell
   eco: hold round 3, 21 endpoints take a delay cell
   eco: hold round 4, 2 endpoints take a delay cell
   eco: worst setup slack 23.6 ps, 422 hold cells
   worst slack min 10.1

The round thus adds 1,018 cells, against the goal of at most 600. Of the
222 delay cells named by the fallback rounds, a trace on the round's
database ends 116 on the scan input of a ``chest_delay_q`` flip-flop, 37 on
other scan inputs, 66 on the data input of a ``chest_delay_q`` flip-flop
and 3 on the ``write_*_q`` flip-flops. Most hold cells therefore sit on the
new scan links, where each new flip-flop was stitched in front of a
neighbour on another leaf, and on the delay line's flip-flop-to-flip-flop
paths. The route of the round was stopped 3 min into its first iteration
when the work was landed, so no extracted or signed-off figure of release
1.4 exists.

6 Not done or not checked
=========================

* The layout of release 1.4 was stopped in its first route, and its own
  checks, views, parent timing and sign-off were not run. Its first round
  adds 1,018 cells against the goal of 600 (section 5), so the goal is
  missed unless the hold cells on the new scan links and the delay line
  are cut. The ``frozen`` table of ``signoff/saker_irc_eco.toml`` now
  lists the edit's 171 flip-flops and 212 removed gates.
* No sequence can set ``SET_DROPPED`` or give ``NO_SET`` for a dropped set
  any more, so their logic is unreachable and no test exercises it. Its
  mutants cannot be caught. The claim rests on the argument of the design
  specification, section 10, on the assertion in every bench run, and on
  the generator's check of every case. It was not proved formally.
* The sequencer's unit bench covers the frozen RTL of release 1.2 and was
  not run on the patched sequencer.
