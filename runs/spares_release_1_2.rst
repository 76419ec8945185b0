Release 1.2: spare-cell islands (QS1, PS1)
==========================================

Release 1.2 puts islands of spare cells into the fill space of release
1.1's routed layouts, so that a later fix can be made in metal alone
("Spare cells" in the specification). ``make spares`` runs the plan and the
stage on each level, the partition first and the top with the partition's
new views. The runs QS1 and PS1 are the whole sign-off runs of
``quadrant_spares`` and ``phasemeter_spares`` with ``--record`` in one
``make signoff THREADS=8`` from a clean checkout of commit 9b3b4a5 into an
empty build folder (run C2 below).

Islands
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant
     - phasemeter
   * - Islands, the cap's limit
     - 29 of 29
     - 51 of 51
   * - Islands that a full cover at the radius less 12 um needs
     - 25 (4 left for the 40-cell fix)
     - 66 (the cap's 51 placed to bring the farthest cell closest)
   * - Islands amid mostly control logic (within 50 um of the centre)
     - 1
     - 33
   * - Spares and ties, share of release 1.1's placed cells
     - 580 of 19,487 (2.98%)
     - 1,020 of 34,210 (2.98%)
   * - Tie nets with a router fault, by round
     - 15, 4, 2, 0
     - 22, 0
   * - Released cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Released nets whose wiring changed (``route_changes.py``)
     - 0 of 19,611
     - 0 of 34,198
   * - Nets rerouted (sign-off's ``nets_rerouted``), all tie nets
     - 145
     - 255

Cells by kind, at each level: ``flop`` (``sg13g2_sdfrbpq_1``) 58 and 102,
``icg`` 29 and 51, ``buf`` 29 and 51, ``mux2``, ``xor2``, ``xnor2``, ``ao21``
and ``oai21`` 29 and 51 each, ``nand2``, ``nor2`` and ``inv`` 58 and 102
each, and ``tielo`` 145 and 255. Every island holds the whole mix (the
coverage check's island table).

.. image:: images/spares_quadrant.png
   :alt: Routed partition with its 29 spare islands marked in black
   :width: 320

.. image:: images/spares_phasemeter.png
   :alt: Routed top with its 51 spare islands marked in black along the band
   :width: 640

The first tie routing left router faults on 42 of the partition's 145 tie
nets: released Metal2 wires ran over the spare pins, and the Via1 landings
could not clear them. The plan now also asks for a free Metal2 track over
every pin that a tie net uses, which brought the first round to 15. The
stage places each faulty group again near its island, keeping the others,
until no fault is left.

Coverage
--------

From ``make spare-coverage``, the distance from each logic cell to the
nearest spare of each kind, the farthest over a region:

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant
     - phasemeter
   * - Control cells, farthest nearest spare by kind (target 100 um)
     - 145 to 171 um (53 to 192 of 1,462 cells beyond 100 um)
     - 179 to 213 um (1,028 to 1,733 of 11,712 beyond)
   * - Datapath cells, farthest nearest spare by kind (target 200 um)
     - 225 to 242 um (3 to 18 of 18,025 beyond 200 um)
     - 385 to 428 um (18 to 692 of 21,787 beyond), 248 um in the band
   * - 40-cell fix with 8 flops, every control cell (target 100 um)
     - 317 um (within 100 um for 1.1%, median 144 um)
     - 496 um (within 100 um for 30.1%, median 123 um)

None of the radii is met, and each shortfall stands as an open row of
``signoff/pending`` with its bound. In the partition the far control cells
are the buffers and registers below the SRAMs' pin edge, where no free
stretch is as long as a spare flop (16.8 um; the longest is 15.4 um), and
the far datapath cells sit in the full channel between the two SRAMs. At
the top the cap allows 51 islands where a cover of the band needs 66, and
the two farthest cells are clock buffers in the channels between the
partitions, where islands may not stand. The fix radius follows from the
cap (about 175 um at best in the partition, see the specification).

Checks
------

With one island taken out, the coverage check fails and names the island
(``make spare-coverage-fails``). Every project check passes on the spare
layouts (``make spare-checks``) and fails on its bad input
(``make spare-checks-fails``). The scan check now lists the 58 and 102
unused spare flops, whose every input is on a tie net, apart from the
chains, and a spare flop given a clock but no chain fails it
(``make scan-shift-spare-fails``). The equivalence proof of each netlist
against the patched RTL needs nothing for the spares, which drive no
compared output or register (``tools/README.rst``).

Before and after
----------------

Sign-off's figures of release 1.1 (QE1, PE1) and release 1.2 (QS1, PS1).

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant 1.1
     - quadrant 1.2
     - phasemeter 1.1
     - phasemeter 1.2
   * - Setup slack (ns)
     - +0.250
     - +0.247
     - +0.433
     - +0.427
   * - Hold slack (ns)
     - +0.064
     - +0.064
     - +0.061
     - +0.061
   * - Power (mW)
     - 23.794
     - 23.798
     - 111.984
     - 112.000
   * - Static IR drop
     - 0.077%
     - 0.077%
     - 0.104%
     - 0.104%
   * - Wire length (um)
     - 910,858
     - 915,399
     - 2,397,789
     - 2,406,943
   * - Cell area (um2)
     - 343,232
     - 352,703
     - 586,020
     - 602,677

The spares add their area and the tie wiring, and nothing else changes.
The spares' leakage and the tie wires' load account for the power (4 uW in
the partition, 16 uW at the top, where four partitions count), and the IR
drop does not move. Setup moves by a few picoseconds, since
sign-off's extraction counts the coupling of the new tie wires: at the top
the worst path (``u_lock_sum.error_collect[0][0]`` to ``pair_west[16]``)
stays the same, and its nets ``rebuffer2450/X`` and ``rebuffer9383/Y`` gain
0.2 and 1.1 fF, 5.6 ps in all. The stage's own extraction reads +0.238 and
+0.053 ns in the partition both before and after, and +0.444 and +0.440 ns
at the top.

The clean run (C2)
------------------

A clean clone of commit 9b3b4a5, with ``build/`` linked to an empty folder,
ran ``/usr/bin/time -v make signoff THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Exit status, elapsed time
     - 0, 1 h 30 min (peak memory 5.0 GB), beside run C1 for its first 50
       minutes
   * - Layouts
     - release 1.0, the ECO of release 1.1 and the spares, at both levels;
       release 1.0 and 1.1 byte-identical to run C1
       (``runs/clean_signoff_1_1.rst``), and the spare layouts byte-identical
       to a second build of the same commit made beside them
   * - ``quadrant_spares`` with ``--record`` (QS1)
     - SIGNOFF PASS, 30 passed
   * - ``phasemeter_spares`` with ``--record`` (PS1)
     - SIGNOFF PASS, 31 passed, with the kit's extra DRC rules and the
       partition's report
   * - Hand-off of release 1.2
     - PASS at both levels; its manifest names release 1.2 and commit
       9b3b4a5 with one file changed, ``runs/signoff.csv``, which the two
       ``--record`` runs had written (committed as 187d039)
   * - Project checks on the spare layouts, and on their bad inputs
     - all 13 checks PASS, and all 11 bad-input targets detect their
       failure
   * - ``--release`` of both levels on C2's layouts, at commit 187d039
       with QS1's and PS1's recorded figures
     - SIGNOFF PASS, 31 and 32 passed, nothing open
   * - Spare coverage, and with one island taken out
     - OPEN at both levels (every shortfall within its pending bound), and
       FAIL naming island ``i14``

One bad input failed for the wrong reason. The scan check's case ties the
scan enable of the netlist's 100th scan flop low, and on the partition's
spare netlist that flop was ``spare_i11_flop_1``, so the check failed on a
spare off the chains and not on a broken chain. Commit 81027a8 passes over
the spare flops and requires the chain fault in the report. Run on the
spare and ECO netlists of C2, the case now cuts
``u_cic_decimator.beat_first_delay[28]`` (as in C1) and the check fails with
"chains 1 shifted wrong bits" on both.

From the reports (C2 and the release runs)::

    SIGNOFF PASS quadrant_spares: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS phasemeter_spares: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS quadrant_spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS phasemeter_spares: 32 passed; not applicable: rebuilt, faults
    PASS  frozen       7 of 7 items passed, 229 s
            note: clock_tree: frozen.except allows 153 changes
    route_changes: 34198 nets at the start, 0 changed, 0 gone, 255 new (255 of them routed)
    spare_coverage: phasemeter OPEN

The 153 clock-tree changes that ``except = ["spare_*"]`` allows at the top
are the 102 spare flops and 51 spare clock gates, whose clock pins sit on
tie nets.
