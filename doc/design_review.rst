=============
Design review
=============

The plan was reviewed against the requirements before design work by working
concrete cases through it and recomputing its budgets. R1 to R11 come from the
first review and S1 to S3 from a second one. Each row gives the case in which
the plan as first written fails, the fix now in the specification and in
"Ports, registers and packets", and the testbench run or script that must show
it. The runs are named as ``phasemeter_tb +test=NAME`` and ``quadrant_tb
+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``link_tx_ready`` seen only through a register, a byte taken at
       one edge is still presented at the next and is sent twice, and with
       ready toggling a byte is lost.
     - high
     - ``link_tx_ready`` selects the next state of the transmit data and
       valid registers within its 10 ns budget. The outputs stay registered.
     - ``phasemeter_tb +test=backpressure`` (ready held high through whole
       frames, and toggled every cycle), ``+test=workload``
   * - R2
     - A reset of one domain at byte 5 of a 12-byte write makes the held
       byte 6 look like a header, and a reset in mid-frame sends half a frame
       without its header.
     - high
     - Every packet and frame starts with a unique START byte, escaped in
       the body. The parser discards bytes until a START, and the transmitter
       restarts at a packet boundary after either reset.
     - ``phasemeter_tb +test=reset_core``, ``+test=reset_link`` (reset at
       byte 5 of a write and in mid-frame, the next command runs once and the
       next frame arrives whole)
   * - R3
     - At ``R = 32`` a new readout overwrites a history word before the
       second channel of its unit has read it.
     - high
     - Rings of 40 words per channel read oldest first (480 of 512 words at
       ``FIR_MACS = 6``), and ``R`` is at least 128.
     - FIR unit testbench ``fir_tb`` at ``FIR_MACS = 2`` and 6 at
       ``R = 128``, bit-exact against the model, and
       ``phasemeter_tb +test=ratio`` (frames at ``R = 128`` and 256 against
       the model)
   * - R4
     - At ``R = 32`` and ``FIR_MACS = 6`` the frames need 25.5 MB/s, more
       than the half of the link left after responses, so unsent frames pile
       up.
     - medium
     - The lowest legal ratio is derived as 128 from the largest escaped
       frame, and smaller codes are refused with error code 3.
     - ``phasemeter_tb +test=config`` (codes 6 and 17 refused),
       ``+test=workload`` at ``R = 128`` with ready high
   * - R5
     - With the ratio held in each quadrant as well as at the top, a quadrant
       can decimate at a ratio different from the strobe, and readouts around
       a change are wrong without a flag.
     - medium
     - The ratio is held only at the top and sent with every strobe. A change
       takes effect at a telemetry boundary, clears the combs and the FIR
       fill, and sets the refill flag.
     - ``phasemeter_tb +test=ratio`` (change from ``n = 7`` to 8, frames
       flagged and then equal to the model)
   * - R6
     - The partition's error and phase registers hold beat and pilot values in
       turn, so a collection register that loads every cycle mixes pilot error
       into ``lock_error`` and pilot phase into the wavefront.
     - medium
     - The partition drives ``beat_valid``, and the top's collection and
       wavefront registers load only on it.
     - ``phasemeter_tb +test=workload`` (beat at 10 MHz and pilot at
       23 MHz, every lock word against the model)
   * - R7
     - A coefficient write meets a FIR read on the single port, units with
       their own coefficient reads need 1.5 reads a cycle, and a
       configuration read of the sine table meets the loop's read in every
       cycle.
     - medium
     - All units share one coefficient read per product. Writes wait in a
       one-word buffer and a bank switch waits for them. Sine-table access
       needs both loops stopped, and a code-memory access wins over the
       fetch, which is retried.
     - ``phasemeter_tb +test=config`` (code-memory write and sine-table
       reload while the other loops run), ``quadrant_tb +test=workload``
       (refused table access and code-memory writes during tracking). A
       coefficient write during FIR reads is not covered.
   * - R8
     - A latency measured from sample input to phase output covers stages 3
       to 10 and reads 8, and would still read 8 if the table read took two
       cycles.
     - medium
     - The figure is the whole ring, phase change to error change plus error
       change to phase change, at most 10.
     - ``quadrant_tb +test=workload`` (``FIGURE loop_latency_cycles``)
   * - R9
     - After reset ``lock_valid`` rises while the loops are still stopped, and
       a one-cycle slip of ``adc_frame`` puts the pilot error on
       ``lock_error``.
     - medium
     - The slot comes from a toggle at the top, checked against
       ``adc_frame`` with a sticky flag. ``lock_valid`` needs a summed
       quadrant whose beat loop ran for that sample, and a stopped or masked
       quadrant adds zero.
     - ``phasemeter_tb +test=reset_core``, ``+test=frame_align``,
       ``+test=config`` (one quadrant stopped for a table reload)
   * - R10
     - The band was sized with the channels' area, which holds no logic, so
       its height followed from neither definition of its utilization.
     - medium
     - The band alone is sized at 52%, giving a die of about 2992 x 1496 um,
       a band about 437 um high and partitions of about 718 x 1059 um.
     - floorplan check in CI (partition utilization) and the floorplan
       figures of ``make signoff`` (band utilization)
   * - R11
     - The aging derate on late delays at the slow corner also lengthens the
       capture clock of that corner's hold check, so hold there is not
       checked without the derate.
     - medium
     - The timing summary runs setup with the aged constraints and hold
       without them at both corners. The slow corner's hold check keeps the
       derate, which is stricter than required.
     - timing summary script on each routed level
   * - S1
     - The slot toggle starts when the core reset ends, which has no relation
       to the ADC frame. Started one cycle off, the beat and pilot loops use
       different samples, the lock-error latency grows to 11 or 12 cycles and
       every sample raises ``frame_slip``.
     - medium
     - After reset the toggle waits for the first captured ``adc_frame`` and
       gives that sample slot 0. Loops stay stopped and ``lock_valid`` low
       until then.
     - ``phasemeter_tb +test=frame_align`` (frames in either phase relative to
       the end of reset, latency 10), ``+test=reset_core``
   * - S2
     - After a ratio change the first three readouts depend on old integrator
       contents. A flag that ends after 32 readouts leaves the fourth frame,
       which filters readouts 1 to 32, unflagged.
     - medium
     - Frames are flagged until 35 readouts have arrived, so after reset the
       fifth frame (readouts 9 to 40) is the first unflagged one, and after a
       ratio change the fifth after the boundary's own (readouts 10 to 41).
     - ``phasemeter_tb +test=ratio`` (after reset the first four frames sent
       flagged; after the change the boundary's own frame, the first with the
       new ``n``, and the four after it flagged, and the fifth after it
       unflagged and equal to the model)
   * - S3
     - With ``link_tx_ready`` held low the framer fills the buffer in about
       ten intervals and then overwrites the frame being sent, which later
       leaves mixed with a valid CRC.
     - medium
     - A frame is written only if all its words fit in the free space.
       Otherwise it is dropped whole and counted in the next frame's header
       and in ``STATUS``, and unread words are never overwritten.
     - ``phasemeter_tb +test=backpressure`` (ready low until frames drop,
       then every frame whole, with counter gaps equal to the dropped
       counts)

Atomic wide registers
---------------------

The change of release 1.1, which makes the loop centres and ``PILOT_REF``
change both halves at once and keeps ``PILOT_REF`` and ``PILOT_SCALE``
constant through each pilot correction, was reviewed in the same way from
the requirements and the change alone. W1 to W4 come from that review, and
W5 to W7 from writing the testbench runs against the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The reference model still applies a low-half write at once. With the
       loops running, a write of ``BEAT_CENTRE_LO`` and no high write, the
       RTL reads back and runs on the old centre while the model uses the
       new one.
     - medium
     - The model holds the low halves, commits them on the high write,
       returns the value in effect on a read and clears held halves on a core
       reset. At the top it keeps writes that meet a correction.
     - ``quadrant_tb +test=centre_change``, ``+test=centre_reset``,
       ``phasemeter_tb +test=wide_registers``, and every earlier run against
       the updated model
   * - W2
     - The processor's documents describe the old registers. Software that
       retunes a loop by a low write alone, or repeats only a cut high
       write, leaves the centre on its old low half with no time limit.
     - medium
     - The integration notes ask for the low write first and the high write
       second, also when the high half is unchanged, and for a repeat of a
       low write whose response a reset cut. The weakness is removed from the
       README.
     - ``phasemeter_tb +test=wide_registers`` (link reset during a held
       half, access in the first cycle after it)
   * - W3
     - At the top a ``PILOT_REF_HI`` write kept in T+16 and a low write in
       T+30 leave a held low half that differs from the one in effect, so
       the stated rule for a high write alone fails. The 96 commit flops of
       the first design only cover such writes, which need commands less
       than 17 cycles apart.
     - low
     - The command path starts no command while a write is kept, and a kept
       write takes effect from the bus's data and address registers, which
       hold it. The commit registers are gone, so the top adds 33 flops and
       one clock gate, and the rule holds in every case.
     - ``phasemeter_tb +test=wide_registers`` (writes 1 to 17 cycles into
       the correction reach the next boundary)
   * - W4
     - The specification gives no cycle for the correction, so a testbench
       cannot tell which readout a write reaches, and a kept write's
       response is queued before the write takes effect, against the
       general rule.
     - low
     - The correction starts in T+15 and runs from T+16 to T+32. A write up
       to T+15 reaches that readout, one from T+16 to T+32 takes effect in
       T+34. The early response is stated.
     - ``phasemeter_tb +test=wide_registers`` (each write swept over every
       cycle around the correction)
   * - W5
     - "Both halves in effect in cycle r+2" does not say which sample first
       uses the new centre.
     - low
     - The first frequency word with the new centre is that of the sample
       at the input in cycle r-4.
     - ``quadrant_tb +test=centre_change`` (readouts computed from the
       centre in effect for each sample)
   * - W6
     - The first specification listed outcomes for a second write and for
       reads while a write is kept, which the link cannot produce once the
       command path waits.
     - low
     - The rows are removed, and the wait of at most 17 cycles is stated.
     - ``phasemeter_tb +test=wide_registers``
   * - W7
     - "At any time" reads as if no readout changes gradually. The three
       readouts after a centre change are the CIC of a mix of both centres
       and equal neither.
     - low
     - The specification states the blend as the CIC of the per-sample
       centres.
     - ``quadrant_tb +test=centre_change`` (compares those readouts with the
       CIC of the mix)

Spare cells
-----------

The spare-cell plan of release 1.2 ("Spare cells" in the specification, and
the metal-only procedure in the flow notes) was reviewed from the
requirements and the change alone. X1 to X13 come from that review. Where a
row's fix is a rule for a later metal-only change, that change's own
sign-off will cover it, and no run of release 1.2 does.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A 40-cell fix with eight flops at a deep hole of the island lattice
       finds its fourth island 175 um away, so the 100 um target fails under
       the 3% cap, and a full cover at 88 um takes the whole cap.
     - high
     - The specification derives the conflict (about 90 islands, or 5% of
       the cells whatever the mix), keeps 100 um for one spare of each kind
       and states 175 um as the cap's best for the fix. The measured
       figures stand as open items of the spare sign-off.
     - ``make spare-coverage`` (fix radius in its report, open rows in
       ``signoff/pending``)
   * - X2
     - A timeout counter clocked from the nearest configuration register's
       leaf only clocks on register writes and never expires.
     - high
     - A used spare flop joins a leaf that is not gated, or the leaf behind
       the clock gate whose enable the fix means to use.
     - release 1.3 uses no spare flop: its count is held in idle bits of
       the response word, whose registers sit on an ungated leaf. The
       ``phasemeter_tb`` runs ``answer_*`` on the patched RTL
       (``make answer-bench``), sign-off's gate-level runs of its function
       bench in run PM1, and the equivalence proof of the routed netlist
   * - X3
     - A new register group behind a used spare clock gate, whose ``SCE``
       is still tied low, never shifts, and its chain fails.
     - high
     - A used clock gate's ``SCE`` joins ``scan_en``, as the wrapper's gates
       do.
     - release 1.3 uses no spare clock gate. The scan shift check on its
       netlist shifts all 20 chains with their lengths unchanged
   * - X4
     - A core-clock spare flop next to the link interface takes the link
       domain's reset, which is released asynchronously to its clock.
     - medium
     - ``RESET_B`` and ``SCE`` come from the flop whose leaf and chain the
       spare joins.
     - release 1.3 uses no spare flop. Sign-off's crossings and timing
       checks of run PM1
   * - X5
     - A spare clock gate driving flops in four islands gets a 300 um leaf
       whose slew passes the 0.35 ns limit, with no buffer allowed.
     - medium
     - The island's ``buf_8`` serves as the new leaf buffer, new clock wires
       are leaf wires with the default rule, and the change's timing checks
       slew and skew.
     - release 1.3 adds no clock wire, and no clock net is routed again
       (``route_changes.log``). Sign-off's clock and electrical checks of run
       PM1, and the routed-clock report with zero exceptions
   * - X6
     - "Within 100 um" can mean the island centre or any spare, and the wire
       estimate ignores the round trip from source to spare to sink.
     - medium
     - The radius is the straight distance between cell centres, to each
       spare of each kind, and the wire estimate takes the round trip (48 fF,
       about 200 ps behind a size-1 gate).
     - ``make spare-coverage`` (distance to every spare of each kind)
   * - X7
     - The untestable figure counted one island (15 cells) where the
       partition holds 435 spares and 145 ties, and the spare flops show as
       unclocked non-scan flops.
     - medium
     - The specification gives the figures at both levels and names the
       ``spare_*`` pattern for the fault list and the scan audit.
     - ``make spare-checks`` (scan shift, chain lengths unchanged)
   * - X8
     - A long fix wire into a size-1 spare input breaks the antenna rule, and
       no diode can be added in metal.
     - medium
     - Long wires climb to a higher metal near the spare's input, and the
       change's sign-off checks antennas.
     - the stage's antenna check (0 violations) and sign-off's antenna check
       of run PM1
   * - X9
     - The control region was not defined well enough to measure: which
       units, which cells count, and where port logic goes.
     - medium
     - The units are named by instance path, the cone rule and the cells that
       count are stated, and the ports leave from registers.
     - ``make spare-coverage`` (cells by region in its report)
   * - X10
     - The reason given for not using the ten dead gates would forbid any
       spare, since cutting their inputs lowers loads.
     - low
     - The gates are named, and the reason is their cut inputs, which would
       need new ties, and their kinds and places.
     - none, text only
   * - X11
     - The tie groups were listed as four for five ties, and the one-by-one
       fallback had no distance bound.
     - low
     - The five groups are listed, and every cell stays within 45 um of its
       island's centre. The stage fails after six rounds of faults.
     - ``make spares`` (the plan's 45 um bound, the stage's rounds)
   * - X12
     - The scan stitch was undefined at a chain's last flop.
     - low
     - The spare's ``Q`` takes over the ``scan_out`` connection there, and
       the chains have no lock-up latches.
     - release 1.3 stitches no spare flop. The scan shift check on its
       netlist, with the chain lengths of release 1.2
   * - X13
     - The scan-balance note compared the top's chains with an even split
       that counts the link chain.
     - low
     - The note compares them with the partition's chains and gives about
       880 flops as the best split of 19 core chains.
     - none, text only

Answer time limit
-----------------

The metal-only change of release 1.3 ("Answer time limit" in the
specification) was reviewed from the requirements, the specification and
the change, against release 1.2's spares as they stood, apart from the
work that made the change. Y1 to Y12 come from that review, on the change's first form,
which counted in four spare flops on a new clock leaf. Y13 to Y15 come from
writing the testbench runs against the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - A tie net that loses a pin is routed again inside the crowded island
       rows, and the router leaves shorts at the pins of a used gate next to
       a spare that stays tied.
     - high
     - The stage runs in rounds. A spare at a router fault is left out of
       the next round's plan, and the round starts again from release 1.2.
     - ``make metal`` (faults by round in the record), sign-off's DRC and
       LVS checks of run PM1
   * - Y2
     - A spare buffer as a new leaf must hang on a branch above the leaf
       buffers, which is a clock trunk. Routing it again breaks the trunk
       rule and moves the clock of 56 flops.
     - high
     - The count is held in bits 6 to 3 of the response word, which is 0
       while a request waits, so the change needs no flop and no clock wire.
     - ``route_changes.log`` (no clock net), the routed-clock report and the
       trunk spacing check on release 1.3
   * - Y3
     - The new leaf would arrive early against its neighbours, a chain
       neighbour sits on another branch, and shift hold of the stitch is not
       timed.
     - medium
     - No flop, leaf or stitch is added (Y2).
     - the scan shift check, sign-off's timing of both modes in run PM1
   * - Y4
     - A code 5 to a broadcast does not tell which quadrant missed, and a
       response lost to a link reset looks like any lost response, whose
       repeat can meet a late answer.
     - medium
     - The specification tells the processor to address no quadrant after a
       code 5 to 0xF until a core reset, and to treat a lost response to a
       quadrant or broadcast request as a code 5.
     - ``phasemeter_tb +test=answer_broadcast`` and ``+test=answer_reset``
       (the outcomes that the rules rest on)
   * - Y5
     - No testbench run exercises the limit.
     - medium
     - Five runs test a silent quadrant, answers at r+14 and r+15, a
       broadcast with one quadrant silent, late answers and resets.
     - ``phasemeter_tb +test=answer_silent``, ``answer_limit``,
       ``answer_broadcast``, ``answer_late``, ``answer_reset``
   * - Y6
     - The difference was not yet proved equal to the patched RTL.
     - low
     - The routed netlist is proved against the whole patched RTL.
     - ``make metal-checks`` (equivalence of the routed top), sign-off's
       equiv and rtl checks of run PM1
   * - Y7
     - The limit's margin was stated against the wrong cycle, the response's
       cycle was not given, and the partition's "one request at a time"
       rule had no exception.
     - low
     - The text gives the margin on the deadline r+14, the response queued
       in r+16, and the exception in "Partition ports".
     - none, text only
   * - Y8
     - The ``[frozen]`` table held placeholders, and its layers were meant as
       the layers that the change uses.
     - medium
     - ``layers`` names the layers that must stay unchanged, the two top
       metals and their vias. No spare needs an exception, and
       ``nets_rerouted`` is bounded by the plan's 80.
     - sign-off's frozen check and goals in run PM1
   * - Y9
     - The ``spare_*`` pattern now also names working cells, which a fault
       list or a scan audit would leave out.
     - low
     - The specification lists the used spares by name, to be taken out of
       that pattern, and gives the spares left.
     - none, text only
   * - Y10
     - Four stitched flops would lengthen one top chain by four.
     - low
     - No flop is added (Y2), so the lengths stay those of release 1.2.
     - the scan shift check on release 1.3
   * - Y11
     - Spares up to 145 um from the logic that they join, behind size-1
       gates, on paths from the late next-state nets.
     - low
     - The difference is synthesized against a budget that keeps the latest
       input to three gates, from the kinds that islands hold most of. The
       worst path through a used spare has 1.0 ns of slack at the slow
       corner in the stage.
     - ``metal_spares_setup.rpt``, sign-off's slack and antenna checks of run
       PM1
   * - Y12
     - The RTL comment pointed the reader at a section of the specification.
     - low
     - The comment states the hazard itself.
     - none, text only
   * - Y13
     - The code of a late refusal that ends a later request was not given.
     - low
     - It is the refusal code that the waiting request's address gives (2
       for a sine-table address, else 1).
     - ``phasemeter_tb +test=answer_late``
   * - Y14
     - A late answer is taken from cycle r-1 of the next request, the cycle
       in which the top issues it, which the text did not say.
     - low
     - The specification states it.
     - none: the runs place late answers from r+0 on
   * - Y15
     - Code 5 is 5 only because the count wraps to 0 at the limit of 15, so a
       different limit would send another code.
     - low
     - The specification states the dependence, and a mutant with a limit of
       14 is caught.
     - the mutant runs of ``runs/mutant_tests.rst``

Low-power revision (release 2.0)
--------------------------------

The low-power RTL of release 2.0 (section "Power" of the specification) was
reviewed against release 1.3's RTL at mode changes: scan shift, the resets of
each domain, a ratio change, a loop start and stop and the first SRAM access
after reset, with the clock-gating structure itself. P1 to P25 cover the 51
gate instances that release 2.0 adds and its new registers (the per-context
banks, the five parity registers, ``table_held``, ``table_held_address``,
``window_stale`` and ``history_read``). P7, P24 and P25 led to changes, and
the other rows record why the case is safe.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Shift starts (``scan_en`` rises) while a new gate is closed, such as
       the odd bank of a recursion in an even cycle, the CIC ratio gate
       between strobes or the parser's byte gate with the FIFO empty. A gate
       that stayed closed would stop its flops from shifting and break the
       chain.
     - high
     - Every new gate is the ``clock_gate`` wrapper with ``scan_en`` on its
       test enable, which the cell ORs with the enable ahead of its latch.
       No module with a gate leaves ``scan_en`` open or tied. A rise in the
       low phase opens the gate at once and a rise in the high phase at the
       falling edge, so the first shift edge clocks every bank.
     - the scan shift check on the routed netlists of both levels (every
       chain flushed, a scan flop on no chain fails it), and the scan mode
       check (``make scan-modes-LEVEL``), which raises ``scan_en`` in
       mid-traffic and after captures, in each phase, and reads every
       chain's state and pattern back unchanged. All 37 of the partition's
       gates and 204 of the top's 205 were closed at one rise at least
       (``u_quadrant2``'s despreader accumulator gate was open at each). It
       has no delays, so the rising edge's timing rests on the shift-mode
       timing of ``scan_en`` at the gates' test-enable pins.
   * - P2
     - Shift ends (``scan_en`` falls) with every latch open, and the capture
       edge follows enables computed from shifted-in states that never occur
       in operation. The five parity registers of a partition can hold
       different values, so a capture loads both banks of one recursion and
       neither of another.
     - medium
     - The latch is transparent only while the clock is low and the gated
       clock is the clock ANDed with it, so ``scan_en`` falling in either
       phase gives no short pulse. Every bank, parity, ``table_held`` and
       ``window_stale`` flop is a scan flop, so what a capture loads into it
       is observed on its chain like any other flop.
     - the scan mode check, in which ``scan_en`` falls in each phase, one to
       three capture edges follow and no chain holds an unknown bit. A short
       pulse is not covered, because the simulation has no delays.
   * - P3
     - Operation resumes after shift without a reset. ``table_held`` and
       ``table_held_address`` then come from the chain and not from the last
       read, so the first sine-table read can be skipped and stage 2 takes
       the word that the last shift cycle read. A clear ``window_stale`` bit
       can likewise leave a window slot unread.
     - medium
     - A reset is needed after a test, as in release 1.3, where every flop
       also holds chain data after shift. The reset clears ``table_held``
       (the first cycle reads), sets ``window_stale`` to 111 (the first turn
       reads all three slots) and clears every parity and bank.
     - ``quadrant_tb +test=reset`` and the lock-step random runs (resets in
       mid-traffic, ports equal to release 1.3 after each one) show that the
       reset restores the state. The scan mode check resets each level
       after shift beside an instance that stayed in functional mode, with
       the SRAM words copied over as a reload of the tables would leave
       them, and every port stays equal for 6,000 cycles in the partition
       and 12,000 at the top; the top's ``scan_out[3]``, whose last flop
       is a receive FIFO word without a reset, is compared from the first
       cycle both instances agree on it. It fails when ``table_held`` loses
       its reset.
   * - P4
     - With ``scan_mode`` at 1 the top's reset synchronizers are bypassed,
       so the reset pins reach every clear and the enables of the three gates
       that also open in reset (P6) directly.
     - low
     - In shift the reset pins are held inactive and ``scan_en`` opens these
       gates anyway. In capture, a reset pin that a pattern asserts opens
       them only while the same reset holds their flops clear, so nothing is
       loaded. No new register is reset outside the existing synchronizers.
     - the scan shift check (resets released, ``scan_mode`` at 1), and the
       scan mode check, which holds each reset pin low over two capture
       edges and finds every flop that the pin clears in the netlist at its
       reset value: the partition's 2,966 for ``rst_n``, and 16,505 of the
       top's 16,877 for ``rst_core_n`` and 82 for ``rst_link_n``.
   * - P5
     - A reset asserted close to a rising edge changes enables built from
       flops that it clears (``!parity``, the register write decodes,
       ``strobe``, ``running`` and others) inside the latch's setup window,
       and the latch can pass a short pulse to its bank.
     - medium
     - Every flop behind such a gate is cleared by the same reset, and the
       clear overrides the clock, so a short pulse loads nothing. The release
       leaves the synchronizer (for the partition, the top's reset register)
       just after a rising edge while the latches are closed, so the enables
       settle in the high phase and the first gated edge comes a cycle later,
       as at an ungated flop.
     - not covered. The lock-step random runs assert each reset at random
       points of the cycle, but they show the ports of a simulation without
       latch timing, and the reset's clear-to-output path is not timed.
   * - P6
     - ``u_control_gate`` of ``config_regs``, ``u_flags_gate`` of
       ``datapath`` and ``u_strobe_gate`` of ``readout_timer`` have
       ``!rst_n`` on their enable, which changes asynchronously on
       assertion, and their flops reset to 0xF and 7.
     - low
     - All flops behind these gates are cleared by the same ``rst_n`` (P5).
       The release is synchronous, so the enable falls in the high phase
       after a normal edge. In a simulation whose reset is low from time 0,
       the open gate gives the edge that loads 0xF and 7.
     - ``phasemeter_tb +test=reset_core`` (CONTROL read as 0x0F after a core
       reset in mid-traffic), ``+test=config`` (the ratio register read as
       7), the four-state check
   * - P7
     - The CRC registers of the packet parser (``crc`` behind
       ``u_field_gate``) and of the transmit packer (``crc`` behind
       ``u_packet_gate``) reset to 0xFFFF, but the first form kept both gates
       closed in reset. A simulation of either unit with registers from 0 and
       its reset low from time 0 left ``crc`` at 0 after the reset, where
       release 1.3 gives 0xFFFF.
     - low
     - Every gate added in release 2.0 whose bank has an asynchronous reset
       now also opens while the reset is asserted. No port differed before,
       because the parser presets ``crc`` with the start byte and the packer
       as a packet starts. Sign-off's gate simulation of the top from random
       states showed the same gap as a fault in other gated banks, where the
       partitions then never answered (run record of release 2.0).
     - sign-off's gate simulation of both levels from random states
       (``gatesim``, runs of release 2.0)
   * - P8
     - ``rst_link_n`` alone asserts asynchronously to ``clk_core`` and
       clears the transmit FIFO's write side and the receive FIFO's read side
       at once through the stream reset. The enables of the transmit FIFO's
       storage gate (``push``), the parser's byte gate (``pop``) and the
       packer's packet gate (through ``fifo_full``) then change at any point
       of the ``clk_core`` cycle.
     - medium
     - The flops behind them hold nothing that is used after the clear. FIFO
       words are read only behind the write pointer, ``byte_data`` only while
       ``byte_valid`` is set, and the packer reloads ``shift``,
       ``byte_count``, ``words_left``, ``crc`` and ``sending_frame`` in IDLE,
       where the stream restart puts it within two cycles. A held command is
       kept, because the field gate stays closed in HOLD. In release 1.3 the
       same change reached the D inputs of these flops.
     - ``phasemeter_tb +test=reset_link``, ``+test=reset_response``, the
       lock-step random top runs (link resets at any point of the
       ``clk_core`` cycle, ports equal). A short gated pulse is not covered
       by any simulation.
   * - P9
     - A core reset alone, or both resets, in mid-frame and mid-command. The
       captures of the FIR memories, the coefficient memory and the frame
       buffer now hold 0 after reset instead of following the macro's held
       word, and ``done_flags`` and ``error_flags`` of the configuration bus
       hold while it is idle.
     - medium
     - The captures are read only after a read that follows the reset (P20).
       The flags are loaded again in DECODE before WAIT_QUADRANT reads them.
       Every gated flop with a reset is cleared by the reset of its domain,
       and the SRAM contents survive as before.
     - ``phasemeter_tb +test=reset_core``, ``+test=reset_response``,
       ``+test=backpressure`` (frames after reset and bank switch), the
       lock-step random top runs (core and link resets at random, from zero
       and from unknown registers), the four-state check
   * - P10
     - After a reset in mid-run the free-running parity of each recursion can
       take another phase against the slot than before, and with ``slot``
       not alternating the parity and the context disagree.
     - high
     - Each parity resets to 0 and toggles in every cycle, and each bank
       resets to 0. The bank of the current parity is always the one written
       two cycles earlier, which is what ``X_other`` held in release 1.3,
       whatever the slot does, so the phase against the slot does not
       matter. Synthesis keeps the five parity registers, which stay equal.
     - ``quadrant_tb +test=reset``, ``+test=centre_reset``, the lock-step
       random partition runs (resets at random, free windows with random
       ``slot`` and ``sample_valid``), the equivalence proof of the routed
       partition
   * - P11
     - The first sine-table read after reset would be skipped if
       ``table_held`` were set, and the first window fetch if
       ``window_stale`` were clear. On assertion the reset also raises the
       sine table's ``A_MEN`` asynchronously if the loop was skipping, where
       release 1.3 held it high.
     - medium
     - ``table_held`` resets to 0, so the table reads in every reset cycle
       and in the first cycle after release, and ``window_stale`` resets to
       111. ``A_WEN`` is low in reset because the request registers are
       cleared, so a read cut by the assertion writes nothing and is repeated
       before release. In release 1.3 the address pins and the code memory's
       enable already changed asynchronously at reset.
     - ``quadrant_tb +test=reset`` (code word 0xA5 read in the first cycle
       after reset, tracking after reset), the lock-step random partition
       runs. The macro's pin timing at assertion is not covered.
   * - P12
     - The ratio code changes at a strobe. ``ratio`` and ``comb_clear`` now
       load through ``u_ratio_gate``, and the combs read ``integrator3``
       through the parity select.
     - medium
     - The gate opens on ``strobe``, the condition of release 1.3's load,
       so the comb restart and the three invalid readouts after a change are
       unchanged. ``integrator3`` is the bank written in the previous cycle,
       which is release 1.3's ``integrator3``.
     - ``quadrant_tb +test=ratio`` (every burst checked through the change),
       ``+test=high_ratio``, ``phasemeter_tb +test=ratio``, the lock-step
       random partition runs (ratio noise between strobes, random codes at
       strobes)
   * - P13
     - A CIC_RATIO write takes effect at the next telemetry boundary.
       ``strobe_index``, ``ratio``, ``refill_count`` and ``interval_ratio``
       now load on the readout timer's strobe gate, and ``result_flags`` and
       ``result_ratio`` on ``interval_end``.
     - medium
     - ``boundary`` and ``ratio_change`` are both ANDed with ``strobe``, so
       every load of release 1.3 falls in an open cycle, and the interval
       length follows the new ratio from the same edge. The reset value 7
       loads through the gate's opening in reset (P6).
     - ``phasemeter_tb +test=ratio`` (change to R = 256, first unflagged
       frame), ``+test=config`` (codes 6 and 17 refused), the lock-step
       random top runs
   * - P14
     - A run bit is written to 1 or 0 while the other context runs. The run
       bits now load through ``u_control_gate`` of the partition's
       configuration registers.
     - high
     - The gate opens on a write to CONTROL, the condition of release 1.3,
       so the bits change at the same edge and stages 8 and 10 see them in
       the same cycle.
     - ``quadrant_tb +test=lock``, ``+test=workload``, the lock-step random
       partition runs (CONTROL writes with random run bits in traffic)
   * - P15
     - ``sample_valid`` falls or rises in any cycle, so ``integrate`` and
       ``advance`` drop for a context, whose CIC integrators, ``I`` and ``P``
       must load 0.
     - high
     - The stopped context's next value is computed as 0 and loaded into the
       bank of the cycle's parity, the register that release 1.3 loaded. The
       other bank keeps the other context's value, and both banks of a
       context stopped for two cycles hold 0.
     - ``quadrant_tb +test=lock``, ``+test=centre_change``, the lock-step
       random partition runs (dropouts of 1 to 20 samples, random
       ``sample_valid`` in free windows)
   * - P16
     - The despreader stops with a fetch in flight and ``window_base`` away
       from 0, or restarts with a window slot whose word was written while it
       was stopped.
     - high
     - The code phase, accumulator and window-base gates open while the
       despreader is disabled, so these load 0 as before. ``window_stale``
       is set to 111 in every enabled cycle and while ``window_base`` is not
       0, so the first turn after a stop reads all three words after any
       landing. A write to word 255, 0 or 1 marks its slot, and a slot read
       in flight when its word is written is read again on the next turn.
     - ``phasemeter_tb +test=code_reads``, ``+test=frame_data``, the
       lock-step random partition runs (code-memory writes and reads while
       stopped and running, random code frequencies)
   * - P17
     - A quadrant's beat run flag or ``sample_valid`` falls or rises, or
       ``sum_mask`` changes. The lock-error collection now holds the last
       word of a quadrant that is not summed, and the pairs hold while
       nothing is collected.
     - medium
     - Each term is masked by ``summed_collect``, so a held word adds 0 as
       the cleared word did, and ``lock_error`` loads 0 while ``pair_valid``
       is low, which was the sum of cleared words. The wavefront differences
       load with ``beat_collect`` and are read only in the next cycle.
     - ``phasemeter_tb +test=workload``, ``+test=open_loop``, the lock-step
       random top runs (``sum_mask`` writes, core resets)
   * - P18
     - A sine-table read is skipped because its address equals the last one,
       but the word at that address has changed since, for example by a
       configuration write of that word.
     - high
     - A write cycle clears ``table_held``, so the next cycle reads again,
       because a write leaves ``read_data`` unchanged. A read is skipped only
       when the macro already shows the word of that address, and stage 2
       still captures ``read_data`` in every cycle, so each word arrives in
       the same cycle as before.
     - ``quadrant_tb +test=workload`` (sine-table reload with both loops
       stopped, word 5 written and read back twice), the lock-step random
       partition runs (table loads with corrupt words, table reads between
       loads)
   * - P19
     - A configuration read and write of the code memory in the same cycle.
     - low
     - The macro now keeps an older word, so the answer can differ from
       release 1.3's, as section "Power" states. The top's configuration bus
       never asserts ``q_cfg_write`` and ``q_cfg_read`` together.
     - not covered, because the top cannot issue it and the partition's
       benches do not.
   * - P20
     - The first read of a FIR history memory, the coefficient memory or the
       frame buffer after reset, or a read next to a write of the same macro.
       The captures now load only in the cycle after a read.
     - high
     - ``history_read``, ``issue_token[1]`` and ``read_token[1]``, and
       ``read_issued`` each mark the cycle in which the macro shows the
       read's word, the cycle that release 1.3 captured, and a write leaves
       the macro's output unchanged. The coefficient copies of groups 1 and 2
       load in the cycle of their group's operand-load bit and hold through
       its four multiply steps.
     - the FIR unit testbench ``fir_tb`` at ``FIR_MACS = 2`` and 6 (the only
       run of groups 1 and 2), ``phasemeter_tb +test=frame_data``,
       ``+test=wide_registers``, ``+test=backpressure``, the lock-step random
       top runs
   * - P21
     - An enable that changes late in the cycle, or without the gate's clock,
       reaches the latch while it closes.
     - medium
     - Every new enable is decoded from flops of the gate's own clock, apart
       from ``link_rx_valid`` at the receive skid (an input timed against
       ``clk_link``), the openings in reset (P5, P6) and the stream-reset
       clears (P8). The latch passes the enable only while the clock is low,
       so a glitch that settles before the rising edge never reaches the
       gated clock.
     - the func-mode timing at sign-off, which checks each gate's enable
       against its clock
   * - P22
     - A gate fed by another gate's output would need both enables for an
       edge and add a latch and a second insertion delay to the tree.
     - low
     - No gate is cascaded. Every new gate takes ``clk``, ``clk_core``,
       ``clk_link`` or a FIFO's write clock, which are root clocks, and no
       module is instantiated on a gated clock.
     - not covered by a check, found by reading every gate instance
   * - P23
     - An enable that depends on the clock it gates, directly or through a
       latch, would make a loop through the clock network.
     - low
     - No enable reads a clock or a latch. Some read flops behind their own
       gate (``readout_data``, ``tail_active``, the FIR's ``running``, and
       ``state`` and ``command_done`` of the configuration bus), the usual
       hold-until-done form. Each is launched by the gated edge and timed to
       the gate within a cycle.
     - the func-mode timing at sign-off
   * - P24
     - The stage-1 address now passes the parity select of the NCO banks
       before the configuration select and the sine table's address pins,
       and a new path runs from the banks through an 8-bit compare to
       ``A_MEN``, which release 1.3 tied high. Section "Loop pipeline" still
       states no logic between the stage-10 register and the address pins.
     - low
     - Stage 1 of "Loop pipeline" now names both selects and the enable's
       compare. ``A_MEN`` is timed as a pin of the macro like its address.
     - the routed timing of the partition at sign-off. No functional check
       applies.
   * - P25
     - Section "Power" lists the registers that equal release 1.3's only at
       the ports, but leaves out ``done_flags`` and ``error_flags`` of the
       configuration bus (held while idle), the FIR's coefficient copies of
       groups 1 and 2, and the partition's ``code_data`` (the code memory
       keeps an older word while the despreader is stopped).
     - low
     - Section "Power" now lists them. Each is read only where it equals
       release 1.3's value (P9, P16, P20).
     - the lock-step runs (ports equal). No check compares registers.
