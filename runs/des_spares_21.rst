Tile run 8, top runs 23 to 25: spare cells in the base layers
=============================================================

Release 2.1 lays both levels out again with spare clusters, inserted by the
placement stage after global placement (``flow/spares.tcl``). The RTL, the
outlines, pins, tile placements and the synthesis are release 2.0's, so the
netlists after synthesis are the same (12,151 and 21,433 cells).

First insertion
---------------

The first build placed each site's seven clusters on a ring of 60 um and
named each tie net like its tie cell. The tile's sign-off run stopped at
once::

    ERROR equiv    Cannot add cell `\spare_control00_tie_a' because a signal
                   with the same name was already created
    FAIL  parasitics  64 of 14389 loaded nets have no or partial parasitics

A net and a cell of the same name are legal in the database but not in a
Verilog netlist, so the tie nets are now ``<tie cell>_out``. The ring also
put half of the FIFO site's clusters into the SRAM row's keep-outs, and
legalizing them spread three clusters over about 140 um, so their farthest
cell stood 143.7 um from the site centre against the 150 um rule. The
clusters now take the free spots nearest the centre on rings of 45 and
90 um and skip any spot that overlaps a macro or a blockage. The farthest
spare cell of any site is then 87.1 um out.

Tile run 8 and top run 23
-------------------------

With those two fixes the tile's 160 MHz run passed (tile run 8)::

    SIGNOFF PASS des_tile_160: 29 passed
    setup_slack_ns=0.4396 hold_slack_ns=0.080684 cell_area_um2=3.0741e+05

The top's 160 MHz run (top run 23) passed every check but the record, which
held release 2.0's cell area (5.0150e5 um2 against 5.1656e5, the spares'
12,247 um2 and what their placement moved). Flat timing, though, failed the
drop-in band of the port registers at both corners::

    FAIL    port register mean         3.794 ns over 4107 registers, release 1.x 3.69 +/- 0.05 ns
    FAIL    port register mean         1.624 ns over 4107 registers, release 1.x 1.57 +/- 0.05 ns

The tiles and the top's registers kept their balance (tile latency 1.073 ns
against the 1.06 ns that the clock scripts assume), but the whole tree came
out about 0.08 ns later than in release 2.0. The top's trunk delay, which
release 2.0 set at two buffers to reach the band, is now one buffer
(``CLOCK_TRUNK_DELAY = 0.1``).

Top run 24
----------

=================================  ===========  ===========  ===========
figure, 160 MHz                    release 2.0  top run 23   top run 24
=================================  ===========  ===========  ===========
port register mean, slow           3.716 ns     3.794 ns     3.665 ns
port register mean, fast           1.609 ns     1.624 ns     1.566 ns
flat setup (``m_axis_tready``)     +0.050 ns    +0.274 ns    +0.263 ns
flat hold                          +0.093 ns    +0.088 ns    +0.088 ns
flat skew, slow                    0.518 ns     0.492 ns     0.434 ns
sign-off setup                     +0.216 ns    +0.327 ns    +0.327 ns
sign-off hold                      +0.078 ns    +0.070 ns    +0.054 ns
strict antenna, highest ratio      197.22       199.93       199.93
=================================  ===========  ===========  ===========

The band now has 25 ps left at the slow corner and 46 ps at the fast one,
where release 2.0 had 26 and 11 ps. The ``m_axis_tready`` path into the
skid registers, release 2.0's thinnest, has +0.263 ns, and the worst flat
setup path is now that one as well. The sign-off hold figure is the
shift-mode removal check from ``s_axil_aresetn``, which the spares do not
reach.

Strict antenna reading
----------------------

The strict reading's highest ratio rose from 197.22 to 199.93, still under
the limit of 200. The gate is the input of ``clock_gate_delay11938``, one of
the seven delay cells that hang on the clock tap net ``clock_tap_0``. That
net runs 1,560 um on Metal5 and 748 um on Metal4 along the SRAM row and
reaches its buffer only on Metal5, so the reading counts the Metal4 wire
against the delay cell's small gate. Release 1.0 read 199.85 on the same
kind of net. Top run 25 put a diode beside each of the 13 loads of both tap
nets in the clock stage. The highest ratio stayed at 199.94 and flat setup
fell to +0.096 ns with the new placement, so the change was dropped. The
figure is listed as thin in the README.

Spares placed
-------------

=====================  =======  =======
figure                 tile     top
=====================  =======  =======
clusters               16       50
cells                  304      950
spare area (um2)       3,919    12,247
placed utilization     65.61%   54.56%
without spares         64.77%   54.35%
farthest site cell     60 um    87 um
=====================  =======  =======

The utilization is the spare list's (``scripts/spare_list.tcl`` on
``10_final.odb``), standard cells over the core less the macros. The route
clusters stand 236 to 327 um apart from the register file to the vector
banks' capture column. Every spare check of the floorplan check passed on
both levels' stitched databases.
