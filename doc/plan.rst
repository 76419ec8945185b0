=====================================
KURA-PM phasemeter core specification
=====================================

The core tracks the beat note and the pilot tone on each of four photodiode
quadrants with eight digital phase-locked loops. It sends the summed beat-note
phase error to the laser offset-lock controller once per sample, and sends
decimated, filtered frequency, wavefront and ranging readouts to the instrument
processor as telemetry frames. It runs on one 136 MHz core clock (``clk_core``,
7.35 ns) with an asynchronous 40 MHz link clock (``clk_link``, 25 ns), in the
IHP SG13G2 kit, closed to long-life grade.

The ports, registers, packets and frames are specified in "Ports, registers
and packets", and the neighbours' view is given in "Integration notes". The
targets are the specification's limits in ``signoff/quadrant.limits.toml``
and ``signoff/phasemeter.limits.toml``.

Levels and units
================

The design has two levels. The partition ``quadrant`` is hardened once and
placed four times (``u_quadrant0`` to ``u_quadrant3``). The top level
``phasemeter`` holds the shared logic, four SRAMs and the four instances.
Quadrant 0 is top-left, 1 top-right, 2 bottom-left and 3 bottom-right on the
detector.

.. list-table::
   :header-rows: 1
   :widths: 22 12 50 16

   * - Unit
     - Level
     - Function
     - Memory
   * - sample input
     - phasemeter
     - Captures the four ADC channels and ``adc_frame`` at the west edge,
       aligns the slot toggle and distributes each sample to its partition
     -
   * - NCO
     - quadrant
     - 54-bit phase accumulator and frequency word for each of two contexts
     -
   * - sine table
     - quadrant
     - Quarter-wave sine and cosine, 256 points, both in one word
     - 256x32
   * - mixer
     - quadrant
     - 14-bit sample times 16-bit sine and cosine
     -
   * - low-pass filter
     - quadrant
     - One-pole IIR on I and Q for each context
     -
   * - phase detector and PI filter
     - quadrant
     - Error from the filtered Q arm, level from the filtered I arm,
       proportional and integral terms, new frequency word
     -
   * - despreader
     - quadrant
     - Early, prompt and late correlation of the beat Q arm with the ranging
       code
     - 256x16
   * - CIC decimators
     - quadrant
     - Third-order CIC on both frequency words, 64-bit readouts
     -
   * - readout port
     - quadrant
     - Sends readouts and configuration read data to the top on 32 bits
     -
   * - lock-error sum
     - phasemeter
     - Sums the beat-loop errors into ``lock_error``
     -
   * - wavefront
     - phasemeter
     - Horizontal and vertical phase differences, accumulated per readout
     -
   * - pilot correction
     - phasemeter
     - Subtracts the scaled pilot deviation from each beat readout
     -
   * - FIR
     - phasemeter
     - 32-tap decimating FIR with ``FIR_MACS`` multiply-accumulate units
     - 2 x 256x64, 256x32
   * - telemetry framer
     - phasemeter
     - One frame per telemetry interval
     - 256x64
   * - link
     - phasemeter
     - Byte-wide valid/ready receive and transmit, packets, CRC-16,
       asynchronous FIFOs
     -
   * - configuration
     - phasemeter
     - Register file and the configuration bus to the partitions
     -

The design has exactly 12 single-port SRAMs: in each quadrant one
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (``u_sine_table``) and one
``RM_IHPSG13_1P_256x16_c2_bm_bist`` (``u_code_memory``), and at the top two
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_history0``, ``u_history1``), one
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (``u_coefficients``) and one
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_frame_buffer``). Each is used through
a wrapper (``sram_256x32``, ``sram_256x16``, ``sram_256x64``) that ties off
the BIST and byte-mask pins and sets ``A_DLY`` to 1. A cycle with ``enable``
high and ``write`` low reads, and ``read_data`` shows the word after that edge
and holds it until the next enabled read. A write leaves ``read_data``
unchanged.

The size parameter is ``FIR_MACS``, the number of FIR units. It may be 2 to 6
and is 2 in the top. It sets how many channels are filtered
(``2 * FIR_MACS``), never the frame length or the sample and readout rates. The planned sizes are
17,000 cells for a quadrant and 14,000 for the top's own logic, 82,000 in all.

Sample rate and the phase loop
==============================

The ADC samples at 68 MS/s. Each sample is held on the west pins for two core
cycles, and ``adc_frame`` is high in the first of them. Both loops of a quadrant
use the same sample, the beat loop in the first cycle (slot 0) and the pilot
loop in the second (slot 1). The partition receives the slot bit with every
sample, so it never has to derive the sample phase itself.

After a core reset the top's slot toggle waits. At the first captured
``adc_frame = 1`` that sample is given slot 0, the toggle runs free from then
on, and ``aligned`` and every partition's ``sample_valid`` go high. Until then
both loops of every quadrant are held stopped and ``lock_valid`` stays low, so
a reset that ends in either phase of the ADC frame gives the same pipeline.
Later, a captured ``adc_frame`` that disagrees with the toggle (high in slot 1
or low in slot 0) sets the sticky ``frame_slip`` flag, and nothing is
realigned.

The frequency word and the phase accumulator are 54 bits wide, and the CIC
readout keeps every bit of the word. The frequency word is accumulated and
decimated for readout, and its quantization at readout adds a phase noise that
falls as 1/f, set by the word's width. At 54 bits this term drops below the
other noise sources of the loop, while narrower words limit the noise floor
("Effect of Numerically Controlled Oscillator Bit Width in Phase Meters",
sections II.C and IV). Truncating the readout would bring the term back, which
is why the readouts are 64 bits with 10 fractional bits.

Loop pipeline
-------------

The two contexts (beat and pilot) share one datapath, and every register of the
loop alternates between them. The loop is a ring of exactly 10 register stages,
five samples of its own context. The length must be even, or the contexts would
swap slots. The context at stage ``s`` is the one at stage 3 delayed by
``s - 3`` cycles, and stage 3 takes its context from the slot bit registered
with the sample.

Each context has its own phase accumulator ``P`` (54 bits, unsigned modulo
2^54), integral ``I`` (54 bits, two's complement modulo 2^54) and filter state
``yI`` and ``yQ`` (32-bit signed). Its registers are the centre ``C``
(54 bits), ``lpf_shift`` and ``err_shift`` (4 bits each), ``kp_shift`` and
``ki_shift`` (6 bits each) and its run bit. ``C`` is written in two halves,
and the low half is held until the high half arrives, so that the loop never
runs on a mixed centre (see "Ports, registers and packets", section "Wide
registers").

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Stage
     - Register
     - Operation
   * - 1
     - SRAM input latch, quadrant bits ``q``
     - ``a = P[51:44]``, ``q = P[53:52]`` of the stage-10 register, through
       only the select of the configuration port's access and, from release
       2.0, the parity select of the phase banks ahead of the macro's address
       pins; the macro's enable then follows from an 8-bit compare with the
       last address read (section "Power")
   * - 2
     - table word, captured straight from ``read_data``, and ``q``
     - ``s = word[31:16]``, ``c = word[15:0]`` (signed), where word ``a``
       holds the sine and cosine of ``(a + 0.5) * pi / 512``
   * - 3
     - sample ``x`` (14-bit signed), ``sn``, ``cs`` (16-bit signed)
     - ``(sn, cs)`` is ``(s, c)`` for ``q = 0``, ``(c, -s)`` for 1,
       ``(-s, -c)`` for 2 and ``(-c, s)`` for 3. Negation saturates
       -32768 to 32767. The sample register is the partition's input register.
   * - 4
     - partial products
     - any split of the two products
   * - 5
     - ``Ip``, ``Qp`` (30-bit signed)
     - ``Ip = x * cs``, ``Qp = x * sn``, exact
   * - 6
     - ``yI``, ``yQ``
     - ``y <= y + ((p - y) >>> lpf_shift)`` in 32 bits, ``p`` sign-extended,
       wrapping modulo 2^32
   * - 7
     - ``e``, ``a`` (16-bit signed each)
     - ``e = sat16((-yQ) >>> err_shift)``, with ``-yQ`` formed in 33 bits,
       and ``a = sat16(yI >>> err_shift)``. The ``e`` register drives the
       partition's ``error`` output, and ``a`` goes only to the lock
       detector.
   * - 8
     - ``prop``, ``I``
     - ``prop = sext54(e) << kp_shift`` and
       ``I <= I + (sext54(e) << ki_shift)``, both modulo 2^54
   * - 9
     - ``F`` (54 bits)
     - ``F = C + I + prop`` modulo 2^54
   * - 10
     - ``P``
     - ``P <= P + F`` modulo 2^54

Each recursion (``y``, ``I``, ``P``) reads its own context's previous value,
which is the value two cycles earlier in the shared register. Up to release
1.3 each of these is a pair of registers that swap in every cycle. From
release 2.0 each is a bank for even and a bank for odd cycles, each loaded
in every second cycle (section "Power"). A shift of 54 or more in stage 8 gives 0, as the
modulo rule implies.

A context is stopped while its run bit is 0 or ``sample_valid`` is 0. Stages 8
and 10 of a stopped context load ``I = 0`` and ``P = 0``, so ``F = C + prop``
and the table is read at address 0 with ``q = 0``. The filters, the error and
the level keep computing. Writing the run bit to 1 lets the context run from
the next cycle in which its stage 8 and stage 10 see the bit set. The
``beat_run`` flag is the beat run bit ANDed with ``sample_valid`` in the cycle
in which the sample is at stage 3, carried to stage 7.

Each context has a sticky saturation flag, set whenever its ``e`` saturates
in a sample whose run flag is set at stage 7 (a saturated ``a`` is not
flagged), and a lock detector. The lock detector is
an 8-bit count of consecutive samples of that context with ``|e| < 4096`` and
``a >= 4096``, so the carrier must be present and in phase. Lock is reported
while the count stands at 255. The count clears in any sample that fails
either test and while the context is stopped. The level test is needed
because a context with no tone also has a small error. A stopped context
still computes ``e`` but never sets its saturation flag, because it reads the
sine table before the table is loaded, and unknown words would otherwise set
the flag after power-up.

In lock, ``a`` settles near ``A * 32767 / 2^(err_shift + 1)`` for a tone of
``A`` LSB, so the smallest tone that can report lock is about
``2^(err_shift - 2)`` LSB, 512 LSB at ``err_shift = 11``. The other tone
leaves a ripple of a few thousand LSB on ``a`` (``a`` of the 1500 LSB pilot
swings from about 6,700 to 14,000 beside a 3000 LSB beat), so keep each tone
well above this minimum. The I arm feeds only the lock detector and is not
part of the ring.

The whole ring is 10 cycles. A change of ``P`` at stage 10 changes the error at
stage 7 seven cycles later (stages 1 to 7), and a change of the error changes
``P`` three cycles later (stages 8, 9 and 10). This sum is the loop-latency
figure that ``quadrant_tb`` reports, and it must be 10 at most.

Despreader
----------

The despreader works on the beat context only and is enabled for the samples
whose ``beat_run`` flag is set. While it is disabled its accumulators and its
code phase are held at 0.

The code NCO is a 32-bit phase ``Z``. The first enabled sample uses ``Z = 0``,
and ``Z`` advances by ``CODE_FREQ`` once per beat sample, when that sample's
``Qp`` is at stage 5. ``CODE_FREQ`` must not exceed 2^20, one chip per sample.
The chip index is ``c = Z[31:20]`` (4096 chips), and chip ``c`` is bit
``c[3:0]`` of code-memory word ``c[11:4]``. Prompt uses chip ``c``, early chip
``c + 1`` and late chip ``c - 1``, modulo 4096. A chip bit of 1 counts as +1 and
0 as -1.

Each of the accumulators ``EA``, ``PA`` and ``LA`` (48-bit signed) adds ``Qp``
when its chip is 1 and subtracts it when its chip is 0. The chips come from a
window of three code words (previous, current, next). While the despreader is
stopped the window holds words 255, 0 and 1 as the memory holds them, and a
word written there is read again. While it runs, a crossing of a word
boundary by ``c`` shifts the window by one word and fetches only the word
that enters it, so a copy already in the window keeps its old value until it
leaves.

CIC decimators
--------------

Each context has a third-order CIC whose input is its stage-9 frequency word
``F``, zero-extended, with 102-bit registers that wrap. For the context's
sample index ``k``::

   i1[k] = i1[k-1] + x[k]
   i2[k] = i2[k-1] + i1[k-1]
   i3[k] = i3[k-1] + i2[k-1]

At each readout the combs work on the context's ``i3``::

   d1 = i3 - i3_prev
   d2 = d1 - d1_prev
   d3 = d2 - d2_prev
   readout = (d3 >> (3n - 10))[63:0]

The shift is logical and ``n = log2 R`` is the ratio code. The gain of the CIC
is ``R^3 = 2^(3n)``, so the readout is the mean frequency word with 10
fractional bits, and 102 bits hold 54 + 48 bits at ``n = 16``.

When the ratio code at a readout differs from the one at the previous readout,
``i3_prev``, ``d1_prev`` and ``d2_prev`` are set to 0 and the new code is
used. A reset clears them too. The integrators are cleared only by reset and
are held at 0 while the context is stopped. The first three readouts after a
ratio change, a reset or a loop start are therefore not valid, and the fourth
is.

Readout intervals
-----------------

For the despreader, a readout interval begins with the beat sample that enters
stage 3 together with the readout strobe and ends just before the one that
enters with the next strobe. At each strobe the accumulators are snapshot and
cleared, and the correlation readouts are ``acc >>> n``, low 32 bits. The CIC
combs take the integrators in the cycle after the strobe enters the partition,
so the CIC's interval ends earlier by the fixed depth of the pipeline from
stage 3 to the integrators. The top's wavefront interval begins in the same
way with the phase word that the partitions send with ``beat_valid`` in cycle
T+5, that of the beat sample at their inputs in cycle T, with T the cycle in
which the strobe is at the partitions. Every interval of each of them holds
exactly ``R`` samples of its context.

After every strobe the partition sends a burst of 7 words on consecutive
cycles, starting a fixed number of cycles (at most 32) after the strobe: beat
readout ``[31:0]``, beat readout ``[63:32]``, pilot readout ``[31:0]``, pilot
readout ``[63:32]``, early, prompt and late.

Lock-error path
===============

The summed beat error leaves the east pins 10 cycles after its sample reached
the west pins. The specification's limit is 11 cycles, and the spare cycle is
kept for a repeater register on the longest hop (from quadrant 0's collection
register at the west end of the band to the sum at the east end).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Level
     - Register
   * - 1
     - phasemeter
     - sample capture at the west edge
   * - 2
     - phasemeter
     - distribution register below each partition
   * - 3
     - quadrant
     - sample operand (partition input)
   * - 4, 5
     - quadrant
     - products
   * - 6
     - quadrant
     - low-pass filter
   * - 7
     - quadrant
     - phase error (partition output)
   * - 8
     - phasemeter
     - collection, loaded only when ``beat_valid`` is high
   * - 9
     - phasemeter
     - four-way sum, saturated to 16 bits
   * - 10
     - phasemeter
     - output register at the east edge

Every sample takes the same number of stages to its partition, and every
error the same number back, so the four quadrants see simultaneous samples
and the wavefront compares phases of one instant.

The error and phase ports of a partition carry the beat values in slot 0 and
the pilot values in slot 1, and ``beat_valid`` marks the beat cycle. A
quadrant is summed when its ``SUM_MASK`` bit is set and its ``beat_run`` flag
is set. ``lock_error`` is the saturated 16-bit value of the 18-bit sum of the
summed quadrants' errors, and ``lock_valid`` is high for that word when at
least one quadrant is summed. In pilot cycles and in words with no summed
quadrant both outputs are 0, so with the loops running ``lock_valid`` is high
in every second cycle, 68 million words a second.

Top datapath
============

Wavefront
---------

For every beat sample, with ``phi_q`` the 32-bit phase output of quadrant
``q``::

   dh = s32(phi1 - phi0) + s32(phi3 - phi2)
   dv = s32(phi0 - phi2) + s32(phi1 - phi3)

Both are 33-bit signed, sign-extended into 64-bit accumulators that are
snapshot and cleared at each readout strobe.

Pilot correction
----------------

For each quadrant and readout::

   dev    = pilot_q - PILOT_REF                        (64 bits, wrapping)
   corr_q = beat_q - ((dev * PILOT_SCALE) >>> 31)[63:0]

``dev`` is signed 64-bit, ``PILOT_SCALE`` signed 32-bit (Q0.31) and the
product 96 bits. One 64x32 multiplier is shared by the four quadrants and takes
four 16x32 steps a product, 16 cycles a readout. A readout's correction uses
one value of ``PILOT_SCALE`` and of ``PILOT_REF``, the one in effect when the
correction starts. A write of either register while a correction runs is
kept and takes effect once the correction has ended, the command path waiting
for it, and ``PILOT_REF`` changes both halves at once (see "Ports, registers and packets", section "Wide
registers").

FIR
---

Every readout gives one 64-bit word on each of 12 channels:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Channel
     - Input
   * - 0 to 3
     - ``corr_0`` to ``corr_3``
   * - 4, 5
     - wavefront H, wavefront V
   * - 6 to 9
     - ``pilot_0`` to ``pilot_3`` (uncorrected pilot readouts)
   * - 10
     - ``corr_0 + corr_1 + corr_2 + corr_3``, modulo 2^64
   * - 11
     - ``beat_0``, uncorrected

It has 32 taps ``h[k]`` (32-bit signed, Q1.31) and decimates by 8. At each
telemetry boundary, every 8 readouts, each channel gives::

   y = (sum over k = 0..31 of h[k] * x[m-k]) >>> 31, low 64 bits

``x[m]`` is the channel's newest readout at the boundary, ``x`` is taken as
64-bit signed, the sum is exact, and taps older than the fill count contribute
0. The fill count restarts at 0 at reset and when a new ratio takes effect.

Only channels 0 to ``2 * FIR_MACS - 1`` are filtered. The other channels are
still reported in every frame, each as its ``x[m]`` of that boundary, so the
wavefront, pilot and sum channels reach the processor at any ``FIR_MACS``.
Channel ``ch`` is filtered by unit ``ch mod FIR_MACS``, and its history is
kept in ``u_history0`` when that unit is even and in ``u_history1`` when it is
odd.

Readout and telemetry rates
===========================

The CIC ratio ``R = 2^n`` is held only at the top (register ``CIC_RATIO``) and
goes to the partitions as ``ratio_code`` with every readout strobe. With A the
cycle in which the first ``adc_frame = 1`` after a reset is at the west pins,
the first strobe reaches the partitions in cycle A+2R+2 with the sample that
was at the west pins in cycle A+2R, and the later strobes follow every ``2R``
core cycles, each in a slot-0 cycle. Eight readouts make one telemetry
interval of ``16R`` cycles and one frame.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rate
     - Formula
     - R = 128
     - R = 65536
   * - lock-error words
     - one per 2 cycles
     - 68 M/s
     - 68 M/s
   * - readout interval
     - ``2R`` cycles
     - 1.88 us
     - 963 us
   * - telemetry interval
     - ``16R`` cycles
     - 15.05 us
     - 7.71 ms

A new ratio takes effect at the next telemetry boundary. The strobe of that
boundary already carries the new code, so its readouts are the first of three
invalid ones (see CIC decimators), and that boundary's frame carries the new
``n`` and the refill flag. The FIR fill count restarts there, and frames carry
the flag until 35 readouts have arrived, the boundary's own being readout 1. A
frame filters the 32 newest readouts, so the first unflagged frame is the
fifth after the boundary's own (readouts 10 to 41). The same flag runs for 35
readouts after reset.

FIR schedule
------------

Each unit takes 4 cycles for one 64x32 product (four 16x32 steps) and serves
two channels, so a pass over 32 taps costs ``2 x 32 x 4 = 256`` cycles. All
units work on the same tap at the same time and share one coefficient read per
product, at most one read in four cycles. The shortest telemetry interval is
``16 x 128 = 2048`` cycles, so a pass fits eight times over.

New readouts arrive every ``2R`` cycles while a pass runs. Each channel's
history is a ring of 40 words (32 taps and the 8 readouts of one interval),
read oldest first, so a pass can take up to 8 new readouts without losing a
word that it still needs. At ``FIR_MACS = 6`` the 12 rings take 480 of the 512
history words (240 in each SRAM). The units are split between even and odd
channels so that each history SRAM serves at most three reads in every four
cycles, and history writes of new readouts go in the free cycle, which is
fixed in the schedule. Writes need at most 6 cycles per SRAM every ``2R``
cycles, and a pass has 64 free cycles per SRAM.

Link bandwidth and the lowest ratio
-----------------------------------

The link carries one byte per link cycle, 40 MB/s each way. Frames may take
at most half of the transmit side, so that read responses always have room.
Every frame has 1 header word, 12 channel words (FIR outputs and unfiltered
readouts) and 4 correlation words, 17 words of 8 bytes at any ``FIR_MACS``.
With the type byte and the CRC its body is ``1 + 136 + 2 = 139`` bytes, and
with every body byte escaped the packet is at most ``1 + 2 x 139 = 279``
bytes.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - R
     - Telemetry interval
     - Half the link carries
     - Frame fits
   * - 64
     - 7.53 us
     - 150 bytes
     - no
   * - 128
     - 15.05 us
     - 301 bytes
     - yes

The lowest legal ratio is therefore ``R = 128`` (``n = 7``) for every
``FIR_MACS``, and the register refuses a code below 7 or above 16.

Shared memories
===============

Each single-port SRAM can be asked for twice in one cycle, and the outcome of
every such case is given in "Ports, registers and packets", section
"Collisions". In short, the sine table is read by the loop in every cycle and
is open to configuration only while both loops of its quadrant are stopped. A
configuration access to the code memory wins and the despreader's fetch is
retried. Coefficients are written only into the bank that the FIR is not
using, through a one-word buffer. History writes have fixed slots. In the
frame buffer the framer's write wins and the link's reader waits, and a frame
that does not fit is dropped whole and counted, so unread words are never
overwritten.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk_core``
     - 7.35 ns
     - 40 ns
     - everything except the link interface
   * - ``clk_link``
     - 25 ns, asynchronous
     - 40 ns
     - link receive and transmit, link sides of the FIFOs

The modes are ``func`` and ``shift``, each with its own SDC. Uncertainty is
0.22 ns for setup and 0.05 ns for hold in both. Every crossing between the
domains goes through the ``sync_2ff`` wrapper, and the two byte FIFOs pass
Gray-coded pointers that way.

``rst_core_n`` and ``rst_link_n`` are asynchronous and active low, asserted at
once and released through a ``reset_sync`` in their own domain. The partitions
take the synchronized core reset from the top as a timed input. The FIFOs are
cleared while either domain is in reset, so a reset of one domain never leaves
a stale pointer on the other side. What a reset of one domain alone does at
the ports is given in "Ports, registers and packets", section "Resets". In
short, SRAM contents survive, the loops restart stopped, no port takes a
transfer while the logic behind it is in reset, and a byte already presented
on ``link_tx_data`` stays until it is accepted.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` bypasses
the reset synchronizers and ``scan_en`` opens every clock gate. Every register
is a scan register, and chains never mix the two clocks. A quadrant has 4
chains, and the top has 3 core chains and 1 link chain of its own, so the top's
``scan_in`` and ``scan_out`` are 20 bits wide (bits 2 to 0 the top's core
chains, bit 3 its link chain, then four bits for each quadrant in order).

Clock gates (``clock_gate``, an ``sg13g2_slgcp_1``) sit on register banks that
load on a common enable: configuration registers, CIC combs, readout and
snapshot registers, FIR accumulators and the frame header, and from release
2.0 every bank that loads less than every cycle and each context's bank of
the loop recursions (section "Power"). The loop's pipeline registers load in
every cycle and are not gated.

Long-life grade
---------------

A script of each level applies the grade from the installed kit at build time.
It puts 5% OCV on early and late delays at every corner and multiplies late
cell delays at the slow corner (1.08 V, 125 C), where setup binds, by a
further 1.06 for end of life. Hold binds at the fast corner, which carries no
aging derate. The timing summary runs setup with the aged constraints and hold
without them at both corners. The slow corner's hold check keeps the derate on
its late clock path, which is stricter than required. The script also sets a
maximum transition of 1.0 ns on data nets and 0.35 ns on clock nets and
creates a double-width, double-spacing rule on Metal4 and Metal5 for the clock
trunks. It only tightens, so the kit's own decks still apply.

Period budget
-------------

Take the 7.35 ns period and subtract the 0.22 ns setup uncertainty, which
leaves 7.13 ns. The late derates multiply every cell delay by ``1.05 x 1.06 =
1.113``, so a register-to-register path may take at most ``7.13 / 1.113 =
6.41`` ns at the slow corner before derating. The derates cost 0.72 ns of the
period, and the aging part alone about 0.4 ns, close to 6% of the period (0.44
ns). A scan flop's clock-to-output and setup at the slow corner take about
0.45 ns and 0.25 ns, which leaves about 5.7 ns for logic and wire in every
stage. The early derate on the unshared branch of the capture clock costs a
few tens of picoseconds more with a balanced tree.

The widest loop stages fit within this. Stage 9 adds three 54-bit operands
(a carry-save row and one 54-bit adder), stage 8 shifts by up to 53 places and
adds 54 bits, and stage 6 subtracts, shifts and adds in 32 bits.

SRAM read path
--------------

The SRAMs' clock-to-output at the slow corner is 5.0 to 5.3 ns, depending on
the load. With a short wire to the capture register it is about 5.2 ns, and
derated by 1.113 it is about 5.8 ns. The period less 5.8 ns and the 0.22 ns
uncertainty leaves 1.33 ns, and the capture register's setup of about 0.2 ns
brings that to about 1.1 ns for the wire from the macro's data pins and any
clock skew. One gate and the wire to reach it would take half of that, so the
read data of every SRAM in the design is captured directly into a register
placed beside the macro's data pins, with no logic in front of it. The
macros' address setup times are negative (-0.2 to -0.7 ns), so their clock
pins can be clocked early to recover read margin. Their address hold at the
slow corner (0.85 ns) must be repaired.

Port budgets
------------

The top's pins have the budgets of the specification's limits. The ADC inputs
arrive 3.3 ns after ``clk_core``, which leaves about 3.8 ns to the capture
register at the west edge, where the clock enters. The lock-error outputs need
3.7 ns outside the block, so the east output register's clock arrival,
clock-to-output and wire to the pins must fit in ``7.35 - 3.7 - 0.22 = 3.43``
ns after derating. This is why that register stands at the east edge. The
link has 10 ns of its 25 ns period outside the block in each direction.

Every partition port is registered on both sides of the boundary, and each
side gets half the period. A signal launched by the top must reach the
partition's pin within 3.6 ns of the clock edge, and the partition's wire and
capture register use the rest. Outputs are split the same way. The top's
distribution and collection registers are placed below their partition for
this reason.

Floorplan
=========

The die is 2:1 with the long side west to east, and the data flows west to
east along it::

   north +--------+--+--------+--+--------+--+--------+
         |  Q0    |  |  Q1    |  |  Q2    |  |  Q3    |
   west  | SRAMs  |  | SRAMs  |  | SRAMs  |  | SRAMs  |  east
         | logic  |  | logic  |  | logic  |  | logic  |
         |  pins  |  |  pins  |  |  pins  |  |  pins  |
         +--------+--+--------+--+--------+--+--------+
   ADC ->| capture  distribution  FIR  collection  sum | -> lock error
   clock |      top logic band, clock trunk           | <-> link
         | [history0] [history1] [coefficients] [frame]|
   south +---------------------------------------------+

The four partitions stand in one row along the north edge, all in R0, with
plain channels of at most 40 um between them. Each has all its signal pins on
its south edge, facing the top's logic band, which runs the full width of the
die below them. The band holds the sample capture at its west end, the
distribution and collection registers below each partition, the FIR in the
middle, and the lock-error sum, framer and link at its east end. The top's
four SRAMs stand in a row along the south edge, mirrored (MX) so that their
pins face north into the band.

Inside a partition the two SRAMs stand at the north edge with their pins
facing south. The NCO, mixer and loop filter sit just below them, and the CIC,
despreader control and readout port sit near the south pin edge.

Sizes
-----

The sizes follow from the utilization targets, 54% in a partition and 52% in
the top's band. They are plan figures and are recomputed from the first
synthesis.

A partition holds about 333,000 um2 of cells (17,000 cells) and 77,600 um2 of
SRAM (49,488 um2 for the 256x32 and 28,127 um2 for the 256x16), about
411,000 um2 in all. At 54% this needs 761,000 um2.

The band alone holds the top's own cells and SRAMs, about 352,000 um2 and
329,000 um2 (three 256x64 at 93,181 um2 and one 256x32). At 52% this needs
1,309,600 um2. The channels hold only repeaters and the clock trunk, and
neither they nor the partitions count toward the band's figure.

Four partitions of width ``w`` and three 40 um channels fill the die width
``W = 4w + 120``. The die height ``W / 2`` is a partition's height
``761,000 / w`` plus the band's ``1,309,600 / W``. This gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (um)
     - Utilization
   * - partition
     - 718 x 1059
     - 54%
   * - die
     - 2992 x 1496
     -
   * - band
     - 2992 x 437
     - 52.1%
   * - top SRAM row
     - 2770 x 119
     -
   * - partition SRAM row
     - 653 x 119
     -

The top's SRAM row (three macros of 784.48 um and one of 416.64 um) fits the
die's width, and leaves about 318 um of the band's height for logic. A
partition's two macros (416.64 um and 236.8 um) fit side by side in its 718 um
width.

The first synthesis changed these figures. A partition has 270,600 um2 of
cells with 77,600 um2 of SRAM, and the top's own logic 444,400 um2 with
329,000 um2 of SRAM. At 54% the partition's core is 647,100 um2. The 2:1 die
with four partitions and 40 um channels then fixes the band's height, and a
partition height-to-width ratio of 1.355 starts the band at 52%. The outline
at RTL freeze is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (um)
     - Utilization at floorplan
   * - partition (die)
     - 696.96 x 945.00
     - 54%
   * - channel
     - 39.84
     -
   * - top die
     - 2914.08 x 1459.08
     -
   * - band
     - 2907.36 x 506.5
     - 52.5%

RTL freeze
----------

The RTL is frozen from the commit that records the quadrant's first passing
sign-off. A change to ``rtl/`` after it needs a reason from a report, a
review finding or a failing test, named in its commit.

Clock structure
---------------

``clk_core`` enters on the west edge within the band. Its trunk runs east along
the band on Metal5 and branches on Metal4, at double width and spacing, to the
partitions' clock pins and the band's clusters. Trunks stay out of the SRAM
footprints, where the Metal5 straps of the macro grids run. Inside a partition
the trunk runs north on Metal4 from the clock pin. The top's tree allows for
each partition's internal insertion delay, which its timing views give.
``clk_link`` enters on the east edge and serves only the link's cluster there.

Power grid
==========

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails,
TopMetal1 straps and Metal5 straps over the SRAMs, whose supply pins run
vertically on Metal4, and their supply pins are on TopMetal1. The top's grid
adds TopMetal2 straps across the whole die, joined to the partitions'
TopMetal1 pins, and feeds the band the same way.

The static IR-drop limit of 2.5% per rail covers the whole path from the
top's pins to a cell inside a partition, and the drops of the two levels add.
It is shared as 1.0% inside a partition and 1.5% at the top, and each level is
signed off against its own share.

Spare cells
===========

Release 1.2 keeps islands of spare cells in both levels' routed layouts, so
that a fix found after release changes only metal and vias. The spares go
into the fill space of release 1.1's layouts. No released cell moves,
changes size or goes, and the rows are filled again around them.

Island mix
----------

One island carries a typical small fix: a few flops with their next-state
gates, a clock gate for a new register group, a mux for a hold or bypass
and a strong buffer for a long new wire or a new clock leaf. Each kind is a
cell that the design already uses, so the spare needs no new library view or
rule:

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 8 44

   * - Kind
     - Cell
     - Count
     - Inputs
     - Use
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 5
     - the scan flop with asynchronous reset that every chain is made of, so
       that a used spare can join a chain in metal
   * - ``icg``
     - ``sg13g2_slgcp_1``
     - 1
     - 3
     - the clock gate that the clock-gate wrapper maps to
   * - ``buf``
     - ``sg13g2_buf_8``
     - 1
     - 1
     - strong buffer for a long new wire, a fanout or a new clock leaf
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 3
     - 2:1 mux, a hold or a bypass
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 2
     - comparators, parity and counters
   * - ``ao21``
     - ``sg13g2_a21o_1``
     - 1
     - 3
     - AND-OR
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 3
     - OR-AND (inverting, since the kit has no non-inverting OR-AND)
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 2
     - general logic
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 1
     - polarity
   * - ``tielo``
     - ``sg13g2_tielo``
     - 5
     - 0
     - the island's own tie cells

The 15 spares have 37 inputs. A tie cell drives at most eight inputs, the
cells' fanout limit in the library, so an island has five ties and 20 cells
in 327 um2. Each tie stands in one row with the cells that it ties, in five
groups:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Tie
     - Cells
     - Inputs
   * - 0
     - flop 0, NAND 0, inverter 0
     - 8
   * - 1
     - flop 1, NAND 1, inverter 1
     - 8
   * - 2
     - clock gate, mux, NOR 0
     - 8
   * - 3
     - AND-OR, OR-AND, NOR 1
     - 8
   * - 4
     - XOR, XNOR, buffer
     - 5

A group whose row has no free stretch long enough goes into the nearest free
sites one cell at a time. Every cell of an island stays within 45 um of the
island's centre, so no tie net is longer than about 90 um. Every spare input
is tied low and every output is left open.

Spares are named ``spare_ISLAND_KIND_N`` (``spare_i07_flop_1``), and their
tie nets ``spare_ISLAND_tie_N``, so that scripts and the sign-off's
``[frozen]`` table find them by pattern. They carry dont_touch, so that no
later optimization removes them as unloaded logic.

Tied inputs in reset and scan test
----------------------------------

- Flop: ``CLK`` low, so it never clocks and stays out of the clock tree.
  ``RESET_B`` low holds it in reset, so its ``Q`` is 0 from power-up and a
  four-state simulation sees no unknown. ``D``, ``SCD`` and ``SCE`` are low.
  It is on no chain, so shift, capture and the chain lengths do not change.
- Clock gate: ``CLK``, ``GATE`` and ``SCE`` low, so ``GCLK`` stays low and
  the gate loads no clock net. Scan mode does not reach it.
- Gates: all inputs low and outputs open. They never switch and draw
  leakage only.

No fault in a spare can be seen at a port, so the spares' faults are
untestable: 435 spares (58 flops) and 145 ties in the partition and 765
spares (102 flops) and 255 ties at the top. Exclude them from the test
program's fault list by the ``spare_*`` pattern, or its coverage drops by
about 3% of the cells. A full-scan audit sees the spare flops as unclocked
non-scan flops, which the same pattern names. Timing finds no path through
them, because their clock and data are constant.

Regions and radius
------------------

The control regions are the logic of the units that hold the configuration
and the command flow: in the partition ``u_config_registers`` and
``u_readout_port``, at the top ``u_control`` (the command path, the
configuration registers, the framer and the link interface) and
``u_datapath.u_pilot_correction``. A register or macro belongs to a unit by
its instance path. A logic cell belongs to the region of the registers and
macros whose data, scan or reset inputs its fan-in cone reaches, and to the
control region where it reaches both. The partition's and the top's outputs
leave from registers, so every port's logic has a register's region. Logic
cells are all standard cells but fill, decap, well taps, antenna diodes and
the spares themselves, so clock, hold and port buffers and tie cells count.
A cell in no register's cone (a clock buffer, say) counts as datapath.

The radius is the straight distance between the centre of a logic cell and
the centre of the nearest spare of each kind, measured to every spare and
not to an island's centre. It is 100 um in the control regions and 200 um
in the datapath:

- The planned metal-only change is in the control logic (a time limit on a
  configuration request), and control fixes are the likely kind. A spare
  100 um away can cost a round trip of twice the Manhattan distance, up to
  about 280 um of wire and 48 fF (the layout's 0.17 fF/um). Behind a size-1
  gate that costs some 200 ps, behind the spare ``buf_8`` about 25 ps,
  which the control paths' slack takes when the buffer drives the long leg.
- A datapath fix sits on paths with less slack, but the datapath is large,
  regular and rarely wrong in a way that metal can mend, and 200 um keeps a
  fix to one buffered stretch each way.

Islands stand in free rows next to the logic, outside the macro halos and
channels (placement blockages, with 10 um kept), the clock trunks' fences,
the port registers' zones (10 um around each register of a data port), and
under no released Metal1 wire or Via1. A group needs 40% of the Metal2
tracks above it free, and every pin that its tie net uses needs a free
Metal2 track over it, or the router cannot reach the pin.

How many
--------

A fix of about 40 cells with up to eight flops needs four islands (eight
flops at two an island, 40 cells at 15). The spares and their ties are at
most 3% of each level's cells: 29 islands (580 cells, 2.98% of the
partition's 19,487) and 51 at the top (1,020 cells, 2.98% of 34,210).

The configuration registers sit next to the datapath that they set, so the
partition's control logic spreads over its whole core (about 580,000 um2 of
rows), and the top's over the whole band. The request and the cap then
conflict:

- One spare of each kind within 100 um of every cell needs one island per
  hexagon of about 26,000 um2, some 23 islands in the partition before the
  losses at edges and macros. The cap's 29 allow it where the rows have
  room.
- Four islands within 100 um of every control cell would need about 90
  islands, 9% of the partition's cells. Forty spares in every 100 um circle,
  whatever the mix, need about 740 spares and 250 ties, 5% of the cells.
- With 29 islands, four are within about 175 um of any point at best.

The plan keeps 100 um for one spare of each kind and states 175 um as the
best that the cap allows for the 40-cell fix. It places islands first so
that every logic cell has one within its region's radius less 12 um (an
island's own spread). Where the cap allows fewer islands than that needs,
as at the top, each island goes where it brings the farthest logic, by its
distance over its region's radius, closest. What the cap leaves goes where
the most control cells lack four islands within 100 um. The spare coverage
check measures the result on each level's layout, and every radius or fix
that the layout does not meet stands as an open item of that level's spare
sign-off, with its figure.

Gates left dead by release 1.1
------------------------------

Release 1.1 left ten gates at the top that drive nothing: ``_22724_``
(AND3), ``_22729_`` (NOR2), ``_25452_`` and ``_43239_`` (OR-AND),
``_43382_`` (AND-OR) and ``_25455_``, ``_43381_``, ``_43384_``, ``_43386_``
and ``_43549_`` (inverters). Their inputs are on released nets. To use one,
a metal-only change would have to cut those inputs and tie each of them
again, from a tie cell that is not near, and their kinds and places follow
the old logic and not the regions. A metal-only change does not use them,
and the coverage figures do not count them.

Answer time limit
=================

Release 1.3 puts a time limit on a configuration request's wait for a
quadrant's answer, so that a quadrant that never answers cannot stall the
command path. The behaviour at the ports is given in "Ports, registers and
packets", section "Answer time limit": a request that a quadrant has not
answered by cycle r+14 ends in cycle r+15 with error code 5, two cycles over
the longest legal answer (r+12). The change is made at the top alone, in
metal and vias, from release 1.2's spare cells. The partition, its layout and
its sign-off stay those of release 1.2.

Logic
-----

The configuration bus counts the cycles of ``WAIT_QUADRANT`` while an answer
is missing, and at a count of 15 goes to ``RESPOND`` with ``KIND_ERROR`` and
code 5. The count is kept in bits 6 to 3 of the response word
(``response_data``), which ``DECODE`` clears on every path into
``WAIT_QUADRANT`` and which nothing else writes until the answer. An error
response sends only bits 7 to 0, which hold 5 after the count wraps to 0, and
a write response sends no data, so the count needs no register of its own.
The code is 5 only because the count wraps to 0 at the limit of 15: another
limit would need the bits cleared, and more gates.

No spare flop is used, because none can be clocked in metal near the command
path. Every ungated leaf of ``clk_core`` within 1.3 mm of the configuration
bus already drives eight sinks, the library's fanout limit, and the nets one
level up are clock trunks, which a metal-only change must not route again.
A spare buffer can start a new leaf only on such a trunk.

The difference against release 1.2's netlist is written as a module of its
own (``eco/answer_limit_delta.sv``), whose inputs are released nets named by
the register pins that they reach, and whose outputs replace the nets at the
D pins of ``state[2:1]``, ``response_kind[1:0]`` and ``response_data[6:2,0]``
(``eco/answer_limit.bind``). In ``WAIT_QUADRANT`` the released next-state bit
1 is 1 exactly while an answer is missing, so it stands for the missing
answer. Synthesis maps the module onto the spare kinds alone, and the
equivalence proof of the routed netlist against the whole patched RTL shows
that the difference and the released logic together are the new design.

Layout
------

``flow/metal_plan.py`` places each cell of the difference on the nearest free
spare of its kind, by its distance from the registers and cells that it
joins, and writes the connections. ``flow/metal.tcl`` applies them to release
1.2's routed top. Every net that gains or loses a pin, the tie nets of the
used spares among them, is routed again on Metal1 to Metal5 in a session
that holds every other net's wiring, as release 1.2's tie nets were, so
trunks, supplies and released nets do not move. Where the router leaves a
fault at a used spare, the next round leaves that spare out and starts again
from release 1.2. No cell is added, removed, moved or resized, fill
included.

The plan's count is at most 80 nets routed again: the difference's own
nets, one for each of its cells, and the released and tie nets that gain or
lose a pin, about 40. The stage on release 1.2's top needed two rounds and
routed 69 (31 new, 38 released and tie nets), on Metal1 to Metal5 and Via1
to Via4. It uses these 31 spares, which a fault list or scan audit must take
out of the ``spare_*`` pattern:

- i11: ``inv_0``, ``inv_1``, ``mux2_0``, ``nand2_1``
- i12: ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``
- i14: ``inv_0``, ``inv_1``, ``mux2_0``, ``nand2_0``, ``nand2_1``, ``nor2_0``,
  ``nor2_1``, ``xnor2_0``
- i17: ``inv_0``, ``mux2_0``, ``nand2_0``, ``nor2_0``, ``nor2_1``, ``xnor2_0``
- i20: ``nand2_1``; i21: ``inv_1``; i24: ``inv_1``, ``nand2_1``
- i42: ``inv_1``, ``mux2_0``, ``nand2_1``, ``nor2_1``, ``xnor2_0``

The scan chains keep their lengths, since no flop is added: 1,616, 1,617
and 1,650 flops in the top's core chains, 128 in its link chain, and 721 or
786 in each of the partitions' 16 chains. Setup, hold, slew, capacitance and
antennas must be met with spares alone, and the change is not moved onto
base layers in this release.


Power
=====

Release 2.0 is a new base-layer revision of both levels that keeps release
1.3's function, outline, ports and pins and draws less power at the
workload run. Release 1.3 draws 23.80 mW in each partition and 112.0 mW at
the top, which counts each partition at the partition's own figure. Half of
the partition's power and four fifths of the top's own logic's power go to
clocking registers, and most clocked registers either hold or load in only
every second cycle (run record "Power breakdown of release 1.3").

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3 (mW)
     - Target (mW)
     - Planned (mW)
   * - ``quadrant``
     - 23.80
     - 20.0 at most
     - about 18.8
   * - ``phasemeter``, own logic
     - 16.81
     - none of its own
     - about 11
   * - ``phasemeter``, four partitions included
     - 112.00
     - 92.0 at most
     - about 86

Power is that of the whole workload run of the locked testbench, in
functional mode at the typical corner, as sign-off measures it, with each
partition counted at the power of its own sign-off run.

Changes
-------

The savings below are estimates from release 1.3's power tables. The
measured figures are in the run record of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 12

   * - Change
     - Level
     - What it takes out
     - Saving (mW)
   * - Per-context banks of the loop recursions
     - ``quadrant``
     - half the clock edges of 956 registers (the CIC integrators, NCO
       phase, loop-filter integral and both low-pass filters)
     - 3.1, less about 1.0 for the bank selects
   * - Clock gates on banks that load less than every cycle
     - ``quadrant``
     - clock edges of 400 registers: run bits, centre and gain banks, the
       despreader's accumulators, code phase and window, the readout data,
       the lock counts and the CIC ratio
     - 1.0
   * - Sine-table and code-memory reads only when their word may change
     - ``quadrant``
     - 0.35 of the sine table's 1.0 reads a cycle and 0.37 of the code
       memory's 0.40
     - 2.0
   * - Clock gates on banks that load less than every cycle
     - ``phasemeter``
     - clock edges of about 1,200 registers: the FIR's history, capture,
       write-data and coefficient path, the frame buffer path, the wavefront
       and lock-sum collections, the configuration bus and registers, the
       packet parser, transmit packer and FIFOs, the readout timer
     - 4.9
   * - Clock tree rebuilt for the new gates
     - both
     - leaf buffers behind closed gates
     - 1.2 and 1.5

Each recursion's pair of registers (``X`` and ``X_other``) becomes a bank
for even and a bank for odd cycles, each behind its own clock gate. A
register of the bank's parity toggles in every cycle from reset, whatever
the slot does, so the bank of the current parity is always the register
written two cycles earlier, which is what ``X_other`` held, and the other
bank is what ``X`` held. The recursion reads its banks through a select by
the parity. The outputs therefore equal release 1.3's for any input
sequence, a slot that does not alternate included. Each loop still takes a
sample every two cycles, and the phase loop still closes in 10 cycles.

A gate's enable is the condition under which its bank loaded a new value in
release 1.3, so the bank's hold path goes. Where a register loaded in every
cycle but its new value is used only in some, the gate opens only in those
cycles and the register is then equal at the ports but not register by
register: the FIR's memory captures, the frame buffer's read word, the
wavefront differences, the lock-error collection and pairs, the parser's
byte and the transmit packer's CRC, the configuration bus's done and error
flags (held while idle), the FIR's coefficient copies of the second and third
MAC groups, and the partition's code word (the code memory keeps an older
word while the despreader is stopped). Each is read only in cycles where it
equals release 1.3's value. Every gate added in release 2.0 whose bank has
an asynchronous reset also opens while that reset is asserted, so that the
bank takes its reset value at a clock edge in reset too, as a simulator that
sees no reset edge at time zero requires.

The sine table is read only when its address differs from the last read's,
or the table was written since, because the macro's output keeps the last
word read. A stopped loop reads address 0 in every cycle, which is most of
the saving. While the despreader is stopped it reads a window word again
only when that word may differ from the memory: after reset, after running,
or after a configuration write to its address. A configuration read and
write of the code memory in the same cycle, which the top never issues, can
then return another word than release 1.3's. The top's four macros were
already enabled only in their access cycles.

Operand isolation is not added. While the loops are stopped the samples are
zero and nothing toggles in the despreader's adders, and forcing the
products to zero in the other context's cycles would swap one toggle pattern
for another.

What must not change
--------------------

- The function at every port of both levels, cycle for cycle from reset.
  This is shown by the locked testbench at both levels, by a lock-step
  simulation of release 1.3's and the new RTL on that testbench's stimuli
  and on long random runs of the ADC, link and configuration inputs, and by
  the equivalence proof of each routed netlist against the new RTL.
- The loop's latency of 10 cycles and one sample per loop every two cycles
  (68.03 MS/s).
- Scan shift through every register: every new gate is the clock-gate
  wrapper with ``scan_en`` on its test enable, so that shift opens it, and
  every new register is a scan register on the chains of its clock.
- Each level's outline, ports, pins and pin order, which the layout takes
  from an extract of the released layouts (``flow/outline/``), and the
  spare mix and 3% cap of section "Spare cells". The islands are placed
  with the logic, before detailed placement, since the layout is new.
- The clock trunks on Metal4 and Metal5 at double width and spacing with no
  exception, and a whole-tree skew no worse than release 1.0's (0.230 ns at
  the top, 0.101 ns in the partition).

