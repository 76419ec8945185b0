Timing summary and routed-clock report
======================================

These are excerpts of ``make timing-summary-quadrant``,
``make timing-summary-phasemeter`` and ``make clock-trunks-LEVEL`` on the
routed databases of runs Q6 and P5. Setup carries the grade's 6% end-of-life
derate on top of 5% OCV at the slow corner, and hold carries the 5% OCV
alone, in every mode and at both corners. Parasitics are extracted from the
routed wires in the session. Sign-off's own figures for the same layouts are
setup +0.897 ns and hold +0.054 ns (quadrant), setup +0.443 ns and hold
+0.062 ns (top).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Aging derate
     - WNS (ns)
     - TNS (ns)
   * - quadrant
     - func
     - slow
     - setup
     - yes
     - +0.687
     - 0.000
   * - quadrant
     - func
     - slow
     - hold
     - no
     - +0.212
     - 0.000
   * - quadrant
     - func
     - fast
     - setup
     - no
     - +2.627
     - 0.000
   * - quadrant
     - func
     - fast
     - hold
     - no
     - +0.068
     - 0.000
   * - quadrant
     - shift
     - slow
     - setup
     - yes
     - +33.337
     - 0.000
   * - quadrant
     - shift
     - slow
     - hold
     - no
     - +0.212
     - 0.000
   * - quadrant
     - shift
     - fast
     - setup
     - no
     - +35.277
     - 0.000
   * - quadrant
     - shift
     - fast
     - hold
     - no
     - +0.068
     - 0.000
   * - phasemeter
     - func
     - slow
     - setup
     - yes
     - +0.258
     - 0.000
   * - phasemeter
     - func
     - slow
     - hold
     - no
     - +0.205
     - 0.000
   * - phasemeter
     - func
     - fast
     - setup
     - no
     - +2.981
     - 0.000
   * - phasemeter
     - func
     - fast
     - hold
     - no
     - +0.076
     - 0.000
   * - phasemeter
     - shift
     - slow
     - setup
     - yes
     - +27.731
     - 0.000
   * - phasemeter
     - shift
     - slow
     - hold
     - no
     - +0.205
     - 0.000
   * - phasemeter
     - shift
     - fast
     - setup
     - no
     - +28.970
     - 0.000
   * - phasemeter
     - shift
     - fast
     - hold
     - no
     - +0.076
     - 0.000

The routed-clock report takes a trunk net to be a clock net that reaches no
register, clock-gate or SRAM clock pin, and holds every routed wire of such a
net to Metal4 or Metal5 at the doubled width. It leaves out only what lies
wholly inside a pin of the same net. It fails at both levels, so the
zero-exception target is open (``clock_trunks.rst``)::

    quadrant, runs Q6
    trunk: 112 trunk nets
    Layer        Trunk wire (um)   Pin access (um)
    Metal1                   0.0               9.4
    Metal2                   0.0              43.6
    Metal3                   0.0              26.6
    Metal4               12850.0              30.7
    Metal5               11745.0               0.0
    trunk: FAIL 21 exceptions in 112 trunk nets

    phasemeter, run P5
    trunk: 200 trunk nets
    Layer        Trunk wire (um)   Pin access (um)
    Metal1                   0.0              18.5
    Metal2                   0.0              76.4
    Metal3                   0.0              41.8
    Metal4               19763.9               0.0
    Metal5               37591.4               0.0
    trunk: FAIL 34 exceptions in 200 trunk nets
