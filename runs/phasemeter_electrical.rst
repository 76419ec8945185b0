Top-level electrical items (P2, P3)
===================================

Sign-off's timing and layout groups on P2 passed slack (45 of 45 items)
and power, and failed seven electrical items::

    fail slew/func/slow_1p08V_125C: 22 pins over; worst _22540_/S 1.498 ns (at most 1), _24759_/S 1.497 ns (at most 1)
    fail slew/func/fast_1p32V_m40C: 3 pins over; worst _22540_/S 1.018 ns (at most 1), _24759_/S 1.017 ns (at most 1)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_link_n

The slow pins are the select inputs of the reset bypass muxes, fed from
``scan_mode`` on the west edge by one ``sg13g2_buf_4`` across the die to
the link reset at the east edge. Both SDCs hold ``scan_mode`` and
``scan_en`` by case analysis, and the flow's timer checks no limit on a
constant net, while sign-off does. The flow's own slew report was empty.

P3 lifts the case analysis on both scan controls for the electrical repair
after the clock tree (``repair_design -case_ports`` with a 20% slew
margin), and the SDC, read again right after, restores it. Placement keeps
the port buffers through later repairs (``set_opt_config
-keep_port_buffers``) and buffers any input that ``buffer_ports`` passes
over. In the quadrant this put a buffer on ``rst_n``.

The sign-off run on P3 had passed placement, grid and antenna when these
notes were written. Its electrical verdict is not recorded here.
