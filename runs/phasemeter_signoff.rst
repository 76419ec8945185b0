Top-level whole sign-off (P4, P5)
=================================

P4 is the top built with ``make routed THREADS=8`` on the Q5 partition, with
40 um channels, its own layer adjustments and the clock pins on Metal5
(``phasemeter_congestion.rst``). It was signed off with ``signoff run
signoff/phasemeter.toml -j 8`` and ``patience = 3``, since the decks' time
follows the 4.4 mm2 die.

The layout and timing checks that had finished when this record was
written passed::

    PASS  placement    3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
            note: timed by the project's Liberty views as given, not flat: quadrant
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
            note: the power of quadrant is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed, 1114 s
            note: black boxes, not checked inside: quadrant (passed in .../signoff_full/quadrant/report.json)

The static drop is 0.05% on VDD and on VSS, fed over the TopMetal2 pins.
Note that this is an estimate, since the partitions add only what their
timing views state, which is no power.

The testbench's config run fails on the RTL, and so bench, coverage,
mutants and gatesim fail with it. The other 11 runs of the testbench pass::

    FAIL  bench        11 of 12 items passed
            fail run/test=config: BENCH FAIL (10 failures), after: FAIL cycle 18675: quadrant 0 STATUS 00, expected flags 4

The crossings check fails because ``signoff/phasemeter.toml`` lists no
``[[crossing]]``, not because of a fault that it found::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 152 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset.stage2 (clk_core), ...

Each of these stands in ``signoff/pending``. DRC was still running when
this record was written, so its verdict, the power figure and the run's
last line are not recorded here.

P5
--

P5 is the top rebuilt on the Q6 partition, whose height-to-width ratio of
1.355 starts the band at 52.5% (47% in P4), with the testbench fixed for the
saturation rule and the crossings listed in ``signoff/phasemeter.toml``. It
was signed off with ``signoff run signoff/phasemeter.toml -j 8 --record`` in
65 minutes, most of it the kit's extra DRC rules, and every check passed::

    PASS  bench        12 of 12 items passed, 84 s
    PASS  crossings    6 of 6 items passed, 142 s
    PASS  slack        45 of 45 items passed, 177 s
            note: timed by the project's Liberty views as given, not flat: quadrant
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  power        4 of 4 items passed, 430 s
            note: each quadrant counts with the 23.84 mW of its own run
    PASS  ir           2 of 2 items passed, 714 s
    PASS  lvs          12 of 12 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 3916 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_lock_latency_cycles=10 bench_lock_rate_msps=68.03 synth_cells=26516
      die_area_um2=4.2519e+06 cell_area_um2=5.8461e+05 power_mw=112.11
      setup_slack_ns=0.44322 hold_slack_ns=0.06246
    SIGNOFF PASS phasemeter: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - Die (um)
     - 2971.68 x 1489.32
     - 2914.08 x 1459.08
   * - Band utilization at floorplan
     - 47.0%
     - 52.5%
   * - Global-route overflow
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - Setup, sign-off (ns)
     - passes (not read)
     - 0.443
   * - Hold, sign-off (ns)
     - passes (not read)
     - 0.062
   * - Clock skew, latency at slow (ns)
     - not read
     - 0.159, 2.112
   * - Power, typical corner (mW)
     - not read
     - 112.1 (95.4 of it the four partitions)
   * - Static IR drop (%)
     - 0.05
     - 0.07
   * - Cells, all levels
     - not read
     - 89,427

The slack check times the partitions by their Liberty views. The project's
flat timing across the hierarchy (``make flat-timing``) passed on the same
databases, with every path across the partition boundary meeting setup and
hold at both corners. The top's static drop is fed over its TopMetal2 pins,
and the partition's own drop (0.08%) adds to it, 0.15% in all against the
2.5% budget.

Eight mutants survive at the top, within both bars (27 of 30 drawn, 15 of 20
control): bit 40 of a FIR unit's accumulator, the sign bit of one in-phase
filter (it changes only the lock time), the control path's stream restart, a
code-memory fetch grant and in-flight flag that need a fetch to meet a
configuration access, a partition's request register without reset, a CIC
ratio register that loads every cycle (the top changes the ratio only with a
strobe) and the end of a response in the transmit packer. The run record
"Tests for the surviving mutants" gives the tests and arguments for these
eight.
