Runs
====

Each row is one run of a level's flow, with the stage that it reached. Slack
is setup at the slow corner and hold at the fast one, in the functional
mode. Figures after routing come from the sign-off run, the others from the
flow's own report. Area is the standard-cell area without filler cells.

===  ========  ===============  ========  =======  ========  ========  =====  ===========  ===============================
run  level     stage reached    WNS (ns)  TNS      hold      overflow  DRC    area (um2)   record
===  ========  ===============  ========  =======  ========  ========  =====  ===========  ===============================
1    des_tile  clock tree       +0.02     0        -0.23     n/a       n/a    298,262      ``des_tile_01_chain_budget.rst``
2    des_tile  sign-off (FAIL)  +0.800    0        +0.069    0         0      298,877      ``des_tile_02_first_route.rst``
3    des_tile  sign-off (FAIL)  +0.906    0        +0.062    0         0      299,663      ``des_tile_03_port_buffers.rst``
4    des_tile  sign-off (PASS)  +0.975    0        +0.070    0         0      299,933      ``des_tile_03_port_buffers.rst``
===  ========  ===============  ========  =======  ========  ========  =====  ===========  ===============================

``signoff.csv`` holds the figures of the last recorded sign-off run, which
the sign-off command compares every later run against.
