==========================================
Surviving mutants of the sign-off draw
==========================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in the
control logic. Run ``release`` caught 28 of the 30 and 17 of the 20 (both
bars pass), and five drawn mutants survived. Run ``mut_bench``
(``signoff run signoff/saker_irc.toml --only design,bench,coverage,mutants -j 3``
on main at 4793ec5, with the RTL and bench of the release) drew the same
five and gave the same verdicts.

Each survivor was traced from the mutated expression to the block's
outputs by reading the RTL, and the cases that the benches reach were
counted by a monitor on the unmutated design, built in a scratch copy of
the testbench outside the repository (all twelve runs passed with it). No
survivor was found to change an output for an input that the interface
specification allows, so no bench check can catch one, and no test was
added. These arguments are not proofs: sign-off's own prover left all
five undecided within its time limit, and the monitor is not committed.

1 Survivors
===========

The following table gives each survivor and why it changes no output.

.. table:: Surviving mutants of run mut_bench

   ======  ==========================================  ==========================================================
   Number  Mutant                                      Argument
   ======  ==========================================  ==========================================================
   7       ``core_reset`` stuck at 0 in the reset of   In the first cycle after a core reset, ``tone_valid_q``
           ``tone_valid_q`` (top level)                holds the last ``tone_valid`` of the reset instead of 0.
                                                       That reaches only the sequencer's ``previous_first_q``.
                                                       No slot starts before a beat with ``tone_sos``, which
                                                       counts as a first beat either way, so both designs agree
                                                       from that beat on. The core_reset and reset_sweep runs
                                                       reach the case 4 times.
   13      bit 0 of ``scaled_q`` stuck at 0 in the     The rounded result changes only when the product of
           SINR's rounding sum                         ``log2_q`` and 3083 leaves 32,769 modulo 65,536, which in
                                                       the 18-bit range happens for ``log2_q`` = -24,669 and
                                                       -90,205 alone. Both give SINR codes of about -1,160 and
                                                       -4,243, which saturate to -128 in both designs. All
                                                       2^18 values of ``log2_q`` were enumerated, and
                                                       ``eq_sinr`` never differed.
   99      the covariance unit's reset stuck at 0 in   Reset also opens the unit's clock gate, and zeros shift
           the reset of ``first_q``                    through ``first_q`` while it is held, so five cycles of
                                                       reset clear it. The interface specification holds
                                                       ``rst_n`` low for at least 32 cycles.
   106     ``out_valid_q`` left out of the covariance  After the last tone of a slot, ``covariance_out_valid``
           unit's clock enable                         stays high until the next tone or reset while the rest
                                                       of the pipeline is empty. Its one load is the inverter's
                                                       start, which also needs ``accept_line_q``, and the real
                                                       valid is always high where that bit is (RTL assertion
                                                       ``handover_on_time``). 11 of 12 runs reach the case 69
                                                       times.
   107     ``start`` inverted as the condition of the  ``enable_q`` is read only at program steps 6 to 14, where
           inverter's ``enable_q``                     the off-diagonal pairs are loaded. The mutant loads
                                                       ``irc_enable`` at every edge but the start, so it agrees
                                                       from step 2 on, and ``irc_enable`` changes only at an
                                                       accept, 10 cycles before a start. A stale value at a
                                                       start occurs 55 times in the runs, never at a load step.
   ======  ==========================================  ==========================================================

2 Open
======

- The five stay survivors in every sign-off run until the prover decides
  them or the draw changes. The bars pass without them (93.3% of all,
  85.0% of the control mutants).
- Mutant 99 would show with a reset shorter than five cycles, which the
  interface specification does not allow, and no bench drives one.

Release 1.3: mutant 113
=======================

The mutant draw over release 1.3's patched RTL (``signoff run
signoff/saker_irc_eco.toml --only design,bench,coverage,mutants``, folder
``build/signoff/eco_function``) passed, with survivors 7, 13, 97, 104 and
105, which are release 1.2's 7, 13, 99, 106 and 107 under new numbers, and
a new one, 113.

Mutant 113 (``combined[5]`` stuck at 1 as the condition of ``leading = 35 -
bit_index`` in the inverter's multiply-add) changes an output. A sum below
32 in the 36-bit frame is then left unnormalized, with a mantissa below
2^16 and an exponent up to 5 higher, and a zero sum keeps exponent top - 11
instead of -128. The value is exact, so the pivot reciprocal and the block
conversion are not affected. As the accumulator of the next multiply-add,
however, it makes the alignment of the product up to 5 bits coarser. A real
slot in which antenna 2 equals antenna 0 except for one tone (``LOAD_FLOOR``
0, soft symbols 0) leaves a sum of 1 in D2_0. D2 then rounds to 93,932
instead of 93,933 x 2^-47, and three entries of R^-1 move by 1 LSB. The slot,
sent twice, now ends the ``saturation`` run of the patched testbench. With
the mutant planted by hand in a copy of the RTL and assertions off, that run
fails with 26 output cycles of mismatches (first at cycle 3305), and it
passes on the unmutated RTL. In RTL simulation with assertions on, the
assertion ``exponent_range`` stops the mutant at its first zero sum, but the
netlists carry no assertions. Sign-off's draw on the testbench with that
slot (run ``rejection_causes``) caught mutant 113 and left the other five.

Release 1.3: planted mutants of the new logic
=============================================

Besides sign-off's draw, 19 mutants of the new logic were planted by hand
in a scratch copy of the patched RTL, each selected by a ``+mutant``
plusarg, and every run of the patched testbench was run on each. The
planting script is not part of the repository. Mutant 19 keeps loading
the cause bits of ``snapshot_hold_q`` from the core in every cycle, so
that a snapshot can show a cause before its ``ERRORS`` count. It survived
the testbench of 4a1ab72, whose reads never fell in that window, which
is about 10 core cycles after each snapshot load.

The ``protocol`` run now ends with the first rejection after a clear swept
over the snapshot handshake. The handshake runs freely (one round trip
every 6 ``hclk`` cycles), so rejections 1,243 core cycles apart land 1,027
ps later against it from step to step, and 28 steps cover 1.2 round trips.
Each step polls 12 ``REJECT_CAUSE`` reads, each between two ``ERRORS``
reads, from 60 cycles before the rejection. A read may go unpaired only
where ``ERRORS`` rose by one between the reads on either side. The run
grows from 148,958 to 183,806 cycles (about 0.15 s). The spacing is
derived from the bench's clock periods and must be derived again if they
change.

The following table gives the runs that fail with each planted mutant, on
the testbench of 4a1ab72 and on that of 0495997. The unmutated RTL passes
every run of both.

.. table:: Planted mutants of release 1.3

   ======================  ==========================================  ==========================================
   Mutant                  Testbench of 4a1ab72                        Testbench of 0495997
   ======================  ==========================================  ==========================================
   1, 2, 3, 4, 7, 13, 17   protocol                                    protocol
   5                       protocol (4 mismatches)                     protocol (2 mismatches)
   6, 8, 10                protocol, core_reset, fabric_reset          protocol, core_reset, fabric_reset
   9                       protocol, core_reset                        protocol, core_reset
   12                      11 runs                                     11 runs
   14, 15                  5 runs                                      5 runs
   16                      4 runs                                      4 runs
   18                      fabric_reset                                fabric_reset
   11                      survives                                    survives
   19                      survives                                    protocol (14 mismatches)
   ======================  ==========================================  ==========================================

With mutant 19 the first message is ``MISMATCH cycle 149558 REJECT_CAUSE
0x00000005 read between two ERRORS reads of 0: causes and errors
disagree``. Steps 0 to 8 and 23 to 27 catch it, which are the rejections
from 2 cycles before to about 9 cycles after a snapshot load.

Mutant 11 keeps ``update`` of ``irc_sequencer_causes`` on in the cycle
that closes an RB-slot. It changes only ``slot_no_soft_q`` and
``slot_timing_q`` after that cycle, and both are read only under
``reject`` of an open RB-slot. Every RB-slot opens with ``start``, which
loads both registers before any later read. ``make eco-proof``
(``tests/eco/update_proof.py``) proves this on the whole patched sequencer
with SymbiYosys: shadow registers that gather as the mutant does equal the
real ones whenever an RB-slot is open, and give the same new causes in
every cycle after a reset (k-induction, passed at step 4 in about 3 s). A
shadow loaded with the wrong polarity fails the same proof
(``--fault``). Mutant 11 is therefore equivalent after the first reset, and
no test can catch it. CI runs both.

Sign-off's draw on the testbench of 0495997 (``signoff run
signoff/saker_irc_eco.toml --only lock,design,bench,coverage,mutants -j 6``
in a clone of that commit) caught 28 of 30 and 17 of 20 (93.3% and
85.0%), with survivors 7, 13, 97, 104 and 105 as before. Coverage stayed at
99.1% of lines and 98.5% of branches.
