==========================================
Release run: release 1.0
==========================================

Run ``release`` is ``make signoff`` in a fresh clone of commit bc0c112 with
an empty ``build/``, at 12 threads for the flow and 12 jobs for
``signoff``, started at 02:56 UTC. The ECO demonstration (``runs/eco_demo.rst``)
shared the machine until the release route's pin access had ended, and a
CI replay ran at low priority during the route. No commit was pulled into
the clone while it ran. The clone stood beside the lock folder, so sign-off's ``lock`` check
compared the locked files.

The first ``make signoff`` built every stage, the own checks and the views,
and then stopped at ``signoff run`` after 3 h 0 min::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It had been given ``SIGNOFF_ARGS="--release --record"``, which signoff
refuses. The release run's views were then copied into ``views/`` by
``make views-update`` and committed in the clone (7aa55f8), and
``make signoff SIGNOFF_ARGS=--record`` was started again at 05:57. Every
stage was up to date, so it reran only the own checks, found the views
current and ran ``signoff run`` with ``--record``. The release bars then
had a run of their own, ``signoff run --release`` with its own ``--out``
(section 4).

1 What changed since the closure run
====================================

Only the repair margins changed (commit bc0c112, design specification,
section 5). Synthesis, floorplan and placement gave the same databases as
run ``closure``, checksum for checksum.

- Hold margin 20 to 25 ps, and 10 ps more hold uncertainty on the 429
  registers behind input ports after the tree, in the flow only. The
  closure run's sign-off had read +5.6 ps at SS on ``scan_in[10]`` and
  +8.1 to +9.4 ps at FF on ``tone_sos``, ``tone_data[0]`` and one internal
  path, against +11.1 ps in run ``full_pass_2``.
- Setup margin 0 to 5 ps. Sign-off had read +16.4 ps against full pass 2's
  +17.3 ps.

2 Stages
========

The following table gives each stage of the first ``make signoff``.

.. table:: Stages of the release run

   ===========================  ===========  ==============================================
   Stage                        Time         Result
   ===========================  ===========  ==============================================
   synthesis                    8 min        112,733 cells, 12,726 flops (as in closure)
   floorplan                    2 min        as in closure
   global placement             12 min       32 port buffers, 586 ``scan_en`` tree cells
   resize, detailed placement   4 min        113,552 cells, the closure run's database
   clock tree and repair        19 min       1 leaf driver moved; 429 registers behind
                                             input ports at 35 ps; hold repair of 12,814
                                             endpoints left the worst at +16.5 ps
                                             (RSZ-0064); setup +5.07 ps
   global route and repair      23 min       no overflow; 395 hold buffers (BUFx2);
                                             setup +5.28 ps, hold +25.0 ps at the flow's
                                             corners
   detailed route               1 h 27 min   0 violations after 6 iterations
   ECO, last stage, GDS         12 min       nothing to edit
   own checks, views            11 min       every own check passes
   ===========================  ===========  ==============================================

The final database holds 11,231 HB delay cells (8,157 in run ``closure``)
and 395 global-route hold buffers (401). Detailed routing read 30,674,
3,744, 2,620, 149, 6 and 0 violations after its six iterations, with
537,503 um of wire and 1,153,215 vias, at a peak of 35.4 GB; 12 of its
87 minutes were pin access.

The own checks on the final database printed::

   check_slices: PASS, 480 slice registers inside their slices
   scan_shift: PASS, 16 chains and 12726 flops shift through saker_irc.v
   vt_share: PASS, SLVT share 0.47% within the limit of 35%
   check_floorplan: PASS, 3_place.odb
   FOUR-STATE PASS
   FOUR-STATE FAULT CAUGHT

3 Sign-off
==========

The second ``make signoff`` reran the own checks in 5 minutes (every one
passed again) and ``signoff run -D variant=base -j 12 --out
build/signoff/full --record`` in 1,751 s. It ended in SIGNOFF PASS::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 686 s
   PASS  slack        36 of 36 items passed, 692 s
   PASS  ir           2 of 2 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 1406 s
   SIGNOFF PASS saker_irc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock folder stood beside the clone, so ``lock`` compared the locked
files (2 of 2), and ``rebuilt`` found the committed views equal to the ones
the run had built. ``signoff/pending`` was empty. The excerpt is
``runs/release_signoff.txt``, and ``runs/signoff.csv`` holds the recorded
figures. The following table compares the main figures with run
``closure``.

.. table:: Release against closure

   ============================  ===================  ===================
   Figure                        ``closure``          ``release``
   ============================  ===================  ===================
   setup slack, SS               +16.4 ps             +22.8 ps
   hold slack, worst             +5.6 ps (SS, port)   +10.8 ps (FF, scan link)
   hold slack at input ports     +5.6 ps              +16.5 ps (FF)
   hold cells (HB), final        8,157                11,231
   hold buffers at global route  401                  395
   cells in the final database   119,644              122,713
   cell area                     16,317.2 um2         16,630.9 um2
   wire                          533,450 um           537,503 um
   detailed route                2 h 21 min, 8 thr.   1 h 27 min, 12 thr.
   power                         101.8 mW             102.1 mW
   static drop VSS, VDD          1.89%, 2.22%         1.89%, 2.22%
   SLVT share                    0.42%                0.47%
   ============================  ===================  ===================

Setup now stands above the +17.3 ps of run ``full_pass_2``. Hold does not:
the worst is +10.8 ps at FF, 0.3 ps under full pass 2's +11.1 ps, on a scan
link from ``u_sequencer/present_line_q[297]`` to
``u_weight_buffer/hold_data_q[180]`` between two leaves of the register
tree, which carries no hold cell because the flow's estimate had put it
above 25 ps. Every path from an input port now has at least +16.5 ps (FF)
and +32.7 ps at SS. The next endpoints are +13.0 ps
(``u_weight_buffer/hold_data_q[164]``, 95 ps of setup) and +14.7 ps.

4 Release bars
==============

With the committed views and the recorded figures in commit bf4e3a2,
``signoff run signoff/saker_irc.toml -D variant=base -j 12 --release --out
build/signoff/release`` ran in the clone from 06:35 to 07:07 UTC and ended
in SIGNOFF PASS under the release bars::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saker_irc: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the figures with ``runs/signoff.csv`` of the run
before, and every other check gave the figures of section 3 again. The
excerpt is ``runs/release_bars.txt``. The project lists no fault of its own
for sign-off to plant (``faults``), the configuration freezes nothing, the
kit has no antenna rules and no macro is a hardened block.

5 Not done or unchecked
=======================

- The hold target of +11.1 ps is missed by 0.3 ps (section 3).
- The first ``make signoff`` did not reach its sign-off (argument error),
  so the sign-off came from a second ``make signoff`` that rebuilt nothing.
- The DRC deck ran on signoff's sample of windows. ``rtl`` rests 78 compare
  points on random cycles.
- Main carries commits after bf4e3a2 (ECO scripts, documents); no
  finished layout was built from them.

6 Release notes
===============

Release 1.0 is commit bf4e3a2, and the run started on 2026-12-26. Commits
7aa55f8 and bf4e3a2 add only the committed views and ``runs/signoff.csv``
to bc0c112, so the released layout is the one that bc0c112 builds.

The 25 ps hold margin took 3,068 more hold cells than the 20 ps of run
``closure`` (11,626 HB cells and global-route buffers against 8,558), and
the layout carries 11,628 hold cells once run ``eco_r3`` has added its two
HB1xp67 cells for release 1.1. The slice report of the final database is
excerpted in ``runs/release_slices.txt`` (``make check-slices``).
