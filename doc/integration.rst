=================
Integration notes
=================

The phasemeter core is a 2914.08 x 1459.08 um block. Its four ``quadrant``
partitions stand in a row along the north edge, and the top's logic band
runs below them along the whole width, with the top's four SRAMs on the south
edge. Samples enter on the west edge, and the lock error and the link leave
on the east edge, so the data crosses the block once along its long side.
You connect to it on three sides of the chip:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Neighbour
     - Side
     - Ports
   * - ADC front end
     - west
     - ``adc_ch0`` to ``adc_ch3``, ``adc_frame``, ``clk_core``, ``rst_core_n``
   * - chip test
     - west
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - offset-lock controller
     - east
     - ``lock_error``, ``lock_valid``
   * - instrument processor
     - east
     - ``clk_link``, ``rst_link_n``, ``link_rx_*``, ``link_tx_*``
   * - chip power grid
     - over the block
     - ``VDD``, ``VSS`` on TopMetal2

The function of every port, the registers and the packets are specified in
"Ports, registers and packets". These notes give what you need to place,
clock, time, power and test the block beside your own.

Pins
====

Every signal pin of the top is on Metal3 except the two clock pins, which
are on Metal5. The tables below are generated from the layout of run P9, and
positions are pin centres in um along the edge, measured from the block's
south-west corner. Take positions from the tables of the build you
integrate, which are regenerated with the command in each table's source.

.. include:: pins_phasemeter.rst

Clocks
======

``clk_core`` (7.35 ns) enters on the west edge beside the ADC pins, and
``clk_link`` (25 ns) on the east edge beside the link. The two are
asynchronous. Each is a single pin with its own tree inside the block, so
you drive it as a clock of your own tree and balance the insertion delays
below against your launch and capture registers.

The insertion delay is the clock arrival at the registers from the block's
pin, and the skew is the spread of those arrivals. The figures are release
2.2's, from the project's floorplan figures on the layout of run PL4 (run
C11) at the slow corner, over every register of the top's own logic on each
clock. The Liberty view of each corner in the hand-off carries the port
timing with the insertion included.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Clock
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Registers
   * - ``clk_core``
     - 2.041 to 2.250
     - 0.209
     - 4,886
   * - ``clk_link``
     - 0.676 to 0.730
     - 0.054
     - 128

The tree reaches the four partitions' clock pins within 0.054 ns of each
other (0.893 to 0.946 ns), and inside a partition the skew is 0.120 ns (run
QL4).
The clock transition at every pin of the clock network stays within the
grade's 0.35 ns limit on clock nets: at most 0.295 ns at the top and
0.234 ns in the partition at the slow corner, on sign-off's parasitics of
runs PL4 and QL4 (``make clock-slew-LEVEL``, run C11).

Port budgets
============

The budgets count from the block's mean clock arrival at its port registers,
that is, from the clock edge at the block's pin plus an insertion delay
within the range above. An input delay is the time after that edge at which
your data must be stable at the pin, and the minimum is the time before
which it must not change. An output delay is the time your side needs between the
pin and your capture edge. The block assumes every input is driven by a cell
as strong as ``sg13g2_buf_2`` and that every output sees at most 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - Ports
     - Clock
     - Func max (ns)
     - Func min (ns)
     - Shift max (ns)
     - Shift min (ns)
   * - ``adc_*`` (in)
     - ``clk_core``
     - 3.3
     - 0.0
     - 3.3
     - 0.0
   * - ``lock_error``, ``lock_valid`` (out)
     - ``clk_core``
     - 3.7
     - 0.0
     - 3.7
     - 0.0
   * - ``link_rx_data``, ``link_rx_valid``, ``link_tx_ready`` (in)
     - ``clk_link``
     - 10.0
     - 0.0
     - 10.0
     - 0.0
   * - ``link_rx_ready``, ``link_tx_data``, ``link_tx_valid`` (out)
     - ``clk_link``
     - 10.0
     - 0.0
     - 10.0
     - 0.0
   * - ``scan_in`` (in), bit 3 on ``clk_link``
     - ``clk_core``
     - 1.0
     - 0.0
     - 3.3
     - 0.0
   * - ``scan_out`` (out), bit 3 on ``clk_link``
     - ``clk_core``
     - 1.0
     - 0.0
     - 3.7
     - 0.0
   * - ``rst_core_n``, ``rst_link_n``
     - none
     - asynchronous
     -
     - static (see Scan test)
     -
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     -
     - held at 1
     -

The shift periods are 40 ns on both clocks. In the functional mode the scan
ports have only 1 ns outside the block, because the tester reads the chains
only in shift. No combinational path runs from an input to an output.

Resets
======

Both resets are active low and asynchronous on assertion. Each is released
through a two-flop synchronizer in its own domain, so the clock of that
domain must run while the reset is released. The logic leaves reset on the
second or third rising edge after the release, depending on where the
release falls against the first. Either reset may be asserted
alone. What each does at the ports is specified in "Ports, registers and
packets", section "Resets", and in short:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Neighbour
     - After a core reset alone
     - After a link reset alone
   * - ADC front end
     - Keep sending samples and ``adc_frame``. The block aligns to the first
       ``adc_frame`` it captures, and ignores the ADC pins until then.
     - Nothing changes.
   * - offset-lock controller
     - ``lock_valid`` stays low until the loops have been started again and
       a sample has passed the pipeline (about ten cycles after the start).
       Hold your last correction while ``lock_valid`` is low.
     - Nothing changes, the loops keep running.
   * - instrument processor
     - Wait for ``link_rx_ready``, then run the start-up sequence below from
       step 1. The registers are back at their reset values, and the SRAM
       contents are kept. Skip bytes up to the next START, because the reset
       may have cut a packet.
     - Wait for ``link_rx_ready``, then repeat or read back the command whose
       response did not arrive. Frames lost while the link was down show as
       a gap in ``frame_counter``.

``link_rx_ready`` rises a few link cycles after both domains are out of
reset, and the exact count is not specified, so you must wait for it rather
than count cycles. A byte that you offer from the first cycle after the
reset is taken when ready rises. The partitions take the synchronized core
reset from the top as a timed input, so they leave reset on the same edge as
the top's core logic.

Link
====

The link is byte-wide in each direction with a valid and ready handshake on
the rising edge of ``clk_link``. A byte moves at an edge where both are high,
and the sender holds data and valid until then. The core sends one byte per
link cycle while ``link_tx_ready`` stays high, 40 MB/s each way.

Every packet begins with START (``0x7E``), followed by the body: a type byte,
the fields and a CRC-16/CCITT-FALSE over the unescaped body, high byte
first. A body byte ``0x7E`` or ``0x7D`` is sent as ``0x7D`` and the byte XOR
``0x20``. Send one command at a time and wait for its response.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Type
     - Direction
     - Body after START
     - Meaning
   * - 0x01
     - to core
     - ``01 AH AL D3 D2 D1 D0 CH CL``
     - write ``D`` to address ``A``
   * - 0x02
     - to core
     - ``02 AH AL CH CL``
     - read address ``A``
   * - 0x81
     - from core
     - ``81 AH AL CH CL``
     - write done
   * - 0x82
     - from core
     - ``82 AH AL D3 D2 D1 D0 CH CL``
     - read data
   * - 0x8F
     - from core
     - ``8F AH AL EC CH CL``
     - command refused with error code ``EC``
   * - 0xA0
     - from core
     - ``A0``, 17 words of 8 bytes, ``CH CL``
     - telemetry frame

A frame carries a header word, 12 channel words and 4 correlation words,
big-endian. The header holds ``frame_counter`` [63:48], ``flags`` [47:40],
``dropped`` [39:32], the number of filtered channels [31:24] and the ratio
code [23:16]. A frame is built every telemetry interval of ``16R`` core
cycles, where ``R = 2^n`` is the CIC ratio. Frames may take at most half of
the transmit link so that responses always have room.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R = 64
     - R = 128
   * - Telemetry interval
     - 7.53 us
     - 15.05 us
   * - Half the link carries
     - 150 bytes
     - 301 bytes
   * - Longest frame packet, every byte escaped
     - 279 bytes
     - 279 bytes

The lowest legal ratio is therefore ``R = 128`` (``n = 7``), which is the
reset value, and ``CIC_RATIO`` refuses a code below 7 or above 16. Frames
that find the 256-word buffer full are dropped and counted. A response waits
behind at most one frame, so at most 288 bytes leave before it (the longest
frame packet of 279 bytes and the 9 bytes that the transmit FIFO and output
register hold ahead of it), which take 7.2 us at 40 MB/s. Your time-out must
be longer than that, and every link cycle in which you hold
``link_tx_ready`` low adds to it.

From release 1.3 the core puts its own time limit on a quadrant's answer
("Ports, registers and packets", section "Answer time limit"). A request to a
quadrant, or a broadcast, that the quadrant leaves unanswered for 15 core
cycles ends with ``8F AH AL 05 CH CL``. Error code 5 means that the quadrant
is out of order, and the core keeps no record of it. Address that quadrant
again only after a core reset (``rst_core_n``), because its late answer can
end a later request to it with the wrong outcome. After a code 5 to 0xF,
which does not tell you which quadrant missed, address no quadrant until a
core reset. Requests to the top's registers and coefficients, and after a
code 5 to one quadrant to the other three, go on as before. If a link reset
loses the response to a request to a quadrant or to 0xF, treat it as a code
5. Release 1.2 and earlier have no such limit, and a silent quadrant stalls
their command path until a core reset.

Configuration registers
=======================

A 16-bit address selects the target in ``A[15:12]`` (0 for the top, 1 to 4
for quadrants 0 to 3, 0xF for all four quadrants) and the word in
``A[9:0]``. The fields are given in "Ports, registers and packets", section
"Register map".

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 16 34

   * - Target
     - Address
     - Register
     - Reset
     - Use
   * - top
     - 0x000
     - ``ID``
     - 0x4B50_0001
     - block identifier, read-only
   * - top
     - 0x001
     - ``CONTROL``
     - 0x0000_000F
     - ``SUM_MASK``, ``TELEMETRY_ENABLE``
   * - top
     - 0x002
     - ``CIC_RATIO``
     - 7
     - ``n``, from 7 to 16
   * - top
     - 0x003
     - ``PILOT_SCALE``
     - 0
     - pilot correction scale
   * - top
     - 0x004, 0x005
     - ``PILOT_REF_LO``, ``_HI``
     - 0
     - pilot reference
   * - top
     - 0x006
     - ``FIR_BANK``
     - 0
     - requested and active coefficient bank
   * - top
     - 0x007
     - ``STATUS``
     - 0
     - ``aligned``, ``frame_slip``, error and drop counts
   * - top
     - 0x100 to 0x13F
     - ``COEFFICIENTS``
     - kept
     - FIR taps of both banks
   * - quadrant
     - 0x000
     - ``CONTROL``
     - 0
     - run bits of the two loops
   * - quadrant
     - 0x001 to 0x004
     - ``*_CENTRE_LO``, ``_HI``
     - 0
     - loop centre frequencies
   * - quadrant
     - 0x005, 0x006
     - ``BEAT_GAINS``, ``PILOT_GAINS``
     - 0
     - loop filter shifts
   * - quadrant
     - 0x007
     - ``CODE_FREQ``
     - 0
     - ranging code rate
   * - quadrant
     - 0x008
     - ``STATUS``
     - 0
     - lock and saturation flags
   * - quadrant
     - 0x100 to 0x1FF
     - ``SINE_TABLE``
     - kept
     - sine and cosine table
   * - quadrant
     - 0x200 to 0x2FF
     - ``CODE_MEMORY``
     - kept
     - ranging code

Start-up
--------

After both resets, with both clocks running and ADC frames arriving:

#. Read ``ID`` (0x0000) and expect 0x4B50_0001. Read ``STATUS`` (0x0007) and
   check that ``aligned`` is 1.
#. Load the sine table with 256 writes to 0xF100 + ``a``. Word ``a`` holds
   the 16-bit sine in [31:16] and cosine in [15:0] of ``(a + 0.5) * pi /
   512``. The loops are stopped after reset, so the table is open.
#. Load the ranging code with 256 writes to 0xF200 + ``w`` (or to
   0x1200 + ``w`` to 0x4200 + ``w`` for one quadrant alone), and set
   ``CODE_FREQ`` (0xF007).
#. Load the 32 FIR taps into bank 1 (0x0120 to 0x013F), because bank 0 is in
   use after reset and refuses writes. Write ``FIR_BANK`` (0x0006) = 1 and
   read it until bit 1 is set, which happens at the next telemetry boundary.
#. Set each loop's centre and gains, per quadrant or with target 0xF. Set
   ``PILOT_SCALE`` and ``PILOT_REF``, and ``SUM_MASK`` if not all four
   quadrants are to be summed. Write each wide register low half first and
   high half second, also where the high half does not change, because the
   low half is only held until its high half is written.
#. Clear the quadrants' saturation flags with a write to 0xF008 and the
   top's flags with a write to 0x0007.
#. Start the loops with a write of 3 to 0xF000 (or 1 for the beat loops
   only). ``lock_valid`` follows about ten cycles later.
#. Set the ratio with a write of ``n`` to ``CIC_RATIO`` (0x0002). It takes
   effect at the next telemetry boundary, whose frame already carries the new
   ``n`` and ``refill``, and the fifth frame after that one is the first
   without ``refill``.
#. Enable telemetry with a write of ``0x100 | SUM_MASK`` to ``CONTROL``
   (0x0001).

You can change a running loop's centre or ``PILOT_REF`` at any time in the
same order. The high write puts both halves into effect in one cycle, so a
loop never runs on a mixed centre and every readout is corrected with one
``PILOT_REF`` and one ``PILOT_SCALE``. A write of either register that meets
a pilot correction is kept until the correction ends, and the next command
waits for it by at most 17 cycles. When a reset cuts the response to a low
write, write the low half again before the high half, since a held half
cannot be read back.

If you keep the reset value ``n = 7``, step 8 changes nothing and starts no
refill, so wait 40 readouts (``80R`` core cycles, 75 us at ``R = 128``)
after step 7 before step 9, or discard the first five frames. After a core
reset the SRAM contents are kept, so you read ``ID`` and ``aligned``,
request bank 1 again if it was in use, and repeat steps 5 to 9.

ADC front end
=============

Launch each 14-bit two's-complement sample from ``clk_core`` and hold it for
two cycles, with ``adc_frame`` high in the first of them. The block samples
both loops of a quadrant from the same word, the beat loop in the first
cycle and the pilot loop in the second. A later slip of ``adc_frame`` by one
cycle sets ``STATUS.frame_slip`` and the ``frame_slip`` flag of every frame,
and only a core reset realigns the block.

Offset-lock controller
======================

``lock_error`` carries one 16-bit signed word in every second core cycle,
marked by ``lock_valid``, 68 million words a second. Each word leaves 10
cycles after its sample reached the west pins. In the other cycles, and
while no summed quadrant has its beat loop running, ``lock_valid`` is low and
``lock_error`` is 0, so your controller must hold its last correction while
``lock_valid`` stays low.

Scan test
=========

Every register is a scan register on one of 20 chains, which never mix the
two clocks. The top has three core chains (bits 2 to 0) and one link chain
(bit 3), and each quadrant four chains (bits 7 to 4 for quadrant 0, up to
bits 19 to 16 for quadrant 3). The longest chain, the top's core chain 2,
has 1,650 flops and the link chain 128, and each quadrant's chains have
721, 721, 721 and 786 flops (the project's scan-shift check on the ECO
netlists of release 1.1), so one load takes 1,650 shift cycles: 66.0 us at
the 25 MHz shift clock (40 ns). Release 1.2 keeps these chains, and its spare
flops are on none of them.

The chains are not balanced against each other. The top's 4,883 core flops
on three chains give 1,583 to 1,650 flops a chain, about twice a partition
chain (about 740), so the top's core chains set the shift time of every
pattern. The link chain has to stay apart on its own clock, so the best
split of the other 16,679 flops over 19 chains is about 880 flops, 35.2 us
a load. A rebalance keeps the ports and the partitions as they are and
restitches the top only. The 16 partition chains leave the partitions at
their ``scan_out`` pins, and the top appends 94 to 159 of its own core flops
to each (about 2,280 in all) before its ``scan_out`` ports, which leaves
about 870 on each of its three core chains. It changes the scan connections
of the top's layout (a new top release with its own sign-off) and the test
program's chain definitions.

The tester must keep to these rules in shift:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - ``scan_en``, ``scan_mode``
     - Held at 1. ``scan_mode`` bypasses the reset synchronizers, so the
       reset pins reach the registers' clears directly.
   * - ``clk_core``, ``clk_link``
     - 40 ns period on both.
   * - ``scan_in``, ``scan_out``
     - The shift budgets in the table of port budgets, bit 3 against
       ``clk_link``.
   * - ``rst_core_n``, ``rst_link_n``
     - Held high while either shift clock runs. A reset may be asserted or
       released only while both clocks are stopped, with at least one shift
       period (40 ns) between the reset edge and the nearest edge of either
       clock.
   * - other inputs
     - Functional budgets, as in functional mode.

The reset rule is what the block's timing relies on in shift. The reset
pins are bounded to one shift period there, and their removal is not checked,
because a reset edge that met a running shift clock could leave any register
in either state and corrupt the chains. In functional operation
``scan_en`` and ``scan_mode`` must be held at 0.

Spare cells
===========

From release 1.2 both levels carry islands of spare cells for your own
metal-only changes: 29 islands in each partition and 51 in the top's band.
Each island holds two scan flops with asynchronous reset
(``sg13g2_sdfrbpq_1``), a clock gate (``sg13g2_slgcp_1``), a ``buf_8``, a
``mux2``, an ``xor2``, an ``xnor2``, an ``a21o``, an ``o21ai``, two each of
``nand2``, ``nor2`` and ``inv``, and five ``sg13g2_tielo`` that tie every
spare input low. Spare outputs are open.

A spare's name gives its island, kind and number (``spare_i07_flop_1``), and
its tie net is ``spare_i07_tie_N``. In a partition the names sit under the
instance (``u_quadrant2/spare_i07_flop_1``). The cells carry dont_touch in
the layout database, but a Verilog netlist cannot carry it, so set it again
on ``spare_*`` in your own netlist optimization, which would otherwise
remove them as unloaded logic. Leave their faults out of your test
program's fault list by the same pattern.

The islands' centres are in the tables below, in um from the level's
origin, from the spare coverage report of the layouts of run C2
(``runs/spares_release_1_2.rst``). A spare flop in
reset with its clock tied low takes no part in shift or capture, and the
chains and their lengths are those of release 1.1.

.. list-table:: Islands of the partition, centres in um
   :header-rows: 1

   * - Island
     - x
     - y
     - Island
     - x
     - y
     - Island
     - x
     - y
   * - i00
     - 567
     - 37
     - i10
     - 255
     - 348
     - i20
     - 290
     - 656
   * - i01
     - 370
     - 62
     - i11
     - 473
     - 354
     - i21
     - 459
     - 652
   * - i02
     - 243
     - 76
     - i12
     - 390
     - 387
     - i22
     - 428
     - 626
   * - i03
     - 28
     - 86
     - i13
     - 166
     - 437
     - i23
     - 266
     - 703
   * - i04
     - 375
     - 108
     - i14
     - 312
     - 437
     - i24
     - 299
     - 601
   * - i05
     - 125
     - 131
     - i15
     - 617
     - 456
     - i25
     - 520
     - 590
   * - i06
     - 259
     - 189
     - i16
     - 511
     - 486
     - i26
     - 477
     - 521
   * - i07
     - 158
     - 196
     - i17
     - 358
     - 529
     - i27
     - 179
     - 678
   * - i08
     - 342
     - 268
     - i18
     - 35
     - 606
     - i28
     - 641
     - 765
   * - i09
     - 613
     - 270
     - i19
     - 605
     - 635
     - 
     - 
     - 

.. list-table:: Islands of the top, centres in um
   :header-rows: 1

   * - Island
     - x
     - y
     - Island
     - x
     - y
     - Island
     - x
     - y
   * - i00
     - 37
     - 148
     - i17
     - 2249
     - 264
     - i34
     - 2713
     - 392
   * - i01
     - 2855
     - 150
     - i18
     - 148
     - 274
     - i35
     - 2903
     - 395
   * - i02
     - 2555
     - 153
     - i19
     - 1444
     - 284
     - i36
     - 2700
     - 432
   * - i03
     - 777
     - 172
     - i20
     - 2394
     - 273
     - i37
     - 1614
     - 421
   * - i04
     - 1273
     - 175
     - i21
     - 2382
     - 313
     - i38
     - 1854
     - 416
   * - i05
     - 2376
     - 179
     - i22
     - 2716
     - 297
     - i39
     - 2376
     - 423
   * - i06
     - 2036
     - 184
     - i23
     - 370
     - 305
     - i40
     - 2162
     - 386
   * - i07
     - 1660
     - 210
     - i24
     - 2349
     - 275
     - i41
     - 2353
     - 411
   * - i08
     - 2475
     - 188
     - i25
     - 2501
     - 313
     - i42
     - 2224
     - 295
   * - i09
     - 2480
     - 183
     - i26
     - 1197
     - 360
     - i43
     - 164
     - 475
   * - i10
     - 1028
     - 207
     - i27
     - 2221
     - 380
     - i44
     - 2035
     - 464
   * - i11
     - 2251
     - 201
     - i28
     - 2536
     - 379
     - i45
     - 1025
     - 467
   * - i12
     - 2374
     - 218
     - i29
     - 2596
     - 360
     - i46
     - 1408
     - 462
   * - i13
     - 2622
     - 220
     - i30
     - 2171
     - 392
     - i47
     - 1506
     - 455
   * - i14
     - 2255
     - 258
     - i31
     - 2613
     - 329
     - i48
     - 2647
     - 482
   * - i15
     - 2620
     - 245
     - i32
     - 2184
     - 344
     - i49
     - 663
     - 469
   * - i16
     - 2643
     - 245
     - i33
     - 2696
     - 422
     - i50
     - 453
     - 481


To use a spare, follow the procedure for metal-only changes in the flow
notes: cut its inputs from the tie net, take the clock from an ungated leaf
of its own clock and the reset and scan enable from the flop whose leaf it
shares, stitch it into that flop's chain after it, and route only the
changed nets. Note that at the top every ungated leaf of ``clk_core`` within
1.3 mm of the command path already drives eight sinks, the fanout limit, and
the nets above the leaf buffers are clock trunks. A spare flop there has no
leaf to join in metal alone, so count in idle register bits where you can,
as release 1.3 does.

Release 1.3 uses 31 of the top's spares for the answer time limit, in
islands i11, i12, i14, i17, i20, i21, i24 and i42 around the configuration
bus: 10 inverters, 9 NAND, 5 NOR, 4 mux and 3 XNOR gates, and no flop, clock
gate or buffer. Their names are in ``runs/answer_limit_release_1_3.rst``.
Take them out of the ``spare_*`` pattern in your fault list and scan audit,
since they are working logic. The top keeps 989 spares and ties, of which 102
flops, and the chains keep their lengths: 1,616, 1,617 and 1,650 flops in the
top's core chains, 128 in its link chain, and 721 or 786 in each of the
partitions' chains.

Releases 2.0 to 2.2
===================

Releases 2.0 to 2.2 are new layouts of both levels from the low-power RTL
(section "Power" of the specification). Release 2.0 behaves exactly as
release 1.3 at every port, in every cycle from reset, and releases 2.1 and
2.2 do too but for the transmit link, where a response waits behind one
frame at most ("Collisions" in "Ports, registers and packets"). Release 2.2
has release 2.1's RTL and partition; its top has one more clock buffer, a
repeater on the root net of ``clk_core``, which adds about 0.02 ns to the
top's clock insertion. Nothing changes for
the neighbours at the pins: the die area, the ports, their pins, layers and
order are release 1.3's, taken from an extract of its routed layout
(``flow/outline/``). Use release 2.2's views, since the internal delays,
the clock insertion and the power have changed. The power at the workload
falls from 23.80 to 18.85 mW per partition and from 112.0 to 84.75 mW for
the block (runs QL4 and PL4).

For test, many more registers sit behind clock gates. Every gate is the
clock-gate wrapper, whose test enable is ``scan_en``, so shift opens it and
every register shifts as before. A capture clocks a gated register only
where its enable is true in that cycle, as in release 1.3's gated banks,
so your test program must expect the capture values that the gates give.
The chains are stitched again, with these lengths:

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.3 (flops)
     - Releases 2.1 and 2.2 (flops)
   * - Top's core chains, ``scan_in[2:0]``
     - 1,616, 1,617, 1,650
     - 1,628, 1,629, 1,629
   * - Top's link chain, ``scan_in[3]``
     - 128
     - 128
   * - Each partition's four chains
     - 721 or 786
     - 742

The longest chain has 1,629 flops, so a full load takes 1,629 shift
cycles. Apply a reset after a test, as before, because the gates' read-skip
state (the sine table's last address, the despreader's stale window words)
comes from the chains after shift.

The spare islands are placed anew, 30 in each partition and 47 in the
band, with release 1.2's mix and names (``spare_i07_flop_1``). Their
places are in the coverage reports of the hand-off's build. A spare flop has
its clock tied low and is on no chain.

Power
=====

The block is fed on TopMetal2. Its ``VDD`` and ``VSS`` pins are horizontal
straps across the whole block, which you join to the chip's grid from
above. Inside, the top's TopMetal2 straps feed the partitions' TopMetal1
pins and the band.

The static IR-drop limit of 2.5% per rail covers the whole path from the
block's pins to a cell inside a partition. It is shared as 1.5% for the top
and 1.0% inside a partition, and the chip's own drop to the block's pins
comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Share (%)
     - Worst rail (%)
     - Run
   * - top, pins to partition pins and band cells
     - 1.5
     - 0.065
     - PL4
   * - partition, pins to cells
     - 1.0
     - 0.057
     - QL4
   * - whole path
     - 2.5
     - 0.12
     -

Both figures are static and fed from ideal supplies at the pins. The top's
figure counts each partition with the 18.85 mW of its own run (84.75 mW in
all at the typical corner, PL4).

Keep-outs and layers
--------------------

The block uses every routing layer from Metal1 to TopMetal2 over its whole
area, so route no chip wiring across it. TopMetal2 carries the block's
supply straps and a few signal wires, and TopMetal1 the partitions' grid.
Inside the block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Use
   * - partitions
     - Signals on Metal1 to Metal5. Metal1 rails, TopMetal1 straps (the
       supply pins) and Metal5 straps over the SRAMs belong to the grid.
       The top places nothing within 2 um of a partition.
   * - channels between partitions
     - 39.84 um wide, repeaters and the clock trunk only (soft placement
       blockage).
   * - SRAMs
     - Metal5 straps of the macro grid over each footprint, which the clock
       trunks avoid. Cells keep 10 um from a top-level SRAM.
   * - clock trunks
     - Metal4 and Metal5 at double width (0.40 um) and double spacing
       (0.42 um).

Partition views
===============

The quadrant is hardened once and placed four times (``u_quadrant0`` to
``u_quadrant3``) in R0 at y = 510.30 um, with x = 3.36, 740.16, 1476.96 and
2213.76 um. The top uses its views as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Use at the top
   * - LEF abstract
     - Placement and routing. It obstructs Metal1 to TopMetal1 over the
       whole 696.96 x 945.00 um outline and opens only the pins, so the top
       reaches a partition only at its south pins and its TopMetal1 supply
       pins.
   * - Liberty, slow, typical and fast
     - Timing at the top. Each input and output has its setup, hold and
       clock-to-output arcs, and ``clk_core`` carries the partition's own
       insertion delay, which the top's clock tree balances.
   * - GDS
     - Merged into the top's GDS. LVS treats the partition as a black box,
       checked at its own level.
   * - sign-off report
     - The top's sign-off takes the partition's power and checks that its
       own run passed on the same GDS and RTL.

The partition's insertion delay from its ``clk_core`` pin to its registers
is 1.075 to 1.195 ns at the slow corner, by the project's floorplan figures
on the layout of run QL4 (run C11).

Every partition port is registered on both sides of the boundary, and each
side has about half of the 7.35 ns period. The partition takes 3.5 ns outside
on every input and output (minimum 0.1 ns in, 0.0 ns out), in both modes,
except ``rst_n`` in functional mode. One synchronizer flop at the top
releases all four partitions across the die, so ``rst_n`` is given 5.0 ns
outside and the partition's own reset tree the rest of the period.

.. include:: pins_quadrant.rst
