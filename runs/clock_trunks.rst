Clock trunk layers (Q5, P4)
===========================

The routed-clock report of Q4 and P3 passed over every piece below Metal4
within 2 um of a cell on its net, and still listed 22 pieces in the
quadrant (up to 16.7 um, at the ``clk_core`` pin on Metal2 and at clock-gate
outputs) and 70 at the top (up to 37.7 um on Metal3). The trunk nets had
the ``clock_trunk`` rule, but the router's clock layer range covers only
nets that reach no clock pin of a register or macro, and the detailed
router left the guides' layers where it found a shorter way.

Q5 and P4 change three things:

* The quadrant's ``clk_core`` pin is on Metal4, mid-edge, 0.40 um wide,
  and the top's ``clk_core`` and ``clk_link`` pins are on Metal5.
* A trunk net is now one that reaches no ``CLK`` or ``A_CLK`` pin, so the
  branches to the partitions' ``clk_core`` pins are trunks too. The route
  stage gives every net under ``clock_trunk`` the layers Metal4 and Metal5
  (``set_net_routing -layers``).
* ``scripts/clock_trunk_report.py`` finds the trunk nets from the DEF's
  connections and counts as an exception every wire below Metal4, every
  wire on Metal4 or Metal5 at the default width, and every via below
  Metal4 away from the net's own cells. It leaves out only what lies
  wholly inside the outline of a cell or port pin of the net (the way into
  a buffer's own pin) and lists that length. ``make clock-trunks-fails``
  moves one Metal4 wire to Metal3 and sees the check fail on it.

The trunks now run on Metal4 and Metal5, with no long piece below. The
exceptions that are left are all at buffers and clock gates, where the
detailed router reaches a pin with a short wire or via stack just outside
the cell, and at the partitions' pins, where it narrows the wire::

    trunk: exception _00054_ Metal1 1.36 um, wire below Metal4
    trunk: exception clknet_0__00061_ Metal3 0.72 um, wire below Metal4
    trunk: exception clknet_0__00061_ Metal3 0.00 um, Via3_XY below Metal4 off the net's pins at 616.80 349.86
    trunk: exception clknet_leaf_2_clk_core Metal4 0.96 um, wire at the default width

.. list-table::
   :header-rows: 1

   * - Figure
     - Q4
     - Q5
     - P3
     - P4
   * - Trunk nets
     - 108
     - 107
     - 211
     - 184
   * - Exceptions (old report)
     - 22
     -
     - 70
     -
   * - Exceptions (new report)
     -
     - 14
     -
     - 57
   * - Longest exception (um)
     - 16.7
     - 1.44
     - 37.7
     - 1.44
   * - Trunk wire on Metal4 and Metal5 (um)
     - 23,078
     - 23,340
     - 67,729
     - 60,021

The two reports count differently, so the columns compare only roughly:
the old one left out pieces up to 2 um outside a cell, and the new one
counts them. Giving the trunk nets first place in detailed routing
(``-first_nets``) changed nothing, and keeping vias inside pins
(``-via_in_pin_bottom_layer``) gave more exceptions. Both levels still
fail the check, and the miss stands in ``signoff/pending``. The next step
is to route the trunk nets alone before the rest, from Metal4 pin-access
stacks made by script at each buffer and clock gate.

The trunks have since been drawn by script, with no exception left at
either level (``scripted_trunks.rst``).
