============================================
Trial netlist 1, placement at the real clock
============================================

The first full RTL of ``saker_irc`` was taken through synthesis, floorplan,
global and detailed placement with ``make place`` at 8 threads, and held to
its checks with ``make check-flow check-floorplan check-slices``. Timing is at
the slow corner with ideal clocks and placement parasitics, so it ignores the
clock tree and any setup repair after placement.

1 Size
======

The synthesized netlist is 2.5 times the planned size, which decides the
outline. The following table compares it with the plan.

.. table:: Size against the plan

   =======================  ==============  ===============  ==============
   Figure                   Plan            Synthesized      Placed
   =======================  ==============  ===============  ==============
   standard cells           about 45,000    128,087          127,895
   flip-flops               \               11,960           11,794 (SDFH)
   cell area (um2)          about 7,000     15,753           16,238
   core (um)                195 x 97        263.52 x 131.76  263.52 x 131.76
   utilization              0.54            0.548            0.556
   =======================  ==============  ===============  ==============

The synthesized count is over the limit of 100,000 cells in
``signoff/saker_irc.limits.toml``. Of the cells, 15,271 are XNOR2x2, 7,012
MAJx2 and 7,237 BUFx2 from mapping. The units that grew most are given below
as placed (cells, area in um2).

.. table:: Placed cells by unit

   ===================  ========  =========
   Unit                 Cells     Area
   ===================  ========  =========
   ``u_weights``        42,910    5,623.5
   ``u_inverter``       29,733    3,744.3
   ``u_apply``          15,618    2,092.5
   ``u_covariance``     13,936    1,868.5
   ``u_residual``       11,450    1,284.7
   ``u_sequencer``      3,899     672.6
   others               10,349    951.5
   ===================  ========  =========

2 Timing
========

The worst paths by unit at the slow corner are given in the following table.

.. table:: Setup at SS after placement

   ==============  ==========  =========  ==============================================
   Unit            Worst (ps)  Failing    Endpoint
   ==============  ==========  =========  ==============================================
   ``u_residual``  -326.3      55         ``difference_q[0][20]``
   ``u_inverter``  -204.1      107        ``u_fma/b0_sum_q[18]``
   ``u_weights``   -6.8        4          ``u_reciprocal/step_low_q[22]``
   all others      met         0
   ==============  ==========  =========  ==============================================

WNS is -326.3 ps and TNS -14.58 ns over 166 endpoints. Hold at the fast corner
is -4.6 ps before any hold repair.

The residual path starts at ``valid_q[1]``, which selects the operands of the
shared multipliers through a buffer tree of fanout 10, 19, 13 and 20 (290 ps),
then runs the 12 x 8 complex product, the subtraction and a carry chain of
MAJx2 cells into ``difference_q`` (1,152 ps against 826 ps). The operand
select, the product and the difference share one cycle, so the path must be
fixed in the RTL, as was done in ``irc_covariance``: register the selected
operands and split product and difference into two stages.

The inverter path runs from ``control_q[21]`` through 28 MAJx2 cells in series
into the FMA sum (1,038 ps). A ripple carry of that length in the exact FMA
sum is an RTL matter (one wide addition per cycle), and it also shows that
the multi-operand sum is not mapped to the Kogge-Stone carry of the adders.
The flow side of that finding is open.

3 Congestion
============

A trial global route of the placed cells, not saved, has no overflow.

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      852740     345247    40.49%      0
   M3      1150818    356440    30.97%      0
   M4      885616     130232    14.71%      0
   Total   4911717    885982    18.04%      0

The picture ``trial_place_1.png`` (written by ``make flow-images``, which runs
``scripts/layout_image.py``) shows the macros on the north edge, the chest
pair in the west band, the tone pair and third tone macro in the centre and
the weight macro in the east band. The corners of the core are almost empty,
since the placer keeps the logic near the centre at a target density of 0.62.

4 Failures and fixes
====================

The run needed four changes to the flow, each seen on this design.

.. table:: Failures of the first run

   ================================  ===============================================  ==========================================
   Failure                           Cause                                            Fix
   ================================  ===============================================  ==========================================
   PDN-0179 on M6                    M6 and M8 are parallel and M7 has no straps      M8 straps lie over the M6 straps and join
                                                                                      them along their length
   DPL-0006, 448 cells off the site  slice columns started off the site grid          column edges snapped to the site grid
   ``check_flow``: supply pins       port and repair buffers come after the grid      ``global_connect`` after detailed placement
   ``check_floorplan``: chains       port buffers on ``scan_in`` and ``scan_out``     the stitch uses the port buffers and the
   broken after 0 or 766 flops                                                        check follows buffers
   ================================  ===============================================  ==========================================

The misaligned slice registers of this run were snapped to the site grid on
the resized database and detailed placement was run again. The chain fix in
``scripts/scan_stitch.tcl`` was made after this run's global placement, so
its chains end on ``scan_out`` without a port buffer. A second run of the
same netlist from the floorplan with all four fixes passed ``check_slices``
(480 registers), ``check_flow`` and ``check_floorplan`` (16 chains holding
all 11,794 scan flops, chain 15 the 295 ``hclk`` flops). Its timing was not
reported.

Each check was seen to fail on a bad copy of this database:
``check_slices`` on one accumulator bit moved 20 um east (1 of 480
displaced), and ``check_floorplan`` on the weight macro turned to R0 and
``eq_valid`` moved to the north edge (three failures, among them a cell in the
new keep-out).

5 Not checked
=============

Clock tree, setup repair after placement, routing, DRC and the shift-mode
SDC in the flow were not run. SLVT is at 0% because no timing repair runs
before the clock tree. The macros have typical-corner Liberty only, so their
timing is an estimate.
