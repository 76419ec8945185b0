Quadrant signed off (Q6)
========================

Q6 is the quadrant rebuilt with ``make routed THREADS=8`` after the
partition's height-to-width ratio moved from 1.30 to 1.355, which starts the
top's band at 52% with 40 um channels, and after the testbench's fixes for
the despreader enable and the saturation rule. It was signed off with
``signoff run signoff/quadrant.toml -j 8 --record`` in 16 minutes, and every
check passed::

    PASS  bench        7 of 7 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  gatesim      8 of 8 items passed, 222 s
    PASS  power        3 of 3 items passed, 232 s
    PASS  ir           2 of 2 items passed, 341 s
    PASS  lvs          11 of 11 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_loop_latency_cycles=10 bench_loop_rate_msps=68.03 synth_cells=16519
      die_area_um2=6.5863e+05 cell_area_um2=3.3501e+05 power_mw=23.844 period_ns=7.35
      setup_slack_ns=0.89732 hold_slack_ns=0.054192
    SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Q5
     - Q6
   * - Die (um)
     - 711.36 x 926.10
     - 696.96 x 945.00
   * - Setup, sign-off (ns)
     - 0.849
     - 0.897
   * - Hold, sign-off (ns)
     - 0.055
     - 0.054
   * - Clock skew, latency at slow (ns)
     - 0.075, 1.045
     - 0.095, 1.092
   * - Utilization (%)
     - 63.6
     - 63.8
   * - Power, typical corner (mW)
     - not measured
     - 23.8
   * - Static IR drop (%)
     - not measured
     - 0.08
   * - Mutants caught, drawn and control
     - not run
     - 26 of 30, 20 of 20

The static drop is fed over the partition's TopMetal1 pins, as the
sign-off command takes a block's supply pins to be ideal, so the top's share
of the drop is measured at the top. Four mutants survive, none in control
logic: two registers without reset that no legal input can expose (a comb
delay cleared by the first strobe after reset, and a mixer stage whose state
nothing keeps while the gains are 0) and two high CIC integrator bits that
only readouts at high ratio codes reach. The run record "Tests for the
surviving mutants" gives the tests and arguments for these four. The
clock-trunk report still lists
21 pin-access pieces below Metal4 (``clock_trunks.rst``), which stands open
in ``signoff/pending``.
