Top-level global route overflow (P1 to P3)
==========================================

The top routes to zero violations in detailed routing, but its global
route ends with overflow against the adjusted capacity, so it fails the
rule that a layout is judged clean at global route. In P1 the router ended
its rounds early::

    [INFO GRT-9038] Overflow: 151 tracks on 113 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 133 tracks on 97 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 97 gcell edges exceed the adjusted capacity by 133 tracks; all have free tracks.
    Total          1023347        365129           35.68%             2 /  5 / 133

The congestion report places almost all of the overflow at the partitions'
south pin rows and the mouths of the channels between them, at x of about
700, 1400 to 1500 and 2100 to 2200 um and y of 450 to 600 um. Only 135
cells stand in the channels, so the channels are not filled with logic.
About 2,900 cells stand in the 40 um strip below the partitions, where all
of their pins are entered from below, since the partition's abstract
blocks every layer up to TopMetal1 over its footprint. The 0.65 and 0.5
capacity cuts on Metal2 and Metal3, which suit the inside of a partition,
leave too little of these layers at the pin rows.

P2 gave the router 100 rounds in place of its early end, since the overflow
was still falling when P1 stopped. It did not converge. P3 (after the
port-buffer and scan-control repairs of the same date) ended worse:

==========================  =============  =============  ==============
Figure                      P1             P2             P3
==========================  =============  =============  ==============
Rounds                      early end      100            100
Overflow (tracks / edges)   133 / 97       420 / 205      1316 / 1142
Router violations           0              0              0
Setup, slow (ns)            0.337          0.339          0.341
Hold, fast (ns)             0.050          0.054          0.051
==========================  =============  =============  ==============

The extra rounds do not help, and the next run should return to the early
end and lower the capacity cuts on Metal2 and Metal3 at the top alone, or
move the distribution and collection registers and the partition diodes
off the pin rows. Neither has been tried.
