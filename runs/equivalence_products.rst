Equivalence of the wide products
================================

Sign-off's RTL comparison of the signed-off layouts (Q6 and P5) proves
every compare point except the product registers of four multiplications.
Those points are left to 64 random runs of 20,000 cycles. The note for each
level reads::

    not a full proof: 62 of 8990 compare points rest on 20000 random cycles (u_mixer.in_phase_high[10], ...)
    not a full proof: 129 of 16254 compare points rest on 20000 random cycles (u_datapath.u_fir.g_unit[0].u_mac.product[10], ...)

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Bits on random cycles
     - Product
   * - quadrant
     - ``u_mixer.in_phase_high``, ``u_mixer.quadrature_high``
     - [21:6] of each, 32
     - 14 x 8 bits, signed
   * - quadrant
     - ``u_mixer.in_phase_low``, ``u_mixer.quadrature_low``
     - [20:6] of each, 30
     - 14 x 9 bits, signed
   * - phasemeter
     - ``u_datapath.u_fir.g_unit[0].u_mac.product``, the same in ``g_unit[1]``
     - [48:6] of each, 86
     - 17 x 32 bits, signed
   * - phasemeter
     - ``u_datapath.u_pilot_correction.product``
     - [48:6], 43
     - 17 x 32 bits, signed

The 95-bit accumulators, the loop filter and the wavefront logic are
proved. The comparison also lists 27 and 16 registers as present only in the
RTL (``level``, ``u_despreader.window_bits`` and
``u_datapath.u_pilot_correction.accumulator[15:0]``). Synthesis removed
these, and they are not among the points on random cycles.

Cause
-----

The sign-off command builds the RTL's products with Yosys's own multiplier
mapping and reads the routed DEF as one flat netlist. Each compare point gets
a fixed proof effort. Its configuration has no key for that effort, because
``patience`` only scales time-outs. The synthesis builds each product from
radix-4 digits or AND rows and an adder tree of its own choosing, and it
has no option that picks the form. The two circuits share almost no inner
nets, so the proof stops at the effort limit. The sign-off help names a
restructured multiplier as the usual case for this.

For this reason no synthesis setting can close these points in sign-off.
A module kept through synthesis is flattened again in the layout's DEF, and
the product's cone is the same as before.

Units kept as modules
---------------------

The synthesis script kept ``mixer`` at the quadrant and ``fir_mac`` and
``pilot_correction`` at the top as modules with the ports of their RTL,
each built where it stands. Each unit was then proved alone against its
own RTL, and the rest of the level was proved with the units as black
boxes. Register by register means that each register is paired with its
RTL twin. The other jobs leave registers free, as the project's job does.
These jobs were written by hand for the trial, and the project's job does
not run them.

.. list-table::
   :header-rows: 1

   * - Job, on the synthesized netlist
     - Result
     - Time (s)
   * - ``mixer`` alone, register by register
     - equivalent, 148 of 148 registers
     - 0.6
   * - ``fir_mac`` (``g_unit[0]``), register by register
     - equivalent, 210 of 210 registers
     - 1.3
   * - second copy of ``fir_mac`` (``g_unit[1]``), register by register
     - equivalent, 210 of 210 registers
     - 1.0
   * - ``pilot_correction`` alone, register by register
     - no answer: the 16 removed accumulator bits have no partner
     - 7.2
   * - ``pilot_correction`` alone, registers free
     - equivalent
     - 1.8
   * - quadrant with ``mixer`` boxed
     - equivalent
     - 2.3
   * - top with the units and partitions boxed
     - equivalent
     - 2.1

These figures come from the synthesis report. The slack by the layout
estimate counts wires, the clock tree and port buffers, and the worst and
total slack use ideal clocks and fan-out wires. The top's area includes the
partitions' timing views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat (Q6, P5)
     - Units kept
   * - Quadrant cells
     - 16,521
     - 16,544
   * - Quadrant area (um2)
     - 348,125
     - 348,272
   * - Quadrant slack, layout estimate (ns)
     - 0.17
     - 0.12
   * - Quadrant worst and total slack, ideal clocks (ns)
     - -1.072, -32.16
     - -0.842, -49.38
   * - Top cells
     - 26,524
     - 26,556
   * - Top area (um2)
     - 3,317,892
     - 3,319,239
   * - Top slack, layout estimate (ns)
     - 0.08
     - 0.12
   * - Top worst and total slack, ideal clocks (ns)
     - -1.519, -180.67
     - -1.446, -228.75

The clock is still met by the estimate at both levels. The netlists differ
from the signed-off ones, so the attempt needs a new layout of both levels,
new partition views and two whole sign-off runs (16 and 65 minutes at
``-j 8`` for Q6 and P5, against about two minutes of layout per level).
The sign-off checks that name registers (``[[allow]]``, crossings and both
comparisons) would then meet names with a ``/`` inside the units, which was
not tried.

Routed netlists against the RTL
-------------------------------

The equivalence job now takes the netlist as an argument, and
``make equivalence-routed-LEVEL`` runs it on ``final/LEVEL.v``, the
netlist written with the routed DEF. The checker drops the fill cells
(25,244 in the quadrant and 59,024 in the top) and the top's 714 antenna
diodes. Its claim covers
every output and every macro pin over all states that the registers can
reach, so the product registers are proved wherever an output or a memory
sees them.

.. list-table::
   :header-rows: 1

   * - Job
     - Compared
     - Registers, RTL and netlist
     - Result
     - Time (s)
   * - quadrant, routed (Q6)
     - 91 outputs, 244 macro pins
     - 2,925 and 2,898
     - equivalent
     - 3.8
   * - phasemeter, routed (P5)
     - 27 outputs, 1,296 macro and partition pins
     - 5,021 and 5,003
     - equivalent
     - 8.5

The placed netlists of the same runs pass the job as well, in 3.8 s and
8.8 s.

The bad input (``make equivalence-fails``) changes one NOR gate into a NAND
gate at depth 19 of the 394 gates in front of ``u_mixer.in_phase_high[15]``.
The check fails after 385 s and names the changed gate::

    product-gate-swap: _18461_ at depth 19 of 394 gates before u_mixer.in_phase_high[15], sg13g2_nor2_1 becomes sg13g2_nand2_1
    equivalence: suspect _18461_
    equivalence: suspect _18462_
    equivalence: quadrant FAIL (exit status 2)

Exit status 2 means no answer rather than a difference, because no output
showed the fault within the budget. The same swap in the kept ``mixer``
alone ends as a difference (exit status 1) after 3.5 s.

Sign-off's own comparison was run again on the same layouts with
``--only equiv,rtl -j 2``, and both checks passed with the same notes as the
whole runs. The quadrant took 2.5 minutes and the top 5.1 minutes, and 62 of
8,990 and 129 of 16,254 points still rest on random cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off's RTL comparison, points on random cycles (quadrant, top)
     - 62 of 8,990, 129 of 16,254
     - the same
   * - Sign-off's RTL comparison, time (s)
     - 632, 961 (whole runs)
     - 147, 302 (alone)
   * - Routed netlists proved by the equivalence job
     - none (placed netlists only)
     - both, in 3.8 s and 8.5 s, no point open
   * - Cells and slack by the layout estimate (quadrant, top)
     - 16,521 and 0.17 ns, 26,524 and 0.08 ns
     - the same, as the netlists do not change

The routed proof is adopted. It leaves the netlists and layouts as they
are, and it proves the signed-off netlists against the RTL with the
products included. Units kept as modules are not adopted. They need a new
layout and sign-off of both levels, and they prove nothing that the flat
proof of the routed netlist leaves open.

Still open
----------

- The equivalence job compares against the synthesis tool's own reading of
  the RTL, not against Yosys's reading as sign-off does. The products in
  that reference were read by hand and match the RTL. They are signed 32 x
  17 into 49 bits at the top, and 14 x 9 and 14 x 8 into 22 bits in the
  mixer.
- Sign-off's note stays, since its comparison cannot be changed from the
  project. Its random cycles found no difference.
- The kept-unit netlists were neither placed nor signed off.
