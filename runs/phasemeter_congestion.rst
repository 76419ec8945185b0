Top-level congestion at the pin rows and channels (P4)
======================================================

P3 ended its global route with 1,316 tracks of overflow on 1,142 gcell
edges (``phasemeter_overflow.rst``). Its congestion report, read with
``scripts/layout_picture.py --congestion``, put the overflow in two places.
About 60% was horizontal, in the upper half of the band (y of 300 to 500
um) between x of 300 and 2,000 um, on the nets of the readout collection,
the FIR's tail registers and the pilot correction. The rest was vertical,
at the channel mouths (x of 700, 1,400 and 2,100 um, y of 500 to 560 um)
and inside the first channel. The quadrant's pins stood in clusters of up
to 18 in 20 um along its south edge, and the router's forced 100 rounds
stopped after three.

Global routes of P3's own clock-tree database with other layer adjustments
showed the horizontal part to come from the cuts on Metal2 and Metal3,
which suit the inside of a partition but not the band's long buses::

    Metal2 0.65, Metal3 0.5, above 0.15    1042 gcell edges exceed the adjusted capacity by 1215 tracks
    Metal2 0.3,  Metal3 0.3, above 0.15      27 gcell edges exceed the adjusted capacity by 39 tracks
    Metal2 0.4,  Metal3 0.3, above 0.15      52 gcell edges exceed the adjusted capacity by 78 tracks

The 39 tracks that were left lay in the first channel.

P4 takes these changes together:

* The router runs its own rounds with its early end, with no forced count.
* The top's adjustments are 0.3 on Metal2 and Metal3 and 0.15 above
  (``phasemeter_LAYER_ADJUSTMENTS``). The partition keeps its own.
* The channels are 39.84 um, the widest that the specification allows,
  in place of 19.68 um. The die grows to 2971.68 x 1489.32 um, and the
  band is used at 47.0% by the synthesized cells.
* The quadrant's 168 signal pins are spread evenly over its whole south
  edge, 4.02 um apart, on Metal2 and Metal4 in turn, in the order of the
  band's data flow (``flow/README.rst``, section "Pins").
* Soft placement blockages cover each channel and its mouth.
* ``clk_core`` and ``clk_link`` enter the top on Metal5.

The route stage now reports the overflow and stops only where an edge has
no free track.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks / edges)
   * - P3
     - as before
     - 1316 / 1142
   * - P4, first build
     - all of the above but the clock pins on Metal5
     - 1 / 1
   * - P4, second build
     - clock pins on Metal5
     - 3 / 3
   * - trial
     - soft blockage 15 um deep below every partition, taken back
     - 6 / 6
   * - trial
     - place density 0.55, taken back
     - 4 / 4
   * - trial
     - routability-driven placement, taken back
     - 1 / 1 (the same placement)
   * - trials on P4's tree
     - no early end; 0.1 above Metal3; 0.05 on Metal5
     - 6 / 6; 3 / 3; 3 / 3

The trials on the routed layers' capacity show that what is left is not
short of capacity: with more room on Metal5 the router fills it and
leaves the same one track on a few edges, every one of them with free
tracks. They lie in the top rows of the band under the second and third
partitions, where the readout buses from all four partitions run to the
FIR. P4 was routed with its 3 tracks on 3 edges::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    Metal3          306101        102738           33.56%             1 /  0 /  2
    Metal5          426418        133815           31.38%             1 /  0 /  1
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Overflow (tracks / edges)
     - 1316 / 1142
     - 3 / 3
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Setup, slow (ns)
     - 0.341
     - 0.397
   * - Hold, fast (ns)
     - 0.051
     - 0.052
   * - Channel (um)
     - 19.68
     - 39.84

The overflow is not zero, so the rule that a layout is judged clean at
global route is still missed. The next step is to move the readout
collection registers off the pin rows toward the FIR, which the placer does
not do by itself.
