Tests for the surviving mutants
===============================

The last sign-off left 4 of 30 drawn mutants alive in the quadrant and 8 at
the top (3 of 30 drawn, 5 of 20 in control logic). Each was applied by hand
to a copy of the RTL outside the repository and run in the simulator
(``tools/sim_job.sh`` with ``--x-initial 0``, so that registers start at 0 as
in the sign-off's Verilator runs). Seven of them are now caught by new or
stronger runs of the testbenches. Five are not caught: four cannot be told
apart at the ports by any legal sequence, and one is not reachable in a short
run. The reason for each is given below.

New and changed runs
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - quadrant ``high_ratio``
     - Both loops open on centres near 2^54 with ``R = 8192``, 16 readouts
       (262,000 cycles). The second integrators pass bit 86 after about
       92,000 samples, and every readout from the fourth on must be the
       centre with 10 fractional bits.
   * - phasemeter ``open_loop``
     - Adds a held sample of -1 at ``lpf_shift = 8``. The in-phase level is
       negative, so no quadrant may report lock in 10 polls of ``STATUS``.
   * - phasemeter ``config``
     - Adds 8 reads queued back to back. A read response is longer than its
       command, so later commands wait while each response is sent, and
       every response must come back once, in order.
   * - phasemeter ``frame_data``
     - Open loops on a held sample of 1000 with ``CODE_FREQ = 0``, bank 1 of
       the FIR taps and quadrant 0 on a centre with low bits set. Two
       unflagged frames are compared word by word with the specification's
       formulas: the FIR output of channel 0 (``(x * sum h) >>> 31``), the
       readout channels, and ``{prompt, early - late}`` of quadrants 1 to 3,
       whose chips 4095, 0 and 1 are set to 1, 1 and 0.
   * - phasemeter ``reset_response``
     - A read of ``PILOT_SCALE = 0x7E7E_7E7E`` has an escaped response of 14
       bytes, more than the transmit FIFO and the output byte hold, so with
       ``link_tx_ready`` low it is still waiting in the core when the link
       reset comes. No response may arrive in the 400 link cycles after the
       reset, and two reads after it must each be answered once.
   * - phasemeter ``code_reads``
     - Quadrant 3 runs open on a held sample with ``CODE_FREQ = 2^20`` (a
       fetch every 32 cycles) and a code that repeats every 8 words
       (``2^(2k) - 1`` for ``k = 0`` to 7). Each readout interval at
       ``R = 128`` then sums the same 128 chips at any alignment. 1712 reads
       of its code memory, 16 queued at a time, run during 40 frames, and
       word 16 of each frame must be ``ffffceaf00000000``.

The quadrant watchdog was raised from 200,000 to 400,000 cycles for the
long run. In the sign-off's Verilator build ``high_ratio`` takes 0.6 s,
``frame_data`` 0.4 s, ``code_reads`` 0.9 s and ``reset_response`` 0.04 s.
The eleven runs of the top take 4.3 s together.

Survivors
---------

Mutants are numbered as in the sign-off's ``mutants.csv``. "Before" is the
full bench as it was, "after" the run named in the third column, both on the
hand-applied mutant in the simulator. The real RTL passes every run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where and change
     - Test or argument
     - Before
     - After
   * - quadrant 2
     - ``cic_decimator.sv:192``, ``pilot_second_delay`` never reset
     - Argument A
     - passes
     - passes (not distinguishable)
   * - quadrant 11
     - ``mixer.sv:28``, ``in_phase_low`` never reset
     - Argument B
     - passes
     - passes (not distinguishable)
   * - quadrant 17
     - ``cic_decimator.sv:47``, ``integrator2_other[86]`` inverted
     - ``high_ratio``
     - passes
     - fails, readouts 12 to 15 (``efffffff``, expected ``ffffffff``)
   * - quadrant 22
     - ``cic_decimator.sv:56``, bit 84 of the first integrator's sum inverted
     - Argument C
     - passes
     - passes ``high_ratio`` (not reachable in a short run)
   * - phasemeter 21
     - ``fir_mac.sv:59``, unit 0 ``accumulator[40]`` inverted
     - ``frame_data``
     - passes
     - fails, word 1 ``d9133f7437bf912a``, expected ``d9133f7437bfa92a``
   * - phasemeter 28
     - ``lowpass_filter.sv:15``, quadrant 2 in-phase filter,
       ``filtered_other[31]`` read as 0 in the difference
     - ``open_loop``
     - passes
     - fails, quadrant 2 lock bits ``11`` on a negative level
   * - phasemeter 31
     - ``control.sv:134``, ``stream_restart`` stuck at 0, which in the
       sign-off's netlist reaches only the release of the response register
       (``control.sv:247``)
     - ``reset_response``
     - passes
     - fails, 1 response sent after the link reset cut it
   * - phasemeter 93
     - ``quadrant.sv:276``, quadrant 3 fetch granted during a configuration
       access
     - ``code_reads``
     - passes
     - fails, 11 of 40 frames in Verilator and 6 in the simulator
       (``ffff9d5e00000000``, expected ``ffffceaf00000000``)
   * - phasemeter 94
     - ``quadrant.sv:94``, quadrant 0 ``request_write`` never reset
     - Argument B
     - passes
     - passes (not distinguishable)
   * - phasemeter 95
     - ``cic_decimator.sv:70``, quadrant 1 ``ratio`` loads every cycle
     - Argument D
     - passes
     - passes (not distinguishable)
   * - phasemeter 23 (release 1.1's draw)
     - ``sram_256x16.sv:17``, quadrant 3 code memory read enable held high
       in write cycles
     - Argument E
     - passes
     - passes (not distinguishable)
   * - phasemeter 102
     - ``despreader.sv:60``, quadrant 2 ``inflight`` inverted
     - ``frame_data``
     - passes
     - fails, word 15 ``fffe757800000000``, expected ``00018a88fffceaf0``
   * - phasemeter 104
     - ``tx_packer.sv:90``, ``state == CRC_LOW`` inverted in
       ``response_done``
     - ``config``
     - passes
     - fails, queued reads answered out of order, then no response

The first version of ``frame_data`` used a centre of
``0x12_3456_789A_BCDE``, and mutant 21 passed it. The flipped bit adds or
subtracts 2^40 at each of the 128 steps of an output, and for that readout
word the terms happened to cancel. A short model of the unit's schedule
found centres for which they do not, and ``0x15_2B3C_4D5E_6F71`` is used.

Mutant 31 was at first applied by hand to every use of ``stream_restart``,
and that copy fails ``reset_link`` with bytes outside a packet, while the
sign-off's own build passes it. The sign-off draws its mutants from the
flattened netlist that it reads and optimizes (``mutants/rtl.json``). There
the parser, the frame reader and the packer already take ``stream_up``
directly, with the arms of their multiplexers swapped, and the inverter of
``control.sv:134`` has one load left: the term
``stream_restart && response_pending`` of ``control.sv:247``, which releases
the response register. In ``mutants/mutated.v`` the mutant is a gate on that
load alone::

    assign _3119_ = ! _0730_;
    assign _2414_ = _3119_ & ~(_2546_[31]);
    assign _3298_ = _2414_ && _0719_;

The mutant therefore keeps a response that a link reset cut, and the packer
sends it whole once the stream is up again. The section "Resets" of "Ports,
registers and packets" says that packets not yet fully sent are lost. The
hand-applied copy used for the table replaces only that term with 0.
``reset_link`` cannot see it, because its reset cuts a command and not a
response.

Mutant 93 acts only when a configuration access to quadrant 3's code memory
meets a fetch of its running despreader, and only the readout at each
telemetry boundary (one interval in 8) reaches a frame. The reads in
``code_reads`` are not timed to the fetches. A copy of the testbench with a
probe on quadrant 3 counted 59 such meetings in the run on the real RTL, and
the mutant changes 6 of the 40 frames in the simulator and 11 in Verilator,
whose random start moves the reads against the fetches. A version with 24
frames caught it in 3 and 5 frames, and 40 are kept for margin.

Arguments
---------

A. ``pilot_second_delay`` is loaded only at comb step 6 of a readout. The
partition's ratio register resets to 0, and every legal ``ratio_code`` is 7
to 16, so the first strobe after a reset always brings a new code. That
readout uses zero comb delays and then stores new values, and the register's
old value is never read.

B. ``in_phase_low`` and ``request_write`` load an input every cycle
(the sample register's product, ``cfg_write``). Both sources are held at 0
during reset: the sample register has its own reset, and ``cfg_write`` comes
from the top's configuration bus, which is reset by the same core reset.
``rst_n`` is a synchronized reset that stays low across at least one clock
edge, so both registers hold 0 when reset ends, as they would with a reset.

C. The first integrator holds ``k * F`` after ``k`` samples, with
``F < 2^54``, so bit 84 is reached only after 2^30 samples (about 16 s of
running loop since its last start). Before that, the flip adds 2^84 on every
other sample. The third difference at an even interval (``R = 2^n``,
``n >= 7``) cancels any term of period 2, and so the readout is unchanged.

D. At the top, the readout timer drives ``ratio_code`` as the request in
the boundary's strobe cycle and as the held ratio otherwise, so the code
changes only in a strobe cycle. A register that loads it every cycle then
holds the same value as one that loads it with the strobe, at every strobe
and every burst. After a reset it holds 7 instead of 0 before the first
strobe, so that strobe sees no change of code, but the comb delays are 0
from the reset and the readout is the same. The quadrant's own testbench
changes ``ratio_code`` between strobes, which is why the partition catches
this change.

E. The patched RTL of release 1.1 moves the top's draw, which then takes
``A_REN`` of quadrant 3's code memory held high in its write cycles. Only a
configuration write writes that memory. The despreader's ``code_data``
register takes the macro's output in every cycle but uses it only in the
cycle after a granted fetch, and the configuration response only after a
read. A write cycle is neither: the write's response carries 0, and a fetch
that meets the access is granted in a later cycle. The macro's output in a
write cycle therefore reaches no port.

Open
----

Mutants 94 and 95 at the top and 2, 11 and 22 in the quadrant still survive
the sign-off. In release 1.1's draw the same quadrant mutants are numbered
2, 10 and 22, and the top's draw adds 23. Arguments A to E above explain why
no short run at the ports can catch them.

Sign-off
--------

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j 2``
was run on a copy of the tree with the first four runs of the table above.
It drew the same mutants as before, and both levels passed (4 of 4 groups,
verdict PARTIAL because of ``--only``). The quadrant took 5 minutes and the
top 18::

    quadrant    PASS  bench        8 of 8 items passed, 95 s
                PASS  mutants      2 of 2 items passed, 289 s
                note: survivor 2, survivor 11, survivor 22
    phasemeter  PASS  bench        13 of 13 items passed, 159 s
                PASS  mutants      2 of 2 items passed, 1061 s
                note: survivor 31, survivor 93 (control), survivor 94 (control),
                      survivor 95 (control)

The top was run again with ``reset_response`` and ``code_reads`` added. The
draw was the same, and the top passed in 17 minutes::

    phasemeter  PASS  bench        15 of 15 items passed, 120 s
                PASS  coverage     3 of 3 items passed, 127 s
                PASS  mutants      2 of 2 items passed, 994 s
                note: survivor 94 (control), survivor 95 (control)

Its ``mutants.csv`` lists ``31,all,caught,test=reset_response`` and
``93,control,caught,test=code_reads``, and its run of mutant 93 fails the
same 11 frames as the hand-applied copy in Verilator.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Caught before
     - Caught after
     - Catching run
   * - quadrant, all
     - 26 of 30
     - 27 of 30
     - 17 by ``high_ratio``
   * - quadrant, control
     - 20 of 20
     - 20 of 20
     -
   * - phasemeter, all
     - 27 of 30
     - 30 of 30
     - 21 by ``frame_data``, 28 by ``open_loop``, 31 by ``reset_response``
   * - phasemeter, control
     - 15 of 20
     - 18 of 20
     - 93 by ``code_reads``, 102 by ``frame_data``, 104 by ``config``

Gate-level simulation of the new runs was not part of these checks, and the
simulator runs used ``--x-initial 0``. The quadrant level was not run again,
because its bench did not change. From an unknown start the existing
quadrant ``lock`` run already fails in the simulator's four-state mode on
the real RTL (unknown lock and saturation flags), which was not looked into
here.

Answer time limit (release 1.3)
-------------------------------

The runs ``answer_silent``, ``answer_limit``, ``answer_broadcast``,
``answer_late`` and ``answer_reset`` were written from the specification's
section "Answer time limit" and tested against hand-made mutants of the new
lines of the configuration bus, each in its own copy of the patched RTL,
with all runs of the top in the simulator (``--x-initial 0``). The change's
first form counted in a register of its own (``wait_count``), and the
released form counts in bits 6 to 3 of the response word. Mutants 1 to 23
are of the first form, 24 to 34 of the released one. Every run passes on
both forms without a mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - Caught by
   * - 1, 2
     - limit 14, limit 0
     - four or all five new runs, 2 also by eleven old ones
   * - 3
     - ``==`` to ``>=`` on the limit
     - none (equivalent, below)
   * - 4 to 11
     - ``>`` on the limit, codes 4 and 7, kind READ or WRITE or unchanged,
       state IDLE or DECODE on the limit
     - all five new runs
   * - 12 to 16
     - count held instead of cleared, cleared to 1, steps of 2, counting in
       DECODE too, counting in RESPOND
     - four or five new runs, 12 also by the old ones
   * - 17, 18
     - counting in every state but DECODE, count without a reset
     - none (equivalent, below)
   * - 19 to 23
     - limit tested before the answer, code from the read data, a refusal's
       code over code 5, no limit for a broadcast, a limit only for a
       broadcast
     - 19, 20 and 23 by three or four new runs, 21 and 22 by
       ``answer_broadcast`` alone
   * - 24 to 31
     - limit 14 (code 0x7D), limit compared one count early, bit 2 or bit 0
       of the code not set, limit tested before the answer, kind READ, count
       not cleared in DECODE, IDLE on the limit
     - four or five new runs each, 30 also by every old run but
       ``reset_response``
   * - 32 to 34
     - count in steps of 2, limit on three count bits (7),
       ``WAIT_COEFFICIENT`` on the limit
     - all five new runs

Mutant 3 cannot differ, since a 4-bit count is never above 15. Mutants 17
and 18 change the count only outside ``WAIT_QUADRANT``, which is entered
only from ``DECODE``, where the count is 0 in both forms, so no port can
tell them apart. A bounded check of the configuration bus found no output
difference within 40 cycles of reset, and an induction did not close, so
the arguments rest on reasoning, not on a proof. All three are mutants of
the first form; no mutant of the released form survives.

The runs force the quadrants' answer pins at the top, which sign-off's rule
for the function bench does not allow, so they are built only with
``ANSWER_PINS`` defined. ``make answer-bench`` runs them in the simulator on
the patched RTL and ``make answer-bench-fails`` on release 1.2's RTL, where
each must fail. They are not part of sign-off's bench, coverage or mutant
checks: given as a second bench, they stopped the mutant check, whose
flattened copy of the design has no net of the forced names. A mutant that
sign-off draws in the new lines is therefore tested by the function bench
alone, which never lets a request wait 15 cycles. Two of the hand-made
mutants are caught by one run only, and the path that sends a request again
after a forced answer fell inside a readout burst was never taken.
