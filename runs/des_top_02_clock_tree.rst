Top run 2: balancing the clock tree
===================================

The clock stage places its own trunk from the corner port to a split under
the middle of the tile row, and lets the tree builder build only the top's
register trees. The first tree of this kind met timing at the stage's
estimate, but its latencies were far apart (slow corner, placement
parasitics)::

    Clock clk
       5.02 source latency u_match_feed.block0_capture[31]$_DFF_P_/CLK ^
      -3.29 target latency u_match_feed.block1_address[4]$_DFF_P_/CLK ^
    --------------
       1.62 setup skew

Causes and fixes
----------------

The tree builder builds the nets behind the four clock gates in
``match_feed`` as trees of their own and does not balance them against the
rest. Their registers arrived 0.6 to 1.2 ns after the ungated ones. Each
gate's clock pin now moves up the register tree, trying the twenty nets
whose arrival lies nearest the one it needs, and stays where its registers
come nearest the ungated mean.

The tiles' clock pins sit on a short, balanced split, and a tile adds about
1.09 ns behind its pin, so the tiles first arrived 1.3 ns after the top's
registers. Delay cells at the head of the register tree take that up, and
buffers on the tile split take up what is left once the gates and SRAMs are
hung. Large delay cells overshot by up to 0.4 ns at the first try, so the
last steps use small buffers.

Each SRAM clock pin is hung the same way, on the net that puts it nearest
0.3 ns ahead of the registers at its pins, choosing from above, and a
buffer at the pin takes back any lead over 0.35 ns. The first version
picked the net by arrival and distance alone and missed by up to 0.86 ns,
because the SRAM pin's own load moves the net.

The register clock's tree is short and starts at the corner, so delay
cells at its root bring it to the core clock's mean.

==================================  =================  =================
figure (slow, placement estimate)   first tree         balanced tree
==================================  =================  =================
top registers                       3.29 to 5.02 ns    3.51 to 3.87 ns
tile registers (pin + 1.09 ns)      2.12 ns            3.84 ns
register clock mean                 0.53 ns            3.55 ns
SRAM lead over its registers        0.14 to 1.16 ns    0.18 to 0.34 ns
setup slack, slow                   +0.25 ns           +1.01 ns
hold slack, fast                    +0.05 ns           +0.09 ns
hold buffers                        750                767
==================================  =================  =================

The insertion delay to every flip-flop, tiles included, is then 3.5 to
3.9 ns against the 5.1 ns limit, and the spread is 0.36 ns against 0.6 ns.
These figures come from the stage's own arrival reports and the tile's
sign-off latency, not from flat timing with the tile's netlist, which was
not run. ``u_vector2`` stays 0.02 ns short of the 0.2 ns lower bound of
its lead.
