Tile run 1: chain input budget
==============================

The first clock tree run of ``des_tile`` used the chain budgets of the plan:
5.5 ns outside the tile on ``chain_in_*`` (maximum), -0.5 ns (minimum) and
4.0 ns on every output. Setup was met, but hold repair stopped on the chain
inputs at the fast corner and gave the slack back when setup could not pay
for it::

    [INFO RSZ-0046] Found 75 endpoints with hold violations.
        0 |  0 |   0 | 0 | +0.0% | -0.548 | -17.906 | ...u_element.tail_value\[15\]$_DFF_P_/D
    final |  0 | 107 | 0 | +0.5% | -0.228 |  -7.063 | ...u_element.tail_value\[6\]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

Cause
-----

The worst path runs from ``chain_in_tail[6]`` through two delay cells into
``g_group[3].g_element[29].u_element.tail_value[6]``. At the fast corner it
needs about 0.79 ns of delay: 0.5 ns of negative input delay, 0.05 ns of hold
uncertainty, 0.10 ns of library hold and 0.10 ns because the capturing
register's gated clock arrives after the mean. At the slow corner the same
path has only 0.98 ns left after the 5.5 ns budget, the 0.2 ns uncertainty,
the scan flip-flop's 0.34 ns setup time and 0.12 ns of derated clock. The
delay cells are about 2.8 times slower at the slow corner (0.87 ns against
0.31 ns for the two cells above), so 0.79 ns at the fast corner costs about
2.2 ns at the slow one. No placement of the cells closes both.

The sending side had room to spare. Each ``chain_out_*`` pin is driven
straight from element 0's register and reaches the pin about 1.0 ns after
the mean clock arrival, against the 3.14 ns that a 4.0 ns output budget
allows.

Fix
---

We moved the split of the tile-to-tile link. Chain outputs now get 5.0 ns
outside the tile (1.94 ns inside) and chain inputs 3.5 ns (3.44 ns inside).
The link still adds up: the sender delivers within 1.94 ns, the channel adds
about 0.05 ns and the clocks of two tiles can differ by 0.6 ns, 2.59 ns in
all against 3.5 ns. The minimum of -0.5 ns is unchanged. The change is in
the tile's constraints and its sign-off configuration, whose chain entries
come before ``*`` so that they bind. The plan's section on tile port budgets
still gives 4.0 and 5.5 ns and must follow.

=======================  ===============  ===============
figure                   plan budgets     new budgets
=======================  ===============  ===============
setup WNS, slow          +0.02 ns         +0.54 ns
hold WNS, fast           -0.23 ns         +0.06 ns
hold TNS, fast           -7.06 ns         0
hold buffers             107              139
=======================  ===============  ===============

Figures are the flow's own after the clock tree, with placement estimates.
