Release 1.0 (Q8, P9, P10)
=========================

The release was built with ``make signoff THREADS=8`` from a clean checkout
of commit daf40c1 into an empty build folder (runs Q8 and P9). That run
rebuilt both levels from the RTL, signed each off in a whole run with its
figures recorded, and ran the project's checks. It took 89 minutes and
stopped at the top's timing summary, which found one SRAM data pin 4 ps
short of hold at fast:

.. code-block:: text

   timing-summary: func  fast hold  WNS  -0.004 ns  TNS   -0.004 ns     1 failing  aged no   worst u_control.u_framer.word[20]$_DFF_P_ -> u_control.u_frame_buffer.u_macro
   timing-summary: FAIL hold in func at fast misses by 0.004 ns at 1 endpoints

Sign-off's own timer gave the same pin +0.024 ns on the same parasitics.
The router's timer takes 28 ps more from the common clock path there, and
the route stage's repair had aimed for only 0.05 ns on its own extraction.
Commit faea95e gives the top's routed repair 0.1 ns, as the SRAMs' hold of
about 0.37 ns at fast asks. In the same build folder only the top's route
stage and its GDS ran again (run P10); the partition and everything ahead of
the top's route are byte-identical to Q8 and P9. The pin keeps 0.039 ns in
the project's summary and 0.067 ns in sign-off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - Q8
     - ``signoff run signoff/quadrant.toml --record`` (in ``make signoff``)
     - daf40c1
     - SIGNOFF PASS, 28 passed
     - 16 min
   * - Q8 release
     - ``signoff run signoff/quadrant.toml --release``
     - ed2bd75
     - SIGNOFF PASS, 30 passed, lock and record compared
     - 9 min
   * - P9
     - ``signoff run signoff/phasemeter.toml --record`` (in ``make signoff``)
     - daf40c1
     - SIGNOFF PASS, 29 passed, the kit's extra DRC rules included
     - 66 min
   * - P10 record
     - ``signoff run signoff/phasemeter.toml --only design,bench,size,placement,routing,power,slack,exceptions,sdc,constrained --record``
     - faea95e
     - SIGNOFF PARTIAL, 10 passed, 15 figures recorded
     - 5 min
   * - P10 release
     - ``signoff run signoff/phasemeter.toml --release``
     - 3a246b0
     - SIGNOFF PASS, 31 passed, lock and record compared
     - 18 min
   * - P10
     - ``signoff run signoff/phasemeter.toml``, whole, with the kit's extra DRC rules
     - 1ec66de
     - SIGNOFF PASS, 30 passed, record compared
     - 71 min

The release mode leaves the kit's extra DRC rules out for a level of over
10,000 cells. They passed on P9, and again on P10 in a whole run of its own,
with no marker in any of the deck's parts.

From the reports::

    quadrant   figures: setup_slack_ns=0.28176 hold_slack_ns=0.046984 power_mw=23.76 die_area_um2=6.5863e+05
    quadrant   SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
    phasemeter figures: setup_slack_ns=0.42704 hold_slack_ns=0.066842 power_mw=111.78 die_area_um2=4.2519e+06
    phasemeter PASS  mutants      2 of 2 items passed (all 30 of 30, control 18 of 20)
    phasemeter SIGNOFF PASS phasemeter: 31 passed; not applicable: frozen, rebuilt, faults

Project checks
--------------

``make -k handoff project-checks project-checks-fails`` ran on the P10
build at commit 3a246b0 in 15 minutes, and ``make clock-trunks-fails`` again
at 1ec66de, whose bad case moves the longest trunk wire (the first one was a
stub inside a cell, which the report leaves out).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release build
     - Bad input
   * - Scan shift
     - PASS, 20 chains, 16,518 flops (longest 1,617)
     - fails
   * - Four-state check
     - PASS, 33 signals, none unknown
     - fails
   * - Timing summary, both levels, both modes, slow and fast
     - PASS (top hold at fast +0.039 ns, setup at slow with aging +0.198 ns)
     - fails
   * - Flat timing across the hierarchy
     - PASS, every boundary path meets setup and hold
     - fails
   * - Floorplan figures
     - PASS, both levels
     - fails
   * - Routed-clock report
     - PASS, 0 exceptions in 107 and 206 trunk nets
     - fails
   * - Trunk spacing
     - PASS, nearest other wire 0.465 and 0.460 um
     - fails
   * - Equivalence of the routed netlists
     - PASS, both levels
     - fails
   * - Hand-off (views, standalone SDC, summary, plain session, manifest)
     - PASS, both levels
     - fails (summary and plain session)

Notes
-----

* The release runs of P10 ran on the build folder of Q8 and P9 with the
  top's route stage rerun. To show that the released layout rebuilds from
  the committed files, ``make routed THREADS=8`` ran from a clean checkout
  of commit 9686433 into an empty folder (10 minutes). Its databases and
  DEFs are byte-identical to those of Q8 and P10, and its GDS files hold the
  same geometry (KLayout's layout comparison), differing only in their
  headers' dates.
* The gate-level simulation of P10 runs all eleven runs of the top's bench
  on the synthesized and the routed netlist, the two added for mutants 31
  and 93 included, and all pass from three random states and all ones.
