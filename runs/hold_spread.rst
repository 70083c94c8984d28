==============================================================
Hold spread: the flow's hold estimates against sign-off
==============================================================

Run ``hold_spread`` times every hold endpoint of run ``eco_r3`` (release
1.1) at three points of the flow and compares the slack with that of the
release sign-off in ``build/signoff/release_eco``. Figures are in ps, at FF
in the ``func`` mode. Run ``eco_r3`` was built with a hold margin of 25 ps
and with 10 ps of extra hold uncertainty on the 433 registers behind input
ports, which its written SDCs carry as 18 ps on their clock pins. Sign-off
reads the constraints with 8 ps. Sign-off's worst hold slack is +13.33 ps at
``u_weight_buffer/hold_data_q[164]$_DFFE_PP_/D``.

1 Method
========

``scripts/hold_spread.tcl`` loads one stage in an OpenROAD session with the
flow's libraries and writes the worst min path of each of the 25,919
endpoints, as ``find_timing_paths`` gives them, to a TSV. The stages are
listed in the following table.

.. table:: Stages of run hold_spread

   ============  ============  ==================================================  =======
   Stage         Database      Parasitics                                          Corners
   ============  ============  ==================================================  =======
   cts           4_cts.odb     ``estimate_parasitics -placement``, clock RC of M5  SS, FF
   grt           5_1_grt.odb   ``estimate_parasitics -global_routing``             SS, FF
   final_single  6_final.odb   ``read_spef 6_final.spef``                          FF
   final         6_final.odb   ``read_spef -corner`` for each corner               SS, FF
   final_once    6_final.odb   ``read_spef`` once, as the stock final report       SS, FF
   ============  ============  ==================================================  =======

Each stage reads the SDC that the flow wrote beside its database. The hold
slack is split as

   slack = launch + data cells + data wires - capture - hold time - uncertainty + CRPR

where launch and capture are the clock arrivals at the two registers' clock
pins, or for an input port the arrival at the SDC's ``-reference_pin``. The
data parts add the increments along the path end's points, the capture
latency is the path end's ``target_clk_delay`` and the hold time its
``margin``. The rest of the required time is uncertainty less pessimism
removal, and the uncertainty is read from the stage's SDC. On four
endpoints the parts equal those of ``report_checks -path_delay min -format
full_clock_expanded`` to the report's four decimals. The worst endpoint
reads as follows after the tree and after routing (stage name added).

::

   cts    0.3414  217.6139 ^ u_weights/gain_shift_q[2]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   cts    1.0251  269.3430 ^ u_weight_buffer/hold_data_q[164]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   cts            23.0322   slack (MET)
   final  0.9822  202.9100 ^ u_weights/gain_shift_q[2]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   final  2.3255  261.1123 ^ u_weight_buffer/hold_data_q[164]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   final          13.3336   slack (MET)

Sign-off's ``sta.tsv`` holds slacks only. ``scripts/hold_spread.py`` takes
sign-off's parts from stage ``final_single`` with sign-off's 8 ps and its
own reference pins (``u_sequencer/present_line_q[12]$_SDFF_PP0_/CLK`` for
``clk``, ``u_regs/snapshot_q[52]$_SDFF_PP0_/CLK`` for ``hclk``). What
remains against sign-off's slack is below 0.01 ps on every compared end,
which confirms the split. The loss is the stage's slack minus sign-off's,
so a positive loss is slack that the estimate promised and sign-off did not
give.

Endpoints fall into four classes. A scan link on one leaf is an SI pin fed
from a register's QN, directly or through hold cells, with both registers
on the same clock leaf net. A scan link across leaves is the same with two
leaf nets. A path from an input port is the third class, and every other
register endpoint is internal. The 91 output-port hold checks are left out.
The hold cells added at global route (395 BUFx2) and by the ECO (2) change
some paths, so an endpoint is compared at a stage only when its start point
is sign-off's and its data path holds the same instances and masters as in
the routed database. The following table counts the endpoints left out.

.. table:: Endpoints left out of each stage

   ============  ============  =================  =============  ============
   Stage         Output ports  No sign-off parts  Start differs  Path differs
   ============  ============  =================  =============  ============
   cts           91            1                  817            470
   grt           91            1                  804            38
   final         91            1                  0              0
   final_once    91            1                  306            30
   ============  ============  =================  =============  ============

The endpoint without sign-off parts is ``u_regs/address_q[0]``, whose
worst path starts at ``hsel`` with the flow's reference pin and at its own
QN with sign-off's.

2 Loss by class and stage
=========================

The following table gives the loss of every compared endpoint. The error
columns leave out the uncertainty part, which the flow adds on purpose: the
port registers' 10 ps shows as a loss of -10 ps, also on the internal and
scan paths that end on them.

.. table:: Hold slack loss from each stage to sign-off, FF, ps

   ============  =====================  ======  ======  ======  ======  ======  ========  =========
   Stage         Class                    Ends  Median      P1     P99     Max  Error P1  Error P99
   ============  =====================  ======  ======  ======  ======  ======  ========  =========
   cts           scan link, one leaf     7,756    0.47   -9.77    3.74   13.25     -2.66       4.10
   cts           scan link, two leaves   4,738    0.31  -10.10    7.56   19.98     -4.71       7.61
   cts           input port                158   -8.23  -12.23   15.07   15.73     -2.23      25.07
   cts           internal               11,888    0.21  -18.83   11.09   42.79    -12.87      11.09
   cts           all                    24,540    0.33  -13.74    8.68   42.79    -10.63       9.08
   grt           scan link, one leaf     7,838    1.68   -8.51    5.25   14.20     -1.33       5.37
   grt           scan link, two leaves   4,797    1.34   -9.27    7.72   17.83     -4.50       7.79
   grt           input port                167   -5.08  -11.10    7.57   10.65     -1.10      17.57
   grt           internal               12,183    1.62   -8.40   10.23   26.16     -6.66      10.23
   grt           all                    24,985    1.60   -8.75    8.98   26.16     -5.70       9.33
   final         scan link, one leaf     7,838    0.00  -10.00    0.00    0.00      0.00       0.00
   final         scan link, two leaves   4,798    0.00  -10.00    0.00    0.00      0.00       0.00
   final         input port                167  -14.78  -14.78  -10.82  -10.82     -4.78      -0.82
   final         internal               13,024    0.00  -10.00    0.00    0.00      0.00       0.00
   final         all                    25,827    0.00  -10.00    0.00    0.00      0.00       0.00
   ============  =====================  ======  ======  ======  ======  ======  ========  =========

Stage ``final_single`` gave the same slack as stage ``final`` on every
endpoint. The largest losses after the tree (42.79 ps) are paths from the
read ports of the tone buffer SRAMs, with over 180 ps of slack. The next table keeps the
endpoints that sign-off leaves under 30 ps, where the repair margin acts.

.. table:: Loss on endpoints under 30 ps at sign-off, FF, ps

   ============  =====================  ======  ======  ======  ======  ======
   Stage         Class                    Ends  Median      P1     P99     Max
   ============  =====================  ======  ======  ======  ======  ======
   cts           scan link, one leaf       999    0.40   -1.95    4.64   13.25
   cts           scan link, two leaves     300    0.77   -3.40   14.16   18.29
   cts           input port                  3    3.70   -0.91   14.69   14.91
   cts           internal                1,060    0.65   -2.88   11.07   35.45
   cts           all                     2,362    0.53   -2.75    9.82   35.45
   grt           scan link, one leaf     1,001    1.14   -1.09    5.29   14.20
   grt           scan link, two leaves     310    1.50   -2.83   10.11   17.83
   grt           input port                  3    2.26   -1.85    7.05    7.15
   grt           internal                1,102    1.44   -2.73   11.23   17.53
   grt           all                     2,416    1.28   -2.58   10.14   17.83
   ============  =====================  ======  ======  ======  ======  ======

The median of each part of the loss is given in the following table. Launch,
cell and wire parts are the stage's value less sign-off's, and the capture,
hold time and uncertainty parts the reverse, so that the parts add up to the
loss.

.. table:: Median parts of the loss, FF, ps

   =====  =====================  =====  =====  ======  =======  =========  ===========  =====
   Stage  Class                  Cells  Wires  Launch  Capture  Hold time  Uncertainty   CRPR
   =====  =====================  =====  =====  ======  =======  =========  ===========  =====
   cts    scan link, one leaf     0.27  -0.09   15.29   -16.41       0.09         0.00   1.36
   cts    scan link, two leaves   0.22  -0.12   15.45   -16.55       0.09         0.00   1.36
   cts    input port              2.12   0.19   13.59   -13.80       0.10       -10.00   0.00
   cts    internal                0.38  -0.21   15.47   -16.62       0.10         0.00   1.28
   grt    scan link, one leaf     2.04   0.06   25.10   -27.71      -0.24         0.00   2.55
   grt    scan link, two leaves   2.12   0.07   25.41   -28.05      -0.24         0.00   2.13
   grt    input port              3.24   0.54   24.72   -22.97       0.00       -10.00   0.00
   grt    internal                2.42   0.08   25.23   -27.91      -0.21         0.00   2.04
   final  scan link, one leaf     0.00   0.00    0.00     0.00       0.00         0.00   0.00
   final  scan link, two leaves   0.00   0.00    0.00     0.00       0.00         0.00   0.00
   final  input port              0.00   0.00   -4.78     0.00       0.00       -10.00   0.00
   final  internal                0.00   0.00    0.00     0.00       0.00         0.00   0.00
   =====  =====================  =====  =====  ======  =======  =========  ===========  =====

Derates are not a part, because the flow's SDCs and sign-off set the same
5% (10% on the SRAM macros).

3 Cause of the spread
=====================

Both estimates put the FF clock later than the extracted tree, by about
15 ps after the tree and 25 ps at global route, and by a different amount
on each gated branch. The following table gives the excess of the capture
latency by the tree that clocks the endpoint, for the trees with 500
compared endpoints or more (Ends is the larger count of the two stages).

.. table:: Capture latency of the estimate less that of the routed layout, FF, ps

   =======================  ======  ==========  ==========
   Clock tree                 Ends  cts median  grt median
   =======================  ======  ==========  ==========
   u_inverter/gated_clk      5,855       19.01       31.61
   u_weights/engine_clk      5,340       17.30       27.97
   clk_regs                  5,251       14.16       23.62
   u_covariance/gated_clk    2,774       16.19       28.49
   u_apply/gated_clk         2,066       16.49       28.56
   u_weights/weights_clk       880       11.95       21.94
   u_covariance/result_clk     768       15.64       25.31
   u_weights/estimate_clk      576       15.08       23.97
   u_apply/macro_clk           554       13.72       26.66
   =======================  ======  ==========  ==========

The common part of this error cancels between launch and capture. What is
left is skew error between branches, plus the data delay error of logic
paths, as the spread (99th less 1st percentile) of the grouped parts in the
next table shows. Clock is launch, capture and CRPR together.

.. table:: Spread of the loss and its parts, FF, ps

   =====  =====================  =====  =====  =====
   Stage  Class                   Data  Clock  Error
   =====  =====================  =====  =====  =====
   cts    scan link, one leaf     5.20   3.23   6.76
   cts    scan link, two leaves   7.34   9.48  12.33
   cts    input port             23.85  10.66  27.29
   cts    internal               16.39  19.12  23.96
   grt    scan link, one leaf     5.09   3.29   6.70
   grt    scan link, two leaves   6.34  10.29  12.29
   grt    input port             17.73  12.26  18.68
   grt    internal               10.63  14.35  16.89
   =====  =====================  =====  =====  =====

The spread comes from the clock estimate: its latency is too long by a
different amount on each gated branch, so paths across branches carry up to
10 ps (scan links) and 14 to 19 ps (internal paths) of skew error, while a
scan link on one leaf keeps it within 3.3 ps. The data delay error of logic
and port paths adds nearly as much again (11 to 24 ps). The worst endpoint is such a case: it
launches on ``u_weights/engine_clk`` and captures on ``clk_regs``, and from
the tree's estimate to sign-off its launch latency fell by 14.7 ps and its
capture latency by 8.2 ps. At global route the estimate is also optimistic
in the median by 1.3 to 1.7 ps. Its data cells read 2 ps slow and its longer
common clock path earns 2 to 2.5 ps more pessimism removal, against 2.6 ps
more capture than launch latency.

4 After detailed routing
========================

With the routed SPEF, the two-corner session that reads it with ``-corner``
for each corner gives sign-off's slack on every one of the 25,827 compared
endpoints within 0.001 ps, once the SDC's own differences are taken out. The
single-corner session gives the same. The remaining differences come from
the flow's SDC alone, as listed in the following table.

.. table:: Residual of the routed two-corner session against sign-off, FF, ps

   =================================  =========  ======
   Source                             Endpoints  Loss
   =================================  =========  ======
   parasitics and delay calculation      25,827    0.00
   extra uncertainty, port registers        852  -10.00
   reference pin of ``clk`` inputs          132   -4.78
   reference pin of ``hclk`` inputs          35   -0.82
   =================================  =========  ======

The second row counts every compared endpoint on the 433 registers behind
input ports, the port paths among them. Both SDC differences make the flow
pessimistic.

A hold repair in such a session therefore needs no margin for the
parasitics of unchanged nets. Its margin must cover only the nets that the
repair itself changes, whose parasitics are estimated until the next
extraction. The reference pins, which the flow's SDC fixed in a two-corner
session and sign-off chooses at each corner, cost up to 4.78 ps of
pessimism on port paths.

Read once in a two-corner session, as the stock final report does, the
SPEF gives sign-off's slack at SS on every endpoint, but not at FF. There
the clock reads 9 to 10 ps early and the data cells 2 ps fast, and the
following table gives the loss of that session (stage ``final_once``).

.. table:: Loss with the SPEF read once in a two-corner session, FF, ps

   =====================  ======  ======  ======  ======  ======
   Class                    Ends  Median      P1     P99     Max
   =====================  ======  ======  ======  ======  ======
   scan link, one leaf     7,838   -2.02  -11.96   -0.60    0.01
   scan link, two leaves   4,798   -2.23  -12.09    0.07    2.04
   input port                167  -16.04  -17.41  -12.60  -12.37
   internal               12,688   -2.33  -21.57    4.99    6.38
   all                    25,491   -2.19  -16.42    4.46    6.38
   =====================  ======  ======  ======  ======  ======

5 Other corners
===============

The two-corner sessions also give the slow corner's slack (slack only,
since the clock arrivals that split it are read at the fastest corner). The
following table compares it with sign-off at SS on the same endpoints.

.. table:: Hold slack loss at SS, all classes, ps

   ==========  ======  ======  ======  ======  ======
   Stage         Ends  Median      P1     P99     Max
   ==========  ======  ======  ======  ======  ======
   cts         24,198    0.68  -13.37   12.92   92.38
   grt         24,677    4.49   -8.17   16.07   54.22
   final       25,827    0.00  -10.00    0.00    0.00
   final_once  25,491    0.00  -10.00    0.00    0.00
   ==========  ======  ======  ======  ======  ======

Sign-off's worst hold slack is +13.33 ps at FF, +32.40 ps at SS and
+24.05 ps at TT, the last two at ``u_regs/snapshot_hold_q[126]$_DFFE_PP_/SI``,
in both modes.

6 Commands
==========

Each stage ran from the repository's root at 4 threads, two sessions at a
time, in 1 min 33 s to 3 min 27 s and at most 3.0 GB each. Stage ``cts``
was::

   SPREAD_STAGE=cts SPREAD_RESULTS=build/flow/results/asap7/saker_irc/eco_r3 \
   SPREAD_OUT=/var/cache/saker_irc/spread/stage_cts.tsv \
   SPREAD_PINS='u_sequencer/present_line_q[12]$_SDFF_PP0_/CLK u_regs/snapshot_q[52]$_SDFF_PP0_/CLK
     u_regs/snapshot_q[189]$_SDFF_PP0_/CLK u_weights/g_lane[9].u_lane/coefficient_q[6]$_DFF_P_/CLK
     u_regs/snapshot_q[8]$_SDFF_PP0_/CLK u_weights/g_lane[2].u_lane/accumulator[23]$_DFF_P_/CLK
     u_inverter/u_convert/rounded_q_q[7]$_DFF_P_/CLK u_regs/snapshot_q[134]$_SDFF_PP0_/CLK' \
   SPREAD_SAMPLES='u_weight_buffer/hold_data_q[164]$_DFFE_PP_/D u_sequencer/inverter_load_floor[14]$_DFFE_PP_/SI
     chest_data_q[47]$_DFF_P_/D u_weights/weights_q[1][123]$_DFF_P_/SI' \
     openroad -no_splash -exit -threads 4 scripts/hold_spread.tcl

The other stages differ in ``SPREAD_STAGE`` (``grt``, ``final_single``,
``final``, ``final_once``) and the output name. ``SPREAD_PINS`` lists the
reference pins that sign-off chose at its three corners and those of the
flow's SDC, and ``SPREAD_SAMPLES`` the endpoints reported in full. The
tables come from::

   python3 scripts/hold_spread.py /var/cache/saker_irc/spread \
     build/signoff/release_eco/timing/func/FF build/flow/results/asap7/saker_irc/eco_r3 \
     --slow build/signoff/release_eco/timing/func/SS --out /var/cache/saker_irc/spread/out

7 Not done
==========

- The ``shift`` mode was not timed. Its worst sign-off hold slack equals
  that of ``func`` at every corner.
- TT was not timed in the flow's sessions, and the SS loss was not split into
  parts.
- Sign-off reads its own copies of the SEQ libraries, in which the clock
  gate's ``when`` conditions are removed. The stage sessions used the
  platform's and matched sign-off on every compared endpoint at FF and SS,
  so the copies change no hold path of this layout.
- The 91 output-port hold checks and the endpoints in section 1 whose path
  changed between stages were left out.
