===============================
Saker-IRC design specification
===============================

Saker-IRC is the second-pass MMSE-IRC equalizer of the uplink receiver. It
serves both 20 MHz carriers of one small cell with four receive antennas and
is one flat ASAP7 hard macro, ``saker_irc``, clocked at 1.125 GHz. The
behaviour at the ports and registers is given in the interface specification.
This document gives the arithmetic, the units, their schedule and the
physical plan.

1 Operation
===========

The block works on one RB-slot at a time, 12 subcarriers by 6 data symbols.
Four stages overlap across consecutive RB-slots:

1. Collect: the residual e = r - h s of each tone is requantized to 8 bits
   and accumulated into the 4 x 4 residual covariance R over the 72 tones.
2. Invert: R is loaded on its diagonal, factored as L D L^H and inverted.
3. Weights: for each subcarrier, g = R^-1 h, mu = Re(h^H g), gain = 1/mu and
   the SINR.
4. Apply: every tone, read back from the tone buffer, is combined as
   y = gain x sum of conj(g_a) r_a and leaves exactly L cycles after it
   entered.

2 Arithmetic
============

The reference model (``model/irc_arith.py``) defines every value bit for bit.
Each requantization rounds half away from zero and saturates. The functions
named below are the unit boundaries at which the RTL must match the model.

2.1 Residual (``residual``)
---------------------------

For each antenna the product h s (12 x 8 bits, complex) is subtracted from
the tone moved up by 6 bits, which gives an exact 21-bit difference with 17
fraction bits. It is rounded by ``RESID_SHIFT`` bits and saturated to 8 bits.

2.2 Covariance (``covariance``)
-------------------------------

Sixteen 24-bit accumulators hold the four real diagonal entries and the real
and imaginary parts of the six entries above the diagonal, in the order
(0,1), (0,2), (0,3), (1,2), (1,3), (2,3). Entry (a, b) accumulates
e_a conj(e_b). The sums are exact, since 72 tones of 8-bit products cannot
overflow 24 bits.

2.3 Loading and block normalization (``load_and_normalize``)
------------------------------------------------------------

``LOAD_FLOOR`` is added to each diagonal entry. With ``IRC_EN`` = 0 the
off-diagonal entries are zero. All entries are then shifted by one block
shift (right or left) so that the largest diagonal entry has exactly 17
significant bits, rounded and saturated to 18 bits. The block shift is the
exponent of R for the RB-slot.

2.4 Inverter (``invert``)
-------------------------

Inside the inverter every value is a complex number with two 18-bit mantissas
and one 8-bit exponent, normalized so that the larger mantissa magnitude lies
in [2^16, 2^17). Zero has exponent -128. This gives each pivot reciprocal
1/D_j, and every entry of L, L^-1 and R^-1, a shift of its own, which the
wide spread of the pivots needs. The one primitive is a fused complex
multiply-add (``fma``): the exact product of two mantissas, negated or with
the second operand conjugated if asked, is added to the accumulator moved up
by 18 bits. The operand with the smaller exponent is aligned by an arithmetic
shift right (at most 63 bits), and the exact sum is normalized once.

Pivot reciprocals use a 64-entry table indexed by the six mantissa bits below
the leading one, and one Newton step (``reciprocal_mantissa``). A pivot that
is not positive is clamped to 1 and counted.

The order of the operations is fixed by the model: the pivots D_j and the
scaled column W_ij = N_ij - sum L_ik conj(W_jk), then L_ij = W_ij / D_j, then
the inverse factor M = L^-1, then V_kj = M_kj / D_k, then
R^-1_ab = sum over k of conj(M_ka) V_kb. Each sum is a chain of ``fma``
operations in increasing k. R^-1 leaves the inverter in block format: its
sixteen values as 18-bit mantissas with one exponent, aligned to the largest
diagonal exponent.

2.5 Weights (``weights``)
-------------------------

g = R^-1 h is computed exactly (18 x 12-bit products) and the four values
are shifted together so that the largest has at most 17 significant bits. mu
is computed exactly from the rounded g. The gain is the reciprocal of mu,
normalized to 17 significant bits, with the same table and Newton step as the
inverter. The SINR code is 4 x 10 log10 of h^H (R/72)^-1 h in the units of
the ports, from a 64-entry log2 table and the exponents of the RB-slot. A
subcarrier with mu not positive gets zero output and SINR code -128.

2.6 Apply (``apply``)
---------------------

z = sum over a of conj(g_a) r_a is exact, rounded by the gain shift plus 2
and saturated to 18 bits, multiplied by the 18-bit gain and rounded by 19
bits to the 16-bit output, saturating.

2.7 Weight word
---------------

The weight buffer holds one 256-bit word per subcarrier, packed by
``pack_weight_word``.

.. table:: Weight word

   ================  ==================================
   Bits              Field
   ================  ==================================
   [36a+17:36a]      g_a in-phase, a = 0 to 3
   [36a+35:36a+18]   g_a quadrature
   [161:144]         gain mantissa
   [169:162]         gain shift, signed
   [177:170]         SINR code
   [178]             zero output
   [255:179]         zero
   ================  ==================================

3 Units
=======

Each unit is one module. Every unit that has a latency keeps it fixed, as
given in ``irc_pkg``, and the sequencer times the block from those values.
Samples of four antennas are packed as in the interface specification, antenna
a at bits [24a+23:24a] (quadrature above in-phase), and residuals at bits
[16a+15:16a].

.. table:: Units and their interfaces

   =====================  ===================================================================
   Module                 Interface
   =====================  ===================================================================
   ``irc_residual``       ``in_valid``, ``in_tone[95:0]``, ``in_estimate[95:0]``, ``in_soft[15:0]``, ``resid_shift[3:0]``; ``out_valid``, ``out_residual[63:0]``, ``out_saturated`` after ``RESIDUAL_LATENCY``
   ``irc_covariance``     ``in_valid``, ``in_first``, ``in_residual[63:0]``; ``out_valid`` after ``COVARIANCE_LATENCY`` from the 72nd tone, ``out_sums[383:0]`` held until the next ``out_valid``
   ``irc_inverter``       ``start``, ``sums[383:0]``, ``load_floor[15:0]``, ``irc_enable``; ``done`` after ``INVERTER_LATENCY``, ``inverse[287:0]``, ``exponent[7:0]``, ``clamps[2:0]`` held until the next ``done``
   ``irc_weights``        ``start``, inverse and exponent, ``resid_shift``, estimate entry, weight entry; estimate read request and grant; weight word writes; ``chest_release`` after its last estimate read
   ``irc_apply``          ``in_valid``, ``in_accepted``, ``in_sos``, ``in_tone[95:0]``, ``in_weight[255:0]``; ``out_valid``, ``out_sos``, ``out_data[31:0]``, ``out_sinr[7:0]``, ``out_saturated`` after ``APPLY_LATENCY``, driven by flip-flops
   ``irc_sequencer``      framing, validation, buffer allocation, schedule, counters
   ``irc_regs``           AHB-Lite slave and the clock crossings
   ``irc_tone_buffer``    3 x ``fakeram7_256x32``, one 96-bit tone a word, write holding register
   ``irc_chest_buffer``   2 x ``fakeregfile_64x64``, first beat and second beat, 5 entries of 12 words
   ``irc_weight_buffer``  1 x ``fakeram7_64x256``, 4 entries of 16 words, write holding register
   ``irc_clock_gate``     ICG cell with the test enable on ``scan_en``
   ``irc_sync``           two-stage synchronizer
   =====================  ===================================================================

4 Schedule
==========

The following table gives the schedule at ``CPT`` = 2 in cycles from the
first beat of tone 0 of an RB-slot at the ports (T0).

.. table:: Schedule of one RB-slot

   ==========================================  ===============
   Step                                        Cycle
   ==========================================  ===============
   first beat of tone i at the ports           2i
   tone i to the residual (both beats, h, s)   2i + 2
   tone i residual to the covariance           2i + 7
   RB-slot accepted or rejected                145
   last covariance accumulate, handover        155
   inverter done                               295
   weight word k issued (at the latest)        335 + 6k
   tone i and its weights read                 387 + 2i
   tone i output                               400 + 2i
   ==========================================  ===============

Subcarrier 11 is needed at cycle 409 and is issued by cycle 401 at the latest.
The inverter starts the next RB-slot 144 cycles later, so it must finish each
inverse within 144 cycles (72 x ``CPT``). An RB-slot that breaks the arrival
rule is not inverted, so no lag can build up.

5 Clocks, resets and modes
==========================

The block has two clocks, asynchronous to each other in every mode. The
following table gives their periods.

.. table:: Clocks

   ========  ====================  ===============  ==========
   Clock     Domain                ``func``         ``shift``
   ========  ====================  ===============  ==========
   ``clk``   core pipeline         889 ps           10 ns
   ``hclk``  AHB register file     4.0 ns           10 ns
   ========  ====================  ===============  ==========

``rst_n`` passes a two-stage synchronizer (``irc_sync``) and resets the core
synchronously. The fabric domain is reset while ``hresetn`` and its
two-stage synchronized copy are both low, so that an asynchronous assertion
cannot tear a register and the release still acts in the first cycle. Every
flip-flop uses its domain's reset as a synchronous reset, except the data
registers at the source of a crossing, which keep their word through a reset
of their own side. Every clock gate is opened by its domain's reset as well as
by its functional enable.

Crossings use four-phase request and acknowledge handshakes through
``irc_sync``. The configuration goes from ``hclk`` to ``clk``, the counter
clear command has a handshake of its own, and the counters come back as one
192-bit snapshot per round trip. The data registers are qualified by the
synchronized request, so that every bit of a word is captured at least two
destination cycles after it settled.

The sign-off modes are ``func`` and ``shift``. ``scan_en`` is held at 0 by
case analysis in ``func`` and at 1 in ``shift``. Setup uncertainty is 27 ps and
hold uncertainty 8 ps on every clock. Setup is closed at SS (0.63 V, 100 C)
and hold at SS and FF, both with 5% OCV.

The flow repairs setup on estimated parasitics after the clock tree and
again after global routing, and sign-off then reads the extracted layout.
Setup came out 16.4 ps (run ``closure``) and 16.5 ps (run ``full_pass_2``)
above the flow's last estimate, so a setup margin of 5 ps keeps the +17.3 ps
that run ``full_pass_2`` reached.

Hold is repaired where the flow's timing equals sign-off's. Run
``hold_spread`` compared the flow's hold slack at each step with sign-off's
on every endpoint of release 1.1 at FF. After the tree and at global route
the estimate puts the clock 12 to 32 ps later than the extracted tree, by a
different amount on each gated branch. Between two registers on one leaf
the error cancels, but across branches it becomes skew error: after the
tree, 1% of the scan links between two leaves lost more than 7.6 ps to
sign-off and 1% of the internal paths more than 11 ps, and one endpoint
under 30 ps of slack lost 35 ps. A margin before routing that covers this
puts a delay cell on most scan links (release 1.1: 25 ps, 35 ps behind
input ports, 11,628 hold cells). After detailed routing, the flow's timing
on parasitics extracted with the kit's rules, read for each corner, equals
sign-off's within 0.0005 ps.

Hold is therefore repaired before routing only where the estimate misses
outright (a margin of 0 ps), and to its real margin in the ECO stage, on
the extracted routed layout. That repair needs no margin for the
parasitics of unchanged nets, only for the nets that it changes itself,
whose parasitics are estimated until the layout is extracted again, and
for the nets that the ECO routes again around its new cells. The ECO
stage extracts in a session of its own, since a database written after
``extract_parasitics`` broke each ECO route that read it (run
``eco_extract``). The following table gives the margins.

.. table:: Repair margins of the flow

   ================================  ======  =================================
   Check                             Margin  Set by
   ================================  ======  =================================
   setup before routing              5 ps    ``SETUP_SLACK_MARGIN``
   hold before routing               0 ps    ``HOLD_SLACK_MARGIN``
   hold on the routed layout         13 ps   ``SAKER_ECO_HOLD_MARGIN``
   setup kept by that repair, and    20 ps   ``SAKER_ECO_SETUP_MARGIN``
   setup on the routed layout in
   the second round
   ================================  ======  =================================

The 13 ps are sign-off's 10 ps target and 3 ps for the changed and
rerouted nets; the 20 ps of setup are the target's 17.3 ps and the same
allowance. Endpoints that ``repair_timing`` leaves under the margin
(RSZ-0064), input port paths among them, get an HB1xp67 delay cell in front
of their pin, one more a round for four rounds, unless less than 60 ps of
setup would remain. ``repair_timing`` puts every net that it touches on
the placement estimate, even where it takes the change back, and the
estimate can read several ps more delay than the routed wire: in variant
``r12_round2b`` a tone buffer macro's write enable read +17.8 ps after the
repair with its cells unchanged, against +7.2 ps extracted (run
``eco_extract``, section 6). Each fallback round therefore reads the
round's extraction again first, so that only the nets that the repair
really changed are estimated.

The ECO route rebuilds the wires over the new cells, clock nets among
them, and so moves the tree's branches by a few ps: with one round, run
``hold_eco``'s repair (1,837 new or resized cells, variant ``r12_single``)
rerouted 390 of the 946 clock nets, and sign-off read +4.4 ps of hold at
FF with 145 endpoints under 13 ps. Keeping the clock nets' wires left the
ECO route stuck at 701 violations (variant ``r12_clk``). The ECO stage
therefore runs in two rounds: the second extracts the first round's
route, repairs to the same margin what that route moved, and routes
again. In variant ``r12_round2b`` the second round needed 143 cells,
rerouted 66 clock nets, and left every register endpoint above 11.3 ps
at sign-off; the one endpoint under 10 ps was the macro pin above, which
the fallback rounds now see. With nothing under the margin, a round
leaves the database as it is.

The ECO route can stop on a pin without an access point (DRT-1231) of a
net that the round did not touch. The router keeps its own copy of the
design from one detailed route to the next in a session and reads back
only the database changes that it is told of, so a second route in the
same session starts from the stopped route's copy. Each attempt therefore
runs in a session of its own. A stopped attempt removes the wires of the
named pins' nets and writes its database, and the next attempt routes
that database, up to four attempts (``flow/eco_route.tcl``).

The second round also repairs setup on the extracted layout, to the same
20 ps, before its hold repair (``flow/eco_final.tcl``), by sizing and
buffering without gate cloning or buffer removal. Setup before routing is
repaired on estimated parasitics, and in run ``full_1_4`` one path of the
residual unit read +8.7 ps extracted after the first route, where the
estimate had kept the 5 ps margin; the next endpoints read 18.3 ps and
more (section 10.3).

6 Memories
==========

The six macros are the ASAP7 platform's fake SRAMs. Their simulation models
are the project's own, since the shipped ones lack the right ports or a
model. The following table gives their use.

.. table:: Memories

   ==================  =======================  ===============================  ==============================================
   Buffer              Macros                   Organization                     Access
   ==================  =======================  ===============================  ==============================================
   tone buffer         3 x fakeram7_256x32      256 words of one 96-bit tone     one write and one read a tone on one port,
                                                                                 reads first, a colliding write held one cycle
   channel estimates   2 x fakeregfile_64x64    first and second beats, five     written at input, read by the residual at each
                                                entries of 12 words              tone and by the weight generator in other cycles
   weights and gain    1 x fakeram7_64x256      four entries of 16 words         read by apply at fixed times, written by the
                                                                                 weight generator through a holding register
   ==================  =======================  ===============================  ==============================================

The tone buffer holds L / ``CPT`` = 200 tones, within its 256 words. Each
macro's clock enable and write enable are held low while ``scan_en`` is high.

7 RTL freeze and outline
========================

The RTL is frozen at commit 2c648b8, the netlist of the first full pass
(run ``full_pass_1``). From then on an RTL change needs a reason from a
report, a review finding or a failing test, and each such change is listed
in section 7.3 with that reason.

The outline is fixed on the synthesized netlist of the frozen RTL: a
rectangle twice as wide as tall, sized by ``scripts/floorplan.py`` for a
starting utilization of 54% of the core by cells and macros. The following
table gives it.

.. table:: Frozen outline

   ===========================  ========================================
   Figure                       Value
   ===========================  ========================================
   die                          263.52 x 133.92 um, 35,290.6 um2
   core                         259.20 x 129.60 um, 33,592.3 um2
   core margin                  2.16 um on every side
   starting utilization         0.538 (run ``trial_place_3``)
   macros                       six, along the north edge
   ===========================  ========================================

7.1 Planned size
----------------

The planned size is the synthesized count of the frozen RTL, 112,000 cells,
and the sign-off limits take it as their cell figure. It replaces the first
plan's estimate of 45,000 synthesized cells (near 50,000 placed, the figure
of the customer's statement of work) and the ceiling of 100,000 that the
limits held before. Run ``full_pass_2`` synthesized 112,276 cells, six of
them the SRAM macros, with 12,726 flip-flops, and placed 113,027 cells
besides the macros. ``CPT`` = 3 would save about 10% of the cells but does
not yet work for every input that the interface allows (Cycles per tone at
first synthesis, sections 1 and 3). An RTL change after the freeze that
moves the synthesized count gives its new count in section 7.3.

7.2 Size by unit
----------------

The following table gives the cells of each unit in run ``full_pass_2``
beside the figure of the first plan (architecture plan, section 4). The
synthesized cells are those of the synthesis report, with every submodule
counted in its top-level unit. The placed cells are the instances of the
database after detailed placement, counted by the first component of the
instance name. The cells that the flow inserts are given in rows of their
own, by the name or type that the flow gives them.

.. table:: Cells by unit, run full_pass_2

   ========================================================  ==========  ===========  =====  ==========  ==========
   Unit                                                      Plan        Synthesized  Ratio  Flip-flops  Placed
   ========================================================  ==========  ===========  =====  ==========  ==========
   weight generator (``u_weights``)                          9,000       37,631       4.2    3,793       34,829
   inverter (``u_inverter``)                                 14,000      28,621       2.0    2,930       26,191
   apply (``u_apply``)                                       7,000       16,845       2.4    1,311       15,312
   covariance (``u_covariance``)                             6,000       13,918       2.3    1,771       13,112
   residual (``u_residual``)                                 4,000       6,789        1.7    636         6,263
   sequencer (``u_sequencer``)                               1,000       4,065        4.1    1,213       3,838
   register file (``u_regs``)                                2,000       1,959        1.0    521         1,787
   memory wrappers, without the macros                       2,000       2,050        1.0    368         1,883
   top level and ``u_reset_sync``                            no figure   392                 183         374
   SRAM macros                                               no figure   6                               6
   repair buffers (``place*``, ``wire*``, ``load_slew*``)                                                3,471
   port buffers (``input*``, ``output*``)                                                                224
   scan port buffers (``port_buffer*``)                                                                  32
   ``scan_en`` tree (``scan_en_tree*``)                                                                  585
   tie cells, one for each load                                                                          946
   tap and end cells                                                                                     4,180
   total                                                     45,000      112,276      2.5    12,726      113,033
   ========================================================  ==========  ===========  =====  ==========  ==========

The placed total is 113,027 cells and the six macros, of which 9,438 cells
are inserted by the flow. A unit places fewer cells than it synthesizes,
because the floorplan step removes the 8,631 buffers of the mapping and the
buffers that repair inserts in their place are counted apart. The 42 tie
cells of the netlist give way at the floorplan to one tie cell for each
load. The plan expected scan, clock tree and repair buffers to add about
5,000 cells, but gave no figure for each group of them. The hold buffers of
the repair after the clock tree and after global routing (10,543 and 1,028
in the same run) are inserted after this database and are not in the table.

Every planned unit except the register file and the memory wrappers is more
than 30% over its figure, and two causes are shared by all of them. The plan
gave the weight generator 9,000 cells for 12 multipliers, about 750 cells a
multiplier with its registers and control, while in run ``full_pass_2`` the
radix-4 Booth products in carry-save form alone take 1,052 cells (18 x 12,
weight generator) and 1,917 cells (18 x 18, inverter). The mapping also uses
a single flip-flop, DFFHQNx1, whose only output is inverted, and 5,582 of
the netlist's 9,338 inverters restore the true output of a flip-flop. The
12,726 flip-flops and those inverters are 18,308 cells, 16% of the total.

The weight generator must finish a subcarrier every 3 x ``CPT`` = 6 cycles,
so the 56 products of g run on 10 lanes and the 8 products of mu on 2, the
12 multipliers of the plan. Each lane registers its operands, its carry-save
product of 64 bits and its accumulator of 32 bits (129 flip-flops) around
its product, about 1,750 cells a lane and 20,940 for the twelve. The gain
1/mu is a seed table and one Newton step with two 18 x 18 products of its
own in five register stages, 4,780 cells and 279 flip-flops, which the plan
did not count among the multipliers. The rest of the unit, 10,837 cells with
1,894 flip-flops, selects each lane's operands over the six phases, holds
the segment sums, shifts and rounds g jointly, normalizes mu and keeps the
estimates (three stages of 96 bits and a prefetch register) and the weights
(three stages of 148 bits) until the word is written. The SINR adds 1,063
cells.

The inverter was planned with 6 to 8 multipliers of 18 x 18 and has four,
three in the complex multiply-add and one in the pivot reciprocal, 7,734
cells in all. Its excess lies around them, in the format of section 2.4,
which gives every value an exponent of its own. The multiply-add aligns the
operand with the smaller exponent by up to 63 bits, adds exactly and
normalizes (7,656 cells besides its products, 1,139 flip-flops). The
conversion to block format takes 1,916 cells and the table and Newton step
of the pivot reciprocal 1,303 besides its product. The unit itself (10,011
cells, 1,425 flip-flops) holds the ten complex entries with their exponents,
the three 17-way operand selects, the decoded 135-step program, the block of
16 values and the 288-bit output register.

The apply unit has the nine multipliers of the plan, eight lanes of 18 x 12
for conj(g) r and one 18 x 18 for the gain. It is flat in the synthesis
report, so the share of its products was not measured. An estimate at the
sizes above puts them near 10,300 cells, more than the plan gave the whole
unit. Its 1,311 flip-flops hold the 277-bit register behind the macros, the
carry-save outputs of the lanes, the group and component sums, and the tone
fields over the 12-cycle pipeline.

The covariance unit is built as planned, with 16 lanes of 8 x 8, registered
operands and a two-stage product. Each lane registers its operands and both
half products (40 flip-flops) and joins the halves in a 16-bit adder ahead
of the 24-bit accumulate, so every accumulated product passes two carry
chains. With the registers of the 16 products, the 16 accumulators and the
384 bits of sums held for the inverter, the unit has 1,771 flip-flops.

The residual unit has the eight 12 x 8 multipliers of the plan. Each lane
registers its operands, its carry-save product and its 21-bit difference in
stages of their own, which the 889 ps period needed after the first trial
placement (Trial netlist 1, placement at the real clock, section 2), so the
unit has 636 flip-flops ahead of the rounding and saturation of its eight
outputs.

The sequencer contains six 32-bit saturating event counters (1,249 cells,
192 flip-flops), which alone exceed its planned 1,000 cells, and an output
delay line that carries the present and start-of-slot flags of every tone
for 386 cycles (772 flip-flops). The framing, validation, the free list of
estimate entries and the queue of accepted RB-slots make up the rest.

The register file and the memory wrappers are within 3% of their figures.
The top level holds the port registers (181 flip-flops) and had no figure of
its own.

7.3 RTL changes after the freeze
--------------------------------

Each RTL change made after the freeze is listed below with its reason and,
where it moves the synthesized count, its new count. The patches of
releases 1.3 and 1.4 leave the frozen RTL as it is and are given in
sections 9 and 10.

The following table gives the changes.

.. table:: RTL changes after the freeze

   ==========================  ==========================================  ==========================================
   Unit                        Change                                      Reason
   ==========================  ==========================================  ==========================================
   inverter (``u_inverter``)   The pair writes of ``block_q`` take four-   The write address could name entries 16
                               bit addresses and stop at position 9, so    to 26 for positions 10 to 15, which the
                               every write lies inside the array. The      program never issues. The language drops
                               unit testbench fails a run on any block     such a write and synthesis may wrap it,
                               write above position 9, and a fault case    so RTL and netlist could differ. Found by
                               with position 10 shows that it does.        reading the RTL after full pass 2.
   ==========================  ==========================================  ==========================================

The change adds about 210 cells to the inverter and leaves its registers
as they were. The synthesized count of the closure RTL is 112,733 cells
(synthesis of the closure commit b395dc4 in the working tree, against
112,276 in run ``full_pass_2``), within the planned 112,000 and the bar of
1.5 times it that the size check applies.

8 Power grid
============

The block is fed from its M9 straps, which are its supply pins. The grid
runs from the M1 and M2 rails of the rows through M5, M6, M7 and M8 to M9,
and the six SRAM macros, whose supply pins are M4 straps, get a grid of
their own on M5 and M7. Static drop must stay under 3% on each rail at
sign-off's power (about 102 mW in all, and about 8.2 mW in each channel
estimate macro and 7.3 mW in the weight buffer macro in run
``full_pass_2``).

8.1 Derivation
--------------

In run ``full_pass_2`` the static drop read 3.49% on VSS and 3.37% on VDD,
worst at the second channel estimate macro, while the average over every
cell was 0.2%. The mesh over the standard cells was therefore sound, and the
drop lay on the path into one macro. Sign-off's analysis of that layout was
repeated with one part of the grid made ideal at a time (its resistance set
to zero), which gives the drop at the worst point that each part carries.
The following table gives that split on VSS.

.. table:: Drop at the worst point with one part made ideal, VSS

   ======================================  ======================  ======================
   Part made ideal                         Full pass 2 grid (mV)   Closure grid (mV)
   ======================================  ======================  ======================
   none                                    24.4                    12.5
   rails and M1 to M4                      20.9                    9.4
   macro connection (V4)                   19.7                    11.7
   M5 straps and V5                        9.3                     11.2
   M6 straps                               12.1                    8.8
   V6, M7 straps and V7                    17.8                    11.7
   M8, V8 and M9                           17.3                    8.4
   ======================================  ======================  ======================

The parts do not add up, because the current spreads differently once one
of them is ideal. The macro's 11.8 mA left it through one M5 strap of each
net at the 5.4 um pitch of the core grid, 19 V4 and 5 V5 connections, and
then ran along M6 to the M7 straps, which stand 10.8 um apart for each net.
The M5 and V5 part and the M6 part carry most of the drop, so more feed
points are needed over the macro itself rather than a stronger core mesh.

The macro grid therefore adds M5 straps at a pitch of 1.08 um over every
macro, joined to its M4 pins and to the core M6 straps, and M7 straps at a
pitch of 2.16 um joined to M6 and M8. Over the second channel estimate
macro this gives 114 V4, 30 V5, 15 V6 and 15 V7 stacks on VSS, against 19,
5, 5 and 5. Wider core M7 straps (0.416 um in place of 0.288 um) were also
tried and read 2.24% on VSS together with the macro M5 straps, against
2.06% with the macro M5 straps alone, so the core M7 straps keep their
width. With the closure grid no part carries more than 4.1 mV of the
12.5 mV, and the rails, M6 and the M8 to M9 path carry about equal parts.

8.2 Layers
----------

The following table gives the grid. Share is the part of the layer's area
that one pair of straps takes over the region named.

.. table:: Power grid

   =====  ==================  ===========  ===========  ==========  ==============================
   Layer  Region              Width (um)   Pitch (um)   Share       Connected to
   =====  ==================  ===========  ===========  ==========  ==============================
   M1     rows                0.018        0.54         rails       M2
   M2     rows                0.018        0.54         rails       M1, M5
   M5     core                0.12         5.4          4.4%        M2, M6
   M5     over macros         0.12         1.08         22%         macro M4 pins, M6
   M6     core                0.288        5.4          10.7%       M5, M7
   M7     core                0.288        10.8         5.3%        M6, M8
   M7     over macros         0.288        2.16         27%         M6, M8
   M8     core                0.288        5.4          10.7%       M7, M9
   M9     core (pins)         1.6          21.6         14.8%       M8
   =====  ==================  ===========  ===========  ==========  ==============================

The V6 connections use a cut pitch of 0.128 um and the V8 connections a cut
pitch of 0.114 um, since the default via arrays break the deck's spacing and
the GDS wire check. M7 is the top signal layer, and the floorplan check
holds its supply straps to 10% of its area over the core.

8.3 Result
----------

Sign-off's static analysis, run on a copy of the full pass 2 layout with
the supply grid rebuilt by the new script and the same power figures, gives
the following drop.

.. table:: Static drop before and after the macro grid

   ======  ===============================  ===============================
   Rail    Full pass 2 grid                 Macro M5 and M7 straps
   ======  ===============================  ===============================
   VSS     3.49% (24.4 mV)                  1.79% (12.5 mV)
   VDD     3.37% (23.6 mV)                  2.35% (16.5 mV)
   ======  ===============================  ===============================

The worst point stays at the second channel estimate macro. At sign-off
of runs ``closure`` and ``release`` the drop was 1.89% on VSS and 2.22% on
VDD, at a clock leaf buffer, as the README gives it.

9 Rejection causes
==================

The register ``REJECT_CAUSE`` (interface specification, section 5.4) tells
why RB-slots were rejected. It came with release 1.3. The RTL, testbench
and cases under ``rtl``, ``tb``, ``model`` and ``tests`` are release 1.2's,
and the testbench and cases are locked. The changes of releases 1.3 and
1.4 are patches under ``eco/rejection_causes``, which ``make eco-tree``
applies to a copy under ``build/eco`` and refuses when one does not apply
exactly (``tests/eco/fault.sh``). The flow synthesizes that copy's RTL, and
sign-off judges its design, testbench and cases.

9.1 Logic
---------

The causes are gathered in a unit of their own, ``irc_sequencer_causes``,
inside the sequencer and on its ungated clock, so that the sequencer's own
logic keeps its form. Three flip-flops hold the causes of the open RB-slot.
Each is loaded at the slot's start and gains a cause in every counting cycle
in which the slot's good flag would fall, so that the flag is low exactly
when one of them is set. Four sticky flip-flops take them, and the causes of
the rejection cycle itself, in the cycle in which ``ERRORS`` counts. The
snapshot grows from 192 to 196 bits, so the holding register in ``clk`` and
the snapshot register behind ``u_snapshot_gate`` in ``hclk`` gain four bits
each. The read multiplexer decodes address 0x014 and ``ID`` reads
0x49524302. The following table lists the new flip-flops.

.. table:: Flip-flops of release 1.3

   ================================================  =====  =========================
   Register                                          Bits   Clock
   ================================================  =====  =========================
   ``u_sequencer/u_causes/slot_*_q``                 3      ``clk``
   ``u_sequencer/u_causes/causes``                   4      ``clk``
   ``u_regs/snapshot_hold_q[195:192]``               4      ``clk``
   ``u_regs/snapshot_q[195:192]``                    4      ``hclk``, behind ``u_snapshot_gate``
   ================================================  =====  =========================

10 Estimate entries
===================

Release 1.4 mends the allocation of estimate entries (interface
specification, section 4.3) of releases 1.2 and 1.3. Its RTL change is one
more patch under ``eco/rejection_causes``. The flow builds its layout by a
layout run of the patched sources (section 10.3).

10.1 Entry count
----------------

An accepted RB-slot holds its entry until its weights have read subcarrier
11. The reads follow the weight engine, which takes each estimate at a
fixed cycle, and a tone read of a later RB-slot delays one by a cycle at
most, so the entry is free by cycle 360 of the schedule of section 4.
Accepted RB-slots start at least 144 cycles apart, so at most two of them
hold entries at once, beside the open RB-slot. A rejected RB-slot frees its entry in the cycle after the
rejection. Three RB-slots, the ready set and the set being received thus
fill the five entries.

Release 1.3 took the entry in the cycle of the ``chest_sos``, and the entry
of a replaced set was freed only when its replacement became ready, four
cycles after the replacement's 24th beat, because a ``tone_sos`` until then
still binds the older set. A ``chest_sos`` in the three cycles after the
24th beat of a set that replaced a ready one therefore met six claims: three
RB-slots, the ready set, the complete set and itself. The set was not
stored, and the RB-slot after it was rejected, although the sequence kept
the rule of section 4.3.

10.2 Logic
----------

Estimate beats are now written three cycles after they arrive
(``CHEST_WRITE_DELAY``), and a new set takes its entry in the cycle of its
first write. A set that ended before the ``chest_sos`` is then ready, and
the entry of any set that it replaced is free, so that only the ready set
and the new one hold entries besides the three RB-slots. The beat count,
the ready delay of four cycles and the binding at ``tone_sos`` keep their
timing. The last beat of a set is written three cycles after it arrives,
one cycle before the set can be bound, and the ``tone_sos`` reads only
subcarrier 0, so no read meets an unwritten word. Since no input sequence
finds all five entries in use, ``SET_DROPPED`` stays clear. Its logic is
kept, because the register map holds it. The
following table lists the new flip-flops.

.. table:: Flip-flops of release 1.4

   ================================================  =====  =========================
   Register                                          Bits   Clock
   ================================================  =====  =========================
   ``chest_delay_q``                                 144    ``clk``
   ``u_sequencer/write_{beat,start}_q``              6      ``clk``
   ``u_sequencer/write_{restart,second}_q``          6      ``clk``
   ================================================  =====  =========================

The frame of the set (``set_writing_q``, ``set_beat_q``) stays on the
arriving beats, and the entry, address and stored flag follow the written
ones, so every flip-flop of release 1.3 is kept.

10.3 Layout
-----------

Release 1.4's layout is a layout run of the patched sources with release
1.2's flow (run ``full_1_4b``), judged by ``signoff/saker_irc.toml`` with
release 1.4's goals of area, setup, hold and power. It passed sign-off
with setup +23.7 ps, hold +12.1 ps, 15,780 um2 of cells and 101.65 mW.
Its scan chains are 839 or 840 flip-flops long on ``clk`` and 299 on
``hclk``. The first extraction read +8.7 ps of setup at one path of the
residual unit, which the second ECO round's setup repair (section 5)
corrected with three cells swapped to SLVT. The second round's route
stopped once on a pin without an access point and routed clean in its
second attempt.

The functional ECO on release 1.2's final database (runs
``rejection_causes`` and ``enable_spread``, ``eco/rejection_causes/layout.mk``,
which runs at 637c768) cannot meet that layout's goal of 600 cells added,
300 for each change. The edit of both changes is 607 cells: 171
flip-flops, the 182 inverters behind the scan flip-flop's QN output, 11
copies of leaf buffers and 243 other gates. The write data of the chest
buffer's macros need 50 ps of hold, which release 1.2 gave them on the
path from ``chest_data_q``. That path now feeds the delay line, and its
last stage drives the pins through one inverter, so 176 delay cells stand
there. Run ``enable_spread`` added 872 cells in all and passed every other
check of its sign-off (design review F2 to F5).
