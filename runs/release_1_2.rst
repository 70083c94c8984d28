==========================================
Release run: release 1.2
==========================================

Run ``release_1_2`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 63fcb43 with an empty ``build/`` (linked to a new folder
under the project's cache), at the flow's 12 threads, started at 07:03 UTC
on 2026-12-27. The clone stood beside the lock folder, so sign-off's
``lock`` check compared the locked files. No commit was pulled into the
clone while it ran. A first start of the same command at 2fbc31b (06:22)
was stopped in global placement once variant ``r12_round2b`` had shown why
hold was missed (``runs/eco_extract.rst``, section 6); its fix is 63fcb43.

The first ``make signoff`` built every stage, passed every own check,
built the views, and then stopped before ``signoff run``, as the target
does when a rebuilt view differs from the committed one (4 h 56 min,
exit 2)::

   views: views/saker_irc.lef differs from the rebuilt view
   ...
   signoff not run: rebuilt would fail; make views-update, commit, and make signoff again (SIGNOFF_STALE_VIEWS=run runs it anyway)

The views were copied into ``views/`` by ``make views-update`` and
committed in the clone with ``signoff/pending`` emptied (52171ca), and
``signoff run signoff/saker_irc.toml -D variant=base -j 14 --out
build/signoff/full --record`` ran at that commit (section 3), without the
own checks again: the commit changed only the views and the pending list,
which no stage or own check reads.

1 What changed since release 1.1
================================

The RTL and the block's constraints are those of release 1.1. The flow
changed in the repair of hold (design specification, section 5):

- Hold is repaired at 0 ps before routing (25 ps, 35 ps behind input
  ports, in release 1.1) and at 13 ps on the extracted routed layout, with
  20 ps of setup kept, in an ECO stage of two rounds. Each round extracts
  its routed input in a session of its own (``flow/extract.tcl``), repairs
  on those parasitics (``flow/eco.tcl``, ``flow/hold_repair.tcl``), clears
  the wires over its new cells (``flow/eco_clear.py``) and routes
  incrementally (``flow/eco_route.tcl``).
- Each fallback round of HB1 cells reads the round's extraction again,
  since ``repair_timing`` leaves every net that it touched on the
  placement estimate (63fcb43).
- ``make signoff`` stops before ``signoff run`` when a rebuilt view
  differs from the committed one.

2 Stages
========

The following table gives each stage of the first ``make signoff``, from
the logs' times.

.. table:: Stages of run release_1_2

   ===========================  ===========  ==============================================
   Stage                        Time         Result
   ===========================  ===========  ==============================================
   synthesis                    9 min        112,733 cells, as in release 1.1
   floorplan                    3 min        as in release 1.1
   placement                    15 min       ``3_place.odb`` equal byte for byte to run
                                             ``hold_eco``'s
   clock tree and repair        6 min 29 s   ``4_cts.odb`` equal to run ``hold_eco``'s
   global route                 13 min       no overflow; ``5_1_grt.odb`` equal to run
                                             ``r13``'s
   detailed route               1 h 13 min   0 violations after 7 iterations (30,361,
                                             3,801, 2,352, 56, 6, 6, 0), 35.8 GB peak;
                                             ``5_3_fillcell.odb`` equal byte for byte to
                                             run ``hold_eco``'s first route
   ECO round 1, repair          19 min       extraction read hold -11.4 ps; 1,893
                                             endpoints under 13 ps; 1,851 new or resized
                                             cells, 25 of them HB1 fallback cells
                                             (10, 5, 5, 5 in four rounds)
   ECO round 1, route           66 min       wires of 6,034 nets cleared; 0 violations
                                             after 5 iterations (14,581, 796, 369, 2, 0)
   ECO round 2, repair          10 min       extraction read hold +9.0 ps; 138
                                             endpoints under 13 ps; 138 cells, 2 of them
                                             HB1 fallback cells
   ECO round 2, route           54 min       wires of 677 nets cleared; 0 violations
                                             after 4 iterations (2,302, 191, 125, 0);
                                             528,758 um of wire
   final stage, GDS             11 min       the final session read hold +11.47 ps at
                                             the fast corner
   own checks, views            16 min       every own check passes
   ===========================  ===========  ==============================================

Synthesis through the first detailed route repeated run ``hold_eco``
byte for byte at each database compared except the global route, whose
database equals run ``r13``'s (a fresh clone of 6d97882) and differs from
run ``hold_eco``'s in 60 KB; the detailed route built from it is the same
file as run ``hold_eco``'s. The first ECO round therefore started from the
layout that variant ``r12_single`` repaired, and differs from it only by
the fallback rounds' second reading of the extraction: 25 HB1 cells
against 11, of which 20 form chains of four behind ``scan_in[4]``,
``[5]``, ``[6]``, ``[10]`` and ``[11]``, whose nets the second reading
puts low. Its extracted route read +9.0 ps against ``r12_single``'s
+4.4 ps.

The own checks on the final database printed::

   check_slices: PASS, 480 slice registers inside their slices
   scan_shift: PASS, 16 chains and 12726 flops shift through saker_irc.v
   vt_share: PASS, SLVT share 0.49% within the limit of 35%
   hold_cells: PASS, 3,014 hold cells within the limit of 4,000
   check_floorplan: PASS, 3_place.odb

and the four-state simulation passed and caught its fault. The hold-cell
count of the release commit left out the two fallback cells named under
``u_tone_buffer`` (the name pattern matched only top-level
``eco_hold_*``). With the pattern corrected on main, the same database
reads 3,016 hold cells: 2,899 HB and 117 BUFx2; 1,549 on scan links only,
83 on scan links and logic, 1,384 functional; 27 ECO fallback cells.

3 Sign-off
==========

``signoff run signoff/saker_irc.toml -D variant=base -j 14 --out
build/signoff/full --record`` ran at 52171ca from 12:03 to 12:30 UTC
(1,583 s) and ended in SIGNOFF PASS::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 682 s
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saker_irc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock folder stood beside the clone, so ``lock`` compared the locked
files (3 of 3), and ``rebuilt`` found the committed views equal to the
rebuilt ones (5 of 5). ``signoff/pending`` was empty, and ``goals`` passed
all nine goals, release 1.2's four among them: cell area 15,758 um2
(at most 15,900), setup +23.65 ps at SS (at least +17.3), hold +11.47 ps
at FF (at least +10.0) and 101.24 mW (at most 102.12). The worst hold
endpoints are ``u_weights/g_lane[5].u_lane/product_sum_q[29]`` in the
functional mode and ``u_weights/weights_q[2][121]`` (+11.9 ps) in the
shift mode; the worst setup path starts at ``rst_n``. The static drop is
1.89% (VSS) and 2.22% (VDD). The recorded figures are commit 4740e90
(``runs/signoff.csv``), and the excerpt is ``runs/release_1_2_signoff.txt``.

4 Release 1.1 and release 1.2
=============================

The following table compares release 1.1 (run ``eco_r3``, sign-off in
``build/signoff/release_eco`` of its session) with release 1.2. Power by
group comes from ``python3 scripts/power_groups.py`` on both sign-off
folders; the macros' 14.00 mW of ``power.macro_mw`` come on top of the
sum of instances.

.. table:: Release 1.1 and release 1.2 at sign-off

   ==================================  ===================  ===================
   Figure                              release 1.1          release 1.2
   ==================================  ===================  ===================
   hold cells, HB                      11,233               2,899
   hold cells, BUFx2                   395                  117
   hold cells on scan links only       not counted          1,549
   hold cells on scan links and logic  not counted          83
   hold cells, functional only         not counted          1,384
   logic cells (groups below)          122,721              114,100
   cell area                           16,631 um2           15,758 um2
   power, total                        102.12 mW            101.24 mW
   power, macros                       25.36 mW             25.37 mW
   power, clock network                16.13 mW             16.11 mW
   power, registers                    19.92 mW             20.00 mW
   power, logic                        25.49 mW             25.47 mW
   power, hold cells                   1.23 mW              0.29 mW
   power, leakage                      0.91 mW              0.91 mW
   setup, func SS / TT / FF            +22.8 / +162.2 /     +23.6 / +177.5 /
                                       +233.7 ps            +219.3 ps
   hold, func SS / TT / FF             +32.4 / +24.1 /      +25.9 / +19.2 /
                                       +13.3 ps             +11.5 ps
   setup, shift SS                     +6,043.6 ps          +6,059.3 ps
   hold, shift SS / TT / FF            +32.4 / +24.1 /      +25.9 / +19.2 /
                                       +13.3 ps             +11.9 ps
   wire length                         537,510 um           528,760 um
   detailed route                      1 h 27 min,          1 h 13 min,
                                       6 iterations         7 iterations
   ECO route                           41 min 52 s,         66 min, 5 iterations;
                                       4 iterations         54 min, 4 iterations
   ==================================  ===================  ===================

Release 1.1's hold cells by role were not counted at its release; its
11,628 are 11,231 HB after the tree, 395 BUFx2 at global route and two ECO
HB1 cells. The slack per mode and corner is the worst ``slack`` line of
each ``timing/MODE/CORNER`` report of the sign-off folders.

5 Release bars
==============

With the committed views and the recorded figures in 4740e90,
``signoff run signoff/saker_irc.toml -D variant=base -j 14 --release --out
build/signoff/release`` ran in the clone from 12:32 to 13:03 UTC (1,830 s)
and ended in SIGNOFF PASS under the release bars::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saker_irc: 30 passed; not applicable: frozen, antenna, levels, faults

The excerpt is ``runs/release_1_2_bars.txt``.

6 Views
=======

``make views-check`` on the release views (in the clone, after the
record run had started): OpenROAD placed the abstract in a 400 x 250 um
die and routed its 282 nets with no violation, and OpenSTA met the port
budgets of both modes on each corner's pair of models with the plain SDC
and no helper in the session: worst hold +56.9 ps at SS and +24.6 ps at
FF, worst setup +124.8 ps at SS, and hold at the east outputs on the early
models +96.4 ps at SS and +41.2 ps at FF (early clock-to-output 250.9 to
279.5 ps at FF, late 278.0 to 308.0 ps). ``make views-check-fault`` then
failed the check on all three of its faults (the abstract without
``tone_valid``, the SDC that sources the helper, the late model renamed as
early), as it should.

7 Pictures
==========

``runs/release_1_2_floorplan.png`` (``make floorplan-image`` on the final
database) and ``runs/release_1_2.png`` (``make gds-image``).

8 Commands
==========

::

   git clone main rel12 && cd rel12 && ln -s CACHE/rel12_build build
   make signoff SIGNOFF_ARGS=--record
   make views-update          # then: signoff/pending emptied, commit 52171ca
   # after the record run: runs/signoff.csv committed, 4740e90
   signoff run signoff/saker_irc.toml -D variant=base -j 14 --out build/signoff/full --record
   signoff run signoff/saker_irc.toml -D variant=base -j 14 --release --out build/signoff/release
   make views-check
   make views-check-fault
   make floorplan-image CHECK_ODB=build/flow/results/asap7/saker_irc/base/6_final.odb
   make gds-image

9 Release notes
===============

Release 1.2 keeps the sign-off of release 1.1 and adds two goals, at most
4,000 hold cells and 15,900 um2 of cells, against 11,628 hold cells and
16,631 um2 in release 1.1. The design specification, section 5, derives
the repair on the extracted routed layout from run ``hold_spread``. One
ECO round was not enough, because its route rebuilds clock nets over the
new cells (variant ``r12_single``, +4.4 ps). The second round then missed
a macro pin, because ``repair_timing`` leaves the nets that it touched on
the placement estimate (variant ``r12_round2b``, +6.7 ps), which 63fcb43
fixes (``runs/eco_extract.rst``, sections 4 and 6).

Release 1.2 also answers the release 1.1 review (design review, section
4). H1, H2 and H4 pass with the plain SDC of each mode and corner, the
early Liberty models and this run. For H3, CI runs its parts side by side
and stops the flow at global placement (``runs/ci_parallel.rst``), but it
still takes about 25 minutes. The data tables of the integration notes are
generated from this run by ``make integration-tables``.
