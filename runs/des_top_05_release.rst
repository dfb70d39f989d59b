Top runs 14 to 19: cell counts, reset pin hold, tile views, pins, tile latency
==============================================================================

These runs took the signed-off top of run 13 to its release. The first
counted every checkpoint's cells by class (``make cell-counts``), which
the specification's Size section now explains class by class.

Run 14: shared SRAM tie-offs
----------------------------

1,298 of the top's 2,124 tie cells each tie one test or delay pin of an
SRAM, one cell a pin. Run 14 shared them, up to eight neighbouring pins a
cell, right after the tie cells were made. The design repair split them
again before global placement::

    shared SRAM tie-offs: 1338 tie cells removed
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1338, moved 0, removed 0 buffers behind them.

The repair gives every tie net into a block a cell of its own, so the
change did nothing and was taken out. The run was stopped in sign-off,
since the tile had changed under it (tile run 5).

Run 15: shift hold at the register reset pin
--------------------------------------------

Run 15 is the top on tile run 5. Its sign-off run failed ``lvs`` and
``levels``, because it ran alongside the tile's own recorded run, which had
not judged the tile's GDS yet. Its timing was complete, and the worst hold
was down to 2 ps::

    slack hold/shift/fast_1p32V_m40C 0.001581 ns (at least 0), s_axil_aresetn to u_axil_reset.first_stage$_DFF_P_/D

In function the reset pins' paths into their synchronisers carry a bound
of 7.0 ns and no hold check, and the flow repairs hold in that mode only.
In shift the same paths are timed as inputs with a minimum delay of 0, and
no repair had ever looked at them: run 13 had 0.059 ns there by chance. The
hold repair after the clock trim now lifts the hold exception for that one
repair (``unset_path_exceptions -hold``). It added one hold cell.

Run 16 built that layout and was stopped in sign-off, since the tile's
views changed next.

Run 17: tile views with the sign-off extraction
-----------------------------------------------

The tile's Liberty views were written from the flow's nominal extraction at
every corner, and the top's constraints kept their input drivers when its
own views were written. Each view is now written from an extraction as the
sign-off run makes it (the kit's cut resistance, capacitance times 1.12,
1.0 and 0.88), with the parasitics read before the constraints, and the
top's constraints leave the drivers out of a view as the tile's do. The
tile's layout is unchanged, and the top was built again on the new views.
Sign-off passed: ``SIGNOFF PASS des_top: 30 passed`` with the record
written.

Run 18: corner pins inside the die
----------------------------------

Reading the top's LEF back for the hand-off showed ``clk``,
``s_axil_aclk``, ``rst_n`` and ``s_axil_aresetn`` 0.4 um below the die's
south edge. The floorplan placed them with their centres on the edge, and
neither the flow nor the sign-off run objected. They now start at the edge,
as every other pin does. The top was built again from the floorplan, and
its full run and its release run both passed: ``SIGNOFF PASS des_top: 30
passed`` (record written) and ``SIGNOFF PASS des_top: 31 passed`` with
``--release``.

The small change moved the whole placement, and the cell count with it:
the top has 29,748 cells in run 18 against 30,651 in run 17, with the same
constraints and views. Most of the difference is in the buffer trees that
the design and setup repair keep after the tree (3,941 against 4,631),
which work on placement estimates. The worst
hold slack of the run is a removal check in shift, from ``s_axil_aresetn``
to the register port's flip-flops, which test mode resets straight from the
pin (+0.072 ns at the fast corner).

Run 19: tile latency
--------------------

Flat timing of run 18 put the skew at 0.567 ns against the limit of
0.6 ns, with the tiles' registers latest (up to 3.803 ns) and an SRAM clock
earliest. The top's clock scripts aim each tile's clock pin early by a fixed
latency, still the 1.07 ns of tile run 4. Tile run 5 has a longer tree, and
flat timing measured 1.16 ns behind each tile's pin::

    LAT u_tile0 pin 2.595 flops 3055 mean 3.759 latency 1.164

The value is now 1.16 ns, and flat timing compares every tile's latency
with it and fails beyond 0.05 ns, so a stale value cannot pass again. Run 19
passed both sign-off runs (``SIGNOFF PASS des_top: 30 passed``, and ``31
passed`` with ``--release``), and flat timing gives a skew of 0.464 ns, the
tiles at 1.163 ns. Its worst hold check is again the removal in shift from
``s_axil_aresetn`` (+0.128 ns).

=========================  ===========  ===========  ===========  ===========  ===========
figure                     run 13       run 15       run 17       run 18       run 19
=========================  ===========  ===========  ===========  ===========  ===========
setup slack, slow, func    +1.039 ns    +1.084 ns    +0.874 ns    +1.089 ns    +1.142 ns
hold slack, worst check    +0.059 ns    +0.002 ns    +0.148 ns    +0.072 ns    +0.128 ns
flat setup, slow           +0.707 ns    n/a          +0.499 ns    +0.499 ns    +0.499 ns
flat hold, fast            +0.084 ns    n/a          +0.086 ns    +0.086 ns    +0.086 ns
flat skew, slow            0.462 ns     n/a          0.478 ns     0.567 ns     0.464 ns
placed cells, top          29,724       29,732       30,651       29,748       29,522
hold cells, top            2,305        2,439        2,100        2,197        2,212
split loads, gate copies   n/a          569          852          839          518
cell area, top (um2)       497,616      497,851      507,382      500,216      498,069
utilization, routed        54.2%        54.2%        54.4%        54.3%        54.3%
power, engine (workload)   120.1 mW     n/a          119.9 mW     120.0 mW     120.0 mW
IR drop, top               0.10%        n/a          0.12%        0.09%        0.09%
=========================  ===========  ===========  ===========  ===========  ===========

Run 15's power (40.5 mW) left out the tiles, since their own run had not
finished, and is not given. The top's setup repair after the tree grew by
283 cells on the new tile views, and its hold repair shrank by 339. The
worst flat setup path lies inside ``u_tile1``, the SAD accumulation of one
element (``sad_first`` to ``sad_value[23]``), which the tile's own run 5
reads at +0.797 ns. Flat timing reads it about 0.3 ns worse, as it read the
tile's +0.975 ns in run 13, so the drop from +0.707 ns follows the tile's
new placement. The top's own worst setup path is a stream input
(``m_axis_tready`` to the output skid register).
