=======================================================
Trial netlist 3, placement and a first clock tree
=======================================================

Run ``v3`` took the RTL of commit 2c648b8, with the inverter's products in
carry-save form and one more multiply-add stage, through ``make place`` at 8
threads, then through the flow's clock tree step with the repair of the
``post_cts.tcl`` hook. Timing is at SS with 5% OCV and 27 ps setup
uncertainty, from ``make flow-report`` on the placed database and from the
repair log of the clock tree step.

1 Placement
===========

Setup after placement is within 5% of the period for the first time. The
following table compares the three trial placements.

.. table:: Placement of the trial netlists

   ==========================  ===============  ===============  ===============
   Figure                      trial_place_1    trial_place_2    trial_place_3
   ==========================  ===============  ===============  ===============
   synthesized cells           128,087          not recorded     111,890
   placed cells                127,895          113,946          110,639
   cell area (um2)             16,238           14,912           14,714
   core (um)                   263.5 x 131.8    not recorded     259.2 x 129.6
   utilization, placed         0.556            not recorded     0.530
   WNS at SS (ps)              -326.3           -330.2           -10.7
   TNS at SS (ns)              -14.58           -34.33           -0.089
   worst hold at FF (ps)       -4.6             -1.5             -2.9
   ==========================  ===============  ===============  ===============

The remaining misses are 25 endpoints of the sequencer's 32-bit tone counter
(-10.7 ps, from ``u_sequencer/config_q[0]`` through the increment into
``u_sequencer/u_tones/count[27]``) and 2 of the inverter's product register
(-3.5 ps, ``u_inverter/u_fma/product3_q_q[34]``). ``check_slices`` found all
480 slice registers inside their slices, and ``check_floorplan`` passed
(core 259.2 x 129.6 um, outline at 0.538, 16 chains holding all 12,401 scan
flops). SLVT is 2 cells (0.0%), since no setup repair runs before the tree.

2 Clock tree
============

The tree step finished in 837 s. Repair after the tree, with the port
budgets on the built tree, gave the following lines.

.. code-block:: text

   [INFO RSZ-0094] Found 70 endpoints with setup violations.
          0* ...  -177.176   -49769.2   -1455.9   70  u_weights/u_engine_gate/u_icg/ENA
       final ...   -79.593   -48990.4    -102.5    2  u_reset_sync/stage1_q$_SDFF_PP1_/D
   [INFO RSZ-0046] Found 9641 endpoints with hold violations.
       final ...   -17.241   -449.268    soft_data_q[0]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13564 hold buffers.

Two causes stand out. The clock gate enables of the weight generator start
at -177 ps, because the gate's enable must arrive before the gated clock
rises, a cycle shortened by the tree's insertion delay. Repair cleared them.
The last two setup misses are the first stage of the ``rst_n`` synchronizer,
whose 445 ps input delay now counts from the tree's mean arrival while the
bound of one period ignores the latency. The hold repair inserted 13,564
buffers (6.1% of the area), nearly all on scan inputs, where a flip-flop's
output feeds the next one's scan input directly. Those paths are real only in
the shift mode, and the flow times the functional SDC alone.

3 Global route
==============

Global routing of the tree's database (``do-grt``) ended with no overflow
after three extra iterations. Its repair and timing report had not finished
when this record was written.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Total   4745895    909278   19.16%      0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 719290 um

4 Not checked
=============

Detailed routing, extraction, sign-off timing in both modes,
power, IR drop, DRC and LVS were not run on this database. The clock-pin
slew and the skew at port registers were not measured.
