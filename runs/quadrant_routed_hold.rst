Quadrant hold after routing (Q1, Q2)
====================================

In Q1 the quadrant met hold at the clock tree stage with the 0.1 ns margin
at both corners, but missed it by 7 ps at the fast corner once routed and
extracted. Every failing end was a data or address pin of the sine table::

    Startpoint: request_data[23]$_DFF_PN0_
    Endpoint: u_sine_table.u_macro
    Corner: fast
       0.488    0.488   clock network delay (propagated)
       0.343    0.857   library hold time
               -0.007   slack (VIOLATED)

The routed clock reached the SRAM's ``A_CLK`` about 0.1 ns later than the
tree stage's estimate, which took the whole margin. The hold buffers at the
tree stage were sized on estimated wires, so the margin there cannot cover
the trunk's real Metal4 and Metal5 wiring under the wide rule.

Q2 repairs hold again on extracted wires after detailed routing, with a
margin of 0.05 ns (``ROUTED_HOLD_MARGIN``), and routes once more so that
the router's patches, which extraction drops, are back before the database
is written. The repair added 19 hold buffers.

==========================  ========  ========
Figure                      Q1        Q2
==========================  ========  ========
Setup, slow (ns)            0.612     0.612
Hold, fast (ns)             -0.007    0.053
Hold, slow (ns)             0.035     0.092
Sign-off hold (ns)          not run   0.052
==========================  ========  ========

Note that the flow's session carries the grade's late derate on the fast
corner too, since the derate cannot be set for one corner alone. Its fast
hold is therefore a little stricter than sign-off's.
