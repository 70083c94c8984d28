==========================================
Run ci_parallel: CI parts side by side
==========================================

Run ``ci_parallel`` timed each part of ``make ci`` in clean clones with an
empty HOME, first as the parts ran one after another through detailed
placement (main at 32a4d29) and then with the parts side by side and the
flow stopped at global placement (the change of 1fc84aa, on 32a4d29). Both runs were held to cores 0
to 9 (``taskset -c 0-9``) while flow runs of other variants used the rest
of the machine. The whole ``.ci/run`` took 2,432 s before and 1,493 s
after, and ended in ``ci: 6 passed, 0 failed`` both times.

1 Parts
=======

The following table gives the time of each part. Before, each part ran
alone. After, the parts ran side by side, and each time counts from the
part's own start.

.. table:: Parts of make ci, run ci_parallel

   ======================  ===============  ===============  ==============
   Part                    Before (s)       After (s)        Threads after
   ======================  ===============  ===============  ==============
   ci-signoff              289              336              6
   four-state              17               18               1
   elaboration             13               13               1
   inverter-block          31               30               2
   synthesis               532              483              5
   floorplan               110              103              5
   placement stages        983              651              5
   legalized copy          \-               11               1
   check-flow              203              242              2
   check-floorplan         33               55               1
   floorplan fault case    36               57               1
   check-slices            3                4                1
   slice fault case        4                7                1
   scan-enable-slew        42               69               2
   ci-early                136              191              6
   total                   2,432            1,493            \-
   ======================  ===============  ===============  ==============

Before, the placement stages were global placement (690 s), resizing
(103 s) and detailed placement (141 s). After, they are the I/O placement
steps (35 s) and global placement (616 s), so global placement gains
little from more threads.

2 Critical path
===============

Synthesis, floorplan, global placement, the legalized copy and
``check-flow`` follow one another, and take about 1,450 s of the 1,493.
``check-flow`` runs its two supply checks one after the other (about 47 s
and 62 s), and the I/O placement steps do nothing here (about 35 s).
Removing both would still leave CI above the aim of 20 minutes, since
synthesis and global placement alone take 18 minutes at the flow's
settings.

3 Checks that read the legalized copy
=====================================

Global placement leaves cells off the rows and six of them inside macro
keep-outs, and the buffers that it adds have no supply pins until detailed
placement, so ``check_power_grid`` fails there with PSM-0069. The flow
check and the floorplan check with its fault case therefore read a copy
that ``tests/flow/legalize.tcl`` legalizes and connects as detailed
placement does, without resizing. The slice check, its fault case, the
``scan_en`` slew estimate and ``signoff run --early`` read the global
placement itself. On a copy with an SDC pin that matches nothing, an
output without a delay, a macro set to PLACED and an unconnected supply
pin, ``check-flow`` failed with seven problems. On a copy built with an
empty hook it failed with ten supply-pin problems. Neither case is
committed.

4 Replay on main
================

A clean clone of main at 1cd634b ran ``.ci/run`` with an empty HOME and
only PATH set, from 23:20:16 to 23:44:47 UTC on 2026-12-26: 1,471 s, exit
0, ``ci: 6 passed, 0 failed``. For its first seven minutes the last
iterations of a 12-thread detailed route (variant ``hold_eco_full``) ran
beside it, and a 4-thread timing session for the next seven.

5 Not done
==========

- The machine was shared during both runs, so the times are not those of
  an idle machine.
- The global placement of variant ``ci`` at 5 threads had the checksum
  prefix of the 12-thread one once. That was not repeated.

6 Parts of make ci
==================

The following table gives what each part of ``make ci`` checks. The parts
that run at the same time need at most 15 cores.

.. table:: Checks of make ci

   ==================  ==========================================================  ===========================
   Target              Checks                                                      Threads
   ==================  ==========================================================  ===========================
   ``ci-signoff``      ``signoff run --only lock,design,bench,coverage,mutants``   6
   ``four-state``      four-state simulation and its fault case                    1
   ``elaboration``     elaboration check of the multiplier counts                  1
   ``inverter-block``  inverter unit bench, its block-write check and that         2
                       check's fault case
   ``ci-flow``         synthesis, floorplan and global placement, the constraint,  5 for the flow, 1 or 2 a
                       macro and supply check, the floorplan check and the slice   check
                       check with their fault cases, the ``scan_en`` slew
                       estimate
   ``ci-early``        ``signoff run --early`` on the global placement             6
   ==================  ==========================================================  ===========================

The flow in CI stops at ``3_3_place_gp`` and writes the flow variant
``ci``, so CI never touches the release variants, their stage results or
their pinned 12 threads.
