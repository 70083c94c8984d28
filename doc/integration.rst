=============================
Saker-IRC integration notes
=============================

``saker_irc`` is one flat ASAP7 hard macro of 263.52 x 133.92 um with two
clocks, ``clk`` at 1.125 GHz for the equalizer core and ``hclk`` at 250 MHz
for its AHB-Lite register file. Data enters on the west edge and leaves on
the east edge. The AHB-Lite port, the clocks, the resets and scan sit on
the south edge, and the six SRAM macros stand along the north edge. Supply
comes in through straps on M9. These notes give what a chip integrator
needs to place, feed, time and test the block. Behaviour at the ports is
given in the interface specification, the arithmetic and the physical plan
in the design specification.

Release 1.4 is the layout of run ``full_1_4b``, a layout run of the
patched sources of design specification, section 10, which passed
sign-off with its own checks and its release bars (README, section 2, and
its run record). The committed views under ``views/`` and the data tables
of these notes are those of run ``full_1_4b``. They are generated from its
final database, its sign-off and its scan shift report by
``scripts/integration_tables.py`` (``make integration-tables``). Its
outline, pins, pin order, supply and clock plan are those of releases 1.0
to 1.3, while its cells, wiring, Liberty arcs and slack figures differ.

Releases 1.2 and 1.3 break the rule of the interface specification,
section 4.3, and are not for use. Release 1.3 (run ``rejection_causes``)
is release 1.2's layout with the register ``REJECT_CAUSE`` added by a
functional ECO (design specification, section 9). The ECO of release 1.4
on release 1.2's database (run ``enable_spread``) missed its goal of cells
added and was not signed off; its models stay under
``views/rejection_causes``.

1 Outline
=========

The outline is the frozen outline of the design specification (section 7,
RTL freeze and outline).

.. include:: tables/outline.rst

The six macros are the kit's fake SRAMs.

.. include:: tables/macros.rst

2 Views
=======

``make views`` writes every view from the final database of a flow variant
into ``build/flow/views/VARIANT``. The LEF abstract and the eight Liberty
models are also committed, under ``views/`` for release 1.4 and under
``views/rejection_causes`` for the ECO layout of run ``enable_spread``. The
following table lists the views.

.. table:: Views

   ===============================  =======================================  ==============================================
   View                             Committed file                           Corner, mode and use
   ===============================  =======================================  ==============================================
   GDS of the final layout          none                                     \-
   LEF abstract                     ``saker_irc.lef``                        \-
   Liberty model, slow, late        ``saker_irc_ss.lib``                     SS, 0.63 V, 100 C, functional mode, max
   Liberty model, slow, early       ``saker_irc_ss_early.lib``               SS, 0.63 V, 100 C, functional mode, min
   Liberty model, fast, late        ``saker_irc_ff.lib``                     FF, 0.77 V, 0 C, functional mode, max
   Liberty model, fast, early       ``saker_irc_ff_early.lib``               FF, 0.77 V, 0 C, functional mode, min
   Shift model, slow, late          ``saker_irc_shift_ss.lib``               SS, scan shift mode, max
   Shift model, slow, early         ``saker_irc_shift_ss_early.lib``         SS, scan shift mode, min
   Shift model, fast, late          ``saker_irc_shift_ff.lib``               FF, scan shift mode, max
   Shift model, fast, early         ``saker_irc_shift_ff_early.lib``         FF, scan shift mode, min
   netlist without physical cells   none                                     \-
   netlist with physical cells      none                                     \-
   SPEF                             none                                     SS and FF, one file each
   SDC                              none                                     functional and scan shift at SS and FF,
                                                                             one file each (``saker_irc_func_ss.sdc``)
   ===============================  =======================================  ==============================================

The views are read as follows.

* The GDS holds no layout for the six SRAM macros. The kit's fake SRAMs have
  none, and sign-off takes them as their LEF pins, so the chip's merge must
  treat them as black boxes.
* The LEF abstract is in the units of the kit's 1x technology LEF, which is
  read before it. It carries the signal pins of section 3, the M9 supply
  pins of section 4 and the blockages of the block's layers.
* The functional models hold ``scan_en`` at 0. The shift models hold it at
  1, with both clocks at the shift period of 10 ns, so that a parent can
  time the scan ports (section 8). Every core-clock port meets a flip-flop
  directly (interface specification, section 2), and no arc of a model
  passes through an SRAM macro.
* Each corner and mode has a late model for max analysis and an early
  model for min analysis, read together (``read_liberty -max`` and
  ``-min`` in OpenSTA). Each pair is written in a session that loads that
  corner alone, because with both corners loaded the fast model would get
  the slow clock-to-output.
* Every arc holds the block's own OCV as sign-off times the block, with 5%
  on cells and nets and 10% on the SRAM macros. A setup arc is the late
  data path from the pin with the setup time, less the early clock path to
  the capturing register. A hold arc is the late clock path with the hold
  time, less the early data path. The clock-to-output arcs of the late
  model are the late clock and data paths, and those of the early model
  the early ones. A port path starts or ends in the parent, so no clock
  path inside the block is common to its launch and capture, and the arcs
  take no reconvergence credit. Sign-off of the block alone credits the
  common path up to the register that the budget helper names, which a
  parent does not have.
* The ``rst_n`` arc holds the data path and the setup time only, without
  clock latency, because its bound ignores clock latency (section 7). A
  parent must keep that bound, or it times ``rst_n`` pessimistic by the
  clock tree's latency.
* Every arc counts from an ideal edge at the pin. The parent times its own
  driver into the pin capacitance, and an edge slower than ideal moves the
  first cell behind the pin, which the scalar arcs do not follow.
* Output pins carry no capacitance, because the clock-to-output tables
  already hold the block's port net. The tables are indexed by the
  parent's load on the pin.
* ``write_timing_model`` gives the pins, capacitances and table indices,
  and ``flow/views/arcs.tcl`` then writes every arc value from timing on the
  extracted layout. The first command sets the session's derates aside, so
  the models of earlier releases held no OCV derate.
* In the shift mode OpenSTA passes no rising edge through a clock gate
  whose ``SE`` is held at 1, and the registers behind the 20 clock gates
  would go unclocked. The shift sessions hold ``SE`` at 0 instead, with the
  enable free, which keeps the gate's unconditional rising arc.
* The netlist without physical cells serves simulation and timing. The one
  with physical cells adds the tap, end and filler cells and the supply pins
  of every cell, for LVS and layout comparison.
* The kit gives one set of RC rules, so both SPEF files carry the same
  parasitics.
* The SDC files are the block's own constraints of one mode at one corner,
  written as plain SDC. The block's constraints measure the mean clock
  arrival at its registers with the port budget helper of the sign-off
  command (section 7), which a chip team does not have. In the views that
  arrival is a number from the final layout, added to each input delay and
  taken from each output delay, so every port delay counts from the clock
  edge at the block's clock pins and the files need no helper. They give
  no driver on the inputs, as the models assume.
* A parent applies its own derates to every cell but ``saker_irc``, whose
  late and early cell and check derates each SDC file sets to 1.0. The
  models already hold the block's OCV, so a derate on the cell would count
  it twice.

``make parent-timing`` times the block inside a parent of its own
(``flow/parent``), in which a port of the same name drives or takes every
pin of the block and the parent's ``clk`` and ``hclk`` clock the block. The
parent is timed at SS and FF in both modes under the plain SDC files, once
with the block flat (its netlist and the SPEF of the layout, every cell
under sign-off's derates and uncertainty) and once with the block as its
models. The flat run reads one SPEF for the whole parent, in which the
block's port nets are the parent's nets, because ``read_spef -path`` leaves
those nets without parasitics. For every signal pin, corner, mode and
check, the model slack must lie between 10 ps under and 0.5 ps over the
flat slack, and a pin timed in only one run fails. ``make
parent-timing-fault`` moves the hold arcs of the tones at SS 5 ps under
the generator's and sees the check fail. Section 11 gives the check's
tables for both release layouts.

On both release layouts, every one of the 2,044 pin, corner, mode and
check pairs timed in both runs lies within 0.011 ps of the flat slack on
the models (run ``release_1_3_1``). The pins timed in neither run are
``haddr[1:0]``, ``hsize``, ``htrans[0]`` and ``hwdata[31:16]``, which reach
no register, ``hresp``, which is constant, ``scan_en``, which is held by
case analysis, and the hold check of ``rst_n``, which is a false path.

On release 1.4's layout (run ``full_1_4b``), every one of the 256 pins
timed in the eight runs lies within the bars (section 11.1). The table of
east-output arcs below was not written again for release 1.4.

The models committed before release 1.3.1 fail the same check on both
release layouts (``make parent-timing-old`` with the functional models of
0dffc40, under the derate rule that their own SDC stated). The following
table gives the largest differences on release 1.3's layout, in ps, where
a positive one is optimistic (run ``release_1_3_1``; release 1.2's differ
by at most 1.3 ps).

.. table:: Models of 0dffc40 against the flat block, functional mode

   ==========================================  ========  ========  ========  ========
   Ports                                       SS setup  SS hold   FF setup  FF hold
   ==========================================  ========  ========  ========  ========
   Data, AHB and scan inputs, ``hresetn``      +39.5     +28.8     +21.3     +17.8
   ``rst_n``                                   +330.5    \-        +218.8    \-
   East, AHB and scan outputs                  +4.1      -29.8     +5.8      -18.6
   ==========================================  ========  ========  ========  ========

The inputs lacked the OCV of the clock tree and data path inside the
block. ``rst_n`` held its clock latency against a bound that ignores it.
At the outputs, write_timing_model gave the port net's capacitance to the
output pin, so a parent counted it twice, and the early clock-to-output
arcs were moved from a late table.

``make views-check`` places the abstract in a larger die and routes to its
pins, and then reads each SDC file in OpenSTA with no port budget helper in
the session and times it against the corner's two models. It fails on an
SDC file that names ``/opt/signoff`` or calls any command other than an SDC
command, or when an early model is not at least the early derate under the
late one at the east outputs. ``make views-check-fault`` shows it failing on
a functional SDC file at SS that still sources the helper and on an early
model at SS that is the late one renamed. The following table gives the
clock-to-output arcs of the east outputs (``eq_*``) at the 10 fF load of
section 7, and the worst hold slack there.

.. table:: East outputs on the models, run ``release_1_3_1``

   =======  ======  ===================  ===================  ===========================
   Release  Corner  Early arc (ps)       Late arc (ps)        Worst hold slack (ps)
   =======  ======  ===================  ===================  ===========================
   1.2      SS      403.5 to 461.8       474.1 to 536.8       +68.3 at ``eq_sinr[6]``
   1.2      FF      251.9 to 280.4       292.9 to 324.4       +29.1 at ``eq_sinr[6]``
   1.3      SS      403.7 to 462.0       474.4 to 537.0       +68.2 at ``eq_sinr[6]``
   1.3      FF      252.0 to 280.6       293.0 to 324.6       +29.0 at ``eq_sinr[6]``
   =======  ======  ===================  ===================  ===========================

Both modes give the same figures. The early arc lies 13.6 to 14.9% under the
late one, because the early arrival takes the early clock tree and the
shortest path to the output under the early derate, against the late ones
under the late derate. The models of release 1.2 gave +96.4 ps of hold at
SS here, 28.1 ps more than flat timing finds.

3 Signal pins
=============

Every signal pin is a rectangle on the die boundary, 0.084 um deep and
0.024 um along the edge, on M4 on the west and east edges and on M5 on the
south edge. The north edge has no pin. The pins are placed by the floorplan
generator (``scripts/floorplan.py``) in groups along each edge, with the
bits of a bus in ascending order.

.. include:: tables/pins.rst

Note that ``hreadyout``, an output, lies among the AHB inputs between
``hready`` and ``hresetn``, because its name falls in the input group of
the floorplan generator. ``hrdata`` and ``hresp``, the other AHB outputs,
sit together further east.

4 Supply and power grid
=======================

4.1 Supply pins
---------------

``VDD`` and ``VSS`` enter through vertical M9 straps that run over the full
height of the core.

.. include:: tables/supply.rst

The parent must connect every strap. Sign-off feeds each net over the whole
of its 12 straps (section 9), so a parent grid that reaches the straps at a
few points only adds drop that sign-off did not see.

4.2 Grid layers
---------------

The grid runs from the M1 and M2 rails of the rows through vertical M5,
horizontal M6, vertical M7 and horizontal M8 straps to the M9 pins. The
SRAM supply pins are M4 straps joined to M5. Over every macro the grid
adds M5 straps at a pitch of 1.08 um and M7 straps at 2.16 um, which
brought the static drop at the macros under the limit (run ``closure``).
The widths and
pitches of the grid are those of ``flow/pdn.tcl`` and are given in the
design specification (section 8.2, Layers).

4.3 Layers over the block
-------------------------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``
of ``flow/config.mk``), with M1 used for pin access only, and the grid
takes part of M5 to M7 as well. M8 and M9 carry supply only, and sign-off's
``routing`` check holds signal wires off them. A parent must route no signal
over the block on M1 to M7. On M8 and M9 it may use only the space between
the block's straps that the LEF abstract leaves open, and such wires couple
to the block's top signal layers, which the block's sign-off did not see.

5 Clocks
========

``clk`` and ``hclk`` are asynchronous to each other in every mode, and
every crossing between them is a synchronized handshake inside the block
(design specification, section 5). A parent must not time paths between
them. The mean arrival is the latency from the port to the active edge at
the block's registers, midway between early and late.

.. include:: tables/clocks.rst

Both modes apply 5% on-chip variation to every cell and net, and 10% to the
SRAM macros, whose views are typical only. The block's clock tree holds the
slew at every clock pin to 60 ps at TT (sign-off ``clocks``). Its clock
gates are opened by ``scan_en`` and by their
domain's reset as well as by their functional enable.

6 Resets
========

Both resets are active low and act synchronously inside the block, so each
domain's clock must run while its reset is held low for the minimum time.
The following table gives them from the interface specification (section 6,
Resets), with each port as its pin centre along the south edge in um.

.. table:: Resets

   ===========  ==========  ==================  =================================  ====================================
   Reset        Port (um)   Minimum low time    Assertion and release              Clears
   ===========  ==========  ==================  =================================  ====================================
   ``rst_n``    79.692      32 ``clk`` cycles   asynchronous at the port, through  core pipeline and core counters
                                                a two-stage synchronizer inside
   ``hresetn``  120.972     6 ``hclk`` cycles   may fall at any time, must rise    AHB registers, to their reset values
                                                synchronously to ``hclk``
   ===========  ==========  ==================  =================================  ====================================

The core runs from the third rising ``clk`` edge after ``rst_n`` rises. The
``hclk`` domain enters reset two ``hclk`` edges after ``hresetn`` falls and
leaves it as soon as ``hresetn`` rises, and the slave accepts a transfer in
the first cycle after that. ``hresetn`` must stay high for at least 2
``hclk`` cycles between two resets.

The interface specification requires no order between the two resets.
Each domain may be reset alone. After a core reset the core asks for the
configuration, and after a fabric reset the register file sends its reset
values to the core once. In either order the core starts RB-slots only once
it holds a configuration and a ready estimate set. The reset value of
``CTRL`` leaves ``ENABLE`` at 0, so after a fabric reset no RB-slot starts
until software sets it (interface specification, section 5). No AHB
transfer waits on the core, so a core held in reset never stalls the bus.

7 Port budgets
==============

Every input and output delay counts from the mean clock arrival at the
block's registers (section 5), not from the clock port. Against a Liberty
model, whose arcs count from the clock port, the mean arrival of the
model's corner is therefore added to each input delay and taken from each
output delay, as the SDC files of the views already do (section 2). The
following table gives the budgets of the functional mode, as the
constraints and the sign-off configuration's port entries set them.

.. table:: Port budgets, functional mode

   ========================================================  =====  ===========  ===========  =================================
   Ports                                                     Clock  Input (ps)   Output (ps)  Source or sink
   ========================================================  =====  ===========  ===========  =================================
   ``tone_*``, ``chest_*``                                   clk    0 to 356                  FFT buffer abutting the west edge
   ``soft_valid``, ``soft_data``                             clk    0 to 445                  remodulator across the die
   ``eq_*``                                                  clk                 0 to 356     east edge
   ``scan_in[0]`` to ``[14]``                                clk    0 to 445
   ``scan_out[0]`` to ``[14]``                               clk                 0 to 356
   ``rst_n``                                                 clk    0 to 445                  bounded to one ``clk`` period
   AHB inputs, ``hresetn``, ``scan_in[15]``                  hclk   0 to 2,000
   ``hrdata``, ``hreadyout``, ``hresp``, ``scan_out[15]``    hclk                0 to 2,000
   ========================================================  =====  ===========  ===========  =================================

In the shift mode every port has 0 to 3,000 ps of input or output delay
against its clock's 10 ns period. In the block's sign-off every input in
both modes is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. The plain SDC files of the views keep the load and give the inputs
an ideal edge (section 2). ``rst_n`` has no hold
check, and its path to the first synchronizer stage is bounded to one clock
period after the mean arrival.

Every port has a buffer of its own between it and the block's logic
(sign-off ``electrical``).

.. include:: tables/port_slack.rst

8 Scan
======

The block has 16 full-scan chains, which hold all 12,726 flip-flops. Chain
n runs from ``scan_in[n]`` to ``scan_out[n]``, and every scan port has a
buffer of its own. Chains 0 to 14 hold the ``clk`` registers and chain 15
the ``hclk`` registers, so no chain mixes the clocks. Both clocks shift at
100 MHz.

.. include:: tables/scan.rst

``scan_en`` must be 0 in the functional mode and 1 in shift. While it is 1,
every scan flop takes its scan input, every clock gate is open and the
SRAMs' clock and write enables are held low, so the memory contents are
not part of any chain. Sign-off holds ``scan_en`` by case analysis in each
mode, so the change of ``scan_en`` itself is not a timed path, and the
tester must leave it time to settle before the next clock edge.

The following table gives the setup and hold times of ``scan_en`` at its
pin, against the clock edge at the ``clk`` and ``hclk`` pins, on the
extracted layout of release 1.3 with the shift mode's derates and
uncertainty (``make scan-enable-settle``, run ``rejection_causes``). A
negative hold time means that ``scan_en`` may change that long before the
edge.

.. table:: scan_en at its pin

   ======  =====  ==========  =========  ========================================
   Corner  Clock  Setup (ps)  Hold (ps)  Worst setup endpoint
   ======  =====  ==========  =========  ========================================
   SS      clk    605.1       148.0      ``u_chest_buffer/u_second/wen_in``
   SS      hclk   360.5       -41.5      ``u_regs/u_snapshot_gate/u_icg/SE``
   FF      clk    406.0       82.6       ``u_chest_buffer/u_second/wen_in``
   FF      hclk   252.9       -46.8      ``u_regs/u_snapshot_gate/u_icg/SE``
   ======  =====  ==========  =========  ========================================

The hold time at ``clk`` comes from the clock's insertion delay, which
``scan_en`` does not see (worst at ``u_inverter/u_fma/kept7_i_q[15]``).
The measurement fails when a clock has no path from ``scan_en``, as it did
on a copy of the constraints without ``hclk``.

``scan_en`` drives every scan flop and clock gate through a buffer tree of
586 cells (512 ``BUFx4f`` and 74 ``BUFx12f``) in run ``release``, with its
root at its loads' centroid behind a ``BUFx12f`` at the port. Every tree
input stays within the 0.32 ns slew limit at every corner (sign-off
``electrical``, run ``release``).

9 Power and IR drop
===================

The design specification (section 8, Power grid) requires the static drop
to stay under 3% of the supply on each rail at sign-off's power. Sign-off
reads the power of the final netlist at TT, 0.7 V, in the functional mode,
with the activity of the ``workload`` bench run on that netlist. That
simulation has no cell delays, so glitch power is left out. The IR analysis
is static and feeds each net over the whole area of its 12 M9 straps as an
ideal supply, so any drop in the parent comes on top of it.

The power of each macro is what its Liberty view gives at the workload's
activity, plus a fixed figure from the sign-off limits.

.. include:: tables/macro_power.rst

.. include:: tables/power.rst

Before the macro straps of section 4.2, the drop of run ``full_pass_2`` was
3.49% on VSS and 3.37% on VDD, at ``u_chest_buffer/u_second``
(design specification, section 8).

The SRAM views are typical only, so every figure that rests on them is an
estimate: the macros' power, the static drop at the macros and the slack of
every path that touches a macro.

10 Open items
=============

The items below stand against run ``release_1_3_1``. The status list of the
README carries their current state.

* The worst hold slack of the block alone is +10.5 ps at FF (release 1.3,
  run ``release_1_3``). Flat timing inside the parent finds every port path
  as the models do (section 2), but the parent has no logic of its own, so
  hold between registers of a real parent and the block is not judged here.
* The models are scalar in the transition at the pins, because each arc is
  written from an ideal edge. A parent driver slower than ideal moves the
  first cell behind the pin, which the models do not follow, and a parent
  clock edge slower than ideal moves the block's clock tree likewise. Nor
  does a parent's driver see the extracted port net inside the block, only
  the pin capacitance.
* The ``rst_n`` arc holds no clock latency (section 2). A parent that drops
  the one-period bound on ``rst_n`` and times it as a plain setup check is
  pessimistic by the clock tree's latency.
* The models committed before release 1.3.1 held no OCV derate in their
  setup and hold arcs, the port net in their output pin capacitance, and
  clock latency in the ``rst_n`` arc. Against the flat block they timed the
  inputs up to 39.5 ps optimistic at SS, ``rst_n`` 330.5 ps optimistic and
  hold at the outputs up to 29.8 ps pessimistic (section 2). A parent
  closed on those models must be timed again.
* A metal change after release goes through the ECO stage on the routed
  database (``make eco-copy``). Run ``eco_r3`` showed one such route
  converge, in 41 min 52 s at 12 threads, for two new cells. The routes of
  runs ``hold_eco`` and ``r12_eco2`` crashed because their sessions had run
  ``extract_parasitics``, which rewrites every wire, before writing the
  database (run ``eco_extract``); the ECO stage now extracts in a session
  of its own. Any script that edits a routed database for a new route
  must not extract in the same session.

11 Parent timing tables
=======================

The tables below are those that ``make parent-timing`` wrote for release
1.4's layout in run ``full_1_4b`` and for release 1.3's in run
``release_1_3_1`` (section 2).

11.1 Release 1.4
----------------

.. include:: tables/parent_timing_base.rst

11.2 Release 1.3
----------------

.. include:: tables/parent_timing_rejection_causes.rst
