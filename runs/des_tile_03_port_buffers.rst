Tile runs 3 and 4: port buffers
===============================

Run 3 put a buffer on every output in the clock tree stage and listed the
unread ``chain_in_ref`` inputs. Sign-off then failed on one input alone::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The other inputs go straight into boundary registers, but ``rst_n`` also
feeds the reset bypass multiplexer. We changed the stage to buffer inputs
as well as outputs (77 input and 90 output buffers). The clock and the two
inputs under case analysis, ``scan_en`` and ``test_mode``, get none, and
``scan_en`` keeps the buffer tree from placement.

Run 4 signed off: ``SIGNOFF PASS des_tile: 27 passed``. The top's testbench,
in which the tile is tested as ``dut.u_tile0`` to ``dut.u_tile3``, passed all
14 runs in that sign-off run, and with it coverage, mutants and gate-level
simulation. Five mutants survived within the bars.

==========================  ============  ============  ============
figure                      run 2         run 3         run 4
==========================  ============  ============  ============
setup slack, slow, func     +0.800 ns     +0.906 ns     +0.975 ns
hold slack, fast, func      +0.069 ns     +0.062 ns     +0.070 ns
setup slack, slow, shift    n/a           n/a           +9.333 ns
clock latency, slow         1.09 ns       n/a           1.09 ns
clock skew                  0.090 ns      n/a           0.088 ns
placed cells                13,995        14,083        14,157
cell area                   298,877 um2   299,663 um2   299,933 um2
utilization                 63.8%         64.0%         64.0%
router violations, DRC      0, 0          0, 0          0, 0
IR drop                     0.05%         n/a           0.06%
power (workload)            17.5 mW       19.9 mW       19.9 mW
==========================  ============  ============  ============

Run 3 failed on the testbench too (``test=shifts`` and ``test=registers``),
which was still being completed at the time. Those runs passed in run 4
without any change to the tile.

Not checked here: the scan shift simulation through the four chains, the
four-state reset simulation and flat timing with the top. The floorplan
script (``make tile-check-layout``) reads the placed DEF and passed on the
stitched DEF (four chains of 763 and 764 flip-flops); it does not follow a
chain through the delay cells that hold repair adds later.
