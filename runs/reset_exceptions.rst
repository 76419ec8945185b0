Reset exceptions (Q6, P5)
=========================

The top's whole sign-off of P5 records 20 exceptions covering 9,544
endpoints, and the quadrant's of Q6 records 4 covering none. The written
reason for the hold false paths from the reset pins spoke of assertion,
while removal concerns the release, and in shift the same false path drops
removal at almost every register of the top.

What the figure counts
----------------------

The figure is the sum, over every path exception of every mode, of the
endpoints that the exception's paths reach. A pin under both the bound and
the hold false path of one reset counts twice, and a FIFO clear that both
resets reach counts under each, so the 9,544 are about 4,700 distinct pins
in the two modes. The counts below are the ``covers`` lines of the exceptions
item's records (``timing/MODE/slow_1p08V_125C/audit.tsv``), and the kinds of
endpoint come from a timing session on the P5 database with the same SDC.

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - Mode
     - Exception
     - Endpoints
     - What they are
   * - func
     - ``set_max_delay 7.35`` from ``rst_core_n``
     - 3
     - clears of ``u_core_reset.stage1`` and ``stage2``, and the bypass
       multiplexer's input, which ``scan_mode = 0`` turns off
   * - func
     - ``set_false_path -hold`` from ``rst_core_n``
     - 3
     - the same
   * - func
     - ``set_max_delay 25.0`` and ``set_false_path -hold`` from
       ``rst_link_n``
     - 3 + 3
     - the same in ``u_link_reset``
   * - func
     - bound and hold false path, each way between the clocks
     - 4 x 18
     - link FIFO pointer synchronizers, FIFO words and the stream-reset
       synchronizers
   * - shift
     - ``set_max_delay 40.0`` from ``rst_core_n``
     - 4,615
     - 4,569 ``clk_core`` clears, 37 ``clk_link`` clears (the link halves
       of the FIFOs through the stream-reset bypass), the 4 partitions'
       ``rst_n`` pins, the 4 antenna diodes on those nets and the data pin
       of ``u_control.u_stream_up_sync.stage1``
   * - shift
     - ``set_false_path -hold`` from ``rst_core_n``
     - 4,615
     - the same
   * - shift
     - ``set_max_delay 40.0`` and ``set_false_path -hold`` from
       ``rst_link_n``
     - 83 + 83
     - 48 ``clk_link`` clears, 34 ``clk_core`` clears (the core halves of
       the FIFOs) and the same stream-reset data pin
   * - shift
     - bound and hold false path, each way between the clocks
     - 4 x 16
     - capture paths through the FIFO synchronizers
   * - both
     - all of the above
     - 84 + 9,460
     - 9,544

The quadrant's four exceptions are the case analysis on ``scan_mode`` and
``scan_en`` in each mode, which cover no endpoint. Its ``rst_n`` is timed as
an input from the top (3.5 ns maximum, 0.1 ns minimum) in both modes, so
recovery and removal are checked at every register of the partition.

Functional mode
---------------

In ``reset_sync`` both flops are cleared by the reset pin, the first loads 1
and the second loads the first. With ``scan_mode`` at 0 the reset pin
reaches nothing else: the trace through the final netlist and the timing
session both find the two clears and the bypass multiplexer's input. The
release can therefore reach the first flop inside its removal window and
leave it metastable, which the second flop resolves. The second flop is
released on the same edge, but its data input is the first flop's cleared 0,
so it holds 0 whether its own removal is met or not. The 7.35 ns bound
keeps the two releases within one period of each other (at the fast corner
they arrive 0.07 ns apart). The reason now says so. Note that the release
does reach both flops' clears, not only the first one's.

Shift mode
----------

Two fixes were weighed: timing removal from the reset pins against the
tester's budget, as ``scan_in`` is timed (3.3 ns maximum, 0 ns minimum), or
stating the tester's rule that keeps the resets still while the shift
clocks run. The false path is kept with the rule as its reason. The tester
holds both resets high while either shift clock runs and moves a reset
only with both clocks stopped, at least one shift period (40 ns) from the
nearest edge of either clock. The rule is stated in the SDC, in the
constraints' notes and in the integration notes as a requirement on the
tester.

The timed version was tried in a timing session of its own on the P5
database at the fast corner, and it met removal, narrowly::

    u_core_reset.stage1$_DFF_PN0_/RESET_B    0.96    1.03    0.07 (MET)
    u_link_reset.stage2$_DFF_PN0_/RESET_B    0.19    0.28    0.08 (MET)
    u_quadrant2/rst_n (quadrant)             0.73    1.49    0.75 (MET)

It was not chosen, because 71 of the clears that each reset reaches belong
to the other clock's domain (37 and 34 FIFO halves), whose pairs stay under
the bound and hold false path between the clocks. Timing would leave their
removal unchecked unless the tester also ran the two shift clocks in phase,
which is a rule on the tester all the same. The hold-off rule covers every
register, is the usual constraint that test generation puts on reset pins
in shift, and is what the scan-shift testbench already does (both resets
tied high).

Results
-------

Only the reasons changed, so the exceptions, their paths and the timing
are the same as in Q6 and P5. Sign-off was run from a copy of the tree on
copies of the reference build, with ``--only sdc,constrained,exceptions,slack
-j 2`` (4 minutes for the quadrant, 6.5 for the top), and the covers counts
per exception are unchanged::

    PASS  exceptions   3 of 3 items passed, 390 s
    PASS  constrained  19 of 19 items passed, 391 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_link_n
    PASS  sdc          23 of 23 items passed, 391 s
    SIGNOFF PARTIAL phasemeter (not signed off): 4 passed; not run: ...

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Q6
     - quadrant, new SDC
     - P5
     - phasemeter, new SDC
   * - Exceptions
     - 4
     - 4
     - 20
     - 20
   * - Excepted endpoints
     - 0
     - 0
     - 9,544
     - 9,544
   * - sdc, constrained, exceptions
     - pass
     - pass (22, 19, 3 items)
     - pass
     - pass (23, 19, 3 items)
   * - slack
     - pass
     - pass (42 items)
     - pass
     - pass (45 items)
   * - Setup, hold slack (ns)
     - 0.897, 0.054
     - 0.897, 0.054
     - 0.443, 0.062
     - 0.443, 0.062

The layout does not need rebuilding for this change, and a rebuild with
these constraints should give the same exceptions and counts. The other
checks (clocks, electrical, layout, function) were not run, because nothing
they read has changed. The removal slack of the timed version was read at
the fast corner only, in a session of its own, not by sign-off.
