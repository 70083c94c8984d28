=============================================
Trial netlist 2, placement with the OCV derates
=============================================

The second placement (build variant ``base``, ``make place`` at 8 threads)
took the residual unit with its operand and difference registers (commit
acf6c90) and the constraints with 5% OCV on cells and nets and 10% on the
typical-only SRAM views. The inverter files were read from the working tree
while their timing change was being made, so this run's inverter is neither
that of acf6c90 nor that of 2c648b8. Timing is at SS with ideal clocks and
placement parasitics, from ``make flow-report``.

1 Results
=========

The following table compares the two trial runs.

.. table:: Placement before and after

   ==========================  ===============  ===============
   Figure                      trial_place_1    trial_place_2
   ==========================  ===============  ===============
   placed cells                127,895          113,946
   cell area (um2)             16,238           14,912
   WNS at SS (ps)              -326.3           -330.2
   TNS at SS (ns)              -14.58           -34.33
   worst hold at FF (ps)       -4.6             -1.5
   failing units               residual,        inverter
                               inverter,
                               weights
   ==========================  ===============  ===============

The residual and weights units now meet setup after placement. The TNS grew
because the derates now apply (they were missing from the first run, which
the early check showed). Every failing endpoint is in the inverter's complex
multiply-add, on the path from an operand register through the product into
``u_fma/lower_q``:

.. code-block:: text

   Startpoint: u_inverter/u_fma/a0_q_q[1]$_DFF_P_
   Endpoint:   u_inverter/u_fma/lower_q[0][53]$_DFF_P_
   u_inverter  -330.2 ps  208 failing endpoints

2 Fix that followed
===================

Commit 2c648b8 puts the products of the multiply-add in carry-save form with
one adder a stage and adds one stage to the multiply-add (the schedule still
finishes in 140 cycles). Its synthesis first stopped on a 7,936-bit schedule
table that Yosys infers as a read-only memory, above the flow's limit of
4,096 bits, and the limit was raised for it. The run that takes this change
is ``v3``.
