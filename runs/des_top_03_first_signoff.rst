Top runs 3 and 4: first sign-off and the route reserve
======================================================

Run 3 took the balanced tree through detailed route (no router violation),
fill, the GDS with the tile and SRAM layouts merged, and the full sign-off
run in 15 minutes at 8 cores. It gave ``SIGNOFF FAIL`` on two items, with
every layout, timing, simulation and proof check passing::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    FAIL  levels       0 of 1 items passed
            fail des_tile: build/signoff/des_tile/report.json says PASS, but changed since: rtl/log_convert.sv, rtl/vector_smooth.sv
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for des_top: run once with --record, and commit it

Causes and fixes
----------------

The tile is tested where it stands in the top's testbench, so its sign-off
report holds the top's RTL too, and two top units had changed since the
tile's run. The tile's layout was not touched. Its full sign-off was run
again on the same layout and gave ``SIGNOFF PASS des_tile: 28 passed``.

The top had no row in ``signoff.csv`` yet. Run 4 is the same sign-off with
``--record``.

Before run 4 the global route was also made clean. Run 3's global route
ended with ten gcell edges over their reserve in the window pair's capture
column, which the detailed router absorbed. The shared reserves (0.65 on
Metal2, 0.15 on Metal4 and Metal5) are set for the tile, whose detailed
route they speed up. A fixed number of rounds did not help, and a region
adjustment on the columns only cuts capacity further (1,264 tracks over).
The top now keeps 0.55 on Metal2 and 0.05 on the upper layers, and its
global route ends with no overflow. Detailed routing still takes under ten
seconds.

==============================  ================  ================
figure                          run 3             run 4
==============================  ================  ================
global route overflow           10 edges over     0
                                their reserve
router violations, DRC          0, 0
setup slack, slow, func         +0.930 ns
hold slack, fast, func          +0.032 ns
setup slack, slow, shift        +6.266 ns
clock latency, slow             3.61 ns
clock skew, top registers       0.395 ns
port register skew, clk         0.283 ns
placed cells (top)              28,164
cell area                       483,984 um2
utilization                     54.0%
IR drop                         0.09%
power (workload)                119.5 mW
sign-off                        FAIL (levels,
                                record)
==============================  ================  ================
