==================================
Saker-IRC interface specification
==================================

Saker-IRC re-equalizes the uplink tones of one small cell with four receive
antennas. It takes channel estimates, received tones and regenerated soft
symbols on its west edge and returns one equalized tone and its SINR on its
east edge, exactly L core cycles after each tone entered. This document gives
everything that is visible at the ports and registers of release 1.4.
Releases 1.2 and 1.3 are not for use. Cycle numbers count rising edges of
``clk``. A signal is "sampled in cycle n" when it is captured by the rising
edge that ends cycle n.

1 Parameters
============

The build parameter ``CPT`` (core cycles per tone) sets the throughput and
the latency. The released build uses ``CPT`` = 2.

.. table:: Build parameters

   ================  ==========  ==========  ====================================
   Name              CPT = 2     CPT = 3     Meaning
   ================  ==========  ==========  ====================================
   ``L``             400         600         latency in cycles, 200 x ``CPT``
   slot length       144         216         cycles of one RB-slot, 72 x ``CPT``
   tone buffer       200         200         tones in flight, ``L`` / ``CPT``
   ================  ==========  ==========  ====================================

2 Ports
=======

Every input of the core clock domain is sampled by a flip-flop directly behind
its port, and every output is driven directly by a flip-flop.

.. table:: Port list

   ===================  ====  =====  =======  ==========================================
   Port                 Dir   Width  Clock    Description
   ===================  ====  =====  =======  ==========================================
   ``clk``              in    1      \-       core clock, 1.125 GHz
   ``rst_n``            in    1      async    core reset, active low
   ``chest_valid``      in    1      clk      channel estimate beat valid
   ``chest_sos``        in    1      clk      first beat of an estimate set
   ``chest_data``       in    48     clk      estimate beat, two antennas
   ``tone_valid``       in    1      clk      received tone beat valid
   ``tone_sos``         in    1      clk      first beat of an RB-slot
   ``tone_data``        in    48     clk      received tone beat, two antennas
   ``soft_valid``       in    1      clk      soft symbol valid
   ``soft_data``        in    16     clk      soft symbol, 8-bit I/Q
   ``eq_valid``         out   1      clk      equalized tone valid
   ``eq_sos``           out   1      clk      first tone of an RB-slot
   ``eq_data``          out   32     clk      equalized tone, 16-bit I/Q
   ``eq_sinr``          out   8      clk      post-equalization SINR of the subcarrier
   ``hclk``             in    1      \-       fabric clock, 250 MHz
   ``hresetn``          in    1      hclk     fabric reset, active low
   ``hsel``             in    1      hclk     AHB-Lite slave select
   ``haddr``            in    12     hclk     AHB-Lite address
   ``htrans``           in    2      hclk     AHB-Lite transfer type
   ``hwrite``           in    1      hclk     AHB-Lite write
   ``hsize``            in    3      hclk     AHB-Lite size
   ``hwdata``           in    32     hclk     AHB-Lite write data
   ``hready``           in    1      hclk     AHB-Lite bus ready
   ``hrdata``           out   32     hclk     AHB-Lite read data
   ``hreadyout``        out   1      hclk     AHB-Lite slave ready
   ``hresp``            out   1      hclk     AHB-Lite response, always OKAY (0)
   ``scan_en``          in    1      \-       scan shift enable, 0 in functional mode
   ``scan_in``          in    16     \-       scan chain inputs
   ``scan_out``         out   16     \-       scan chain outputs
   ===================  ====  =====  =======  ==========================================

``scan_en`` must be held at 0 in functional mode. ``scan_out`` is driven low
in the RTL and connected to the chains when they are stitched.

3 Data formats
==============

All samples are two's complement. The bit fields of the data ports are given
in the following table.

.. table:: Bit fields

   ===============  ==========  ============================================
   Port             Bits        Field
   ===============  ==========  ============================================
   beat (48 bits)   [11:0]      antenna 2b, in-phase
   \                [23:12]     antenna 2b, quadrature
   \                [35:24]     antenna 2b + 1, in-phase
   \                [47:36]     antenna 2b + 1, quadrature
   ``soft_data``    [7:0]       in-phase
   \                [15:8]      quadrature
   ``eq_data``      [15:0]      in-phase
   \                [31:16]     quadrature
   ``eq_sinr``      [7:0]       SINR code
   ===============  ==========  ============================================

The first beat of a tone or estimate (b = 0) carries antennas 0 and 1, and the
second beat (b = 1) antennas 2 and 3. The number formats are given in the
following table.

.. table:: Number formats at the ports

   ===================  ==============  =========================================
   Value                Format          Meaning of one LSB
   ===================  ==============  =========================================
   estimate, tone       12-bit signed   2^-11 (11 fraction bits)
   soft symbol          8-bit signed    2^-6 (6 fraction bits)
   equalized tone       16-bit signed   2^-12, on the scale of the soft symbol
   SINR                 8-bit signed    0.25 dB, -32 dB to +31.75 dB, saturating
   ===================  ==============  =========================================

SINR code -128 is also the code of a tone whose RB-slot was not equalized.

4 Input protocol
================

4.1 Beats and tones
-------------------

A tone or an estimate is two beats on consecutive cycles. A cycle with
``tone_valid`` high is a first beat if ``tone_sos`` is high in it, or if the
cycle before it was not a first beat. Otherwise it is a second beat.
``tone_sos`` and ``chest_sos`` are ignored in a cycle whose valid is low.
Estimate beats are counted as section 4.3 gives. The source sends at most
one tone every ``CPT`` cycles, so two first beats are always at least
``CPT`` cycles apart, also where a ``tone_sos`` follows a tone whose second
beat is missing. Closer first beats are outside the protocol: the block
cannot return their outputs ``CPT`` cycles apart, and the RTL stops on an
assertion in the apply unit.

The soft symbol of a tone is sampled in the cycle of the tone's first beat
and is present when ``soft_valid`` is high in that cycle. ``soft_valid`` in
other cycles is ignored.

4.2 RB-slots
------------

An RB-slot starts with a first beat that has ``tone_sos`` high, in cycle T0.
It carries 72 tones in symbol-major order, so tone i is subcarrier i mod 12 of
symbol i div 12. The RB-slot is well-formed when all of the following hold:

* the first beat of tone i (0 to 71) is in cycle T0 + ``CPT`` x i, and its
  second beat follows in the next cycle,
* the soft symbol is valid with every first beat,
* no other beat arrives between T0 and T0 + 72 x ``CPT`` - 1,
* no first beat without ``tone_sos`` arrives in cycle T0 + 72 x ``CPT``,
* an estimate set was ready when the slot started (section 4.3).

A well-formed RB-slot ends after cycle T0 + 72 x ``CPT``, and a first beat
without ``tone_sos`` after that cycle belongs to no RB-slot and is ignored.
Any other RB-slot ends at the next first beat with ``tone_sos``. Gaps of any length
are allowed only there, so a following ``tone_sos`` comes at T0 + 72 x
``CPT`` at the earliest. An RB-slot that is not well-formed is rejected: it
is not inverted, its tones still leave at L with zero data and SINR code
-128, and the protocol error counter counts it once. The next RB-slot is
unaffected. Every first beat that belongs to an RB-slot, well-formed or not,
produces exactly one output tone. First beats outside any RB-slot (before the
first accepted ``tone_sos``, or while processing is disabled) are ignored.

4.3 Channel estimate sets
-------------------------

An estimate set is the 24 beats that start with a beat that has
``chest_sos`` high, counted in order of arrival. Beat 2k carries antennas 0
and 1 of subcarrier k, and beat 2k + 1 antennas 2 and 3. Gaps are allowed
anywhere in a set. A ``chest_sos`` before the 24th beat discards the
unfinished set and starts a new one. Beats after the 24th and before the next
``chest_sos`` are ignored.

A complete set becomes ready four cycles after the cycle of its 24th beat. A
newly ready set replaces any set that is still ready, and the replaced set is
discarded. At each ``tone_sos`` the ready set, if there is one, is bound to
the new RB-slot and is no longer ready. An RB-slot that starts with no ready
set is rejected. The set for RB-slot n must therefore end at least four
cycles before its ``tone_sos``, and begin after the ``tone_sos`` of RB-slot
n - 1. The block stores up to five sets. A set takes an entry three cycles
after its ``chest_sos`` and holds it, through any restart, until a newer
ready set replaces it, the RB-slot bound to it is rejected, or that RB-slot's
weights have read it (by cycle T0 + 359). A set that finds all five entries
in use three cycles after its ``chest_sos`` is not stored, and the RB-slot
that would have used it is rejected. Five are enough for every sequence that keeps the rule above.

4.4 Output
----------

For every tone that belongs to an RB-slot, ``eq_valid`` is high for one cycle,
exactly L cycles after the cycle of the tone's first beat. ``eq_sos`` is high
with the output of a tone that entered with ``tone_sos``. ``eq_data`` and
``eq_sinr`` are valid with ``eq_valid``, and are zero and -128 for a rejected
RB-slot. In cycles without ``eq_valid``, ``eq_sos``, ``eq_data`` and
``eq_sinr`` are zero. There is no backpressure.

5 Registers
===========

The register file is an AHB-Lite slave on ``hclk``. Only 32-bit word
transfers are supported: ``hsize`` and the low two address bits are ignored.
A write completes with no wait state. A read inserts one wait state
(``hreadyout`` low for one cycle), so that ``hrdata`` comes from a flip-flop.
``hresp`` is always OKAY. Unmapped addresses read as zero and ignore writes.

.. table:: Register map

   ========  ================  ======  ============  ================================================================
   Address   Name              Access  Reset         Fields
   ========  ================  ======  ============  ================================================================
   0x000     ``ID``            RO      0x49524302    identification (0x49524301 in release 1.2)
   0x004     ``CTRL``          RW      0x00000002    [0] ``ENABLE``, [1] ``IRC_EN``, [2] ``CLEAR`` (W1, reads 0)
   0x008     ``RESID_SHIFT``   RW      0x00000006    [3:0] residual requantization shift
   0x00C     ``LOAD_FLOOR``    RW      0x00000010    [15:0] diagonal loading floor
   0x010     ``STATUS``        RO      0x00000001    [0] configuration transfer busy, [1] counter clear busy
   0x014     ``REJECT_CAUSE``  RO      0             causes of rejected RB-slots, new in release 1.3 (section 5.4)
   0x020     ``SLOTS``         RO      0             RB-slots accepted and inverted
   0x024     ``TONES``         RO      0             tones that belong to an RB-slot
   0x028     ``ERRORS``        RO      0             rejected RB-slots
   0x02C     ``RESID_SAT``     RO      0             tones with a saturated residual sample
   0x030     ``OUT_SAT``       RO      0             tones with a saturated output sample
   0x034     ``CLAMPS``        RO      0             pivots clamped to the smallest positive value
   ========  ================  ======  ============  ================================================================

Every counter is 32 bits and saturates at 0xFFFFFFFF. Bits not listed read
as zero and ignore writes. ``TONES`` counts at each first beat that belongs
to an RB-slot, ``SLOTS`` in the cycle in which the RB-slot is accepted (T0 +
72 x ``CPT``), ``ERRORS`` in the cycle in which it is rejected,
``RESID_SAT`` the saturated tones of an accepted RB-slot all at once in
cycle T0 + 150, ``CLAMPS`` when its inverse is done (T0 + 294), and
``OUT_SAT`` as each tone leaves. The tones of a rejected RB-slot count only
in ``TONES``. With ``ENABLE`` = 0 applied, a ``tone_sos`` closes the open
RB-slot but starts none and binds no estimate set, so a ready set stays
ready.
``IRC_EN`` = 0 zeroes the off-diagonal covariance entries before inversion,
which turns the equalizer into a noise-weighted combiner.

5.1 Configuration transfer
--------------------------

``CTRL`` (without ``CLEAR``), ``RESID_SHIFT`` and ``LOAD_FLOOR`` form the
configuration. It is sent to the core after every write to one of them, once
after ``hresetn``, and whenever the core asks for it after ``rst_n``. Writes
that arrive during a transfer are not lost: when the transfer ends, the latest
state is sent. The core keeps the latest configuration that it received and
applies it at the next first beat with ``tone_sos``. Each RB-slot uses the
configuration that was applied at its own ``tone_sos`` through all its
stages. A configuration reaches the core within 12 ``hclk`` cycles of the
write, when no other transfer is under way.

5.2 Counter clear
-----------------

A write of 1 to ``CTRL.CLEAR`` requests a clear of all six counters and of
``REJECT_CAUSE``. ``STATUS[1]`` reads 1 from the write until the core's
acknowledge of the clear has returned. A request written while
``STATUS[1]`` reads 1 is merged with the pending one, whose clear may
already have taken effect, so a clear after a write is certain only when
``STATUS[1]`` read 0 before it. The clear takes effect in the core when it
arrives, without waiting for ``tone_sos``. ``STATUS[0]`` and ``STATUS[1]``
read 1 in the read that directly follows the write that starts the transfer
or the clear.

5.3 Counter snapshots
---------------------

The core sends all six counters and ``REJECT_CAUSE`` as one snapshot per
handshake round trip, every 6 ``hclk`` cycles. A read returns the latest
snapshot, taken at most 10 ``hclk`` cycles before the read completes, and
the values of one snapshot were taken in the same core cycle. While the core
is held in reset, reads return the last snapshot taken before the reset,
and the first snapshot after it shows the cleared counters.

5.4 Rejection causes
--------------------

``REJECT_CAUSE`` tells why RB-slots were rejected since the counters were
last cleared. It is new in release 1.3. Each bit is sticky: it is set by the
event in the table and stays set until the counters are cleared.

.. table:: REJECT_CAUSE fields

   =====  ===============  ===================================================================
   Bit    Name             Set when
   =====  ===============  ===================================================================
   0      ``NO_SET``       a rejected RB-slot started with no stored ready estimate set
   1      ``NO_SOFT``      a rejected RB-slot had a first beat without ``soft_valid``
   2      ``TIMING``       a rejected RB-slot broke one of the timing rules of section 4.2
   3      ``SET_DROPPED``  an estimate set was not stored because all five entries were in use
   31:4   \-               reserved, read as zero
   =====  ===============  ===================================================================

Bits 0 to 2 describe the RB-slots that ``ERRORS`` counts. The causes of an
RB-slot are gathered from the cycle in which it starts, T0, and are added to
the register in the cycle in which it is rejected, which is the cycle in which
``ERRORS`` counts it. An accepted RB-slot sets none of them, and every
rejected RB-slot sets at least one, so in any one snapshot ``ERRORS`` is
non-zero exactly when one of bits 0 to 2 is set. The causes of one RB-slot
are:

* ``NO_SET``, when no estimate set was ready at T0, or when the ready set was
  one that was not stored (section 4.3),
* ``NO_SOFT``, when ``soft_valid`` is low with the first beat at T0, or with
  a first beat in a cycle T0 + ``CPT`` x i (i = 1 to 71), whatever arrived
  before it,
* ``TIMING``, when a beat is missing from its place or arrives outside it
  before T0 + 72 x ``CPT``, when a ``tone_sos`` closes the RB-slot before
  cycle T0 + 72 x ``CPT`` (whether processing is enabled or not), or when a
  first beat without ``tone_sos`` arrives in cycle T0 + 72 x ``CPT``.

An RB-slot is rejected in the cycle of the ``tone_sos`` that closes it early,
or in cycle T0 + 72 x ``CPT``. Its causes are gathered over every cycle from
T0 up to and including that cycle, so one RB-slot can set several bits. The
beat with ``tone_sos`` that closes one RB-slot is the first beat of the next
one, so its own soft symbol and estimate set count for the next RB-slot only.

``SET_DROPPED`` is set three cycles after the ``chest_sos`` of a set that
finds all five entries in use. A ``chest_sos`` that restarts an unfinished
set in its own entry drops nothing. When a new set takes its entry, at most
three RB-slots and the ready set hold the others, so no input sequence finds
all five in use, and the bit stays clear (design specification, section
10). An RB-slot that is bound to a dropped set is
rejected and sets ``NO_SET`` as well.

``REJECT_CAUSE`` is cleared with the counters: by ``CTRL.CLEAR``, whose clear
takes effect in the same core cycle as that of the counters, and by
``rst_n``. A clear in the same core cycle as a rejection or a dropped set
wins, so that bit is clear afterwards. ``hresetn`` alone clears only the
``hclk`` copy, which reads zero until the next snapshot arrives, as the
counters do.

6 Resets
========

.. table:: Resets

   ============  =================  ===================  ====================================
   Reset         Minimum low time   Synchronization      Clears
   ============  =================  ===================  ====================================
   ``rst_n``     32 ``clk`` cycles  two stages, inside   core pipeline, core counters
   ``hresetn``   6 ``hclk`` cycles  release synchronous  AHB registers, to their reset values
   ============  =================  ===================  ====================================

The core flip-flops are held in reset through the second rising ``clk`` edge
after ``rst_n`` rises and run from the third.
``hresetn`` may fall at any time. The ``hclk`` domain enters reset two
``hclk`` edges after ``hresetn`` falls and leaves it as soon as ``hresetn``
rises. ``hresetn`` must rise synchronously to ``hclk``, as AHB-Lite requires, and
stay high for at least 2 ``hclk`` cycles between two resets.
The slave accepts a transfer in the first cycle after ``hresetn`` rises. The
minimum low times cover the other domain's pending capture of a transfer, so
neither reset can tear a word in flight. The minimum low times and every
bound in cycles of the other clock hold at the rated periods of ``clk`` and
``hclk``. ``clk`` may stop while no tone is in flight. The bus keeps
answering, and transfers to the core wait until it runs again.

A core reset alone leaves the AHB registers as they are. After it the core
asks for the configuration, accepts estimate sets from the first
``chest_sos`` after the configuration has arrived, and starts RB-slots from
the first ``tone_sos`` after an estimate set became ready. Tones that were in
flight when the reset began are lost, and no error is counted for them.
During a core reset ``STATUS[0]`` reads 1 from at most 5 ``hclk`` cycles
after ``rst_n`` falls (about 3 at the rated clocks) until the core, out of
reset, holds the configuration. From then on it accepts estimate sets.

A write whose data phase is under way when ``hresetn`` falls still
completes, and its configuration may reach the core before the defaults. A
counter clear that is pending when ``hresetn`` falls may or may not take place.
``STATUS[0]`` reads 1 after a fabric reset until the core has acknowledged
the defaults, at most 4 ``hclk`` cycles after ``hresetn`` rises, or for as
long as the core is held in reset.

A fabric reset alone returns the AHB registers to their reset values, which
disables processing, and sends them to the core once. The core applies them
at its next ``tone_sos``. Counter values in the core are kept, and the
snapshot copy on the ``hclk`` side reads zero until the next snapshot
arrives.

No AHB transfer waits on the core domain, so a core held in reset never stalls
the bus.
