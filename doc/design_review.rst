==========================
Saker-IRC design review
==========================

The plan was reviewed before design work by working concrete cases through
it. Each finding below gives the failing case, its severity, the fix that the
specification now carries and the test or run that covers it. A later review
of the plan, also by reading alone, added cases S1 to S5. The status column
says whether the covering test exists and passes at the commit named in the
README. R5 and R8 were first judged at placement, and the extracted timing
of run ``full_pass_1`` confirms them: its only setup misses at SS end on the
tone buffer's write enables, outside the covariance and apply paths. R10 is
partial: the elaboration check fails on a count one short for
the residual, covariance and weight units (the apply unit does not read its
package count), and the workload passes at ``CPT`` = 3, but seven other bench
runs fail there because the streaming units need their inputs ``CPT`` cycles
apart.

1 Findings of the first review
==============================

The following table lists the findings of the first review.

.. table:: First review

   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   ID     Failing case                                               Severity  Fix                                                                 Test or run                                             Status
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   R1     A gap inside an RB-slot moves the handover, so tone 11     high      Tones of an RB-slot arrive exactly one per CPT cycles. An RB-slot   bench run of gaps of 22 and 23 cycles, 3-cycle          passes    
          reads the weights of an older RB-slot                                that breaks the rule is rejected, its tones leave at L with zero    spacing and random gaps between slots; assertion that
                                                                               data and SINR -128, and the error is counted                        Apply never reads a weight word before its write
   R2     One short RB-slot leaves the inverter behind for the       high      An RB-slot closed before its 72nd tone, or with a 73rd, is not      bench run with slots of 71, 60, 36, 1 and 73 tones;     passes    
          rest of the burst                                                    inverted. Every step runs at a fixed offset from the first tone     assertion that no inverse starts while one runs
   R3     One exponent per RB-slot cannot hold pivot reciprocals     high      Every value inside the inverter carries its own exponent, so each   model against float64 and bench run with a strong       passes    
          that spread over 2^13                                                1/D_j has a normalized mantissa and a shift of its own              interferer and a 20 dB fade, bit-exact
   R4     Toggle-only crossings fail after a one-sided reset and     high      Request and acknowledge handshakes with source holding registers,   unit test of the register file with swept phases;       passes    
          tear words                                                           reloaded only after the acknowledge. The core asks for the          bench runs of each reset in mid-traffic and of
                                                                               configuration after its reset, the fabric side sends it once        counters read back to back
                                                                               after its own. Counters move as one snapshot
   R5     The covariance multiply and accumulate do not fit 889 ps   high      Operands registered after the mux, the 8x8 product in two stages    placed timing at SS of the covariance paths             passes    
                                                                               and a product register, so the loop holds only the 24-bit add
   R6     The first RB-slot after a core reset has no estimates      medium    After a core reset, estimates are accepted from the first           bench run of a reset ending before, during and after    passes    
                                                                               chest_sos after the configuration arrives, and RB-slots from the    the estimate beats; four-state simulation
                                                                               first tone_sos after a set became ready
   R7     A synchronized hresetn loses the first AHB transfer, and   medium    The release of hresetn acts at once, and every clock gate is        bench run of an access in the first cycle after         passes    
          gated registers never reset                                          opened by its domain's reset                                        hresetn; four-state simulation
   R8     Apply needs more stages than the read window gives         medium    Tone and weights are read 13 cycles ahead of the output             FIGURE latency_cycles equal to L for every tone;        passes    
                                                                                                                                                   placed SS timing of the apply unit
   R9     Unsigned SINR codes cannot report SINR below 0 dB          medium    Signed 8-bit codes of 0.25 dB, -32 to +31.75 dB, saturating         bench run with subcarriers at -6, 0 and +20 dB          passes    
   R10    Multiplier counts do not scale to CPT = 3 by a plain       medium    Each count is the ceiling of products per tone over CPT, in the     elaboration check failing on a wrong count; the         partial   
          division                                                             package                                                             workload built at CPT = 3 once
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========

2 Cases of the second review
============================

The following table lists the cases of the second review and what became of
them.

.. table:: Second review

   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   ID     Failing case                                               Severity  Fix                                                                 Test or run                                             Status
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   S1     After one short RB-slot, the estimates of a later slot     high      Five entries of 12 words from a free list. A rejected RB-slot       bench run of a short slot followed by early estimates   passes    
          overwrite those of a good slot that is still being read              frees its entry at once, an accepted one after its last weight      of later slots
                                                                               read
   S2     A lost tone_sos pairs every later RB-slot with the wrong   high      One ready set at a time. A newly ready set replaces the old one,    bench run with a lost tone_sos                          passes    
          estimates                                                            and tone_sos binds the ready set
   S3     Resetting one domain changes a crossing word while the     medium    Crossing data registers at the source are not reset. The minimum    register file unit test of each reset in every phase    passes    
          other domain captures it                                             reset lengths cover the other side's pending capture                of a transfer; bench run of both resets
   S4     An asynchronous assertion of hresetn tears the             medium    The fabric domain is reset while hresetn and its synchronized       register file unit test with hresetn falling in every   passes    
          configuration word                                                   copy are both low, so assertion is synchronized and release is      phase
                                                                               immediate
   S5     A counter clear is lost when CTRL is written again         medium    CLEAR is a self-clearing command with its own handshake, executed   bench run of a clear followed three hclk cycles later   passes    
          before the next tone_sos                                             on arrival                                                          by a CTRL write
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========

3 Closure findings that changed the plan
========================================

Two classes of violation of the second full pass changed the physical plan,
and the hold slack of the closure run changed the flow's margins and added
an ECO step. The
following table lists them.

.. table:: Closure findings

   =====  =========================================================  ==================================================================  ======================================================  ==========
   ID     Finding                                                    Change of plan                                                      Test or run                                             Status
   =====  =========================================================  ==================================================================  ======================================================  ==========
   C1     The core grid alone feeds an SRAM macro through too few    The grid adds M5 straps at 1.08 um and M7 straps at 2.16 um over    sign-off ir, run closure (1.89% and 2.22%)              passes
          points: 3.49% static drop at a channel estimate macro      every macro (design specification, section 8)
   C2     Hold repair with BUFx2 alone puts about one buffer on      Hold repair after the tree may use the HB delay cells, which the    run hold_study; sign-off slack, run closure             passes
          every second scan link (12,903 hold buffers)               platform's bar on xp cells had kept out
   C3     Hold slack falls by up to 14.5 ps from the flow's last     Repair margins of 25 ps for hold, 35 ps at registers behind input   sign-off slack, run release (+10.8 ps, +16.5 ps at       passes
          estimate to sign-off, most at input ports (+5.6 ps in      ports and 5 ps for setup, and ECO delay cells at endpoints left     input ports); run eco_r3 (+13.3 ps, setup +22.8 ps)
          run closure)                                               under 15 ps (design specification, section 5)
   C4     Hold repaired to 25 ps before routing puts a delay         Hold is repaired at 0 ps before routing and at 13 ps on the         run hold_spread; run release_1_2: 3,016 hold            passes
          cell on most scan links (11,628 hold cells), because       extracted routed layout, keeping 20 ps of setup, in an ECO stage    cells, 15,758 um2, hold +11.5 ps, setup +23.6 ps
          the estimate puts the clock 12 to 32 ps late, by a         of two rounds; each round extracts in a session of its own, and
          different amount on each gated branch                      each fallback round reads the extraction again (design
                                                                     specification, section 5)
   =====  =========================================================  ==================================================================  ======================================================  ==========


4 Findings of the release 1.1 review
====================================

A review of release 1.1 against its hand-off found four faults in the
views and the records. The following table lists them.

.. table:: Release 1.1 review

   =====  =========================================================  ==================================================================  ======================================================  ==========
   ID     Finding                                                    Fix                                                                 Test or run                                             Status
   =====  =========================================================  ==================================================================  ======================================================  ==========
   H1     The views' SDC sources the sign-off command's port         One plain SDC file for each mode and corner, with the layout's      ``make views-check`` reads them with no helper in the   passes
          budget helper by an absolute path, so a chip team          mean clock arrival written into each port delay                     session; ``make views-check-fault`` fails on a file
          cannot read it                                                                                                                 that sources the helper
   H2     The Liberty models carry only the late clock-to-output,    An early model for each corner, used for min analysis               ``make views-check`` times hold at the outputs on the   passes
          so hold at the east outputs is optimistic in a parent                                                                          early models; its fault case fails on a late model
                                                                                                                                         renamed as early
   H3     CI takes 40 minutes against the aim of 20                  The flow in CI stops at global placement, and independent parts     ``.ci/run`` in a clean clone with an empty HOME: 895 s  passes on a
                                                                     run side by side on fixed thread counts                             and 1,165 s beside other runs on the machine of         fast machine
                                                                                                                                         2026-12-28 morning; 1,361 to 1,475 s on an earlier      only
                                                                                                                                         machine, 1,535 s on that of 2026-12-28 evening
   H4     The README lists as open that no single commit went from   Each release layout comes from one make signoff in a fresh clone    run release_1_2: one make signoff in a fresh            passes
          start to end with the committed views                      of one commit, and its record says so                               clone of 63fcb43, SIGNOFF PASS at 52171ca
   =====  =========================================================  ==================================================================  ======================================================  ==========

5 Findings of the release 1.3 review
====================================

The plan of release 1.3 (design specification, section 9) was reviewed by
working cases through it before the patch was written. The following table
lists the findings and the finding on the README of release 1.2.

.. table:: Release 1.3 review

   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   ID     Failing case                                               Severity  Fix                                                                 Test or run                                             Status
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   E1     A rejection caused by tone timing leaves REJECT_CAUSE at   high      Bits 0 to 2 take the gathered causes together with those of the     protocol run of the patched testbench: early close at   passes
          zero: a tone_sos at T0 + 82, one at T0 + 100 while ENABLE            rejection cycle. The closing beat's own causes go to the next RB-   T0 + 82, early close while disabled at T0 + 100, 73rd
          = 0, or a 73rd first beat at T0 + 144                                slot, and a clear in the same cycle wins                            tone at T0 + 144, each read paired with ERRORS; run
                                                                                                                                                   rejection_causes, bench 16 of 16
   E2     An RB-slot bound to a dropped estimate set is rejected     medium    NO_SET means "started with no stored ready set"                     protocol run of release 1.3: a set dropped with five    passed; no
          with no cause                                                                                                                            entries busy, then SET_DROPPED and NO_SET with          longer
                                                                                                                                                   ERRORS. Since F1 no set is dropped, so release 1.4      testable
                                                                                                                                                   tests NO_SET only from an RB-slot with no ready set
   E3     A new flip-flop on the nearest clock leaf takes the wrong  high      Each new flip-flop joins a leaf of its own clock net in the         run rejection_causes: equiv and crossings pass, scan    passes
          gated clock, so REJECT_CAUSE and ERRORS come from                    patched netlist and is stitched beside a flip-flop of that leaf     shift of 16 chains and 12,741 flops
          different snapshots
   E4     The 300-cell ceiling cannot hold with release 1.2's        medium    Repair only the endpoints that the change reaches and any under     run rejection_causes: 179 cells added, 173 functional   passes
          repair rounds, which add about 280 hold cells at 13 ps               the 10 ps goal                                                      and 6 hold, goal of 300 met
   E5     A resized start cell that no longer fits is moved by       low       Start cells keep their masters in the ECO's setup repair, and a     run rejection_causes: frozen passes, 0 cells resized    passes
          legalization, and removed buffers fail the keep list                 removed start cell is listed under except with its reason           or moved, 67 removed gates listed
   H5     The README of release 1.2 is 26,011 characters long        low       The README keeps the design, the picture, the targets, the          README of 11,276 characters at release 1.3              passes
          against the short README that the requirements ask for               releases, what is open and how to build. Release narratives move
                                                                               into their run records
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========

6 Findings of release 1.4
=========================

The following table lists the finding that release 1.4 mends (design
specification, section 10) and those of its layout.

.. table:: Release 1.4 findings

   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   ID     Failing case                                               Severity  Fix                                                                 Test or run                                             Status
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
   F1     Three RB-slots 144 cycles apart, then sets A, B and C      high      Estimate beats are written, and a new set takes its entry, three    protocol run of the patched testbench: the sequence     passes
          back to back from T0 + 1 of RB-slot n, C being RB-slot n             cycles after they arrive, when the entry of a replaced set is       with C at T0 + 49, 50 and 51, RB-slot n + 1 bit for
          + 1's set: C is not stored and RB-slot n + 1 is rejected,            already free, and an assertion stops the simulation if a set finds  bit, ERRORS and REJECT_CAUSE read as 0, and a random
          although the sequence keeps the rule of the interface                no free entry                                                       stretch of 60 RB-slots; fails on release 1.3's RTL.
          specification, section 4.3                                                                                                               Layout: run full_1_4b
   F2     The edit of release 1.4 puts up to 33 new flip-flops on    medium    A leaf takes at most four new flip-flops, more get a copy of its    run entries_layout: round 1 adds 209 delay cells (422   passes
          one clock leaf and stitches them one by one: its first               buffer; the new flip-flops of a leaf form one scan run; round 1     before), none on a delay-line link or a same-leaf scan
          round adds 422 delay cells, 1,018 cells against 600                  repairs to 13 ps and upsizes a delay cell before adding one         link; round 2 adds 33 on delay-line links after the
                                                                                                                                                   route
   F3     A reused net keeps its old extraction in round 1 while a   high      Round 1 reads the start's extraction without the touched signal     run entries_layout: setup +23.5 ps after the routed     passes
          new load 195 um away hangs on it: +23.6 ps read before               nets, and a new load more than 40 um from a reused net's driver     round 2 (12 such buffers); -120.4 ps on the route
          the route, -120.4 ps after it (u_sequencer/reject)                   gets a buffer beside the driver                                     before the change
   F4     The goal of 600 cells added cannot hold: the edit alone    medium    Release 1.4's layout is a layout run of the patched                 run full_1_4b: SIGNOFF PASS, goals 9 of 9, release      closed
          is 607 cells, and the macros' write data need 50 ps of               sources, which adds no cell to a frozen database; the               bars pass; runs entries_layout and enable_spread: 868
          hold behind the new delay line                                       ECO layout stays outside the build                                  and 872 cells added (607 edit), goal missed
   F5     The edit of release 1.4 hangs every new flip-flop of a     medium    Each new flip-flop takes the scan-enable net of the nearest start   run enable_spread: 34 nets take new flip-flops, at      passes
          clock leaf on the scan-enable net of one start flip-flop:            flip-flop whose net has gained fewer than six                       most 6 each, worst slew 309.6 ps; electrical passes
          one leaf of the scan-enable tree goes from 25 to 92 pins,
          slew 361.6 ps against 320 ps at SS
   F6     After a stop on a pin without access point (DRT-1231),     high      Each route attempt runs in a session of its own: a stopped attempt  run full_1_4b: round 2 stopped once on the same pin,    passes
          the second ECO round's route of run full_1_4 stayed at               removes the named pins' nets' wires and writes a database, which    and its second attempt routed 2,219, 210, 139 and 0
          1,380 violations: the second route of the session                    the next attempt routes (up to four)                                violations
          started from the stopped route's copy of the design
   =====  =========================================================  ========  ==================================================================  ======================================================  ==========
