Tile run 2: first routed tile and sign-off
==========================================

With the new chain budgets the tile went through every stage to GDS and
views, and the full sign-off run gave ``SIGNOFF FAIL``. Timing, routing,
DRC, LVS, antennas, grid and IR drop passed::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 16 unread inputs not listed under [[allow]] ...: chain_in_ref[0], ...
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 84 ports meet logic with no buffer or pad between: chain_out_nxt[0], ...
    FAIL  bench        13 of 14 items passed
            fail run/test=shifts: BENCH FAIL, after: CASE shifts: ...
    ERROR record       runs/signoff.csv has no row for des_tile

Causes and fixes
----------------

``chain_in_ref`` is never read. With 30 elements a tile, the highest element
of every tile is a dx = +7 column, which loads REF from TAIL, so synthesis
leaves the REF link across the seam open. This is the design working as
specified, and the sign-off configuration now lists the 16 inputs under
``[[allow]]`` with that reason.

The outputs were driven straight from registers. The clock tree stage now
puts a buffer on every output before the tree is built (90 buffers), so the
level above never loads a tile register directly.

The ``shifts`` run of the top's testbench fails on the RTL as well as on both
netlists, so it is not a fault of the layout. Coverage, mutants and gate
simulation fail with it. It stays in the pending list until that testbench
passes.

==========================  ============
figure                      sign-off
==========================  ============
setup slack, slow           +0.800 ns
hold slack, fast            +0.069 ns
clock latency, slow         1.09 ns
clock skew                  0.090 ns
placed cells                13,995
cell area                   298,877 um2
utilization                 63.8%
router violations           0
DRC markers                 0
IR drop                     0.05%
==========================  ============
