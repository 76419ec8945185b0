Quadrant port buffers (Q2, Q3)
==============================

Sign-off's timing and layout groups on Q2 failed one electrical item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 81 ports meet logic with no buffer or pad
            between: beat_run, beat_valid, cfg_addr[0], cfg_addr[1],
            cfg_addr[2] and 76 more

Placement buffered only the ports whose nets broke a limit, so most inputs
drove logic directly and most outputs came from a register or gate. Q3
runs ``buffer_ports`` in ``flow/place.tcl`` after scan stitching, which
put 70 input and 95 output buffers into the quadrant (75 and 47 at the
top). ``scan_en`` and ``scan_mode`` are held by case analysis and get none.

==========================  ========  ========
Figure                      Q2        Q3
==========================  ========  ========
Electrical items passed     18 of 19  19 of 19
Setup, sign-off (ns)        0.846     0.863
Hold, sign-off (ns)         0.052     0.049
Cell area (um2)             333,520   334,180
==========================  ========  ========

Power and IR drop could not run on either layout. Sign-off runs the
quadrant's workload test on the final netlist, and the test fails with 25
readout mismatches (readout words 4 to 6 of bursts 3 to 18, first at cycle
4212). The same 25 failures appear on the RTL in the bench group, so the
cause lies in the RTL or the testbench, not in the layout.
