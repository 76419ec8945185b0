Release 1.1: the atomic-write ECO (QE1, PE1)
=============================================

Release 1.1 changes the loop centres and ``PILOT_REF`` so that both halves
take effect together, and keeps ``PILOT_REF`` and ``PILOT_SCALE`` constant
through each pilot correction ("Ports, registers and packets", section
"Wide registers"). The change was made as a functional ECO on the routed
databases of release 1.0, which ``make routed`` still rebuilds unchanged: a
clean checkout of commit 33bd6eb rebuilt both levels into an empty folder
with ``route.odb``, the routed DEFs and netlists, the trunk plans, the
synthesized netlists and the partition's three timing views byte-identical
to the release build.

The RTL and testbench change is ``eco/atomic_writes.patch``, which make
applies to a copy of the sources in ``build/eco/src``. Synthesis of the
patched RTL gives the new netlist, and ``flow/eco_plan.py`` compares it with
the routed netlist. Registers, clock gates, macros and ports are matched by
name, and an input of one of them is an endpoint of the change when its
function differs, compared over every assignment of the registers and ports
it depends on where they are at most 22, and on 2,048 random patterns
above that. The new cone of each changed endpoint is copied back to nets
that the layout already carries with the same function. The ECO stage
(``flow/eco.tcl``) then works on the released routed database of each level,
the partition first and the top with the partition's new views:

- It adds the new registers as scan flops and the new gates, rewires the
  changed pins, and joins each new pin to the nearest released net of the
  same function with room under the fanout limit of 8.
- New pins on the reset and scan-enable trees get buffers of their own, one
  for each group of up to eight pins, so that hold repair on them leaves
  the released trees alone.
- Each new clock gate stays one cell, as the RTL has it, on a leaf net that
  already clocks gates (the tree reaches those a gate's delay early), and
  drives a strong buffer and one buffer for each group of up to eight flops.
  The nets from the gate to its buffers are trunks by the routed-clock
  report's definition, so they take the ``clock_trunk`` rule and are drawn
  by the trunk planner on Metal4 and Metal5, around the released trunks and
  their fences.
- New flops are stitched into the chain of the nearest released flop on the
  same clock, ahead of it.
- The new cells are legalized with every released cell locked, the touched
  nets are routed incrementally with all trunks held as special wiring, and
  hold is repaired with the released cells under ``dont_touch``, so that
  only buffers are added.

ECO plan and stage
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant
     - phasemeter
   * - Changed inputs of released registers and gates
     - 66 (64 low-half D pins, 2 gate enables)
     - 44 (32 low-half D pins, 4 gate enables, 8 command-path registers)
   * - New registers and clock gates
     - 64 flops, 2 gates
     - 33 flops, 1 gate
   * - New logic gates from the patched netlist
     - 0
     - 30
   * - Released nets reused for the new cones
     - 38
     - 64
   * - ECO buffers: clock (strong, groups, leaf), reset and scan enable
     - 2, 8, 0, 16
     - 1, 4, 1, 10
   * - Hold repair buffers
     - 3
     - 17
   * - New trunk nets drawn
     - 4
     - 2
   * - Cells added (sign-off's ``cells_added``)
     - 95
     - 97
   * - Released cells moved, removed or resized
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 312
     - 294
   * - Gates left without loads by the ECO
     - 0
     - 10

The goals on ``cells_added`` come from the patch: the synthesized
difference (66 and 64 cells), the ECO's own clock, reset and scan-enable
buffers (26 and 16), and a hold-repair allowance of three quarters of a
buffer for each new register (48 and 25), rounded up to ten: 140 for the
partition and 110 for the top.

At the top ten gates of the command path's old start logic drive nothing
after the ECO, because the patched ``start`` is a new cone and the ECO
removes no released cell. They stay in place as unused logic and are
listed in the README.

Timing before and after
-----------------------

Sign-off's figures, setup at the slow corner with the grade and hold at the
fast corner. Release 1.0 is Q8 and P10.

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant 1.0
     - quadrant 1.1
     - phasemeter 1.0
     - phasemeter 1.1
   * - Setup slack (ns)
     - +0.282
     - +0.250
     - +0.427
     - +0.433
   * - Hold slack (ns)
     - +0.047
     - +0.064
     - +0.067
     - +0.061
   * - Power (mW)
     - 23.76
     - 23.79
     - 111.8
     - 112.0
   * - Static IR drop
     - 0.08%
     - 0.08%
     - 0.10%
     - 0.10%

Runs that decided the structure
-------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What failed
     - Cause and fix
   * - Gate copies, quadrant
     - Sign-off's clocks check: a new flop's clock 0.69 ns after the
       registers' mean (limit 0.5 ns) and a slew of 316 ps (limit 150 ps).
       Parasitics, power and IR stopped on net names.
     - Copies of the weak gate drove spread flops directly. Escaped names
       were created without their bracket escapes, so the SPEF and the
       netlist disagreed. Each gate now drives buffers, and names keep the
       database's form.
   * - Gate copies with buffers
     - The project's equivalence job ended without an answer: ``registers
       without partner (clock gates)``.
     - The checker pairs a gate only with the RTL's one gate. Each new gate
       stays one cell.
   * - Top, first ECO
     - Sign-off's electrical check: 1.409 ns slew at the new gate's scan
       enable. Shift-mode hold at the frame buffer SRAM fell to 0.0015 ns.
       Eight core flops were stitched ahead of a receive FIFO flop on the
       link clock.
     - The gate's pins were joined before the gate moved to its flops, new
       gates hung on a clock net that also feeds the SRAM's branch, and the
       stitch ignored the clock. Gate pins are joined after placement, nets
       that clock a macro further down take no new load, and chains keep
       their clock.
   * - One gate and buffers on flop leaves
     - Sign-off's clocks check: 0.80 ns after the mean. The frozen check
       found two repair buffers on the new clock nets.
     - Flop leaves come a gate's delay too late. Gates now join leaves that
       clock other gates, through one strong buffer, and the repair leaves
       the new clock nets alone.
   * - Hand-off, routed-clock report
     - Two and one exceptions: the nets from a new gate to its buffers
       carried no rule.
     - They are trunks by the report's definition. They take the rule and
       the trunk planner draws them.

A whole sign-off of the partition before that fix also stopped on the
sources: a check run at another thread count had copied the patched sources
again under the running sign-off, because the copy's hash held the thread
count. It no longer does.

Verdicts
--------

The layouts are those that ``make eco`` builds from commit 90d0a35, in
about five minutes for both levels after ``make routed``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
     - Time
   * - QE1
     - ``signoff run signoff/quadrant_eco.toml --record``
     - 90d0a35
     - SIGNOFF PASS, 30 passed
     - 17 min
   * - QE1 release
     - ``signoff run signoff/quadrant_eco.toml --release``
     - 58bf9a4
     - SIGNOFF PASS, 31 passed, lock and record compared
     - 10 min
   * - PE1
     - ``signoff run signoff/phasemeter_eco.toml --record``
     - 2ec08d1
     - SIGNOFF PASS, 31 passed, the kit's extra DRC rules and ``levels``
       on QE1 included
     - 75 min
   * - PE1 release
     - ``signoff run signoff/phasemeter_eco.toml --release``
     - 5a40cd8
     - SIGNOFF PASS, 32 passed, lock and record compared (the release mode
       leaves out the extra DRC rules above 10,000 cells)
     - 25 min

From PE1's report::

    PASS  frozen       7 of 7 items passed, 324 s
            note: clock_tree: frozen.except allows 41 changes
    PASS  drc          3 of 3 items passed, 4461 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS phasemeter_eco: 31 passed; not applicable: rebuilt, faults, record

The top's whole-tree skew, registers of the partitions included, rose from
0.230 to 0.663 ns, and the partition's from 0.101 to 0.213 ns. The spread
comes from the new held-half flops, whose clock passes a leaf gate and two
buffers. Their paths are local, the port registers keep their skew (0.076
and 0.151 ns against the limit of 0.5 ns), and setup and hold pass at every
corner, so the spread was kept. The mutant draw of the patched RTL catches
27 of 30 and 20 of 20 in the partition and 29 of 30 and 18 of 20 at the
top.

The project's checks on the ECO layouts are listed in the README with their
logs under ``build/checks/eco``.
