Top-level whole sign-off (P4)
=============================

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
