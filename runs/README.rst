Runs
====

Each row is one build of a level, made with ``make placed`` (rows S) or
``make routed`` (rows Q and P) at ``THREADS=8``. Slack is in ns, setup at the slow
corner with the grade and hold at the fast corner, on the flow's own
extraction after routing. Sign-off's figures, where a row has them, come
from ``signoff run ... --only timing,layout`` on the same layout.
Overflow is the global router's count against the adjusted capacity, and
router violations are those left by detailed routing. DRC is the count of
markers from sign-off's run of the kit's deck, where one was run. Area is
sign-off's ``cell_area_um2`` (no fill).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - Router violations
     - Antennas
     - DRC
     - Area (um2)
   * - S1
     - quadrant placed, ideal clocks (first synthesis)
     - 0.690
     - 0.0
     - not repaired
     - not routed
     - not routed
     - not routed
     - not run
     - not measured
   * - S1
     - phasemeter placed, ideal clocks, FIR_MACS = 4
     - -0.034
     - -0.034
     - not repaired
     - not routed
     - not routed
     - not routed
     - not run
     - not measured
   * - S2
     - phasemeter placed, ideal clocks, FIR_MACS = 2
     - -0.062
     - not read
     - not repaired
     - not routed
     - not routed
     - not routed
     - not run
     - not measured
   * - Q1
     - quadrant routed
     - 0.612
     - 0.0
     - -0.007
     - 0
     - 0
     - 0
     - not run
     - not measured
   * - Q2
     - quadrant routed, sign-off timing and layout
     - 0.612 (sign-off 0.846)
     - 0.0
     - 0.053 (sign-off 0.052)
     - 0
     - 0
     - 0
     - not run
     - 333,520
   * - Q3
     - quadrant routed, sign-off timing and layout
     - 0.610 (sign-off 0.863)
     - 0.0
     - 0.051 (sign-off 0.049)
     - 0
     - 0
     - 0
     - not run
     - 334,180
   * - Q4
     - quadrant routed, whole sign-off
     - 0.599
     - 0.0
     - 0.051
     - 0
     - 0
     - 0
     - not run
     - see Q4's sign-off
   * - Q5
     - quadrant routed from the current RTL, whole sign-off
     - 0.623 (sign-off 0.849)
     - 0.0
     - 0.052 (sign-off 0.055)
     - 0
     - 0
     - 0
     - 0
     - 334,180
   * - Q6
     - quadrant with the 1.355 aspect, whole sign-off: SIGNOFF PASS
     - 0.687 (sign-off 0.897)
     - 0.0
     - 0.052 (sign-off 0.054)
     - 0
     - 0
     - 0
     - 0
     - 335,014
   * - P1
     - phasemeter routed
     - 0.337
     - 0.0
     - 0.050
     - 133 tracks on 97 edges
     - 0
     - 0
     - not run
     - not measured
   * - P2
     - phasemeter routed, sign-off timing and layout
     - 0.339
     - 0.0
     - 0.054
     - 420 tracks on 205 edges
     - 0
     - 0
     - not run
     - not measured
   * - P3
     - phasemeter routed, sign-off timing and layout
     - 0.341
     - 0.0
     - 0.051
     - 1316 tracks on 1142 edges
     - 0
     - 0
     - not run
     - see P3's sign-off
   * - P4
     - phasemeter routed from the current RTL, whole sign-off
     - 0.397
     - 0.0
     - 0.052
     - 3 tracks on 3 edges
     - 0
     - 0
     - see P4's sign-off
     - see P4's sign-off
   * - P5
     - phasemeter on the Q6 partition, band at 52.5%, whole sign-off: SIGNOFF PASS
     - 0.258 (sign-off 0.443)
     - 0.0
     - 0.059 (sign-off 0.062)
     - 3 tracks on 3 edges
     - 0
     - 0
     - 0
     - 584,614
   * - Q7
     - quadrant with the trunks drawn by script, routed
     - 0.691
     - 0.0
     - 0.050
     - 0
     - 0
     - 0
     - not run
     - not measured
   * - P6
     - phasemeter with the trunks drawn by script, routed
     - 0.194
     - 0.0
     - 0.050
     - 14 tracks on 14 edges
     - 0
     - 0
     - not run
     - not measured
   * - P7
     - P6 with 20% in reserve on Metal3
     - 0.170
     - 0.0
     - 0.052
     - 1 track on 1 edge
     - 0
     - 0
     - not run
     - not measured
   * - P8
     - P7 with 5% in reserve on Metal4 and Metal5
     - 0.185
     - 0.0
     - 0.051
     - 0
     - 0
     - 0
     - not run
     - not measured
   * - Q8
     - quadrant from an empty build folder, whole sign-off: SIGNOFF PASS, and with ``--release``
     - 0.259 (sign-off 0.282)
     - 0.0
     - 0.051 (sign-off 0.047)
     - 0
     - 0
     - 0
     - 0
     - 338,643
   * - P9
     - phasemeter from an empty build folder, whole sign-off: SIGNOFF PASS
     - 0.461 (sign-off 0.427)
     - 0.0
     - 0.052 (sign-off 0.024)
     - 0
     - 0
     - 0
     - 0
     - 580,773
   * - P10
     - P9 with 0.1 ns of routed hold margin, sign-off with ``--release``: SIGNOFF PASS
     - 0.461 (sign-off 0.427)
     - 0.0
     - 0.101 (sign-off 0.067)
     - 0
     - 0
     - 0
     - 0
     - 583,174
   * - QE1
     - quadrant, release 1.1: ECO on Q8's routed database (``make eco``), whole sign-off of ``quadrant_eco``: SIGNOFF PASS
     - 0.224 (sign-off 0.250)
     - 0.0
     - 0.053 (sign-off 0.064)
     - 0
     - 0
     - 0
     - 0
     - 343,232
   * - PE1
     - phasemeter, release 1.1: ECO on P10's routed database with QE1's views, whole sign-off of ``phasemeter_eco``: SIGNOFF PASS
     - 0.444 (sign-off 0.433)
     - 0.0
     - 0.053 (sign-off 0.061)
     - 0
     - 0
     - 0
     - 0
     - 586,020
   * - C1
     - ``make signoff THREADS=8`` at 18d2fa5 from a clean checkout into an empty build folder: releases 1.0 and 1.1 rebuilt and signed off, exit status 0 in 2 h 03 min
     - as Q8, P10, QE1 and PE1
     - 0.0
     - as Q8, P10, QE1 and PE1
     - 0
     - 0
     - 0
     - 0
     - as QE1, PE1
   * - QS1
     - quadrant, release 1.2: spare islands on QE1's routed database (``make spares``), whole sign-off of ``quadrant_spares`` in C2: SIGNOFF PASS, and PASS with ``--release``
     - 0.238 (sign-off 0.247)
     - 0.0
     - 0.053 (sign-off 0.064)
     - 0
     - 0
     - 0
     - 0
     - 352,703
   * - PS1
     - phasemeter, release 1.2: spare islands on PE1's routed database with QS1's views, whole sign-off of ``phasemeter_spares`` in C2: SIGNOFF PASS, and PASS with ``--release``
     - 0.440 (sign-off 0.427)
     - 0.0
     - 0.053 (sign-off 0.061)
     - 0
     - 0
     - 0
     - 0
     - 602,677
   * - C2
     - ``make signoff THREADS=8`` at 9b3b4a5 from a clean checkout into an empty build folder: releases 1.0, 1.1 and 1.2 rebuilt, QS1 and PS1, hand-off and checks, exit status 0 in 1 h 30 min
     - as QS1, PS1
     - 0.0
     - as QS1, PS1
     - 0
     - 0
     - 0
     - 0
     - as QS1, PS1
   * - E2
     - ``make signoff-earlier THREADS=8`` at e755325 from a clean checkout into its own empty build folder, beside other work: releases 1.0 and 1.1 rebuilt, ``quadrant``, ``phasemeter``, ``quadrant_eco`` and ``phasemeter_eco`` SIGNOFF PASS (30, 31, 31 and 32 checks passed), release 1.1's hand-off and the ECO checks with their bad inputs, exit status 0 in 2 h 01 min
     - as Q8, P10, QE1 and PE1
     - 0.0
     - as Q8, P10, QE1 and PE1
     - 0
     - 0
     - 0
     - 0
     - as QE1, PE1
   * - QS2
     - quadrant, release 1.2 in release 1.3: QS1's layout rebuilt in C3, whole sign-off of ``quadrant_spares`` with ``--record``: SIGNOFF PASS, 30 checks passed
     - as QS1
     - 0.0
     - as QS1
     - 0
     - 0
     - 0
     - 0
     - 352,703
   * - PM1
     - phasemeter, release 1.3: the answer time limit in metal alone on PS1's routed database with QS2's views (``make metal``, two routing rounds), whole sign-off of ``phasemeter_metal`` with ``--record`` in C3: SIGNOFF PASS, 31 checks passed
     - 0.440 (sign-off 0.427)
     - 0.0
     - 0.053 (sign-off 0.062)
     - 0 (incremental)
     - 7 in round 1, 0 in round 2
     - 0
     - 0
     - 602,677
   * - C3
     - ``make signoff THREADS=8`` at e422a3c from a clean checkout into an empty build folder: releases 1.0 to 1.3 rebuilt, QS2 and PM1, release 1.3's hand-off, the project's checks with their bad inputs, the spare coverage and the answer runs, exit status 0 in 1 h 25 min; its build folder was lost with a restart of the machine before the release run
     - as QS2, PM1
     - 0.0
     - as QS2, PM1
     - 0
     - 0
     - 0
     - 0
     - as QS2, PM1
   * - QS3
     - quadrant, release 1.2 in release 1.3: QS2 repeated in C4, whole sign-off of ``quadrant_spares`` with ``--record``: SIGNOFF PASS, 30 checks passed, figures unchanged; PASS with ``--release``
     - as QS1
     - 0.0
     - as QS1
     - 0
     - 0
     - 0
     - 0
     - 352,703
   * - PM2
     - phasemeter, release 1.3: PM1 repeated in C4, whole sign-off of ``phasemeter_metal`` with ``--record``: SIGNOFF PASS, 31 checks passed, figures unchanged; PASS with ``--release`` (32 checks)
     - 0.440 (sign-off 0.427)
     - 0.0
     - 0.053 (sign-off 0.062)
     - 0 (incremental)
     - 7 in round 1, 0 in round 2
     - 0
     - 0
     - 602,677
   * - C4
     - ``make signoff THREADS=8`` at 38a9924 from a clean checkout into an empty build folder: C3 repeated, QS3 and PM2, exit status 0 in 59 min; release 1.3 declared on it
     - as QS3, PM2
     - 0.0
     - as QS3, PM2
     - 0
     - 0
     - 0
     - 0
     - as QS3, PM2
   * - R12
     - ``make signoff-1.2 THREADS=8`` at 2344dfe on C4's build (layouts reused, not a clean checkout): ``quadrant_spares`` and ``phasemeter_spares`` SIGNOFF PASS (31 and 32 checks), release 1.2's hand-off, the project's checks on the spare layouts with their thirteen bad inputs and the spare coverage, exit status 0 in 39 min
     - as QS1, PS1
     - 0.0
     - as QS1, PS1
     - 0
     - 0
     - 0
     - 0
     - as QS1, PS1
   * - L0
     - quadrant, release 1.3's RTL laid out by release 2.0's flow inside release 1.2's outline (``make lp-placed`` at df0cf0a), before the spare islands: routed, power 23.861 mW by ``signoff run --only power``
     - 0.239
     - 0.0
     - 0.051
     - 1 (global route)
     - 0
     - 0
     -
     -
   * - QT1
     - quadrant, release 2.0's partition RTL of ef37203 with spare islands, whole sign-off of ``quadrant_lp`` without ``--record``: 30 checks passed, only the record check failed (no row yet); power 18.714 mW
     - 0.307 (sign-off)
     - 0.0
     - 0.068 (sign-off)
     - 0
     - 0
     - 0
     - 0
     - 373,059
   * - PT1
     - phasemeter, release 2.0's top RTL of 8d29307 beside QT1's partition, whole sign-off of ``phasemeter_lp``: 29 checks passed, gate simulation failed (22 of 24 runs, gated banks unreset from random states), levels and record failed; power 84.643 mW
     - 0.548 (sign-off)
     - 0.0
     - 0.085 (sign-off)
     - 4 (global route)
     - 0
     - 0
     - 0
     - 608,460
   * - QL1
     - quadrant, release 2.0: whole sign-off of ``quadrant_lp`` with ``--record`` in C5: SIGNOFF PASS, 30 checks passed; power 18.955 mW
     - 0.228 (sign-off)
     - 0.0
     - 0.066 (sign-off)
     - 1 (global route)
     - 0
     - 0
     - 0
     - 368,924
   * - PL1
     - phasemeter, release 2.0: whole sign-off of ``phasemeter_lp`` with ``--record`` and QL1's report in C5: SIGNOFF PASS, 31 checks passed; power 85.305 mW
     - 0.592 (sign-off)
     - 0.0
     - 0.111 (sign-off)
     - 0
     - 0
     - 0
     - 0
     - 608,054
   * - C5
     - ``make signoff THREADS=8`` at 3b6986e from a clean checkout into an empty build folder: release 2.0 laid out, QL1 and PL1, hand-off, project checks with their 16 bad inputs detected, spare coverage, power breakdown, lock-step and module proofs against release 1.3, answer runs and release sources, exit status 0 in 54 min; ``--release`` on its build: ``quadrant_lp`` SIGNOFF PASS (31 checks), ``phasemeter_lp`` SIGNOFF PASS (32); release 2.0 declared on it
     - as QL1, PL1
     - 0.0
     - as QL1, PL1
     - as QL1, PL1
     - 0
     - 0
     - 0
     - as QL1, PL1
   * - R13
     - ``make signoff-1.3 THREADS=8`` at 3de942c from a clean checkout into an empty build folder, after the fold: releases 1.0 to 1.3 rebuilt from the frozen sources and patches, ``quadrant_spares`` and ``phasemeter_metal`` SIGNOFF PASS (31 and 32 checks), release 1.3's hand-off, the project's checks with 13 bad inputs detected, the spare coverage, the answer runs and the release sources, exit status 0 in 69 min (a first attempt at 5d0f965 stopped at the ECO synthesis)
     - as QS3, PM2
     - 0.0
     - as QS3, PM2
     - 0
     - 0
     - 0
     - 0
     - as QS3, PM2
   * - R14
     - ``make signoff-1.2 THREADS=8`` at 5a81f1a from a clean checkout into an empty build folder, after the fold: releases 1.0 to 1.2 rebuilt, ``quadrant_spares`` and ``phasemeter_spares`` SIGNOFF PASS (31 and 32 checks), release 1.2's hand-off, the project's checks on the spare layouts with 13 bad inputs detected and the spare coverage, exit status 0 in 60 min
     - as QS1, PS1
     - 0.0
     - as QS1, PS1
     - 0
     - 0
     - 0
     - 0
     - as QS1, PS1
   * - CK1
     - both levels routed on the dev build with a tree skew limit of 0 in place of 0.15 ns (``make lp-routed``): whole-tree skew 0.130 ns in the partition and 0.255 ns at the top by the floorplan figures
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - CK2
     - as CK1 with a skew limit of 0.08 ns: partition skew 0.119 ns with 0.4 ns more insertion delay; the top stopped at the trunk plan (root net search limit)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - CK3
     - partition tree built on the kit's extraction rules: stopped at the trunk plan (pin access)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - CK4
     - CK3 with skew limit 0 and trunk room at both levels: partition skew 0.144 ns; the top stopped at the trunk plan
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - CK5
     - clock wire values from the partition's extraction, skew limit 0: partition skew 0.133 ns; the top stopped at the trunk plan
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - CK6
     - skew limit 0, trunk room at both levels, gate cloning and the trunk plan's retries: partition skew 0.126 ns, top 0.319 ns
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - CK7
     - commit c093d9a on the dev build: the top's tree on wire values from its routed extraction and the balance step at both levels: skew 0.093 ns in the partition, 0.189 ns at the top; ``--only slack,electrical,clocks,power`` PASS at both levels
     - 0.229 (sign-off)
     - 0.0
     - 0.066 (sign-off)
     - 1 (global route)
     - 0
     - 0
     - not run
     - not measured
   * - C6
     - ``make signoff THREADS=8`` at c093d9a from a clean checkout into an empty build folder: both levels SIGNOFF PASS with QL2's and PL2's figures and handed off, then stopped at the top's scan mode check (``scan_out[3]`` differed for 34 cycles after ``resume-1``, its chain ending at a FIFO word without a reset), exit status 2 in 34 min
     - as QL2, PL2
     - 0.0
     - as QL2, PL2
     - as QL2, PL2
     - 0
     - 0
     - 0
     - as QL2, PL2
   * - C7
     - ``make signoff THREADS=8`` at b76d5eb from a clean checkout into an empty build folder: both levels SIGNOFF PASS with QL2's and PL2's figures, hand-off, project checks and their bad inputs passed, then stopped at the top's spare coverage (40-cell fix 352.9 um against the open row's bound of 348 um), exit status 2 in 45 min
     - as QL2, PL2
     - 0.0
     - as QL2, PL2
     - as QL2, PL2
     - 0
     - 0
     - 0
     - as QL2, PL2
   * - QL2
     - quadrant, release 2.0 with the balanced clock tree: whole sign-off of ``quadrant_lp`` with ``--record`` in C8: SIGNOFF PASS, 29 checks passed; power 18.955 mW; whole-tree skew 0.093 ns
     - 0.229 (sign-off)
     - 0.0
     - 0.066 (sign-off)
     - 1 (global route, free tracks)
     - 0
     - 0
     - 0
     - 368,938
   * - PL2
     - phasemeter, release 2.0 with the balanced clock tree: whole sign-off of ``phasemeter_lp`` with ``--record`` and QL2's report in C8: SIGNOFF PASS, 30 checks passed; power 85.201 mW; whole-tree skew 0.189 ns
     - 0.512 (sign-off)
     - 0.0
     - 0.079 (sign-off)
     - 2 (global route, free tracks)
     - 0
     - 0
     - 0
     - 606,516
   * - C8
     - ``make signoff THREADS=8`` at feb3c3d from a clean checkout into an empty build folder: release 2.0 laid out with balanced trees, QL2 and PL2, hand-off, project checks with their 19 bad inputs detected, spare coverage, power breakdown, lock-step and module proofs against release 1.3, answer runs and release sources, exit status 0 in 44 min; ``--release`` on its build at 692bf6c: ``quadrant_lp`` SIGNOFF PASS (30 checks), ``phasemeter_lp`` SIGNOFF PASS (31); release 2.0 declared on it
     - as QL2, PL2
     - 0.0
     - as QL2, PL2
     - as QL2, PL2
     - 0
     - 0
     - 0
     - as QL2, PL2
   * - C9
     - ``make signoff THREADS=8`` at 6431f8e from a clean checkout into an empty build folder, release 2.1's first layout: ``quadrant_lp`` SIGNOFF PASS, then ``phasemeter_lp`` SIGNOFF FAIL on crossings (``rst_core_n`` reaching 3,161 clock gates and registers through synthesis' form of the reset bypass) and mutants (25 of 30, 83.3%), exit status 2
     - 0.160 (quadrant, sign-off)
     - 0.0
     - 0.064 (quadrant, sign-off)
     - 0
     - 0
     - 0
     - 0
     - 367,371 (quadrant)
   * - D1
     - ``make signoff THREADS=8`` in a working build at 34911b0, the layouts of C10: every step passed, exit status 0 in 55 min; its spare coverage gave the open rows of commit 233a00d
     - as QL3, PL3
     - 0.0
     - as QL3, PL3
     - as QL3, PL3
     - 0
     - 0
     - 0
     - as QL3, PL3
   * - QL3
     - quadrant, release 2.1: whole sign-off of ``quadrant_lp`` with ``--record`` in C10: SIGNOFF PASS, 29 checks passed; power 18.848 mW; whole-tree skew 0.120 ns
     - 0.160 (sign-off)
     - 0.0
     - 0.064 (sign-off)
     - 0
     - 0
     - 0
     - 0
     - 367,371
   * - PL3
     - phasemeter, release 2.1: whole sign-off of ``phasemeter_lp`` with ``--record`` and QL3's report in C10: SIGNOFF PASS, 30 checks passed; power 84.737 mW; whole-tree skew 0.199 ns
     - 0.321 (sign-off)
     - 0.0
     - 0.083 (sign-off)
     - 1 (global route, free tracks)
     - 0
     - 0
     - 0
     - 606,775
   * - C10
     - ``make signoff THREADS=8`` at 233a00d from a clean checkout into an empty build folder: release 2.1, QL3 and PL3, hand-off, project checks with their 19 bad inputs detected, spare coverage, power breakdown, lock-step and module proofs against release 1.3, answer runs, the runs of release 2.0's faults and release sources, exit status 0 in 56 min; ``--release`` on its build at e26529b: ``quadrant_lp`` SIGNOFF PASS (30 checks), ``phasemeter_lp`` SIGNOFF PASS (31); release 2.1 declared on it
     - as QL3, PL3
     - 0.0
     - as QL3, PL3
     - as QL3, PL3
     - 0
     - 0
     - 0
     - as QL3, PL3
   * - QL4
     - quadrant, release 2.2: whole sign-off of ``quadrant_lp`` with ``--record`` in C11: SIGNOFF PASS, 29 checks passed; every figure as QL3's; worst clock pin slew 0.234 ns at slow on its parasitics
     - 0.160 (sign-off)
     - 0.0
     - 0.064 (sign-off)
     - 0
     - 0
     - 0
     - 0
     - 367,371
   * - PL4
     - phasemeter, release 2.2: the top with its clock root net split by a repeater; whole sign-off of ``phasemeter_lp`` with ``--record`` and QL4's report in C11: SIGNOFF PASS, 30 checks passed; power 84.754 mW; whole-tree skew 0.209 ns; worst clock pin slew 0.295 ns at slow on its parasitics (PL3's layout: 0.433 ns)
     - 0.358 (sign-off)
     - 0.0
     - 0.088 (sign-off)
     - 3 (global route, free tracks)
     - 0
     - 0
     - 0
     - 606,957
   * - C11
     - ``make signoff THREADS=8`` at d3842d9 from a clean checkout into an empty build folder: release 2.2, QL4 and PL4, hand-off, project checks with their 20 bad inputs detected, spare coverage, power breakdown, lock-step and module proofs against release 1.3, answer runs, the runs of release 2.0's faults and release sources, exit status 0 in 76 min; ``--release`` on its build at 39e6de4: ``quadrant_lp`` SIGNOFF PASS (30 checks), ``phasemeter_lp`` SIGNOFF PASS (31); release 2.2 declared on it
     - as QL4, PL4
     - 0.0
     - as QL4, PL4
     - as QL4, PL4
     - 0
     - 0
     - 0
     - as QL4, PL4

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
     - Decision
   * - ``quadrant_routed_hold.rst``
     - Q1, Q2
     - Hold is repaired again on extracted wires
   * - ``quadrant_port_buffers.rst``
     - Q2, Q3
     - Every switching port gets a buffer
   * - ``phasemeter_overflow.rst``
     - P1 to P3
     - Overflow at the partitions' pin rows stays open
   * - ``phasemeter_electrical.rst``
     - P2, P3
     - Scan controls and a reset port are repaired
   * - ``phasemeter_congestion.rst``
     - P3, P4
     - Wider channels, spread pins, the top's own layer adjustments
   * - ``clock_trunks.rst``
     - Q4, Q5, P3, P4
     - Trunks kept on Metal4 and Metal5, and a stricter trunk report
   * - ``quadrant_signoff.rst``
     - Q5
     - Layout and timing pass, the testbench fails on the RTL
   * - ``first_placement.rst``
     - S1, S2
     - FIR_MACS = 2, and the lock sum adds in pairs
   * - ``quadrant_signoff_pass.rst``
     - Q6
     - The quadrant is signed off
   * - ``phasemeter_signoff.rst``
     - P4, P5
     - The top is signed off
   * - ``timing_and_clock_reports.rst``
     - Q6, P5
     - Timing summary met in every mode and corner, clock-trunk report open
   * - ``equivalence_products.rst``
     - Q6, P5
     - The routed netlists are proved against the RTL, products included
   * - ``scripted_trunks.rst``
     - Q7, P6 to P8
     - Trunks drawn by script with no exception, and no overflow at the top
   * - ``reset_exceptions.rst``
     - P5
     - Reset exceptions counted, and their reasons stated
   * - ``mutant_tests.rst``
     - Q6, P5
     - Directed runs for the surviving mutants
   * - ``release_1_0.rst``
     - Q8, P9, P10
     - Release 1.0 signed off at both levels
   * - ``eco_release_1_1.rst``
     - QE1, PE1
     - The atomic-write ECO on release 1.0's layouts, signed off at both levels
   * - ``clean_signoff_1_1.rst``
     - C1
     - make signoff passes from a clean checkout again
   * - ``spares_release_1_2.rst``
     - QS1, PS1, C2
     - Spare islands in both levels, signed off; radii open
   * - ``answer_limit_release_1_3.rst``
     - QS2, PM1, C3, C4, E2, R12
     - Release 1.3's answer time limit in metal alone, signed off
   * - ``answer_limit_spares.rst``
     - PM1
     - The used spares and the nets routed again (generated)
   * - ``answer_limit_attempts.rst``
     - PM1
     - A counter in spare flops, an unbudgeted difference and a second bench fail; counting in idle bits, a delay budget and routing rounds
   * - ``power_baseline.rst``
     - QS3, PM2 (run C4)
     - Where release 1.3's power goes, the base of release 2.0's plan (generated tables in ``power_baseline/``)
   * - ``power_release_2_0.rst``
     - L0, QT1, PT1, QL1, PL1, C5, R13, R14, CK1 to CK7, C6, C7, QL2, PL2, C8
     - Release 2.0's low-power revision, signed off at 18.96 and 85.20 mW with clock trees balanced under release 1.0's skew; the 40-cell fix radius open
   * - ``release_2_1.rst``
     - C9, D1, QL3, PL3, C10
     - Release 2.1: a response bounded behind frames, memory writes safe from a core reset, the derate of 1.113 and CI on the delivered RTL, signed off; the partition's skew open
   * - ``release_2_2.rst``
     - QL4, PL4, C11
     - Release 2.2: the top's clock root net split by a repeater for the SDC's clock-path slew limit, which sign-off's electrical check does not apply, and the project's clock-slew check, signed off
