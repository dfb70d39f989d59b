Tile run 5: tie cells in place of a buffer tree
================================================

Counting the tile's cells by class at every checkpoint (``make
cell-counts``) showed 1,632 buffers from the design repair at placement, and
498 of them in one tree whose root is a tie-high cell::

    _18033_: 498 buffers, 2913 loads, area 3386, sg13g2_inv_1 146 sg13g2_buf_1 339 ...

The 2,913 loads are the ``RESET_B`` pins of the flip-flops without a reset,
which synthesis ties to one net. The design repair treats that net like any
other of 2,913 pins and builds a tree for the fanout limit of 8. The top's
placement already gives each such pin its own tie cell before global
placement, and the design repair then merges neighbours onto shared tie
cells. The tile's placement now does the same::

    [INFO RSZ-0042] Inserted 2913 tie sg13g2_tiehi instances.
    [INFO RSZ-9910] Removed 2506 tie cells whose loads a neighbour serves.

That leaves 406 tie cells, most with eight loads, and no buffer on a
constant. Everything else in the flow is unchanged. The first sign-off run
failed only its record check, since the setup slack had moved by more than
2% of the period. The recorded run passed: ``SIGNOFF PASS des_tile: 28
passed``.

==========================  ============  ============
figure                      run 4         run 5
==========================  ============  ============
placed cells                14,157        14,007
cell area                   299,933 um2   298,694 um2
utilization                 64.0%         63.8%
wire length                 615,159 um    604,177 um
setup slack, slow, func     +0.975 ns     +0.797 ns
hold slack, fast            +0.070 ns     +0.083 ns
clock latency, slow         1.09 ns       1.18 ns
clock skew                  0.088 ns      0.082 ns
power (workload)            19.89 mW      19.98 mW
IR drop                     0.06%         0.05%
==========================  ============  ============

The worst setup path is the same in both runs, the 24-bit SAD accumulation
of one element (``sad_first`` to ``sad_value[23]``, about 30 cells of
carry chain). It moved with the placement and the gated clock of its group, not
with the tie cells, which sit on no timed path. Power rose by 0.5%, within
what a new placement moves it. The cells saved are 150 a tile, 600 over the
four.

A mutant of ``tile_minimum`` (``pass_row_index[2]`` stuck at 0) survived in
the recorded run. In the release run after it the mutant was not caught but
proved equivalent and replaced by a spare, which was caught, so the score
read 29 of 30. Whether the proof ends inside the prover's processor limit
decides between the two verdicts (``tb/README.rst`` has the runs). The bit
cannot change an output, and the draw stays above both bars either way.
