Quadrant whole sign-off (Q5)
============================

Q5 is the quadrant built with ``make routed THREADS=8`` from the current RTL
(the fixes in ``lock_detect.sv`` and ``link_tx.sv``, and the despreader
enable held through the pilot cycles in ``quadrant.sv``), with the pins
spread over the south edge and ``clk_core`` on Metal4. It was signed off
with ``signoff run signoff/quadrant.toml -j 8`` in 15 minutes.

Every layout and timing check passed::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 908 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    figures: ... cell_area_um2=3.3418e+05 ... setup_slack_ns=0.84928 hold_slack_ns=0.054682

The failures all come from the testbench, which fails on the RTL in the
same way as on both netlists::

    FAIL  bench        0 of 4 items passed
            fail run/test=workload: BENCH FAIL (12 failures), after: error change at 3181, ...
            fail run/test=ratio: BENCH FAIL (24 failures), after: FAIL cycle 3252: readout word 0 of burst 0: 9913d2d4, expected 3eb97879
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist: BENCH FAIL (12 failures) ...
    SIGNOFF FAIL quadrant (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record

Coverage, mutants, gatesim, power and IR drop need a passing workload run,
and the goals need its figures, so none of them was measured. The power
and IR-drop figures of this layout are therefore not known. The record
check needs ``runs/signoff.csv``, which is written with ``--record`` once
every figure is measured. Each of these stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Q5
   * - Setup, sign-off (ns)
     - 0.849
   * - Hold, sign-off (ns)
     - 0.055
   * - Clock skew, latency (ns)
     - 0.075, 1.045
   * - DRC markers, router violations
     - 0, 0
   * - LVS
     - pass
   * - Cell area (um2), utilization
     - 334,180, 63.6%
   * - Power, IR drop
     - not measured
   * - Clock-trunk exceptions
     - 14
