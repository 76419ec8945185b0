Release 1.1 from a clean checkout (C1)
======================================

At commit a6f75bb, ``make signoff THREADS=8`` failed from a clean checkout.
Release 1.0 rebuilt and signed off, ``make eco`` rebuilt both ECO layouts,
and then every check of ``signoff run signoff/quadrant_eco.toml --record``
failed on ``design: there is no file build/eco/src/quadrant.eco.json``. The
two ECO design descriptions were written only by the ``eco-source`` target,
which the recipe reached after the ECO sign-off runs. CI and the release
runs had passed because ``eco-source`` had already run in their build
folder, as a prerequisite of CI's function checks.

Commit 18d2fa5 changes the Makefile alone:

- Each sign-off configuration has a target, ``signoff-NAME`` (and
  ``release-NAME`` for ``--release``), whose prerequisites are every file
  that the configuration names: the design description, the synthesized
  netlist, the routed DEF and GDS, the partition's views and sign-off
  report for a top, and the ``[frozen]`` start.
- The routed DEF and netlist are declared as written with each routed
  database, so that make knows how to get them.
- ``make handoff``, ``make eco-checks`` and ``make eco-checks-fails`` build
  the ECO layouts and descriptions first, and ``make project-checks`` the
  layouts and the hand-off that its checks read.

The ECO's patch, scripts and settings are unchanged, so the layouts,
figures and verdicts of release 1.1 stay as they were.

The run
-------

A clean clone of commit 18d2fa5, with ``build/`` linked to an empty folder,
ran ``/usr/bin/time -v make signoff THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Exit status, elapsed time
     - 0, 2 h 03 min (peak memory 5.3 GB), on a machine that ran other
       builds beside it
   * - ``quadrant`` (release 1.0)
     - SIGNOFF PASS, 30 passed
   * - ``phasemeter`` (release 1.0)
     - SIGNOFF PASS, 31 passed, with the kit's extra DRC rules
   * - ``quadrant_eco`` with ``--record``
     - SIGNOFF PASS, 30 passed
   * - ``phasemeter_eco`` with ``--record``
     - SIGNOFF PASS, 31 passed, with the kit's extra DRC rules
   * - Hand-off of release 1.1
     - PASS at both levels, every check of its own
   * - Project checks on the ECO layouts, and on their bad inputs
     - all 13 checks PASS (scan shift of both levels, the four-state check,
       the timing summary of both levels, flat timing, the floorplan
       figures, the trunk report and trunk spacing of both levels, the
       equivalence proof of both netlists), and all 10 bad-input targets
       detect their failure
   * - ``runs/signoff.csv`` after the two ``--record`` runs
     - unchanged (``git diff`` empty), so every recorded figure of QE1 and
       PE1 came out the same

The rebuilt layouts
-------------------

The build folder of the release runs did not survive on this machine, so
the rebuilt files cannot be compared with those very files. They were
compared instead with two other builds of the same sources at the same
thread count: the build of run C2 (commit 9b3b4a5, whose release 1.0 and
1.1 inputs are those of 18d2fa5) and a second build of the partition's ECO
and the top's ECO made beside it. Every one of these files is byte-identical
in C1 and C2:

- each level's synthesized netlist, routed database, routed DEF and
  netlist and trunk plan of release 1.0, and the partition's three timing
  views and LEF;
- each level's patched synthesis, ECO plan, routed database, routed DEF and
  netlist of release 1.1, the partition's views and LEF after the ECO, and
  both ECO design descriptions.

The partition's ECO and the top's ECO built beside them match too. The
GDS files differ only in the dates that each records, which
``scripts/gds_same.py`` leaves out: C1's partition GDS of release 1.1 is
the same as that of the build beside it but for those dates. Together with
the recorded figures, equal to sign-off's six digits, this shows the
layouts to be those of the release.
