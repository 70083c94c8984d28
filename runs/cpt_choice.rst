====================================
Cycles per tone at first synthesis
====================================

The planned size is about 45,000 synthesized and 50,000 placed cells, with
``CPT`` = 2 and an accepted range of 2 to 3. The first synthesis of the full
RTL came out far above that, so both values were counted before the choice
was made.

1 Counts
========

The following table gives the counts. The flat trial is
``scripts/cpt_trial.sh`` (Yosys and ABC at 889 ps on the LVT slow-corner
Liberty, flattened, no scan) on the working tree of commit 2f73ca4. The flow
figure is ``make synth`` of the same RTL, recorded in ``trial_place_1.rst``.

.. table:: Synthesized size by CPT

   ===========================  ===========  ===========  ============
   Run                          CPT = 2      CPT = 3      Plan
   ===========================  ===========  ===========  ============
   flat trial, cells            90,464       81,049       about 45,000
   flat trial, flip-flops       11,914       11,495
   project flow, cells          128,087      not run
   ===========================  ===========  ===========  ============

``CPT`` = 3 saves 10% of the cells, because only the multipliers of the
residual, covariance, weights and apply units shrink. The flip-flops, the
inverter and the control stay the same.

2 Trial of CPT = 3
==================

The bench was run once on a copy with ``CPT`` = 3 and cases generated for it
(``signoff run --only design,bench`` in a scratch copy). The workload run
passed bit for bit with ``FIGURE cycles`` 87,058 and ``FIGURE latency_cycles``
600. Seven runs failed on the assertions of the residual and apply units that
their inputs come at least ``CPT`` cycles apart. At ``CPT`` = 3 a new RB-slot
may start two cycles after the last tone of an RB-slot that it cuts short, so
the shared multipliers of the streaming units receive two tones in
overlapping cycles. The case generator also holds two checks that assume
``CPT`` = 2 (the 3-cycle spacing case and one distinguishability check of the
reset sweep).

3 Choice
========

``CPT`` stays at 2. The design does not yet work at ``CPT`` = 3 for every
input that the interface allows, and the 10% that it would save does not
bring the size near the plan at either value. The size stands as an open item
with its cause, which lies in the units themselves (the weight generator
alone is 42,900 placed cells against 9,000 planned).
