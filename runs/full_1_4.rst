=====================================================
Layout run: release 1.4 from its patched sources
=====================================================

Run ``full_1_4`` is the first layout run of release 1.4: ``make gds`` of
the flow of release 1.2 on the sources that ``make eco-tree`` writes
(release 1.2's frozen sources with the five patches of
``eco/rejection_causes``). It ran in the main checkout at the flow's 12
threads on the machine of 2026-12-30, from an empty stage folder of
variant ``base``; release 1.2's stages were moved aside and not read. It
stopped in the second ECO round's detailed route with 1,380 violations,
so it has no finished layout, and the own checks, views and sign-off did
not run.

1 Why a layout run
==================

Release 1.4's ECO on release 1.2's database (runs ``entries_layout`` and
``enable_spread``) could not meet its goal of 600 cells added: the edit of
both changes alone was 607 cells. A layout run of the patched sources adds
no cell to a frozen database, so that goal does not apply to it, and the
configuration ``signoff/saker_irc.toml`` judges it by release 1.4's other
goals, which are release 1.2's: cell area at most 15,900 um2, setup at
least +17.3 ps, hold at least +10.0 ps and power at most 102.12 mW. Every
limit of the locked limits applies as before.

2 Changes
=========

* c8bbb93: synthesis reads the patched copy's RTL, in the order that the
  flow gives the frozen RTL, and its stamp holds the copy's checksums.
  ``signoff/saker_irc.toml`` names the patched design description and
  release 1.4's goals; CI writes the patched copy first.
* 7482a21: the second ECO round repairs setup on the extracted layout to
  20 ps before its hold repair (``flow/eco_final.tcl``, design
  specification, section 5). The first round keeps ``flow/eco.tcl``.

The run started before c8bbb93 was committed, from a working tree whose
every stage input equals c8bbb93's: the patches were first applied in
place, and the synthesized netlist equals the one synthesized from the
patched copy in run ``estimate_entries`` but for the source paths in its
attributes. After the first round's route read +8.7 ps of setup at its
extraction, the make was stopped once the first round's repair had
written its database, 7482a21 was written, and a new ``make gds`` went on
from the first round's route: every earlier stage kept its stamp. The
layout is therefore that of 7482a21.

3 Stages
========

The following table gives each stage with its time on this machine and
what it read.

.. table:: Stages of run full_1_4

   ===========================  ===========  =============================================
   Stage                        Time         Result
   ===========================  ===========  =============================================
   synthesis                    7 min 52 s   12,897 flip-flops
   floorplan                    2 min        as frozen
   placement                    14 min 44 s  \-
   clock tree and repair        5 min 23 s   setup +5.4 ps estimated; 709 hold endpoints,
                                             two read-address pins of ``u_first`` left at
                                             -12 ps (RSZ-0066)
   global route                 14 min 14 s  0 overflow; setup +5.0 ps, hold +0.05 ps
                                             estimated (265 hold buffers)
   detailed route               1 h 22 min   0 violations after 5 iterations (30,638,
                                             3,579, 2,573, 121, 0), peak 36.3 GB
   ECO round 1, repair          17 min       extracted: hold -10.7 ps, setup +8.7 ps;
                                             2,007 new or resized cells
   ECO round 1, route           1 h 2 min    0 violations after 5 iterations (14,561, 928,
                                             528, 15, 0), peak 37.6 GB
   ECO round 2, repair          10 min       extracted: hold +10.3 ps, setup +8.6 ps;
                                             3 cells to SLVT by setup repair (+23.7 ps),
                                             122 by hold repair (+13.0 ps)
   ECO round 2, route           1 h 39 min   stopped on DRT-1231 at
                                             ``u_apply/group_carry_q[1][17]/SE``; routed
                                             again without that net's wires: 3,599, 1,590,
                                             1,519, then 1,380 through iteration 64;
                                             FLW-0126, ``5_5_eco_failed.odb``
   final stage, GDS             not run
   ===========================  ===========  =============================================

The first round's repair and wire clearing took from 02:16 to 02:42 UTC,
its route to 03:44, and the second round from 03:45 to 05:34. The
chains came out 839 or 840 flip-flops long on ``clk`` (chains 0 to 14) and
299 on ``hclk`` (chain 15).

The setup path that the first extraction found runs from
``u_residual/round_shift_q[1]`` through a BUFx24 of 94 loads to a NAND2x1
that drives 13.8 fF at 186 ps of slew, into
``u_residual/out_residual[51]``; the estimate before routing had kept it
above the 5 ps margin. The next endpoints read 18.3 ps and more. The
second round's setup repair swapped three cells of its paths to SLVT,
which changes no footprint.

4 The second round's route
==========================

The 1,380 violations that the route left lie across the die on many nets
(591 shorts, 524 end-of-line keep-outs, 189 spacing, 42 end-of-line
spacing, 21 cut spacing and 13 cut shorts, mostly on M2 and M3); 24 name
``port_buffer_scan_in_10__net``. From iteration 4 on each iteration took
no time and changed nothing. Run ``r12_clk`` of release 1.2 stopped in the
same way after a DRT-1231 restart. The cause was not found in this
run. Run ``full_1_4b`` found it in the restart, which routed again in the
same session, and routed the same repair to zero violations with each
attempt in a session of its own.

The figures before the stop were: global route 15,564 um2 of cells
(15,557 um2 in release 1.2 at the same stage) and no overflow; after the
first round's route, extracted, hold +10.3 ps and setup +8.6 ps; after the
second round's repairs, on the estimate for the changed nets, hold
+13.0 ps and setup +23.7 ps. None of these is a sign-off figure.

5 Open
======

* A finished layout: the second round's route must be brought to zero
  violations, from ``5_4_eco_route.odb`` (its repair is saved in
  ``5_5_eco_grt.odb``), and the GDS, own checks, views, sign-off with
  ``--record`` and the release bars must follow.
* The machine's stage folder of this run holds every database up to the
  failed route; the committed files rebuild them in about 5 h 30 min on
  this machine.
