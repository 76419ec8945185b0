Release 1.3: attempts that failed
=================================

These trials of the answer time limit's metal-only change ran on run C2's
release 1.2 layouts in a working build folder, before the stage was
committed. Each is kept here with its cause and what changed.

Counter in four spare flops
---------------------------

The first form counted the wait in a register of its own (``wait_count``),
which the plan mapped onto four spare flops of islands i14, i17 and i24.
Every ungated leaf of ``clk_core`` within 1.3 mm of the configuration bus
already drives eight sinks, the library's fanout limit: of the 219 ungated
leaves only three had room, 1.3 to 1.4 mm away. The plan therefore started a
new leaf from the spare ``buf_8`` of island i14, on the net above the leaf
buffer of the state registers:

::

    metal_plan: new leaf answer_limit_clock from spare_i14_buf_0 on branch clknet_6_11__f_clk_core (8 loads, nearest leaf buffer 31 um away), 4 flops up to 57 um away

That net is a clock trunk. Routed again as an ordinary net, it left Metal4
and Metal5 for Metal2 to Metal4 and changed the clock of seven released
leaves (finding Y2 of the review). The change now counts in bits 6 to 3 of
the response word and adds no flop ("Answer time limit" in the
specification).

Difference without a timing budget
----------------------------------

The difference of the second form was first synthesized without a clock,
for area: 35 cells over eight islands. The stage's timing then missed setup:

::

    metal: setup -0.289 ns at slow, hold 0.053 ns at fast, hold 0.168 ns at slow

The worst path ran from ``cfg_addr[7]`` through the released logic to the
next state of ``state[1]``, 3.5 ns after the clock, and then through seven
spare gates in series, two of them driving six and seven loads across
islands, to the D pin of ``state[2]``. The difference is now synthesized
against ``constraints/answer_limit_delta.sdc``, which holds that net to
three gates, from the kinds that islands hold most of. The worst path
through a used spare then has 1.008 ns of slack at the slow corner in the
stage.

Router faults at the islands
----------------------------

In every trial the first routing round left faults at the pins of a used
NAND gate next to an inverter of the same tie group, whose tie net is routed
again in the same rows, for example:

::

    violation type: Short
        srcs: net:answer_limit_n09 net:spare_i42_tie_0
        bbox = (2204.5600, 284.6550) - (2204.7200, 285.2600) on Layer Metal1

The stage now runs in rounds and leaves the spares at a fault out of the
next round's plan. The committed stage needed two rounds (7 faults, then
none). One trial also stopped after routing because the route reader did not
find nets whose DEF names escape their brackets
(``response_data\[3\]``); ``flow/tie_routes.py`` now reads such names.

A second bench for the answer runs
----------------------------------

The answer runs force the quadrants' answer pins, which sign-off's function
bench may not do, and raise its runs from 12 to 17, over the limit of 12.
Given to sign-off as a second bench of the same top, they passed its design
and coverage checks, but stopped its mutant check:

::

    error run: the bench does not build: %Error: build/metal/src/tb/phasemeter_answer.svh:16:19: Can't find definition of 'q_cfg_done' in dotted variable/method: 'dut.q_cfg_done'

The mutant check builds a flattened copy of the design, which has no net of
that name. The runs are therefore the project's own (``make answer-bench``)
and not part of sign-off's function checks.
