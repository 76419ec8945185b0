Release 1.3: the answer time limit in metal (PM1, PM2)
======================================================

Release 1.3 puts a time limit on a configuration request's wait for a
quadrant's answer ("Answer time limit" in the specification and in "Ports,
registers and packets"). The change is made at the top of release 1.2, in
metal and vias alone, from its spare cells, and the partition stays that of
release 1.2. ``make metal`` applies ``eco/answer_limit.patch`` to release
1.1's patched sources, synthesizes the patched RTL and the logic difference
(``eco/answer_limit_delta.sv``), maps the difference onto the spares and
routes it. Run PM1 is the whole sign-off of ``phasemeter_metal`` with
``--record``, and QS2 that of the partition's ``quadrant_spares``, both in
one ``make signoff THREADS=8`` from a clean checkout of commit e422a3c into
an empty build folder (run C3 below). The machine was restarted before the
release run, and C3's build folder went with it, so run C4 repeated the
same command from a clean checkout of commit 38a9924 (runs QS3 and PM2),
with the same recorded figures, and the release is declared on C4. The
trials that failed on the way are in ``answer_limit_attempts.rst``.

The change
----------

The configuration bus counts the cycles of ``WAIT_QUADRANT`` while an answer
is missing in bits 6 to 3 of its response word, which is 0 from ``DECODE``
until the answer, and at a count of 15 goes to ``RESPOND`` with error code
5. No flop is added. The difference against release 1.2's netlist is a
module whose inputs are released nets named by the register pins that they
reach, and whose outputs replace the nets at the D pins of ``state[2:1]``,
``response_kind[1:0]`` and ``response_data[6:2,0]``. It was written by hand,
since no tool computes a functional patch, and the equivalence proof of the
routed top against the whole patched RTL is what shows it complete and
right. Synthesis of the patched RTL (26,410 cells) adds no register to
release 1.2's, which the plan checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Difference, synthesized onto the spare kinds
     - 31 gates: 10 ``inv``, 9 ``nand2``, 5 ``nor2``, 4 ``mux2``, 3
       ``xnor2``; no flop, clock gate or buffer
   * - Islands used
     - 8 (i11, i12, i14, i17, i20, i21, i24, i42)
   * - Farthest spare from the logic that it joins
     - 157 um (145 um in the first round)
   * - Routing rounds, router faults
     - 2: 7 faults at the pins of six spares, then 0
   * - Nets routed again (``route_changes.py``, sign-off's
       ``nets_rerouted``)
     - 69 of the plan's 80: 31 new, 38 released and tie nets
   * - Layers of the old and new wiring of those nets
     - Metal1 to Metal5, Via1 to Via4
   * - Cells added, moved, removed, resized (fill included)
     - 0, 0, 0, 0
   * - Wire of the 31 new nets
     - 2,249 um
   * - Wire of the 38 released and tie nets
     - 2,362 um before, 3,196 um after
   * - Antenna violations (stage's check)
     - 0

The used spares, each with the net that it drives and that net's wire, and
every rerouted net's wire before and after, are in
``answer_limit_spares.rst``, written by ``scripts/metal_record.py`` from
C3's plan and DEFs. No released clock net, trunk or supply was routed
again, and nothing on TopVia1 to TopMetal2 changed, which sign-off's
``[frozen]`` table holds.

.. image:: images/metal_phasemeter.png
   :alt: The configuration bus's corner of the top: the 31 used spares in black and the wiring of the 69 nets that the change routed, over the supply grid
   :width: 640

Paths through the used spares
-----------------------------

From the stage's own extraction of the routed top (``metal_spares_setup.rpt``
and ``metal_spares_hold.rpt``): the worst setup path through a used spare
ends at ``response_data[2]``, from ``cfg_addr[7]`` through the released
next state and a spare NOR and inverter, with +1.008 ns at the slow corner.
The worst hold path through one ends at ``response_data[3]``, from
``pilot_ref_low[3]`` through the count's mux, with +0.388 ns at the fast
corner. The top's worst paths are those of release 1.2, away from the
change.

::

    Endpoint: u_control.u_config_bus.response_data[2]$_DFFE_PP0P_
       0.019    0.160    0.221    8.065 v spare_i42_nor2_1/Y (sg13g2_nor2_1)
       0.014    0.118    0.163    8.228 ^ spare_i11_inv_1/Y (sg13g2_inv_1)
                                  1.008   slack (MET)

Sign-off
--------

PM1: SIGNOFF PASS, 31 checks passed, with the kit's extra DRC rules and
``levels`` on QS2's report; not applicable: ``rebuilt``, ``faults`` and
``record`` (figures written, not compared). QS2: SIGNOFF PASS, 30 checks
passed, its figures those of QS1. In run C4, PM2 and QS3 gave the same
verdicts, and ``runs/signoff.csv`` did not change: every recorded figure
repeated to the last digit.

On C4's build at commit 38a9924, ``make release-phasemeter_metal``
(``--release``) gave SIGNOFF PASS with 32 checks passed, ``record``
among them (17 of 17 figures against ``runs/signoff.csv``), and ``make
release-quadrant_spares`` SIGNOFF PASS with 31 (``record`` 16 of 16);
nothing was left open. The release runs leave out the kit's extra DRC
rules, as sign-off does for a release of over 10,000 cells; PM1 and PM2 ran
them and passed.

The partition's release run was first started with ``THREADS=4``. Since
the thread count is among each stage's settings, make began to build the
partition's stages again at four threads in C4's build folder, beside the
top's release run. It was stopped in the partition's routing stage, before
any routed output was written, and run again with ``THREADS=8``, which
rebuilt those stages at eight threads. The checksums of every routed DEF,
GDS, netlist, view and database of the partition's releases 1.0 to 1.2,
taken after the stop, were the same after that rebuild, so both release
runs read C4's outputs; the top's release run had read its inputs before
the stop.

Excerpt of PM2's summary in C4 (``make signoff`` log; times in seconds from
the run's start):

::

    signoff 1.6d: phasemeter_metal (block, ihp-sg13g2)
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  bench        16 of 16 items passed, 74 s
    PASS  slack        45 of 45 items passed, 108 s
    PASS  frozen       11 of 11 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 155 s
    PASS  gatesim      24 of 24 items passed, 297 s
    PASS  routing      6 of 6 items passed, 303 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  lvs          12 of 12 items passed, 444 s
    PASS  rtl          7 of 7 items passed, 445 s
            note: not a full proof: 129 of 16353 compare points rest on 20000 random cycles (u_datapath.u_fir.g_unit[0].u_mac.product[10], ...)
    PASS  mutants      2 of 2 items passed, 579 s
    PASS  drc          3 of 3 items passed, 1570 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=6.0268e+05 wire_length_um=2.41e+06 power_mw=112 period_ns=7.35 setup_slack_ns=0.42708 hold_slack_ns=0.061504 ...
    SIGNOFF PASS phasemeter_metal: 31 passed; not applicable: rebuilt, faults, record

Before and after
----------------

Sign-off's figures of release 1.2's top (PS1) and release 1.3's (PM1).

.. list-table::
   :header-rows: 1

   * - Figure
     - PS1 (release 1.2)
     - PM1 (release 1.3)
   * - Setup slack, slow corner with the grade (ns)
     - +0.42696
     - +0.42708
   * - Hold slack, fast corner (ns)
     - +0.06136
     - +0.06150
   * - Power at the workload (mW)
     - 112.000
     - 112.002
   * - Static drop (% of the supply)
     - 0.104
     - 0.104
   * - Wire (um)
     - 2,406,943
     - 2,410,027
   * - Cell area (um2)
     - 602,677
     - 602,677
   * - Nets routed again against the start
     - 255 (the tie nets)
     - 69
   * - Cells added
     - 1,020
     - 0

Checks
------

The project's checks in C4 (``make metal-checks``, ``make
metal-checks-fails``, ``make metal-coverage``, ``make spare-coverage-fails``,
``make answer-bench``, ``make answer-bench-fails``), each as its log line:

::

    scan-shift: PASS quadrant, 4 chains, 2949 flops shifted
    scan-shift: PASS phasemeter, 20 chains, 16807 flops shifted
    xcheck: PASS, 33 signals checked over 4046 core and 1188 link cycles, 0 ever unknown
    timing-summary: PASS quadrant, 8 checks met
    timing-summary: PASS phasemeter, 8 checks met
    flat-timing: PASS, every path across the partition boundary meets setup and hold
    figures: PASS quadrant
    figures: PASS phasemeter
    trunk: PASS every segment of 111 trunk nets on Metal4 or Metal5 under clock_trunk
    trunk: PASS every segment of 208 trunk nets on Metal4 or Metal5 under clock_trunk
    trunk-spacing: PASS no other wire within the rule's spacing of a trunk
    equivalence: quadrant PASS
    equivalence: phasemeter PASS
    handoff: PASS quadrant, every check passed
    handoff: PASS phasemeter, every check passed

The top's 20 chains keep release 1.2's lengths (1,616, 1,617 and 1,650 core
flops and 128 link flops at the top, 721 or 786 in each partition chain).
The equivalence proof pairs the routed top's registers with the patched
RTL's by name; release 1.3 uses no spare flop, so no pair is added
(``tools/README.rst``). Each bad input was detected, twelve in all:
``scan-shift``, ``xcheck``, ``timing-summary``, ``flat-timing``,
``floorplan-figures``, ``clock-trunks``, ``trunk-spacing``,
``equivalence``, ``handoff-summary``, ``handoff-check``,
``scan-shift-spare`` and ``spare-coverage`` ``-fails``. The spare coverage
of the spares left stays open within the pending bounds (top: control
213.3 um, datapath 428.4 um, 40-cell fix 496.0 um; partition: 171, 242 and
317 um as in release 1.2).

In C4 the four-state check sampled the 33 control outputs of the top and
the partitions, which leave the count out. From commit 244e70b it also
samples the configuration bus's ``state`` and the answer wait count
(``response_data[6:3]``), and a second bad input leaves the response word
out of the command path's reset. ``make metal-checks metal-checks-fails``
on C4's build at that commit (exit status 0, 299 s) passed every check
again and detected all thirteen bad inputs:

::

    xcheck: PASS, 35 signals checked over 4046 core and 1188 link cycles, 0 ever unknown
    xcheck: config_bus.answer_wait_count unknown in 4046 core cycles, first in cycle 1
    xcheck-fails: failure detected

The check's random link bytes form no valid command in its 4,000 cycles, so
it sees the count at its reset value and held, not counting; the answer runs
test the count.

The answer runs, on the patched RTL and on release 1.2's:

::

    answer-bench: release_1_3 answer_silent PASS (exit status 0)
    answer-bench: release_1_3 answer_limit PASS (exit status 0)
    answer-bench: release_1_3 answer_broadcast PASS (exit status 0)
    answer-bench: release_1_3 answer_late PASS (exit status 0)
    answer-bench: release_1_3 answer_reset PASS (exit status 0)
    answer-bench: release_1_2 answer_silent FAIL (exit status 0)
    answer-bench: release_1_2 answer_limit FAIL (exit status 0)
    answer-bench: release_1_2 answer_broadcast FAIL (exit status 0)
    answer-bench: release_1_2 answer_late FAIL (exit status 0)
    answer-bench: release_1_2 answer_reset FAIL (exit status 0)

The bench ends each run with ``$finish`` after its verdict line, so the
simulator's exit status is 0 either way; the target passes a run only on
exit status 0 together with the line ``BENCH PASS``, and a time-out or a
crash is a fail.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Command and checkout
     - Exit status, time
     - Verdicts
   * - C3
     - ``make signoff THREADS=8``, clean checkout of e422a3c, empty build
       folder
     - 0, 1 h 25 min (5,116 s)
     - QS2 and PM1 SIGNOFF PASS; hand-off of release 1.3 PASS at both
       levels; every project check PASS and every bad input detected;
       answer runs as above. The build folder was lost before the release
       run.
   * - C4
     - ``make signoff THREADS=8``, clean checkout of 38a9924, empty build
       folder
     - 0, 59 min (3,529 s)
     - QS3 and PM2 SIGNOFF PASS with C3's figures; hand-off of release 1.3
       PASS at both levels, its manifest naming release 1.3 and commit
       38a9924; every project check PASS and every bad input detected;
       answer runs as above. Both levels pass ``--release`` with nothing open
       on its build.
   * - E2
     - ``make signoff-earlier THREADS=8``, clean checkout of e755325, its
       own empty build folder, beside other work
     - 0, 2 h 01 min (7,252 s)
     - ``quadrant``, ``phasemeter``, ``quadrant_eco`` and
       ``phasemeter_eco`` SIGNOFF PASS (30, 31, 31 and 32 checks passed);
       release 1.1's hand-off PASS at both levels; the ECO checks PASS and
       their ten bad inputs detected
   * - R12
     - ``make signoff-1.2 THREADS=8`` at 2344dfe on C4's build, whose
       release 1.2 layouts it reused (not a clean checkout)
     - 0, 39 min (2,332 s)
     - ``quadrant_spares`` SIGNOFF PASS (31 checks) and
       ``phasemeter_spares`` SIGNOFF PASS (32 checks, extra DRC rules, the
       recorded figures compared); release 1.2's hand-off PASS at both
       levels, its manifest naming release 1.2 and commit 2344dfe; the
       project's checks on the spare layouts PASS and their thirteen bad
       inputs detected; spare coverage open within the pending bounds

C4 took 26 minutes less than C3, and its DRC alone 1,570 s against
2,352 s; the machine's other load differed between the two runs, and the
outputs did not.

Open
----

- The 31 spares lie up to 157 um from the logic that they join, beyond the
  100 um control radius, because the second round left out the spares at
  the first round's faults. The worst path through them still has 1.0 ns of
  setup slack.
- The spare radii of the spares left at the top stand open in
  ``signoff/pending`` (control 213 um, datapath 428 um, 40-cell fix 496
  um), as release 1.2's did.
- The answer runs are the project's own and not part of sign-off's function
  checks (``mutant_tests.rst``).
- No spare flop could be used near the command path, where every ungated
  leaf is full and the nets above the leaves are trunks
  (``answer_limit_attempts.rst``).
