=================
Integration notes
=================

The phasemeter core sits between the ADC front end on its west side and two
east neighbours, the laser offset-lock controller and the instrument processor
interface. Samples enter on the west edge, and the lock error and the link
leave on the east edge, so the data crosses the die once along its long side.
The ports, registers and packets are specified in "Ports, registers and
packets".

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Neighbour
     - Side
     - Pins
   * - ADC front end
     - west
     - ``adc_ch0`` to ``adc_ch3``, ``adc_frame``, ``clk_core``,
       ``rst_core_n``
   * - chip test
     - west
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - offset-lock controller
     - east
     - ``lock_error``, ``lock_valid``
   * - instrument processor interface
     - east
     - ``clk_link``, ``rst_link_n``, ``link_rx_*``, ``link_tx_*``

Pin timing
==========

The budgets are taken at the block's pins, against the clock at the block's
clock pin. The block's timing assumes that every input is driven by a cell as
strong as ``sg13g2_buf_2`` and that every output sees at most 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Pins
     - Clock
     - Budget
   * - ``adc_*``
     - ``clk_core``
     - Data must arrive at most 3.3 ns after the edge and must not change
       before it (input delay 0 to 3.3 ns).
   * - ``lock_*``
     - ``clk_core``
     - The block's outputs settle within 3.65 ns of the edge and do not
       change before it. The controller has 3.7 ns for its wire and setup.
   * - ``link_rx_data``, ``link_rx_valid``, ``link_tx_ready``
     - ``clk_link``
     - Must arrive at most 10 ns after the edge and must not change before it.
   * - ``link_rx_ready``, ``link_tx_data``, ``link_tx_valid``
     - ``clk_link``
     - The block's outputs settle within 15 ns of the edge, which leaves the
       processor interface 10 ns.

Clock skew between the block's clock pin and a neighbour's own clock is
balanced at the chip level, with the block's insertion delays taken from its
timing views.

Clocks and resets
=================

``clk_core`` (7.35 ns) enters on the west edge beside the ADC pins, and the
ADC front end must launch its samples from the same clock. ``clk_link``
(25 ns) enters on the east edge and is asynchronous to ``clk_core``. Both
resets are asynchronous and active low, and either may be asserted alone.
Both clocks must run while a reset is released, because each reset leaves
through a synchronizer in its own domain.

ADC front end
=============

Each 14-bit sample, in two's complement, is held for two ``clk_core`` cycles,
and ``adc_frame`` is high in the first of them. After a core reset the block
waits for the first ``adc_frame`` and aligns to it. Until then no loop runs,
no readout strobe or frame is produced and ``STATUS.aligned`` reads 0. A later
slip of ``adc_frame`` by one cycle sets ``STATUS.frame_slip`` and the
``frame_slip`` flag of every frame, and is never corrected by the block. Only
a core reset realigns it.

Offset-lock controller
======================

``lock_error`` carries one 16-bit signed word in every second cycle, marked by
``lock_valid``, 68 million words a second. Each word leaves 10 cycles after its
sample reached the west pins. In the other cycles, and while no summed
quadrant has its beat loop running, ``lock_valid`` is low and ``lock_error`` is
0. The controller must therefore hold its last correction when ``lock_valid``
stays low, for example after a core reset or while every quadrant is masked.

Instrument processor
====================

The processor sends command packets on ``link_rx_*`` and receives responses
and telemetry frames on ``link_tx_*``. It must keep ``link_tx_ready`` high for
most of the time. At the lowest ratio (``R = 128``) frames use up to half of
the link. Frames that find the 256-word buffer full are dropped and counted.

Send one command at a time and wait for its response. A response can wait
behind a full buffer of frames, about 4,200 bytes or 110 us, so a timeout
should be longer than that.

Start-up
--------

After both resets, with both clocks running and ADC frames arriving:

#. Read ``ID`` (address 0x0000) and expect 0x4B50_0001. Read ``STATUS``
   (0x0007) and check that ``aligned`` is 1.
#. Load the sine table with 256 writes to 0xF100 + ``a``. Word ``a`` holds the
   16-bit sine in [31:16] and cosine in [15:0] of ``(a + 0.5) * pi / 512``.
   The loops are stopped after reset, so the table is open.
#. Load the ranging code with 256 writes to 0xF200 + ``w`` (or to
   0x1200 + ``w`` to 0x4200 + ``w`` for one quadrant alone), and set
   ``CODE_FREQ`` (0xF007).
#. Load the 32 FIR taps into bank 1 (0x0120 to 0x013F), because bank 0 is in
   use after reset and refuses writes. Write ``FIR_BANK`` (0x0006) = 1 and
   read it until bit 1 is set, which happens at the next telemetry boundary.
#. Set each loop's centre (``*_CENTRE_LO`` and ``*_CENTRE_HI``) and gains
   (``BEAT_GAINS``, ``PILOT_GAINS``), per quadrant or with target 0xF. Set
   ``PILOT_SCALE`` and ``PILOT_REF``, and ``SUM_MASK`` if not all four
   quadrants are to be summed.
#. Clear the quadrants' saturation flags with a write to 0xF008 and the top's
   flags with a write to 0x0007. A stopped loop never sets its saturation
   flag, so this only clears what an earlier run of the loops left.
#. Start the loops with a write of 3 to 0xF000 (or 1 for the beat loops only).
   ``lock_valid`` follows about ten cycles later.
#. Set the ratio with a write of ``n`` to ``CIC_RATIO`` (0x0002). It takes
   effect at the next telemetry boundary, and the frames carry ``refill``
   until the fifth one.
#. Enable telemetry with a write of ``0x100 | SUM_MASK`` to ``CONTROL``
   (0x0001).

The refill flag covers the loops' start only when step 8 changes the ratio.
If you keep the reset value ``n = 7``, wait 40 readouts (``80R`` core cycles,
75 us at ``R = 128``) after step 7 before step 9, or discard the first five
frames.

To change the coefficients later, write the bank that is not in use and then
request it in ``FIR_BANK``. To reload the sine table of a quadrant, stop both
of its loops first. Its ``lock_error`` share drops out while it is stopped.

After a core reset
------------------

A core reset returns every register to its reset value: the loops are
stopped, telemetry is off, ``n`` is 7, bank 0 is in use and ``SUM_MASK`` is
0xF. The SRAM contents are kept, so the sine table, the code and both
coefficient banks need not be loaded again, except for a word whose write the
reset may have cut (rewrite it if a write to an SRAM had no response). The
first bytes received may end a packet that the reset cut short, and the
parser must skip them up to the next START. Then:

#. Read ``ID`` and ``STATUS.aligned`` as in step 1.
#. If bank 1 was in use, request it again (step 4 without the load).
#. Repeat steps 5 to 9.

The first frame after a core reset has ``frame_counter`` 0. Writing a ratio
other than 7 in step 8 flags the first four frames again.

After a link reset alone
------------------------

The core keeps running: the loops, ``lock_error`` and the registers are
unchanged, and frames go on being built. The packets that were in flight are
lost. Read back or repeat the command whose response did not arrive (every
command but a ``STATUS`` write can be repeated safely). Lost frames show as a
gap in ``frame_counter``, and frames dropped while the link was down are
counted in the next frame's ``dropped`` field and in ``STATUS``. No other
action is needed.
