Scripted clock trunks and the top's overflow (Q7, P6 to P8)
===========================================================

Runs Q5 and P4 left 21 and 34 exceptions in the routed-clock report
(``clock_trunks.rst``): short pieces below Metal4 where the detailed
router reached a buffer or clock-gate pin, and default-width wire at the
clock pins. Three changes of router settings had not cleared them, because
the router chooses its pin access itself. From Q7 and P6 on, the trunks are
no longer routed by the router at all. A trunk stage after the tree plans
them on the Metal4 and Metal5 tracks and draws them, and the router routes
the signals round them (``flow/README.rst``, section "Clock trunks").

Stacks inside the cells
-----------------------

Every cell pin on a trunk net gets a stack within the cell's outline, so
that the report leaves it out as pin access: a ``Via1`` wholly on the
Metal1 pin, a Metal2 pad of 0.2 x 0.76 um, a Metal3 jog of at least
0.76 um to a Metal4 track inside the cell, a 0.40 um Metal4 stub and a via
up to Metal5. The pads meet the minimum area of 0.144 um2 without patches.
A first plan gave each pin only the row nearest its via and routed the nets
before all pins had their stacks. Long Metal4 trunks of earlier nets then
closed off pins in the dense leaf-buffer rows::

    ValueError: trunk plan: clknet_2_1__f__00058_ finds no way to clkbuf_leaf_5__00058_/A after 6 steps

The plan now gives every pin its stack first, pins with the fewest choices
first, keeps a way out on Metal5 on both sides of each, and makes a trunk
pay for passing within four tracks of another net's pin. All nets of both
levels then route at the first attempt.

Spacing
-------

The router's first run round the special trunks left 248 ``Metal Spacing``
markers on Metal4, all within single trunk nets: a one-track run between two
vias put two pieces of one net 0.08 um apart without touching. The search
now forbids a run shorter than two tracks between two vias or before a pin,
and a net's new wire beside its own older wire, and a search step may not
turn straight back (a back-and-forth step had met the two-track rule in
name only). To hold other nets at the rule's 0.42 um, a blockage that
overlapped each trunk caused 1,882 markers between fixed shapes in the final
detailed route. Thin fences, 0.24 um outside each trunk wire and cut back
wherever another trunk, obstacle or trunk pin is near, replaced them and
left no marker. The project's spacing check (``make trunk-spacing-LEVEL``)
finds no wire of another net within 0.42 um of a trunk wire at either level.
The nearest stands 0.465 um away in the quadrant and 0.460 um at the top
(runs Q8 and P9).

The trunk rule itself carried no spacing until now. The grade script read
the spacing table's first entry with a pattern whose first quantifier was
non-greedy, which in Tcl makes the whole pattern non-greedy, so it read
``0`` and the rule held only the width. It now reads 0.21 um and doubles it.

Timing
------

The repair of hold on extracted wires must see the trunks' resistance and
capacitance, so the route stage turns the trunks into signal wiring under
the rule before the repair and draws them again as planned afterwards. A
first try kept them special during the repair and ended 0.038 ns short of
hold at the SRAM data pins at fast, because the trunks' load was missing
from the repair's timing. The repair's routing moves some trunks, so the
stage then holds them again for a last detailed route and fails if they
differ from the plan.

Top-level overflow
------------------

P5 ended global routing with 3 tracks of overflow on 3 edges below the
partitions' pin rows. With the drawn trunks (P6), the overflow moved into
the band's centre, where the trunks' Metal5 runs crossed the densest logic.
In the 210 x 30 um area at x of 800 to 1010 um and y of 325 to 356 um the
plan had 41 pieces of Metal5 trunk, 1,062 um in all, about a fifth of that
layer's tracks once the spacing is counted. The global router sees the
drawn trunks as blockages, so the 15% reserve on Metal4 and Metal5 counted
them twice, and the band's horizontal signals had only Metal3 at a 30%
reserve besides.

.. list-table::
   :header-rows: 1

   * - Run
     - Top's adjustments
     - Overflow (tracks / edges)
     - Tightest area (um)
     - Router violations
   * - P5
     - Metal2 0.3, Metal3 0.3, Metal4 to TopMetal2 0.15, router trunks
     - 3 / 3
     - below the partitions' pin rows
     - 0
   * - P6
     - as P5, drawn trunks
     - 14 / 14
     - (1900.8, 432.0) to (1929.6, 460.8), 104%
     - 0
   * - P7
     - Metal3 0.2
     - 1 / 1
     - (1987.2, 475.2) to (2016.0, 504.0), 100%
     - 0
   * - P8
     - Metal3 0.2, Metal4 and Metal5 0.05, TopMetal1 and TopMetal2 0.15
     - 0 / 0
     - (below 100%)
     - 0

The global router's rounds in P6::

    [INFO GRT-9038] Overflow of the first routes: 6430 tracks on 3096 gcell edges, 296 edges short of tracks.
    [INFO GRT-9038] Overflow: 14 tracks on 14 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.

and in P8, where the final report's congestion columns are all zero::

    [INFO GRT-9038] Overflow of the first routes: 4180 tracks on 1790 gcell edges, 596 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 4/50
    Metal3          311268        106227           34.13%             0 /  0 /  0
    Metal5          416251        119444           28.70%             0 /  0 /  0
    Total          1329216        318917           23.99%             0 /  0 /  0

The map after the change (run P10, the release layout) marks in magenta the
four gcell edges that the congestion report lists at their capacity, none
over it, all just below the partitions' pin rows. The reports of P6 and P7
were overwritten by later runs, so only their figures above remain. The
picture was drawn with::

    scripts/layout_picture.py build/phasemeter/final/phasemeter.def runs/images/phasemeter_congestion_p10.png \
        --lef build/quadrant/views/quadrant.lef --congestion build/phasemeter/route_congestion.rpt --width 800

.. image:: images/phasemeter_congestion_p10.png
   :alt: Top after the change, with the four gcell edges at capacity marked below the partitions
   :width: 640

The layer adjustments now count only in the route stage's hash, so that a
change to them reroutes without placing again. The quadrant routes with no
overflow at its own adjustments.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Q5
     - Q7
     - P4
     - P8
   * - Trunk nets
     - 107
     - 112
     - 184
     - 196
   * - Exceptions
     - 14
     - 0
     - 57
     - 0
   * - Trunk wire on Metal4 and Metal5 (um)
     - 23,340
     - 25,027
     - 60,021
     - 63,488
   * - Fences beside the trunks
     -
     - 7,794
     -
     - 14,293
   * - Global route overflow (tracks)
     - 0
     - 0
     - 3
     - 0
   * - Setup, slow, flow's extraction (ns)
     - 0.610
     - 0.691
     - 0.258
     - 0.185
   * - Hold, fast, flow's extraction (ns)
     - 0.053
     - 0.050
     - 0.059
     - 0.051

The sign-off command's own routing check notes that nets with a
non-default rule are held to the LEF's spacing, not to the rule's, so the
rule's 0.42 um between a trunk and other wires rests on the fences and on
the spacing check of the routed DEFs above, not on sign-off.
