=========================================================
Full pass 2: the whole layout again, with every fix in it
=========================================================

Run ``full_pass_2`` is ``make signoff FLOW_VARIANT=fp2 SIGNOFF_ARGS=--record``
in a fresh clone of the repository with an empty ``build/``, at 8 threads:
every stage from synthesis to the GDS, the ECO stage, the project's own
checks and the full ``signoff run`` in both modes at every corner. The clone
started at commit fc67b6e. Six later commits were pulled into it while it
ran, each before the first stage that reads the files it changed:

- b619860 and aede4ed (edit summary wording, the ECO's idempotence) before
  placement;
- f6f45b6 (one port-buffer path, do-not-touch set after connecting) before
  placement;
- 72d36d6 (port buffers not do-not-touch): the first placement stopped with
  RSZ-3006, where ``repair_design`` could not buffer a flop's net feeding a
  do-not-touch scan-out buffer; placement was then redone from its start by
  its stamp;
- 168cbb3 (the floorplan check allows M7 straps), before the own checks;
- 513464c (signoff/pending without the rows of the causes fixed here),
  before the sign-off step.

``make signoff`` ran for 3 h 54 min from the restart of placement (15:04
to 18:58 UTC) and ended in SIGNOFF FAIL: 25 checks pass, ``electrical`` and
``ir`` fail, 7 are not applicable. Every own check passed. The ECO stage of
this run found nothing to edit. An ECO for the ``electrical`` miss then ran on
the routed database and was stopped in its detailed route (section 5).

1 What changed since full pass 1
================================

Each change answers a failure of full pass 1 or of its ECO
(``runs/full_pass_1.rst``, ``runs/full_pass_1_eco.rst``).

- Synthesis (``flow/synth.tcl``) maps register arrays word by word and keeps
  every flop until mapping, for the ``rtl`` check's 425 unpartnered RTL
  registers. The netlist has 112,276 cells (111,890 before) and 12,726 scan
  flops (12,401).
- The power grid (``flow/pdn.tcl``) joins M6 to M8 through M7 straps of
  0.288 um at a 10.8 um pitch for each net, for the 48 M7.W.2 markers. The
  straps take 5.1% of M7 over the core (``make check-floorplan``), so the
  floorplan check now allows supply on M7 up to 10% of it, in place of none.
- Constants behind a unit's inverters and buffers become tie cells
  (``scripts/fold_constants.tcl``, after the floorplan), for the constant
  net ``u_weights/u_reciprocal/u_step/_0157_`` whose INVx1 drove 144 pins at
  1.07 ns. The run folded 8 such cells.
- The scan ports' buffers and the ``scan_en`` tree are built after stitching
  at global placement (``flow/post_global_place.tcl``, ``flow/edits.tcl``),
  so that the router sees them from the start, for the setup misses, the
  ``scan_en`` slew and the 6 scan ports without a buffer. The run added 32
  port buffers and 585 tree buffers (512 BUFx4f, 73 BUFx12f).
- A clock leaf driver more than 64 um from its farthest register moves to
  its registers' centroid before the repair after the tree
  (``flow/post_cts.tcl``), for the 6 clock pins over the slew limit. The run
  moved ``clknet_2_3_0_u_weights/control_clk``'s driver (70 um).
- Global routing holds back M2 to 0.55, M3 to 0.40 and M4 to M7 to 0.20 of
  their capacity (``flow/pre_global_route.tcl``), for the detailed route's
  2 h 50 min and the 80% of its first violations on M2.
- The ECO stage (``flow/eco.tcl``) checks the routed database for a port
  without its buffer, a ``scan_en`` without its tree and a far clock leaf
  driver, and edits and reroutes only if it finds one.

2 Synthesis to global route
===========================

.. table:: Stages of full pass 2 (logs of the run)

   ==========================  ==========  =========================================
   Stage                       Time        Result
   ==========================  ==========  =========================================
   synthesis                   9 min       112,276 cells
   floorplan                   1 min       12,726 flops to SDFH; 8 constant cells folded
   global placement            11 min      16 chains; 32 port and 585 tree buffers
   resize, detailed placement  4 min       113,027 cells, 15,033 um2 placed
   clock tree and repair       13 min      1 leaf driver moved; 10,543 hold buffers
   global route and repair     29 min      no overflow; 1,028 hold buffers
   ==========================  ==========  =========================================

At placement (``make flow-report`` on ``3_place.odb``) the worst setup path
at SS missed by 116.4 ps (TNS -3.78 ns), against -9.9 ps in full pass 1,
inside the inverter's multiplier (``u_inverter/u_fma``, from
``product_carry_q[0][14]`` to ``product3_q_q[35]``, with 224 ps of slew at
the first flop's output). The repair after the tree ended at +0.5 ps (87
endpoints repaired) and the one after global routing at +0.8 ps (65), with
hold met at the 20 ps margin at FF after both.

Global routing ended with no overflow on any layer. The following lines are
from its log.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      452327     246988   54.60%      0 /  0 /  0
   M3      849424     321259   37.82%      0 /  0 /  0
   M4      864748     234114   27.07%      0 /  0 /  0
   M5      859414      56805    6.61%      0 /  0 /  0
   M6      656117      50308    7.67%      0 /  0 /  0
   M7      698417       1362    0.20%      0 /  0 /  0
   Total   4380447    910836   20.79%      0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 721293 um

M2 carries 246,988 units of demand against 343,904 in full pass 1, and M4
to M6 take the rest.

3 Detailed route, ECO, fill and GDS
===================================

Detailed routing (``do-5_2_route``, 8 threads) took 1 h 52 min against
2 h 53 min in full pass 1, at a peak of 35.6 GB. The following table gives
the violations at the end of each iteration.

.. table:: Detailed route iterations

   =========  =============  ===========
   Iteration  full_pass_2    full_pass_1
   =========  =============  ===========
   0          30,515         37,291
   1          3,695          4,667
   2          2,454          3,262
   3          49             167
   4          2              22
   5          0              0
   =========  =============  ===========

Iteration 0 took 28 min 40 s (45 min 55 s before) and iteration 1 36 min
48 s (52 min 18 s). Its violations still lay mostly on M2 (11,565
end-of-line keep-out, 7,234 recheck, 1,675 shorts, 1,488 end-of-line). The
routed design has 531,246 um of wire (M2 128,197, M3 194,801, M4 146,445,
M5 32,220, M6 28,745 and M7 834 um) and 1,154,661 vias.

The ECO stage (``5_4_eco``) read the filled database and found every scan
port buffered, the ``scan_en`` tree in place and no clock leaf driver far
from its registers, so it wrote the database unchanged and its route step
skipped detailed routing. Fill, the final report and the GDS merge then
took 9 minutes.

``make congestion-map`` on the global route gives the picture below. Over
M2 to M7 the guides fill 26.0% of the track length on average and 88% in the
fullest 2.16 um bin, at (234.4, 109.1) um, beside the east edge of the
weight buffer macro; 0.07% of the bins are over 80%. The layout picture of
the README is ``make gds-image`` of the GDS.

.. image:: full_pass_2_congestion.png

4 Sign-off
==========

The own checks of ``make signoff`` passed on the final database: the slice
check (480 of 480 registers inside their slices), the scan shift simulation
(16 chains, 12,726 flops), the SLVT share (0.43%), the floorplan check on
the placed database (core 259.2 x 129.6 um, 0.543 at the floorplan, supply
on 5.1% of M7, 16 chains) and the four-state simulation with its fault case.

``signoff run signoff/saker_irc.toml -D variant=fp2 -j 8 --record`` then
ran for 2,853 s. Its check lines are in ``full_pass_2_signoff.txt`` and its
figures in ``runs/signoff.csv``: setup slack +17.3 ps, hold slack +11.1 ps,
102.4 mW, 16,361.5 um2 of cells, 531,246 um of wire, 112,270 synthesized
cells.

.. table:: Sign-off checks of full pass 2

   ===========  ======  ==============================================================
   Check        Result  Note
   ===========  ======  ==============================================================
   slack        pass    36 of 36 items, both modes, every corner
   clocks       pass    16 of 16
   drc          pass    every judged item on 76 of 378 windows; 27,897 markers in 18
                        rules that signoff does not judge
   rtl          pass    7 of 7; 78 of 39,364 compare points rest on random cycles
   electrical   fail    7 of 13: 8 upper ``scan_en`` tree inputs at 0.42 to 0.66 ns of
                        slew at SS (limit 0.32 ns), at every corner in both modes
   ir           fail    VSS 3.49%, VDD 3.37% (limit 3%) at u_chest_buffer/u_second,
                        (40.9, 117.6) um
   others       pass    placement, size, structure, design, bench, coverage, equiv,
                        grid, crossings, lvs, parasitics, corners, exceptions,
                        constrained, sdc, gatesim, macros, power, routing, mutants,
                        goals
   N/A          \-      rebuilt, lock, frozen, antenna, levels, faults, record
   ===========  ======  ==============================================================

With rows for ``electrical`` and ``ir`` then added to ``signoff/pending``
(commit 994d4f1), ``signoff run --only electrical,ir`` on the same layout
read both as OPEN (860 s; last lines of ``full_pass_2_signoff.txt``). The
whole run was not repeated with those rows.

Every failure of full pass 1 (setup, clock-pin slew, the ``scan_en`` fan-out,
the port buffers, M7.W.2, ``rtl``) and the 144 pins of the constant net are
gone. Two new classes came with the fixes:

- ``electrical``: the tree builder of ``flow/edits.tcl`` puts the tree's
  root next to the ``scan_en`` port, on the south edge, and the root then
  drives the 8 buffers of the level below across the whole core, up to
  288 um away. The level below, 8 buffers each driving 8 over an eighth of
  the core, meets the limit.
- ``ir``: full pass 1 read 2.62% and 2.56%. Its grid joined each M8 strap to
  the M6 strap below along their whole length by via bars; the new grid
  joins them only where the M7 straps cross, every 10.8 um. The drop rose
  by about 0.8 points while the power rose by 0.9% (101.5 to 102.4 mW), so
  the fewer M6-to-M8 connections are the likely cause; no run has yet shown
  it. The worst point is at the chest buffer macro in the north-west.

5 ECO for the scan_en tree's root (stopped)
===========================================

After the full run, the ECO stage of commit ebad575 (``flow/eco.tcl`` with
``flow/eco_scan_root.tcl``) ran on the routed, filled database of
``full_pass_2`` through ``make gds``, 8 threads, as run
``full_pass_2_eco``. It moved the tree's root, ``scan_en_tree_3_0``, to the
centroid of its 8 loads, which cut its reach from 288 um to 126 um
(Manhattan), put a new BUFx12f next to the port to drive it, legalized both
with every other cell locked and removed the wires of the two nets. On the
placement estimate, the worst of the 8 inputs went from 1.01 ns to 0.23 ns
(the extracted figure in full pass 2 was 0.66 ns). Timing at global route
after the edit: setup +0.7 ps, hold +16.0 ps, no TNS.

The detailed route then took 9 min 15 s for pin access and 23 min 56 s for
its first iteration, which ended at 253 violations (M2 metal spacing 100,
M1 metal spacing 48, 69 shorts on M2 to M5, end-of-line, cut spacing
and M4 spacing the rest). Its second iteration stood at 211 violations 30% of the way
through when the run was stopped at 19:42 UTC, since a converged route, the
last stage and a sign-off subset could not all end within the session; no
ECO layout was judged by signoff. Commit 994d4f1 took the move back out
of ``flow/eco.tcl``, so that ``make signoff`` rebuilds the layout of full
pass 2 as judged; the move is to go into the tree builder itself
(``flow/edits.tcl``) for the next pass, where it needs no ECO route.

6 Open classes
==============

- ``electrical``: the ``scan_en`` root's 8 loads (above and section 5).
- ``ir``: 3.49% and 3.37% against 3% (above).
- Size: 112,276 synthesized cells against the ceiling of 100,000.
- Hold buffers: 11,571, about one for every 1.1 scan flops.
