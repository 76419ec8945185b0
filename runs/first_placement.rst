First synthesis and placement (S1 to S3)
=========================================

The first full-size builds took both levels through synthesis and detailed
placement at 7.35 ns, with scan flops, clock gates, 5% OCV, the 6%
end-of-life derate and 0.22 ns setup uncertainty, using ideal clocks
(``make placed THREADS=8``). They set the number of FIR units and moved
two long paths in the RTL.

Cell counts
-----------

The counts are synthesis's own (``FLOW-040`` in ``build/LEVEL/synth.log``),
buffers included, with the partitions counted as one cell each at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - FIR_MACS
     - Cells
     - Registers
     - Estimate
     - Difference
   * - S1
     - quadrant
     -
     - 16,558
     - 2,884
     - 17,000
     - -2.6%
   * - S1
     - phasemeter
     - 4
     - 33,256
     - 5,165
     - 14,000
     - +138%
   * - S2
     - phasemeter
     - 2
     - 26,406
     - 4,978
     - 14,000
     - +89%

The partition lands within 3% of its estimate. The top is far above its
estimate at any legal FIR_MACS, because the arithmetic that the
specification fixes is wide: each FIR unit is a 17x32 multiplier with two
95-bit accumulators (about 3,600 cells), pilot correction has another
multiplier (5,200 cells), the wavefront unit adds and accumulates 33-bit
differences (2,700 cells), and the readout collection and raw channel words
hold about 1,400 registers. The control path (link, packets, registers,
framer) is about 3,500 cells. FIR_MACS = 2 brings the top nearest its
estimate, so the top sets it. Every telemetry interval still reports all
twelve channels, the first four filtered and the rest raw, so no unit's
output is lost at two units. The count is reported as it is, with no logic
added or removed to move it.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Worst setup slack (ns)
     - Worst path
   * - S1
     - quadrant
     - +0.690
     - despreader code phase to the early accumulator
   * - S1
     - phasemeter
     - -0.034
     - ``u_lock_sum.error_collect[0]`` to ``sum_word[10]``
   * - S2
     - phasemeter
     - -0.062
     - FIR unit operand to product register (17x32 multiplier)

In S1 the top's lock-error sum added four words in one stage after about
1.9 ns of wire from quadrant 0 in the far west. The sum now adds pairs in
stage 9 and finishes in the east output register in stage 10, so the
lock-error latency stays 10 cycles. Both levels were then within 5% of the
period (no worse than -0.37 ns). After the clock tree the top's worst setup
slack became positive (runs P1 to P4 in the run table).
