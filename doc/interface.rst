=============================
Ports, registers and packets
=============================

This document gives what is seen at the ports of ``phasemeter`` and of the
partition ``quadrant``: the ports, the registers, the link packets and
telemetry frames, the outcome wherever two requests meet on one memory,
register or link, and what a reset of each clock domain does. The arithmetic
behind the values is in the specification.

Top-level ports
===============

A transfer on either link direction takes place at a rising edge of
``clk_link`` at which valid and ready are both high. The sender holds data and
valid until the transfer, and ready may change at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 7 12 49

   * - Port
     - Dir
     - Bits
     - Side
     - Clock, budget
     - Function
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - core clock, 7.35 ns
   * - ``rst_core_n``
     - in
     - 1
     - west
     - asynchronous
     - core reset, active low
   * - ``adc_ch0`` to ``adc_ch3``
     - in
     - 14 each
     - west
     - ``clk_core``, 3.3 ns in
     - ADC sample of quadrant 0 to 3, two's complement, held for two cycles
   * - ``adc_frame``
     - in
     - 1
     - west
     - ``clk_core``, 3.3 ns in
     - high in the first of the two cycles of every sample
   * - ``lock_error``
     - out
     - 16
     - east
     - ``clk_core``, 3.7 ns out
     - summed beat-loop phase error, signed, 0 when ``lock_valid`` is low
   * - ``lock_valid``
     - out
     - 1
     - east
     - ``clk_core``, 3.7 ns out
     - ``lock_error`` carries a word
   * - ``clk_link``
     - in
     - 1
     - east
     -
     - link clock, 25 ns, asynchronous to ``clk_core``
   * - ``rst_link_n``
     - in
     - 1
     - east
     - asynchronous
     - link reset, active low
   * - ``link_rx_data``
     - in
     - 8
     - east
     - ``clk_link``, 10 ns in
     - command byte from the processor
   * - ``link_rx_valid``
     - in
     - 1
     - east
     - ``clk_link``, 10 ns in
     - ``link_rx_data`` holds a byte
   * - ``link_rx_ready``
     - out
     - 1
     - east
     - ``clk_link``, 10 ns out
     - the core takes a byte at this edge, low while either domain is in
       reset
   * - ``link_tx_data``
     - out
     - 8
     - east
     - ``clk_link``, 10 ns out
     - response or frame byte to the processor
   * - ``link_tx_valid``
     - out
     - 1
     - east
     - ``clk_link``, 10 ns out
     - ``link_tx_data`` holds a byte
   * - ``link_tx_ready``
     - in
     - 1
     - east
     - ``clk_link``, 10 ns in
     - the processor takes the byte at this edge
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - scan shift, opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     - west
     -
     - chain inputs: [2:0] top core, [3] top link, [7:4] quadrant 0,
       [11:8] quadrant 1, [15:12] quadrant 2, [19:16] quadrant 3
   * - ``scan_out``
     - out
     - 20
     - west
     -
     - chain outputs, same order, not specified in functional mode

``link_tx_data`` and ``link_tx_valid`` come from registers in the ``clk_link``
domain, and ``link_tx_ready`` selects their next state, so the core sends one
byte in every link cycle while ready stays high. No combinational path runs
from an input to an output. ``link_rx_ready`` is a register backed by a
two-entry buffer, so a byte offered while it is high is never lost.
``link_tx_valid`` may go low between bytes of a packet.

Partition ports
===============

Every input is registered at the partition's boundary (the ``sample`` and
``slot`` register is loop stage 3), and every output comes straight from a
register. All ports are on the south edge and in the ``clk_core`` domain.
Each side of the boundary gets half the period (see the specification, section
"Port budgets").

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``sample``
     - in
     - 14
     - ADC sample, signed, a new value every cycle from the distribution
       register
   * - ``slot``
     - in
     - 1
     - 0 when this cycle's sample is for the beat loop, 1 for the pilot loop,
       alternating every cycle
   * - ``sample_valid``
     - in
     - 1
     - the slot toggle is aligned to ``adc_frame``, both loops are held
       stopped while it is 0
   * - ``readout_strobe``
     - in
     - 1
     - one cycle every ``2R`` cycles, in a slot-0 cycle, the same cycle in all
       four partitions
   * - ``ratio_code``
     - in
     - 5
     - ``n = log2 R`` (7 to 16), valid with ``readout_strobe``
   * - ``cfg_write``
     - in
     - 1
     - one-cycle write request
   * - ``cfg_read``
     - in
     - 1
     - one-cycle read request
   * - ``cfg_addr``
     - in
     - 10
     - word address in the partition's register space
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``error``
     - out
     - 16
     - beat-loop phase error (stage 7), signed, valid with ``beat_valid``
   * - ``beat_valid``
     - out
     - 1
     - ``error``, ``beat_run`` and ``phase`` carry the beat loop's values,
       every second cycle
   * - ``beat_run``
     - out
     - 1
     - run flag of this error's sample (see the timing table below)
   * - ``phase``
     - out
     - 32
     - ``P[53:22]`` of the beat context, as it stood in stage 10 one cycle
       earlier, valid with ``beat_valid``
   * - ``readout_data``
     - out
     - 32
     - readout burst word, or read data with ``cfg_done``
   * - ``readout_valid``
     - out
     - 1
     - ``readout_data`` holds a burst word
   * - ``cfg_done``
     - out
     - 1
     - one-cycle response to a request, read data on ``readout_data`` in the
       same cycle
   * - ``cfg_error``
     - out
     - 1
     - with ``cfg_done``, the request was refused
   * - ``status``
     - out
     - 6
     - [0] beat lock, [1] pilot lock, [2] beat saturation (sticky),
       [3] pilot saturation (sticky), [4] beat running, [5] pilot running
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

A lock bit of ``status`` is set once its context has run for 255
consecutive samples with a phase error ``|e| < 4096`` and an in-phase level
``a >= 4096`` (see the specification, section "Loop pipeline"). It clears in
the first sample that fails either test and while the context is stopped, so a
context with no tone never reports lock.

A new request is issued only after the ``cfg_done`` of the previous one, or,
from release 1.3, after the top's answer time limit has ended the previous
one (section "Answer time limit").
``readout_valid`` and ``cfg_done`` are never high together. The readout burst
(7 words after each strobe, see the specification, section "Readout
intervals") has priority, and a response waits until the burst has ended. A
request is accepted in the first cycle after ``rst_n`` rises.

The partition's timing at its ports is fixed, and a testbench can rely on it.
Cycle T below is the cycle in which ``readout_strobe`` is high at the input,
and r the cycle in which ``cfg_write`` or ``cfg_read`` is high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - Readout burst (``readout_valid``)
     - T+8 to T+14, in the order beat low, beat high, pilot low, pilot high,
       early, prompt, late
   * - Last frequency word in a beat readout
     - that of the sample at the input in cycle T-10 (pilot: T-7)
   * - Correlation interval
     - the beat sample at the input in cycle T is the first of the new
       interval, and the shift uses the ``ratio_code`` of this strobe
   * - Comb after a ratio change
     - the strobe that brings a new ``ratio_code`` uses zero comb delays, then
       stores the new values
   * - Response (``cfg_done``)
     - r+5, or the first cycle after a burst that covers r+5
   * - Register read data
     - the register's value in cycle r+1
   * - Run bit of a ``CONTROL`` write
     - stages 8 and 10 use it from cycle r+2, for whichever context they hold
   * - Run flag of a sample (``beat_run``, the lock and saturation tests, the
       despreader)
     - the run bit in the cycle in which that sample is in stage 3, so after
       a ``CONTROL`` write in cycle r the samples at the input from cycle r+1
       on carry the new bit

``readout_data`` is 0 outside bursts and read responses, and write and error
responses carry 0.

Register map
============

A packet address ``A`` has 16 bits. ``A[15:12]`` selects the target: 0 is the
top, 1 to 4 are quadrants 0 to 3, and 0xF writes to all four quadrants.
``A[11:10]`` must be 0, and ``A[9:0]`` is the word address in the target.
For example, ``0x1005`` is quadrant 0's ``BEAT_GAINS`` and ``0xF000`` is
``CONTROL`` of every quadrant.

Reads of unused bits return 0 and writes to them are ignored. A write to
``ID`` is refused with error code 1, and writes to the read-only bits of other
registers are ignored. Unless the table says
otherwise, a write takes effect in the cycle after it is executed, before its
response is queued.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x4B50_0001
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000_000F
     - [3:0] ``SUM_MASK``, quadrant ``q`` is summed into ``lock_error`` when
       bit ``q`` is set. [8] ``TELEMETRY_ENABLE``, frames are built while set.
   * - 0x002
     - ``CIC_RATIO``
     - RW
     - 0x0000_0007
     - [4:0] ``n``, ``R = 2^n``. A written value (all 32 bits) outside 7 to
       16 is refused with error code 3. Takes effect at the next telemetry
       boundary, whose strobe already carries the new code. A read returns
       the value last written, also before it takes effect.
   * - 0x003
     - ``PILOT_SCALE``
     - RW
     - 0
     - signed Q0.31 pilot scale, applied between pilot corrections
   * - 0x004
     - ``PILOT_REF_LO``
     - RW
     - 0
     - ``PILOT_REF[31:0]``, held until the next ``PILOT_REF_HI`` write
   * - 0x005
     - ``PILOT_REF_HI``
     - RW
     - 0
     - ``PILOT_REF[63:32]``. The write applies both halves together,
       between pilot corrections
   * - 0x006
     - ``FIR_BANK``
     - RW
     - 0
     - [0] requested coefficient bank, [1] bank in use (read-only). The bank
       in use follows the request at the next telemetry boundary.
   * - 0x007
     - ``STATUS``
     - R, write clears
     - 0
     - [0] ``frame_slip`` (sticky), [1] ``aligned`` (read-only),
       [15:8] ``rx_errors`` (saturating count), [23:16] ``dropped_frames``
       (saturating count), [27:24] saturation of quadrant 3 to 0
       (read-only). A write of any value clears bits [0], [15:8] and [23:16].
   * - 0x100 to 0x13F
     - ``COEFFICIENTS``
     - RW
     - kept
     - tap ``h[k]`` of bank ``b``, with ``b = A[5]`` and ``k = A[4:0]``, at
       SRAM address ``32b + k``. A write to the bank in use is refused with
       error code 4.

Bit ``24 + q`` of ``STATUS`` is the OR of quadrant ``q``'s beat and pilot
saturation flags. It is cleared by a write to that quadrant's ``STATUS``.
A write of ``CIC_RATIO`` with the code already in use changes nothing and
starts no refill. ``PILOT_SCALE`` and ``PILOT_REF`` follow the rules of the
next section.

Quadrant registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 8 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [0] ``beat_run``, [1] ``pilot_run``
   * - 0x001
     - ``BEAT_CENTRE_LO``
     - RW
     - 0
     - ``C_beat[31:0]``, held until the next ``BEAT_CENTRE_HI`` write
   * - 0x002
     - ``BEAT_CENTRE_HI``
     - RW
     - 0
     - [21:0] ``C_beat[53:32]``. The write applies both halves together.
   * - 0x003
     - ``PILOT_CENTRE_LO``
     - RW
     - 0
     - ``C_pilot[31:0]``, held until the next ``PILOT_CENTRE_HI`` write
   * - 0x004
     - ``PILOT_CENTRE_HI``
     - RW
     - 0
     - [21:0] ``C_pilot[53:32]``. The write applies both halves together.
   * - 0x005
     - ``BEAT_GAINS``
     - RW
     - 0
     - [3:0] ``lpf_shift``, [11:8] ``err_shift``, [21:16] ``kp_shift``,
       [29:24] ``ki_shift``
   * - 0x006
     - ``PILOT_GAINS``
     - RW
     - 0
     - same fields as ``BEAT_GAINS``
   * - 0x007
     - ``CODE_FREQ``
     - RW
     - 0
     - code NCO word. Values above 2^20 are stored as written, and the
       despreader's behaviour is then not specified.
   * - 0x008
     - ``STATUS``
     - R, write clears
     - 0
     - [5:0] as the ``status`` port. A write of any value clears the sticky
       bits [3:2].
   * - 0x100 to 0x1FF
     - ``SINE_TABLE``
     - RW
     - kept
     - word ``A[7:0]`` of the sine table, ``{sin16, cos16}``. Accepted only
       while both run bits are 0, otherwise refused with error code 2.
   * - 0x200 to 0x2FF
     - ``CODE_MEMORY``
     - RW
     - kept
     - word ``A[7:0]`` of the ranging code in bits [15:0], always accepted

Addresses that neither table lists are refused with error code 1.

Wide registers
--------------

The loop centres ``C_beat`` and ``C_pilot`` of each quadrant and the top's
``PILOT_REF`` are wider than a register word, and each is written as a low
and a high half. A write of the low half is held in a register of its own and
changes nothing that the logic uses. A write of the high half applies the
held low half and the written high half together, so the logic never works
with one new and one old half. You can therefore change a running loop's
centre, or ``PILOT_REF`` while readouts are corrected, with the low write
followed by the high write, at any time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Low write, later high write
     - Both halves take effect together, as a high write alone does below.
       Until then the value in effect is unchanged.
   * - High write with no low write since the previous high write or the
       reset
     - Only the high half changes, because the held low half is then the one
       that the previous high write applied (0 after a reset).
   * - Two low writes before a high write
     - The later one is applied.
   * - Read of a low half while a write is held
     - Returns the low half in effect, not the held value. Reads of either
       half always return the value that the logic uses.
   * - Core reset (``rst_n`` of the partition, ``rst_core_n`` of the top)
     - The held halves are cleared with the registers, so a high write
       after the reset applies a low half of 0.
   * - Link reset (``rst_link_n``) while a half is held
     - The held half is kept, because it lies in the core domain. A command
       that the link reset cuts short is not executed.

In a quadrant, a high write with ``cfg_write`` in cycle r puts both halves
into effect in cycle r+2, the cycle from which a ``CONTROL`` write also takes
effect. The loop stage that adds the centre to the filter output (stage 9)
uses the old centre in every cycle up to r+1 and the new centre from cycle
r+2, in both contexts, so no sample is computed with a mixed centre. The first
frequency word with the new centre is that of the sample at the input in cycle
r-4. A readout whose interval holds words of both centres is the CIC of that
mix, as for any change of frequency, so the three readouts after the change
lie between those of the two centres.

At the top, ``PILOT_SCALE`` and ``PILOT_REF`` change only between pilot
corrections. With T the cycle in which the top's readout strobe is high at the
partitions, the correction of that readout starts in T+15 and runs from T+16
to T+32 (16 steps and one cycle in which the last product is formed). It reads
``PILOT_REF`` in T+16 to T+31 and ``PILOT_SCALE`` in T+17 to T+32, and it uses
one value of each register, the one in effect in T+16. A write of
``PILOT_SCALE`` or ``PILOT_REF_HI`` executed up to T+15 takes effect in the
next cycle, as other registers do, and that readout is corrected with it. One
executed from T+16 to T+32 is kept. It takes effect in T+34, so that readout
is corrected with the old value and the next readout with the new one.

While a write is kept, the command path starts no other command, so no command
can read the old value or write a half in the meantime. The next command waits
at most 17 cycles for this. Note that the response to a kept write is queued
before the write takes effect. A core reset discards a kept write with the
registers.

Link packets
============

Framing and CRC
---------------

Every packet begins with ``0x7E`` (START). The body follows: the type byte,
the fields, and the CRC high byte first. A body byte equal to ``0x7E`` or
``0x7D`` is sent as ``0x7D`` (ESCAPE) followed by the byte XOR ``0x20``. The CRC
is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, MSB first, no
reflection, no final XOR), taken over the unescaped body from the type byte to
the last byte before the CRC.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Type
     - Body after START
     - Function
   * - 0x01
     - ``01 AH AL D3 D2 D1 D0 CH CL``
     - write ``D`` to address ``A``
   * - 0x02
     - ``02 AH AL CH CL``
     - read address ``A``

Exactly one command is executed at a time, and the next one is parsed only
after the response to the current one has been queued. Bytes before a START
are discarded. A packet is discarded without a response, and ``rx_errors``
counts it, when its CRC is wrong, its type is unknown, or a new START cuts it
short, unless no body byte has arrived since its START. Bytes after a complete
packet and before the next START are discarded without counting. A byte after
ESCAPE is always XORed with ``0x20``, and a START after ESCAPE cuts the packet
short. An ESCAPE alone is not a body byte, so START, ESCAPE, START is not
counted in ``rx_errors``.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Type
     - Body after START
     - Function
   * - 0x81
     - ``81 AH AL CH CL``
     - write done
   * - 0x82
     - ``82 AH AL D3 D2 D1 D0 CH CL``
     - read data
   * - 0x8F
     - ``8F AH AL EC CH CL``
     - command refused with error code ``EC``

``AH AL`` repeat the command's address.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Cause
   * - 1
     - address not mapped (including ``A[11:10]`` not 0 and targets 5 to 14),
       a write to ``ID``, or a read with target 0xF
   * - 2
     - sine-table access while a loop of that quadrant runs
   * - 3
     - ``CIC_RATIO`` value outside 7 to 16
   * - 4
     - coefficient write to the bank in use
   * - 5
     - no answer from the quadrant within the answer time limit (release 1.3,
       section "Answer time limit")

A write to target 0xF goes to all four quadrants and is answered once, after
all four have answered. If every quadrant accepts it the response is 0x81.
If any refuses, the response is 0x8F with that refusal's code, and the
quadrants that accepted it have written.

Answer time limit
-----------------

From release 1.3 the top puts a time limit on a quadrant's answer, so that a
quadrant that never answers cannot stall the command path. Cycle r is the
cycle in which ``cfg_write`` or ``cfg_read`` is high at the quadrants' pins,
as in the partition's timing above, and every count is in ``clk_core``
cycles.

- The longest legal answer comes in cycle r+12: ``cfg_done`` is due in cycle
  r+5, or in the first cycle after a readout burst that covers r+5, and a
  burst lasts 7 cycles (T+8 to T+14). Bursts are at least 128 samples
  apart, so no second burst can follow.
- An answer whose ``cfg_done`` is at the pins in cycle r+14 or earlier is
  taken as before, so the limit leaves two cycles over the longest legal
  answer. If the answer of a quadrant that the request went to has not come
  by cycle r+14, the top ends the request in cycle r+15 and queues the
  response ``8F AH AL 05 CH CL`` (error code 5) in cycle r+16, or as soon as
  the previous response has left the core. It then travels as any other.
- A broadcast write (target 0xF) is ended so when any of the four quadrants
  has not answered by cycle r+14. Code 5 then stands even if a quadrant that
  did answer refused the write, and the quadrants that accepted it have
  written. A read or a write to one quadrant is ended so when that quadrant
  has not answered. A quadrant that does not answer may still have executed
  the request.
- The top keeps no record of a quadrant that missed the limit, and takes no
  other action: the quadrant is not reset, and its readout bursts are used
  as before. Its late answer, when it comes, is dropped while no request to
  that quadrant waits.
- A late answer can meet only a later request to the same quadrant, or a
  broadcast: if it reaches the top while such a request waits, the top takes
  it as that request's answer. This holds from cycle r-1 of the new request
  on, since the top listens from the cycle in which it issues the request.
  The response then carries the late answer's outcome: 0x81, 0x82 with the
  quadrant's ``readout_data`` of that cycle, or 0x8F with the refusal code
  that the new request's address gives (2 for a sine-table address, else
  1). The quadrant has then received the new request
  while it may still be busy, outside its own interface. So after a code 5
  you must treat that quadrant as failed and address it again, by its own
  target or by 0xF, only after a core reset. A code 5 to a broadcast does
  not tell which quadrant missed the limit, so after it you address no
  quadrant until a core reset. Requests to the top's registers and the
  coefficients are not affected, nor, after a code 5 to one quadrant, are
  requests to the other quadrants.
- If a link reset loses the response to a request to a quadrant or to 0xF,
  you cannot tell a code 5 from an answer. Treat the request as if it had
  ended with code 5.
- The time limit does not apply to the top's own registers and coefficients,
  which always answer.

A reset of one domain alone and a waiting request (see "Resets" below):

- A core reset ends the request at once, without a response. The quadrants
  are reset with the top, so no late answer of that request comes, and the
  count restarts: the first request that reaches the quadrants after the
  reset gets the whole limit.
- A link reset alone does not touch the request, which ends by its answer
  or in cycle r+15 exactly as without the reset. Its response is lost if the
  transmit side is still in reset when the response is queued, and is sent
  otherwise. A request whose bytes are offered from the first cycle after the
  link reset ends is timed as any other.

Examples
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Packet
     - Bytes on the link
   * - read ``ID``
     - ``7E 02 00 00 A2 FC``
   * - its response
     - ``7E 82 00 00 4B 50 00 01 04 B8``
   * - write ``CONTROL`` = 0x10F
     - ``7E 01 00 01 00 00 01 0F 21 20``
   * - its response
     - ``7E 81 00 01 D0 D7``
   * - write quadrant 0 ``CODE_FREQ`` = 0x7E
     - ``7E 01 10 07 00 00 00 7D 5E AB A6``
   * - refusal of a read at 0xF000 (CRC 0x7E65)
     - ``7E 8F F0 00 01 7D 5E 65``

Telemetry frames
================

A frame packet is ``7E A0``, the frame words, each 8 bytes big-endian, and
the CRC, escaped like any other packet. A frame always has 17 words and
reports all 12 channels (see the specification, section "FIR"). With
``F = FIR_MACS`` the first ``2F`` channels are sent as FIR outputs, and the
others as their unfiltered readout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - 0
     - header
   * - 1 to 2F
     - FIR output ``y`` of channels 0 to ``2F - 1``
   * - 2F + 1 to 12
     - readout of channels ``2F`` to 11 at the telemetry boundary, the same
       64-bit word that the FIR takes as ``x[m]``
   * - 13 to 16
     - quadrant 0 to 3: ``{prompt[31:0], (early - late)[31:0]}`` from the
       readout at the telemetry boundary, the difference modulo 2^32

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Header bits
     - Field
     - Content
   * - [63:48]
     - ``frame_counter``
     - number of telemetry intervals since core reset with
       ``TELEMETRY_ENABLE`` set, counting dropped frames, the first being 0
   * - [47:40]
     - ``flags``
     - [7:4] beat lock of quadrants 3 to 0, [3] 0, [2] ``overflow`` (OR of
       ``STATUS[27:24]``), [1] ``frame_slip``, [0] ``refill``
   * - [39:32]
     - ``dropped``
     - frames dropped since the previous frame was written, saturating at 255
   * - [31:24]
     - ``channels``
     - ``2 * FIR_MACS``, the number of filtered channels
   * - [23:16]
     - ``ratio_code``
     - ``n`` sent with the strobe of the boundary that ends the interval, so
       the new ``n`` from the boundary at which it takes effect
   * - [15:0]
     -
     - 0

Cycle T below is the cycle in which the strobe of the telemetry boundary that
ends the interval is at the partitions. The flags are the values of cycle T.
``refill`` is set until 35 readouts have arrived since reset or since a ratio
change took effect, the readout of that boundary included. Between two frames
that arrive, ``frame_counter`` advances by one more than the second frame's
``dropped``, unless a link reset lost frames.

``TELEMETRY_ENABLE`` is taken in cycle T+175+2F (T+179 in the top as built,
where ``FIR_MACS`` is 2), and the interval that ended at T gets a frame if the
bit is set in that cycle. A frame that has begun is always completed. Frames
already in the buffer are sent even after it is cleared.

Frame buffer
------------

The frame buffer holds 256 words, written in a circle. A word is free once the
link's reader has read it. A frame is written only if all its words fit in the
free space when its interval's results begin. Otherwise the whole frame is
dropped, ``dropped`` and ``STATUS.dropped_frames`` count it, and no unread word
is ever overwritten. A frame has 17 words, so 15 frames fit.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Resource
     - Requests that meet
     - Outcome
   * - sine table (4)
     - loop read in every cycle, configuration read or write
     - While either run bit is set the configuration access is refused
       (code 2) and the loop is unaffected. While both are clear the
       configuration access takes the port. In that cycle the loop's stage-2
       register captures ``read_data``, which a configuration read replaces and
       a write leaves as it was, and the stopped contexts compute with it.
   * - code memory (4)
     - despreader fetch, configuration read or write
     - The configuration access wins, and the fetch is retried in the next
       cycle from the prefetch without any effect on the correlations. While
       the despreader is stopped a written word of its window (255, 0 or 1)
       is read again. While it runs, a written word reaches it when the word
       next enters the window, and a copy already in the window keeps its old
       value until it leaves (see the specification, section "Despreader").
   * - history (2)
     - FIR reads, history writes
     - History writes have fixed slots in the schedule, so they never meet a
       read. Configuration has no access.
   * - coefficients
     - FIR read, configuration write or read
     - A write is accepted into a one-word buffer and answered, and reaches the
       SRAM in the next cycle without a FIR read. A read waits for such a cycle
       and returns the latest accepted write. A bank switch waits for a held
       write.
   * - frame buffer
     - framer write, link reader read
     - The write wins and the reader, which prefetches one word, waits. A frame
       that does not fit is dropped whole.
   * - register file
     - configuration write, hardware update
     - Only one command runs at a time. When a flag is set or a count
       increases in the cycle of a clearing ``STATUS`` write, the flag stays
       set and the count becomes 1.
   * - ``CIC_RATIO``, ``FIR_BANK``
     - write, telemetry boundary
     - A write executed before the boundary cycle takes effect there. For a
       write in the boundary cycle itself the order is free.
   * - loop centre (quadrant)
     - high-half write, the loop's use of the centre
     - The loop uses the old centre up to cycle r+1 and the new one from
       cycle r+2 (section "Wide registers"). Never a mixed value.
   * - ``PILOT_REF``, ``PILOT_SCALE``
     - high-half or scale write, pilot correction after a readout strobe
     - A write during a correction is kept and takes effect after it ends,
       and the next command waits for it. A correction always uses one value
       of each register (section "Wide registers").
   * - ``SUM_MASK``
     - write, lock-error words
     - Applies to the words collected after the write. For the word
       collected in the cycle of the write the order is free.
   * - configuration bus
     - response, readout burst
     - The burst has priority, and the response waits until it has ended.
       Requests never overlap.
   * - receive FIFO
     - processor bytes, a busy parser
     - ``link_rx_ready`` falls when the FIFO fills, and no byte is lost.
   * - transmit link
     - frame, response
     - Packets never interleave. At a packet boundary a frame whose words are
       all in the buffer goes before a waiting response, unless that response
       has already waited through a frame. A response therefore waits for at
       most one frame, the one being sent when it becomes pending or the one
       that starts in that cycle, and is sent before the next frame.

Resets
======

Each reset is asynchronous on assertion and released through a synchronizer
in its own domain. No port accepts a transfer while the logic behind it is in
reset: ``link_rx_ready`` is low while either domain is in reset, the ADC inputs
are ignored while the core is in reset, and the transmit side presents no new
byte while either domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Core reset alone
     - Link reset alone
   * - registers
     - all top and quadrant registers take their reset values, so every loop
       is stopped, telemetry is off, ``n = 7`` and bank 0 is in use. Held
       low halves are cleared, and a kept ``PILOT_REF_HI`` or
       ``PILOT_SCALE`` write is discarded.
     - unchanged, held halves and kept writes too
   * - SRAM contents
     - kept, except a word whose write the reset interrupted
     - kept
   * - loops, ``lock_error``
     - ``aligned`` is cleared. ``lock_valid`` is low until a sample taken after
       the reset has passed the whole pipeline with the beat loop of a summed
       quadrant running.
     - unchanged
   * - telemetry
     - frame buffer emptied, ``frame_counter`` and the FIR fill restart, and
       frames carry ``refill`` for 35 readouts
     - frames go on being built. Those that do not fit while the link is
       down are dropped and counted.
   * - FIFOs
     - cleared
     - cleared
   * - receive
     - a partly received command is discarded without a response or a count
     - a partly received command is discarded without a response or a count
   * - transmit
     - a byte already on ``link_tx_data`` stays until it is accepted. After it
       the next byte is a START.
     - ``link_tx_valid`` falls at once. The packet being sent is lost,
       including the rest of a frame, whose words are freed, and so is a
       waiting response. Frames already complete in the buffer are sent
       after the reset. The next byte is a START.

``link_rx_ready`` rises a few link cycles after both domains are out of reset
(the count is not specified). A byte offered from the first cycle after a
reset ends is taken when ready rises, and its command runs exactly once.
After a core reset the processor may see a packet cut short followed by a
START, which its parser discards. When a reset cuts a command or its response,
the processor cannot tell whether the command ran, so it must read the
register back or repeat the command.

While ``rst_n`` of a quadrant is low its outputs are 0. SRAM contents survive
a reset, and the loops restart stopped. A memory's address, write data and
address select do not follow a core reset, so a reset asserted between clock
edges can only drop a write in progress, and only the word that it was writing
can change.
