Top run 1: first global route and the capture columns
=====================================================

The first top run past placement read the tile's routed views. Scan
stitching put the register clock's 156 flip-flops on chain 23 and the core
clock's 4,056 on chains 16 to 22 (579 or 580 each), and the scan shift
simulation passed on the stitched netlist::

    scan-shift: PASS, 24 chains of 156 to 764 flip-flops, 39776 bits compared over 2341 cycles

Global routing then overflowed and did not recover within its rounds::

    [INFO GRT-9038] Overflow of the first routes: 18549 tracks on 6270 gcell edges, 2604 edges short of tracks.
    [INFO GRT-9038] Overflow: 815 tracks on 789 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 390 gcell edges exceed the adjusted capacity by 432 tracks; all have free tracks.

Cause and fix
-------------

Almost all of the overflow was vertical, inside the capture columns between
the SRAM pairs and worst in the window pair's column (x from 1,182 to
1,262 um, y from 400 to 800 um). The SRAMs block Metal1 to Metal4, and
Metal5 runs east-west, so every net of a pair has to leave north through
its own column. A 64-bit pair brings about 400 signal nets (read data,
write data, bit masks, address and controls of two macros), while an
80 um column gives only about 330 vertical tracks on Metal2 and Metal4
before any reserve.

We widened every capture column to 120 um (``SRAM_CAPTURE_COLUMN``). The row
still ends 800 um short of the east edge, so the outline did not change.

==============================  ==============  ==============
figure (global route)           80 um columns   120 um columns
==============================  ==============  ==============
first-pass overflow             18,549 tracks   11,992 tracks
final overflow                  815 tracks      8 tracks
edges over adjusted capacity    390             10, with free tracks
setup slack, slow               +0.71 ns        +1.06 ns
hold slack, fast                +0.05 ns        +0.09 ns
==============================  ==============  ==============

The remaining edges exceed only the capacity that the layer adjustments
hold back, and the detailed route closed with no violation. Slack here is
the flow's own estimate from global routes.
