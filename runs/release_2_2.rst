Release 2.2: the top's clock root net split by a repeater
========================================================

Release 2.2 keeps release 2.1's RTL, constraints and partition and lays the
top out again with its ``clk_core`` root net split by a repeater. Both
levels give SIGNOFF PASS in one ``make signoff THREADS=8`` from a clean
checkout of commit d3842d9 into an empty build folder (run C11, runs QL4
and PL4: exit status 0 in 76 min, 4,530 s), and both pass the release run with
nothing open on C11's build at commit 39e6de4 (``make
lp-release-quadrant``: SIGNOFF PASS, 30 checks; ``make
lp-release-phasemeter``: SIGNOFF PASS, 31 checks). Release 2.2 is declared
on run C11.

::

    SIGNOFF PASS quadrant_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS phasemeter_lp: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS quadrant_lp: 30 passed; not applicable: lock, rebuilt, levels, faults     (--release, 39e6de4)
    SIGNOFF PASS phasemeter_lp: 31 passed; not applicable: lock, rebuilt, faults           (--release, 39e6de4)
    clock-slew: PASS quadrant, 6 sessions
    clock-slew: PASS phasemeter, 6 sessions
    figures: clk_core, 4886 registers, insertion 2.041 to 2.250 ns, skew 0.209 ns
    trunk: PASS every segment of 304 trunk nets on Metal4 or Metal5 under clock_trunk

The miss
--------

On release 2.1's top (run C10's layout, rebuilt at commit 903d2b7), one
clock pin is over the SDC's limit on clock paths at the slow corner, in
both modes:

::

    phasemeter_lp:electrical:slew/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0__f_clk_core/A 0.4305 ns (at most 0.35)
    phasemeter_lp:electrical:slew/shift/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0__f_clk_core/A 0.4305 ns (at most 0.35)

The grade script sets ``set_max_transition -clock_path 0.35`` on every
clock. Sign-off's electrical check holds clock pins to Liberty's limits and
the design-wide 1.0 ns only, so it passed PL3 and passes that layout
rebuilt at 903d2b7 (``signoff run ... --only electrical``: worst pin
``rebuffer3198/A``, 0.7778 ns against 1.0 ns). Timed in the layout tool on
sign-off's own slow-corner SPEF of that layout, the pin reads 0.4326 ns
against 0.3500 (``scripts/clock_slew.py``, below); the two figures differ
by 2 ps, and both are over.

The cause is the trunk stage, which puts each clock root beside its pin so
that the trunk starts at the die's west edge. On the top that left the root
``clkbuf_0_clk_core``, a buf_8, driving 2,104 um of double-width trunk on
Metal5 and Metal4 to the one first-level buffer ``clkbuf_1_0__f_clk_core``
(a buf_16) near the middle of the band. Sign-off's extraction gives that
net 1.17 kohm and 0.273 pF: 0.24 ns of slew at the root's output and 0.43 ns
at the far pin. The flow's own extraction, with the platform's rules, gives
it 0.49 kohm, so the slew reports of the tree and route stages read 0.31 ns
and stayed empty.

The mend
--------

The trunk stage now splits a root net that reaches farther than 1,200 um
by buf_16 repeaters spaced evenly along it, east or west first, as the
trunk plan draws it, each piece a trunk net under the ``clock_trunk`` rule
(commit 0ed8acd). The top's root net gets one repeater,
``clkbuf_0_clk_core_repeat_1``, at 1064.1, 252.0 um. The root net has no
branch ahead of it, so every sink of ``clk_core`` gains the same delay. The
partition's layout is unchanged: its stages gave the same databases, and
QL4's figures equal QL3's.

On sign-off's parasitics of PL4 (``make clock-slew-phasemeter``):

.. list-table::
   :header-rows: 1

   * - Pin, slow corner
     - Release 2.1 (PL3's layout)
     - Release 2.2 (PL4)
   * - ``clkbuf_0_clk_core_repeat_1/A``
     -
     - 0.1773 ns
   * - ``clkbuf_1_0__f_clk_core/A``
     - 0.4326 ns
     - 0.1497 ns
   * - Worst clock pin
     - ``clkbuf_1_0__f_clk_core/A``, 0.4326 ns
     - ``clkbuf_leaf_0_clk_core/A``, 0.2954 ns
   * - Worst clock pin, typical and fast
     - 0.3417 and 0.2792 ns
     - 0.2475 and 0.2080 ns

The partition's worst clock pin is ``clkbuf_leaf_6__00053_/A`` at
0.2336 ns at slow.

The check
---------

``make clock-slew-LEVEL`` (``scripts/clock_slew.py``, commit 2c5b361) times
the routed database on sign-off's extracted SPEF of each corner, in both
modes, and fails on any pin of the timer's clock network over its limit.
It runs in ``make lp-checks``. On release 2.1's top it failed on
``clkbuf_1_0__f_clk_core/A`` in both modes at slow, and ``make
clock-slew-fails`` (the limit lowered to 0.25 ns) fails on five clock pins
of release 2.2's top. It stands in for the part of sign-off's electrical
check that leaves the SDC's clock-path limit out.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - phasemeter 2.1 (PL3)
     - phasemeter 2.2 (PL4)
   * - Setup slack, slow, aged (ns)
     - +0.321
     - +0.358
   * - Hold slack, fast (ns)
     - +0.083
     - +0.088
   * - Power at the workload (mW)
     - 84.737
     - 84.754
   * - Cell area (um2)
     - 606,775
     - 606,957
   * - Wire length (um, ``runs/signoff.csv``)
     - 2.53024e6
     - 2.52995e6
   * - Whole-tree insertion and skew of ``clk_core`` (ns)
     - 2.021 to 2.220, 0.199
     - 2.041 to 2.250, 0.209
   * - Partition clock pins, insertion and skew (ns)
     - 0.050 skew
     - 0.893 to 0.946, 0.054
   * - Trunk nets
     - 303
     - 304

The partition's figures (QL4) are QL3's: setup +0.160 ns, hold +0.064 ns,
18.848 mW, skew 0.120 ns. The power breakdown of QL4 and PL4 against
release 1.3 is in ``power_release_2_2/``, generated by ``make lp-power``
from C11's sign-off folders.

What stays open
---------------

The flow's extraction reads the top's trunk nets with less resistance than
sign-off's (0.49 against 1.17 kohm on the 2.1 mm root net), so the flow's
own slew reports cannot show a clock-path miss; the clock-slew check on
sign-off's parasitics does. The top's whole-tree skew rose from 0.199 to
0.209 ns, under release 1.0's 0.230 ns.
