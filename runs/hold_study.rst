=================================================
Hold study: the hold buffers of the scan links
=================================================

Run ``hold_study`` reads the hold paths of run ``full_pass_2`` and then
repeats its clock tree and global route stages with the HB delay cells
allowed. Figures are in ps at FF in the ``func`` mode with the project's
constraints (8 ps hold uncertainty, 5% OCV). The flow repairs hold to a
margin of 20 ps after the clock tree and again at global route, and sign-off
read +11.1 ps as the worst hold slack.

1 Where the buffers are
=======================

Hold buffers are the cells whose names end in ``hold`` and a number; every
one was a BUFx2. The clock tree stage's log reports 10,543 inserted
(RSZ-0032), while its database holds 11,875, so the log's count is not the
number of cells the repair leaves; the final database holds 12,903. The
following table gives their roles in the final database, judged by the pins
that each one reaches.

.. table:: Hold buffers of full pass 2 by role

   ====================================  ==========
   Role                                  Buffers
   ====================================  ==========
   scan links only (reach SI pins)       6,790
   scan link and logic                   2,165
   functional paths only                 3,948
   total                                 12,903
   ====================================  ==========

Of the 12,710 links from a flop's QN to the next SI, 7,440 carry buffers:
6,369 one, 567 two, and 504 three or more in series.

2 Scan link slack without repair
================================

The placed database of full pass 2 was taken through the flow's clock tree
steps with the repair left out (its tree matched the flow's log line for
line) and every link was timed with placement parasitics. The following
table gives the parts of the links' hold paths.

.. table:: Hold path of the 12,710 scan links without repair

   ===================================  ========  ========  ========
   Part                                 Min       Median    Max
   ===================================  ========  ========  ========
   skew after pessimism removal         -23.62    0.40      47.65
   SI hold time of the library          -1.86     5.24      8.64
   clock to QN                          27.59     34.18     65.61
   QN to SI wire                        0.03      0.13      135.16
   slack                                -19.43    19.30     132.14
   ===================================  ========  ========  ========

The next table counts the links under each margin, split by whether both
flops hang on the same clock leaf buffer.

.. table:: Scan links under each hold margin

   ==================  ========  ======  ======  ======  ======
   Links               Count     < 0     < 5     < 10    < 20
   ==================  ========  ======  ======  ======  ======
   all                 12,710    49      172     643     7,125
   same leaf           7,979     0       0       0       3,618
   different leaves    4,731     49      172     643     3,507
   ==================  ========  ======  ======  ======  ======

Only 49 links miss at 0 ps. The count follows the margin: a same-leaf link
has a median slack of 20.4 ps, just at the margin.

3 What the margin must cover
============================

For the 200 worst hold endpoints at sign-off, the slack fell from global
route to sign-off by 0.01 to 12.85 ps (median 4.20). Endpoints that the
repair left between 20 and 22.5 ps lost up to 11.2 ps. Sign-off's worst
slack therefore follows the margin nearly one for one, and the +11.1 ps of
full pass 2 needs the 20 ps margin to stand. A lower margin was not tried.

Keeping chains within one clock leaf would leave at least 711 links that
cross leaves (727 leaf buffers drive scan flops), and by the rates above
would save about 1,165 buffers at 20 ps. It was not run, because the leaves
exist only after the tree and the chains are stitched at placement.

4 HB delay cells
================

The platform's bar on every xp cell also bars the HB delay cells. An HB4xp67
gives about 33 ps at FF against 11.5 ps for a BUFx2, in 1.4 times the area,
so one cell can stand for a chain. The clock tree and global route stages
of full pass 2 were repeated from its placed database with the bar lifted
for the HB cells alone, at 4 threads (the flow runs at 8). The following
table gives the result.

.. table:: Hold repair with and without the HB cells, full pass 2 placement

   ================================  ====================  ====================
   Figure                            BUFx2 (full pass 2)   HB cells allowed
   ================================  ====================  ====================
   hold cells after the tree         11,875                8,483 (HB4xp67)
   area added by the repair there    +4.6%                 +4.7%
   hold cells after global route     12,903                8,852
   cells after global route          127,610               123,572
   setup slack at global route       +0.769                +0.046
   hold slack at global route        20.008                20.010
   ================================  ====================  ====================

The HB cells cut the hold cells by 4,051 (31%) for the same margin and
area, and setup stays met at global route. The log's own count (RSZ-0032:
1,661 after the tree and 270 at global route, against 10,543 and 1,028) is
again lower than the cells in the databases. Cell counts here are every
instance of the database, taps and end cells included.

The closure run takes the HB cells after its clock tree only, since the
global route stage applies the platform's list again after its hooks, and
its pattern also freed the RVT HB cells, which the repair preferred: it
held 8,157 HB cells and 401 BUFx2 at global route (run ``closure``). Its
worst hold slack at sign-off was +5.6 ps against +11.1 ps in full pass 2,
on the same path from ``scan_in[10]``; the cause was not analysed.
