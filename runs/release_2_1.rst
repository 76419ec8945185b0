Release 2.1: four faults of release 2.0 mended
==============================================

Release 2.1 changes the RTL of both levels, the grade script and the CI
targets, and lays both levels out anew with release 2.0's flow inside
release 1.3's outline and pins. Both levels give SIGNOFF PASS in one
``make signoff THREADS=8`` from a clean checkout of commit 233a00d into an
empty build folder (run C10, runs QL3 and PL3: exit status 0 in 56 min),
and both pass the release run with nothing open on C10's build at commit
e26529b (``make lp-release-quadrant``: SIGNOFF PASS, 30 checks; ``make
lp-release-phasemeter``: SIGNOFF PASS, 31 checks). Release 2.1 is declared
on run C10.

::

    SIGNOFF PASS quadrant_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS phasemeter_lp: 30 passed; not applicable: lock, rebuilt, faults, record
    figures: clk_core, 2968 registers, insertion 1.075 to 1.195 ns, skew 0.120 ns
    figures: clk_core, 4886 registers, insertion 2.021 to 2.220 ns, skew 0.199 ns
    trunk: PASS every segment of 303 trunk nets on Metal4 or Metal5 under clock_trunk
    rtl-equivalence: PASS, 19 modules proved, 22 left to lock-step, 22 s
    lockstep: PASS, 27 runs

The pictures come from run C10's layouts (``make lp-pictures``).

.. image:: images/power_phasemeter.png
   :alt: Routed top of release 2.1, four partitions above the band, spare islands marked in black
   :width: 640

.. image:: images/power_quadrant.png
   :alt: Routed partition of release 2.1, SRAMs along the north edge, spare islands marked in black
   :width: 320

Faults and mends
----------------

A response could wait for good behind telemetry frames. The transmit
packer gave a complete frame priority over a waiting response at every
packet boundary, so with the processor taking bytes slower than frames
were built (``link_tx_ready`` high in one link cycle of six at
``CIC_RATIO`` n = 7) no response came. The packer now sets
``response_waited`` while a frame is sent with a response pending and then
takes the response before the next frame, so a response waits for one
frame at most (commit 0279ba1).

A core reset during a memory write could write another word. The
coefficient macro's address and write data, and each partition's request
address and data, were cleared by the asynchronous reset while the write
enable could still be seen at the macro's next edge. They now have no
reset, the partition's address select reads ``request_present``, a copy of
the request without a reset (commit 6431f8e), and the sine table's refusal
while a loop runs reads ``table_busy``, a copy of the run bits that the
reset clears only at a clock edge. Without the last change a reset that
cleared a run bit before the request's write enable would have let a
refused table write through.

The end-of-life derate is the product 1.05 x 1.06 = 1.113 in the grade
script, in place of the sum 1.11, and CI places, proves and early-checks
the mainline RTL with ``quadrant_lp`` and ``phasemeter_lp`` (commit
bdb0394).

Tests
-----

``make fault-bench`` runs five runs of ``phasemeter_tb`` under
``RTL_PROBES`` on the mainline RTL, and ``make fault-bench-fails`` on
release 2.0's RTL restored by ``tests/cases/release_2_0_rtl.patch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Mainline RTL
     - Release 2.0's RTL
   * - ``response_bound``
     - PASS, eight reads, at most one frame start before each response
     - FAIL, no response to the read of 0000 within 17,082 core cycles, 6 frames started meanwhile
   * - ``reset_coefficient_write``
     - PASS
     - FAIL, coefficient memory address 25 became 00 before the next rising edge
   * - ``reset_sine_write``
     - PASS
     - FAIL, quadrant 0 sine table address 37 became 00
   * - ``reset_code_write``
     - PASS
     - FAIL, quadrant 0 code memory address 37 became ff
   * - ``reset_refused_write``
     - PASS
     - FAIL, quadrant 0 sine table refused 1 became 0

Sign-off's mutant draw of the top first left mutants 15 and 90 alive, both
in the clear of ``response_waited``, since no bench run met a response that
had waited through a frame while the next frame was complete (25 of 30 and
16 of 20, under the bar of 85%). ``response_wait`` (about 12,800 core
cycles, ``link_tx_ready`` high in one link cycle of twenty) now runs in the
bench entry ``reset_response,response_wait``, as the design check allows 12
runs, and catches both (27 of 30 and 17 of 20 in PL3).

The lock-step comparison with release 1.3 differed on ``link_tx_data`` from
cycle 74,981 of the top's random run 1, where release 1.3 sent a frame and
the new RTL the waiting response. Its reference is now release 1.3's RTL
with the same bound (``tests/lockstep_reference.patch``), and all 27 runs
pass. ``config_registers`` left the module proofs, since ``table_busy`` has
no partner in release 1.3 (the proof ended inconclusive), so 19 modules are
proved and 22 rest on lock-step.

Runs
----

Run C9, ``make signoff THREADS=8`` at commit 6431f8e from a clean checkout,
passed ``quadrant_lp`` and stopped at ``phasemeter_lp`` on two checks:

::

    FAIL  crossings    5 of 6 items passed, 84 s
            fail reset/rst_core_n: rst_core_n reaches u_control.u_config_bus.u_sequence_gate.u_cell.GATE, which is no flip-flop, ... and 3158 more
    FAIL  mutants      1 of 2 items passed, 794 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Synthesis had built the reset synchronizer's scan bypass as
``(stage2 and rst_core_n) or mux``, a form that lets the late pin choose
last, so the asynchronous pin reached every register and clock gate of the
top beside the synchronized reset. The bypass is now a kit mux, kept by
``set_dont_touch`` like the clock gates (commits 51000f3 and ef64811), and
``rst_core_n`` and ``rst_link_n`` drive only the synchronizers. The mutants
were met by ``response_wait`` (commit 34911b0).

Run D1, ``make signoff THREADS=8`` in a working build at commit 34911b0,
passed every step and measured the spare coverage of the new layouts. The
open rows of ``signoff/pending`` took its figures (commit 233a00d), and run
C10 repeated it from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant 2.0 (QL2)
     - quadrant 2.1 (QL3)
     - phasemeter 2.0 (PL2)
     - phasemeter 2.1 (PL3)
   * - Setup slack, slow, aged (ns)
     - +0.229
     - +0.160
     - +0.512
     - +0.321
   * - Hold slack, fast (ns)
     - +0.066
     - +0.064
     - +0.079
     - +0.083
   * - Power at the workload (mW)
     - 18.955
     - 18.848
     - 85.201
     - 84.737
   * - Synthesized cells
     - 18,215
     - 18,255
     - 26,447
     - 26,674
   * - Whole-tree skew of ``clk_core`` (ns)
     - 0.093
     - 0.120
     - 0.189
     - 0.199
   * - Static drop, worst rail (%)
     - 0.06
     - 0.057
     - 0.07
     - 0.084
   * - Mutants caught, drawn and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

The power breakdown of QL3 and PL3 by kind, unit, bank, SRAM and clock
network, against release 1.3, is in ``power_release_2_1/``, generated by
``make lp-power`` from C10's sign-off folders.

Setup at the slow corner is 0.069 ns lower in the partition and 0.191 ns at
the top. About 17 ps of a full-period path come from the derate of 1.113;
the rest is the new placement, and both levels keep margin.

What stays open
---------------

The partition's whole-tree skew is 0.120 ns against release 1.0's
0.101 ns. Its latest registers are the 20 of the pilot gains bank (1.183 to
1.195 ns), behind one clock gate on one of the earliest leaves of the root
tree. The balance step moves only register pins between leaves of one
gate, and every leaf behind that gate is late. A trial that moved such a
gate's clock pin to an earlier leaf within 100 um found none, since no
leaf within reach is earlier than the gate's own by the 20 ps needed; it
was not kept. The top's skew, 0.199 ns, stays under release 1.0's 0.230 ns.

One control cell of the partition, the slew repair buffer
``load_slew3839``, lies 100.8 um from its nearest XOR2 spare, against the
100 um radius that release 2.0 met (94.7 um). The 40-cell fix reaches every
control cell within 301.5 um in the partition and 353.1 um at the top. All
are open rows of ``signoff/pending``.

The reset runs simulate without delays: they show that the address, data
and select hold from the reset's assertion to the next edge, but not how
the macro takes a pin that changes near its edge. Sign-off's bench keeps
12 runs, so ``response_wait`` shares an entry with ``reset_response``.
Releases 1.0 to 2.0 were not built again with the derate of 1.113.
