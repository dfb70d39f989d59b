Tile runs 6 and 7, top runs 20 and 21: the 160 MHz grade
=========================================================

Release 2.0 builds one layout per level against the 160 MHz constraints
(``clk`` 6.25 ns, ``s_axil_aclk`` 12.5 ns) and judges it with the
configurations of both grades. The RTL is release 1.1's, with the weight
hold folded in. Nothing else in the flow changed for the first build, since
synthesis and every repair read the periods from the constraints.

First build
-----------

The tile and the top closed at 6.25 ns at the first attempt. The plan had
expected the tile's SAD accumulation to miss by about 0.39 ns in flat
timing, but synthesis against 6.25 ns gave a faster tree at the same cell
count (12,151 cells after synthesis, as before), and the repairs did the
rest. The partial sign-off runs (slack, clocks, electrical, sdc and
constrained) read::

    des_tile_160  setup_slack_ns=0.65721 hold_slack_ns=0.081027
    des_top_160   setup_slack_ns=0.28969 hold_slack_ns=0.095257

Flat timing at 160 MHz passed every line, with +0.080 ns of setup on the
register-port crossing (``clk`` to ``s_axil_aclk``, with the 0.31 ns pin
offset) and a port register mean of 3.649 ns slow and 1.549 ns fast. The
weight loop met +0.871 ns at the slow corner.

The outlines had moved, though. The tile's height and the top's core were
derived from the cells at the starting utilization, and the 160 MHz
netlists are a little larger. The tile came out one row taller (193 rows,
4.8677e5 um2 of die), and its 140 MHz run (tile run 6, in a clean clone)
failed the outline goal::

    fail die_area_um2: 4.8677e+05 (at most 4.86e+05)
    fail setup_slack_ns: 0.95691, recorded as 0.79656 (within 0.143)

The top's core was 4.8 um wider (2,873.28 um), since its width came from
the area as well. A drop-in grade must keep the outline, the pins and the
four tile placements, so both floorplans now take release 1.x's outline as
a setting (192 tile rows, a 2,868.48 x 2,052.54 um top core) and fail when
the cells need more than a point above the target utilization. The tile
starts at 60.2% and the top at 52.9%. The record failure is the expected
one after a layout change, and the runs below were recorded.

Top run 20: m_axis_tready behind hold cells
--------------------------------------------

With release 1.x's outline the placement changed, and the 160 MHz top
missed setup by 3 ps::

    fail setup/func/slow_1p08V_125C: -0.003287 ns (at least 0), m_axis_tready to u_stream_out.skid_data[53]$_DFFE_PP_/D; 1 of 9732 endpoints miss

The path from ``m_axis_tready`` into the 64 skid registers has 2.85 ns
inside the block at 6.25 ns, and the skid registers are clocked 0.39 ns
ahead of the mean arrival that the budget counts from. Three hold cells
(0.83 ns at the slow corner) sat on the shared part of the path. They were
put in by the hold repair after the clock trim, and no setup repair came
after it. Timed on the routed database, the worst hold path through them
had 0.44 ns to spare, so they were no longer needed there. The register-port
crossing ``u_axil_reset.second_stage`` to ``u_reg_file.command_wdata[26]``
had only +0.033 ns for the same reason.

The trim's last round now repairs setup on the extracted design before it
repairs hold, and the hold repair keeps setup. In the flow's own report the
worst setup slack went from -0.21 to -0.13 ns (its estimate is pessimistic
against sign-off's extraction), and sign-off's from -0.003 to +0.039 ns.

Top run 21 and tile run 7: release 2.0
--------------------------------------

Top run 21: port register mean, tile latency and a crossing
------------------------------------------------------------

Top run 21 passed both sign-off runs in a clean clone (``SIGNOFF PASS
des_top: 30 passed``, and the same at 160 MHz), but flat timing failed at
both grades::

    FAIL    port register mean         3.631 ns over 4057 registers, release 1.x 3.69 +/- 0.05 ns
    FAIL    u_tile0 latency            1.064 ns behind its clock pin, the top's clock scripts assume 1.16 +/- 0.05 ns
    FAIL  s_axil_aclk to clk           setup slack -0.020 ns with the 0.31 ns pin offset

The tile's own tree, built at 6.25 ns, is 0.1 ns shorter than tile run 5's,
so the top's clock scripts now take 1.06 ns. Balanced to that, the top's
registers come out 0.12 ns earlier still, against the time that the
integration notes give the chip. Two ``sg13g2_buf_16`` on the split
(``CLOCK_TRUNK_DELAY = 0.2``, 0.188 ns on placement estimates) move the
tiles, the registers and the SRAMs later together, and the register clock's
root follows them. A single ``sg13g2_buf_2`` there added 0.39 ns, and one
``sg13g2_buf_16`` left the mean at 3.635 ns.

The crossing into ``u_reg_file.command_address`` carried 2.3 ns of hold
cells at the slow corner, with 0.475 ns of hold to spare at the fast one:
they had been sized at the clock stage, on estimated clocks. The trim now
takes out each hold cell on a path with less than 0.5 ns of setup slack
when the path's hold slack, less the cell's own fast delay, still keeps the
hold margin. It took out 194 of 242, and the hold repair after it put back
what the extracted design needs (hold +0.128 ns after it, as before).

Release 2.0's top is top run 22, and its tile tile run 7, which is the
layout of tile run 6 with release 1.x's 192 rows.

=================================  ==========  ==========  ==========
figure (160 MHz)                   run 20      run 21      run 22
=================================  ==========  ==========  ==========
sign-off setup slack, top          -0.003 ns   +0.039 ns   +0.216 ns
sign-off hold slack, top           +0.080 ns   +0.106 ns   +0.078 ns
flat setup slack                   n/a         -0.032 ns   +0.050 ns
``s_axil_aclk`` to ``clk`` setup   n/a         -0.020 ns   +0.435 ns
port register mean, slow           n/a         3.631 ns    3.716 ns
port register mean, fast           n/a         1.567 ns    1.609 ns
tile latency (assumed)             n/a         1.064       1.064
                                               (1.16) ns   (1.06) ns
``clk`` skew, flat                 n/a         0.454 ns    0.518 ns
=================================  ==========  ==========  ==========

Both grades' full runs of tile run 7 and top run 22, with their release
runs, came from one clean checkout (``make signoff release handoff
THREADS=8 SIGNOFF_FLAGS=--record``), and the own scripts passed at both
grades. The record check was renewed by that run, since every figure had
moved with the new period and layout.

Not checked: the Liberty views serve both grades and were written with the
160 MHz constraints; their arcs do not depend on the period, but no view
was written at 140 MHz to compare.
