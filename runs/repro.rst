=============================================
Run repro: one make signoff in a fresh clone
=============================================

Run ``repro`` is ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a
fresh clone of commit 9dd92c8 with an empty ``build/``, started at 10:32 UTC
on 2026-12-26. The flow ran at its pinned 12 threads, and the clone stood
beside the lock folder. 9dd92c8 is the release flow with the ECO hold list
``flow/eco_hold.txt`` as the ECO stage's default. During detailed routing
(11:42 UTC) the clone was fast-forwarded to 12502c6, which adds only the
views, records and documents of run ``eco_r3``, so that sign-off's
``rebuilt`` check compares the views that this run builds with the
committed views of run ``eco_r3``. No flow, constraint or RTL file changed
in that step, and every stage had been built or was built from 9dd92c8's
files. Run ``eco_r3`` and the sign-off of run ``eco_r3`` shared the machine
until 11:27.

1 Databases
===========

The following table compares each database of the run with the same file
of run ``release`` (through the fill) or run ``eco_r3`` (the ECO stage).

.. table:: Databases of run repro against the runs they repeat

   ======================  ===========  ============================================
   Database                Against      Result
   ======================  ===========  ============================================
   ``1_synth.odb``         release      same checksum
   ``2_floorplan.odb``     release      same checksum
   ``3_place.odb``         release      same checksum
   ``4_cts.odb``           release      same checksum
   ``5_1_grt.odb``         release      32 bytes shorter; the log, its repair and
                                        ``route.guide`` equal
   ``5_2_route.odb``       release      same checksum
   ``5_3_fillcell.odb``    release      same checksum
   ``5_4_eco_grt.odb``     eco_r3       same checksum
   ======================  ===========  ============================================

The detailed route printed the same violation counts, wire lengths and via
counts in each of its six iterations as run ``release`` (30,674, 3,744,
2,620, 149, 6 and 0 violations, 537,503 um), and the ECO stage made the
same edit as run ``eco_r3``:

::

   [INFO FLW-0124] eco: 0 port buffers, 0 scan_en buffers, 0 clock drivers moved, 2 hold cells
   [INFO FLW-0157] eco: wires removed from 12 nets over 2 new or moved cells (12 of them untouched by the edit)

The synthesized netlist differs from run ``release``'s only in the source
paths of its attributes (the clone's folder name).

2 Result
========

The following table gives the stages of the run.

.. table:: Stages of run repro

   ===========================  ===========  ==============================================
   Stage                        Time         Result
   ===========================  ===========  ==============================================
   synthesis                    9 min        as in run ``release``
   floorplan                    3 min        as in run ``release``
   placement                    18 min       as in run ``release``
   clock tree and repair        19 min       as in run ``release``
   global route and repair      18 min       as in run ``release``
   detailed route and fill      1 h 12 min   0 violations after 6 iterations
   ECO edit and route           47 min       2 hold cells; 188, 148, 141, then 0
                                             violations
   final report and GDS         9 min        ``6_final.odb``, DEF, netlist equal to
                                             run ``eco_r3``'s
   own checks and views         12 min       every own check passes
   sign-off                     27 min       SIGNOFF PASS
   total                        3 h 54 min   10:32 to 14:27 UTC
   ===========================  ===========  ==============================================

The final database, DEF and netlist have the checksums of run ``eco_r3``'s.
The SPEF differs in its date line alone. The GDS has the same size and the
same 16,288,483 records, and its 188 library and structure headers differ
in their dates (compared record by record outside the repository).

The own checks passed (slice check 480 of 480, scan shift of 16 chains and
12,726 flops, SLVT share 0.47%, floorplan check, four-state simulation), and
``signoff run --record`` ended in SIGNOFF PASS, 29 passed and 5 not
applicable (frozen, antenna, levels, faults, record), with the lock 2 of 2
and ``rebuilt`` 3 of 3 against the committed views of run ``eco_r3``. The
``runs/signoff.csv`` that it wrote equals the one of run ``eco_r3`` in every
figure, so the file in the repository did not change. The excerpt is
``runs/repro_signoff.txt``::

   SIGNOFF PASS saker_irc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures are those of run ``eco_r3`` (``runs/eco_r3.rst``, section 3):
setup +22.8 ps at SS, hold +13.3 ps at FF, static drop 1.89% and 2.22%,
102.1 mW.

3 Open
======

- The clone was fast-forwarded during the run, by commits that change no
  file that a stage or check reads except the committed views, records and
  documents. No run has gone from start to end on one commit that holds
  these views.
- The release bars of this layout ran on run ``eco_r3``
  (``runs/eco_r3_bars.txt``), not in this clone.
