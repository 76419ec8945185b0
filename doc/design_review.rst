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
     - floorplan check in CI (band and partition utilization)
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
     - Frames are flagged until 35 readouts have arrived, so the fifth frame
       (readouts 9 to 40) is the first unflagged one. The same holds after
       reset.
     - ``phasemeter_tb +test=ratio`` (four flagged frames after reset and
       after the change, the fifth equal to the model)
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
