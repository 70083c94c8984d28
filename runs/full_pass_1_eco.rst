==========================================================
Full pass 1, ECO: the last violations on the routed layout
==========================================================

Run ``full_pass_1_eco`` is the ECO stage (``make eco``, ``flow/eco.tcl``,
``flow/eco_grid.tcl`` and ``flow/eco_route.tcl`` of commit 4711e04; the
grid file has since gone into ``flow/pdn.tcl``) on the filled, routed
database of run ``full_pass_1`` (flow variant ``v4``), followed by the last
stage, the GDS and ``make signoff``. It ran at 8 threads. Every stage before
it is that of ``full_pass_1``, whose input stamps match the committed files.

1 Causes and fixes
==================

Each class of violation of full pass 1 was traced to one cause in the
reports, and the ECO fixes each of them on the routed database.

- Setup at SS. The worst path into ``u_tone_buffer/g_macro[1].u_macro/we_in``
  passes ``u_tone_buffer/_960_`` (OA211x2), whose input B comes from an
  inverter on ``scan_en``. That net had 12,424 loads and no buffer, so its
  slew (over 500 ns) reached the output of ``_960_`` as 2.31 ns. Both the
  setup misses and the 12,585 slew misses have this one cause. The flow's
  repair never saw the net, because both modes hold ``scan_en`` by case
  analysis.
- ``scan_en`` tree. The ECO splits the loads by recursive bisection into
  groups of at most 32 pins and the buffers into groups of 12, which gave
  512 BUFx4f leaf buffers, 64 and 8 BUFx12f above them and one BUFx12f as
  the port buffer, 585 in all.
- Port buffers. Six scan ports (``scan_in[14]``, ``scan_out[1]``,
  ``scan_out[2]``, ``scan_out[13]`` to ``[15]``) had no buffer at the port
  after stitching and repair. Each now gets one.
- Clock-pin slew. The 6 pins over 60 ps at TT hang on
  ``clknet_2_3_0_u_weights/control_clk``, whose BUFx24 driver stood 85.7 um
  from its farthest register. Leaf drivers more than 64 um from their
  farthest register, with four registers or more, move with their dummy
  loads to the registers' centroid. Two nets qualified (85.7 and 70.3 um).
- DRC M7.W.2. The grid joined each M8 strap to the M6 strap below it by one
  stacked via along the strap, whose M7 level is a bar 259 um wide, 24 rows
  for each supply. The 48 bars are the 48 markers, and the deck's sample of
  76 windows had found every one of them, since a window keeps any shape
  that crosses it whole. The ECO rips up the grid and builds it again with
  vertical M7 straps of 0.288 um at a 10.8 um pitch for each net, M6 to M7
  vias at a cut pitch of 0.128 um and M7 to M8 vias at their default. On the
  grid alone, the deck then reported no M7.W.2 marker.

New and moved cells were legalized with every other cell locked. The wires
of the touched nets were removed, global routing was resumed for them, and
detailed routing ran on the routed database.

2 Detailed route
================

The ECO route did not converge, so ``make eco`` fails and no clean layout
came of it. The first ECO route stopped in its third iteration with
DRT-1231 on three flop pins of nets that the ECO had not touched, after
5,721 and 732 violations in the first two. Those nets are now rerouted from
their guides by ``flow/eco.tcl``, and ``flow/eco_route.tcl`` reads any
further DRT-1231 pins back from its log, removes their nets' wires and
routes again. In the second run the first attempt stopped the same way on
one more pin (``u_regs/snapshot_q[88]``, SI), and the second attempt ran
all 65 iterations. The following table gives its violations.

.. table:: ECO route, second attempt

   =========  ==========
   Iteration  Violations
   =========  ==========
   0          6,291
   1          1,306
   2          1,044
   3          588
   4 to 64    575
   =========  ==========

From the fifth iteration on, each iteration took under a second and left
the same 575 violations, so the router no longer worked on them. In its
report, 398 involve the new ``scan_en`` tree nets (shorts, rechecks and
spacing on M2 and M3 at the pins of the new buffers), 155 are M1 and M2
spacing between a clock net and a supply rail, on clock nets that the ECO
had not touched, 2 are an M7 short and spacing between a signal and a
supply strap, and 20 lie between other signal nets. The cause of the clock
class is not known. The second attempt took 1 h 4 min (11 min of it pin
access), at a peak of 36.4 GB.

3 Sign-off subset on the unconverged layout
===========================================

The routed database with its 575 violations was taken through the last
stage and the GDS (variant ``v4eco``, without filler cells) and judged by
``signoff run --only slack,clocks,electrical,placement,routing,grid,ir,lvs``
and ``--only drc,lvs``. Its figures show what the fixes do, but the layout
is not clean and none of it is signed off.

- slack: every item passes in both modes at every corner. Setup is met by
  12.6 ps at worst (SS), and hold by 2.8 ps (FF). The two tone buffer
  endpoints, -95.0 ps in full pass 1, now pass.
- clocks: every item passes, so clock-pin slew at TT is within 60 ps.
- electrical: the port-buffer item passes and no scan-enable pin is over
  the slew limit. 144 pins remain over it at every corner: the 78 loads of
  ``u_weights/u_reciprocal/u_step/_0157_`` and the cells they drive, at
  1.07 ns at SS. That net is a constant, the output of an INVx1 whose input
  is a tie-low cell, so the flow never times it. It was already among the
  12,585 pins of full pass 1.
- drc: every judged item passes on the deck's 76 windows, so M7.W.2 is
  gone. 38,824 markers lie in 19 rules that stock blocks break too,
  against 84,897 in 20 rules in full pass 1.
- routing, placement and grid pass, the grid with its M7 straps.
- lvs: every item but one passes, so the metal and vias trace to the cells'
  pins with no open and no short. With no filler cells, 25,859 n-wells
  reach no tap.
- ir: the check could not run, because the ECO named each ``scan_en``
  buffer and its output net alike, which the check's Verilog reader
  refuses. The net names now take a ``_net`` suffix.

The picture below is ``make gds-image`` of that GDS (M2 to M7, the supply
straps included), with the new vertical M7 straps of the grid. The check
lines of both runs are in ``full_pass_1_eco_signoff.txt``.

.. image:: full_pass_1_eco.png

The subset's figures are 16,080 um2 of cell area, 535,910 um of wire,
setup slack +0.0126 ns and hold slack +0.0028 ns. The router's 575
violations thus did not show as a short, an open or a judged DRC marker
in these checks, but the deck ran on 76 of 378 windows only, and the
router's own count keeps ``make eco`` failing.

4 Changes for the next pass
===========================

Two changes were worked out on copies of the flow during this run and are
not yet committed to it, because either one would send every stage of the
layout back to be redone.

The ``rtl`` check compares the netlist with the RTL as written, while
synthesis merges equal registers (321 RTL bits), widens register arrays
(102 bits, such as ``u_weights.g_sum_q``, 8 words of 32 bits, into 2 of
128), folds ``u_sequencer``'s ``queue_head_q`` into a memory read port and,
in its ``opt_mem`` step, drops the constant bit 0 of
``u_apply.group_carry_q`` and numbers the other bits one lower. The
following lines, after ``hierarchy -check`` in ``flow/synth.tcl``, map the
register arrays word by word and keep every flop until mapping, and the
last two, after ``opt -purge``, release them.

.. code-block:: tcl

   yosys proc
   wreduce
   memory_collect
   memory_map
   setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}

   setattr -unset keep {t:$_*DFF*} {t:$_*DLATCH*}
   opt_clean -purge

On the synthesized netlist alone (``signoff run --only rtl`` and ``--only
equiv``, with the final database linked to the synthesized one), every
item of ``rtl`` passed (13,072 next states proved, 78 left to the check's
random runs, which found no difference) and ``equiv`` passed 6 of 6, for
112,276 cells against 111,890 (+0.34%) and 12,726 flops against 12,401.
Neither layout, timing nor ``gatesim`` has run on it.

``wreduce`` must run before the arrays are mapped. The inverter writes
``block_q[2*convert_position - 4]`` and ``[... - 3]`` with 32-bit
addresses, and positions 10 to 15 would give words 16 to 27 of a 16-word
array. The language drops such writes, while synthesis cuts the address
to 4 bits and wraps them onto words 0 to 11, as the check's own reading
does. The inverter's program issues positions 0 to 9 only, so the case
never arises, but the RTL does not say so.

The power grid of ``flow/eco_grid.tcl`` is to replace that of
``flow/pdn.tcl``, so that routing sees the M7 straps from the start. The
grid's M7 bars also blocked M7 for signals, which carried 20 um of wire in
full pass 1.

5 Next steps
============

- Keep the ECO's new cells off the pins of routed nets: remove the wires
  of every net with M2 or M3 shapes over a new buffer before routing, so
  that the router can reach the new pins.
- Find why M1 and M2 spacing between clock nets and the rails appears in
  the ECO route and not in the first route.
- Drive the constant net ``u_step/_0157_`` from tie cells, or make the
  flow repair constant nets.
- Apply the synthesis change of section 4 and the grid of
  ``flow/eco_grid.tcl`` in ``flow/pdn.tcl``, and run the whole layout again.

Commit fc67b6e applied the synthesis change and the grid, folded the
constant net's inverter into tie cells, and moved the ``scan_en`` tree, the
port buffers and the clock leaf moves from the ECO into the flow, ahead of
routing; run ``full_pass_2`` is the layout they gave.
