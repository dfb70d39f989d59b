Pongola-DES integration notes
=============================

The engine reaches the chip as one hardened block, ``des_top``, on a single
1.2 V supply. It contains four placements of the matching tile (``u_tile0``
to ``u_tile3``, west to east along the north half), ten SRAMs standing along
the south edge and the top's own logic between them. Every signal pin lies
on the south or west edge near the southwest corner, and the supply is
joined on TopMetal2 straps that cross the whole block. What the ports and
registers do is given in the Pongola-DES interface, and how the engine works
in the Pongola-DES specification.

Unless another source is named, the figures come from top run 19 and tile
run 5 of the run list, the layouts of release 1.0 (the release notes name its
commit). A figure that rests on an abstract view or on the typical corner
alone is marked as an estimate.

Outline and pins
----------------

==================  ==========================================================
item                value
==================  ==========================================================
die                 2,899.20 x 2,082.78 um (6.038 mm2)
core                2,868.48 x 2,052.54 um, with margins of 15.36 um east and
                    west and 15.12 um north and south
orientation         R0 only, since the abstract declares no symmetry
signal routing      Metal2 to Metal5
supply              TopMetal1 straps north-south, TopMetal2 straps east-west
blockage            every layer from Metal1 to TopMetal2 over the whole
                    outline, so no chip wire may cross the block
==================  ==========================================================

The pins were read from the final DEF of top run 19 and agree with its
LEF. Positions are the pin centres along the edge, from the block's lower
left corner. Every pin starts at the die edge (y = 0 for the south pins,
x = 0 for the west pins) and reaches 0.72 um into the die, or 0.8 um for the
four clock and reset pins. The north and east edges carry no signal pin.

==============================  =====  =========  ===========================  =====
pins                            edge   layer      position (um)                count
==============================  =====  =========  ===========================  =====
``clk``, ``s_axil_aclk``,       south  Metal2     x = 20.16, 24.96, 29.76 and  4
``rst_n``, ``s_axil_aresetn``                     34.56, in that order
``s_axis_*``, ``m_axis_*``      south  Metal2     x = 141.12 to 474.72         140
register port (``s_axil_*``     west   Metal3     y = 20.58 to 337.68          106
but the clock and reset)
``scan_en``, ``test_mode``,     west   Metal3     y = 820.68 to 1,349.88       50
``scan_in``, ``scan_out``
``VDD``, ``VSS``                both   TopMetal2  27 straps each, across the   2
                                                  full width (see Power)
==============================  =====  =========  ===========================  =====

The stream pins of both directions are mixed along their stretch in the
order the pin placer chose, so the LEF is the reference for each one.

Clocks
------

``clk`` enters at the southwest corner, 20.16 um from the west edge. A
buffered trunk takes it to a split under the tile row, which feeds the four
tiles, the top's registers and the SRAM clocks (see the specification,
Clock structure). ``s_axil_aclk`` enters beside it and has a small tree of
its own for the 156 flip-flops of the register port.

The arrival ranges below come from flat timing (``make flat-timing``) of
both levels' sign-off netlists and parasitics of top run 19 and tile run 5,
over every flip-flop and SRAM clock pin, tiles included. Flat timing covers
the slow and fast corners only. The means at the port registers, and the
largest distance of a port register from its mean, come from the top's
sign-off run in the functional mode.

=====================================  ==============  ==============  ==============
figure                                 slow            typical         fast
=====================================  ==============  ==============  ==============
``clk`` insertion delay, every sink    3.344 to        not measured    1.429 to
                                       3.808 ns                        1.675 ns
``clk`` skew                           0.464 ns        not measured    0.246 ns
``clk`` mean at the port registers     3.686 ns        2.315 ns        1.565 ns
``clk`` port register farthest from    0.114 ns        0.082 ns        0.071 ns
the mean
``s_axil_aclk`` insertion delay        3.749 to        not measured    1.598 to
                                       3.756 ns                        1.604 ns
``s_axil_aclk`` mean at the port       3.752 ns        2.359 ns        1.600 ns
registers
``s_axil_aclk`` port register          0.003 ns        0.002 ns        0.002 ns
farthest from the mean
=====================================  ==============  ==============  ==============

The limits are 5.1 ns of insertion delay and 0.6 ns of skew at the slow
corner. The skew lies between the SRAM clocks, which lead their own
registers by about 0.3 ns by design, and the latest registers of the top and
the tiles (up to 3.81 ns at the slow corner). Every port budget below counts
from the mean arrival at the port registers, so the chip's tree should clock
its own flip-flops at the engine's ports about that long after the edge at
the ``clk`` pin (3.69 ns at the slow corner). Any difference comes off the
budgets.

The register clock
~~~~~~~~~~~~~~~~~~

The constraints define ``s_axil_aclk`` at exactly twice the period of
``clk``, with both rising edges at time 0 on their pins, and the sign-off
configuration declares the two clocks related. Every path between the
domains is therefore timed as an ordinary synchronous path, and nothing
synchronises them. The chip must divide both from one source so that each
rising edge of ``s_axil_aclk`` coincides at the pins with a rising edge of
``clk``. Which of the two ``clk`` edges it picks does not matter, because the
request and acknowledge between the domains are levels that hold until the
other side has taken them.

We timed the crossing paths alone on the same flat netlists and parasitics.
The least hold slack is +0.310 ns from ``clk`` to ``s_axil_aclk`` and
+0.313 ns the other way, both at the fast corner, and the least setup slack
is +0.993 ns (``s_axil_aclk`` to ``clk``, slow corner). An offset between the
two pins of up to about 0.31 ns either way, beyond the 0.05 ns of hold
uncertainty already counted, is therefore still met.

A register clock from an unrelated source, or one whose phase drifts, breaks
the register port. The handshake flip-flops would then sample signals that
change near their own clock edge, with no synchroniser behind them, and an
access can be lost, executed with part of its address or data, or leave the
port waiting for ever. A chip that cannot keep the clocks related must put
its own clock-domain bridge in front of the register port and clock
``s_axil_aclk`` from the source of ``clk``.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes
through a two-flip-flop synchroniser of its own domain, so the chip may
assert and release them at any time, alone or together and in either order
(Pongola-DES specification, Clocks and resets). Both clocks must run during
reset. ``rst_n`` takes effect at the fourth rising edge of ``clk`` after
the pin falls, and the ready outputs may rise from the sixth rising edge
after it rises. ``s_axil_aresetn`` takes effect at the second rising edge
of ``s_axil_aclk`` after the pin falls, and the register port's ready
outputs may rise from the fourth rising edge after it rises. The register
port reads the core reset two ``clk`` edges before the core's logic enters
it, so its ready outputs are low by the time the core is in reset.

====================  ========================  =============================================
reset                 minimum length            effect of this reset alone
====================  ========================  =============================================
``rst_n``             8 ``clk`` cycles          clears the engine, its counters, registers
                                                and both handshake ends, and holds
                                                ``s_axis_tready``, ``m_axis_tvalid`` and the
                                                register port's ready outputs low. A register
                                                transfer accepted and not yet answered is
                                                answered with SLVERR; a table write among
                                                them may have been done.
``s_axil_aresetn``    4 ``s_axil_aclk`` cycles  abandons the register transfer in flight, which
                                                is then done completely or not at all, and its
                                                response is lost. The engine runs on.
====================  ========================  =============================================

Outputs are defined only after a reset of at least the minimum length, and
SRAM contents are never reset. An access in the first cycle after a reset is
held off by the ready outputs until the logic behind them is out of reset
(Pongola-DES interface, Concurrent requests). Each first stage samples its
pin on every clock edge, so a glitch that it catches starts a reset, and
the reset wires must be free of glitches. Inside the block the path from
each pin to its first stage is bounded at 7.0 ns, and no clock relation is
asked of the chip's reset wiring.

In test mode the synchronisers are bypassed and the reset pins reach the
flip-flops directly (see Test).

Port budgets
------------

Every stream and register port is registered inside the block, and
sign-off found no port that meets logic without a buffer in between. The
chip side in the table is the external delay in the constraints, counted
from the mean arrival at the port registers. The engine side is what is left
of the period after the 0.2 ns of setup uncertainty. Every minimum delay is
0 ns.

========================================  ===============  ==========  ===========
ports                                     clock            chip side   engine side
========================================  ===============  ==========  ===========
stream inputs (``s_axis_*`` inputs and    ``clk``          3.2 ns      3.742 ns
``m_axis_tready``)
stream outputs (``m_axis_*`` outputs      ``clk``          2.9 ns      4.042 ns
and ``s_axis_tready``)
register port inputs and outputs          ``s_axil_aclk``  7.1 ns      6.984 ns
``scan_in``, ``scan_en``, ``test_mode``   ``clk``          3.2 ns      3.742 ns
in function
``scan_out`` in function                  ``clk``          2.9 ns      4.042 ns
``scan_in[23]``, ``scan_out[23]`` in      ``s_axil_aclk``  7.1 ns      6.984 ns
function
every port in shift (20 ns)               both clocks      8.0 ns      11.8 ns
========================================  ===============  ==========  ===========

For an input, the chip must present the new value at the pin no later than
its budget after the reference edge, at the slow corner, and must hold the
old value until that edge, at the fast corner. For an output, the chip has
its budget from the pin to its capturing flip-flop, setup included. The
engine's outputs change no earlier than the reference edge, so a chip
flip-flop clocked at that edge needs its hold met by its own wire. The
reset pins have no clock budget in function (see Resets).

Inputs were timed as driven by an ``sg13g2_buf_2`` and outputs with a load
of 20 fF. A chip wire heavier than 20 fF at an output, or an input driven
through a weaker or longer path than that buffer, needs a buffer placed
near the engine's pin.

The engine met its side with room left in the sign-off run of top run 19.
The worst setup slack at the slow corner is +1.142 ns, on a path from
``m_axis_tready``. The worst output has +1.289 ns of setup slack at the slow
corner (``scan_out[5]``), and the worst output hold slack at the fast corner
is +0.187 ns (``s_axil_rdata[23]``). That room belongs to the engine and is
not offered to the chip.

Power
-----

The block has one supply, ``VDD`` with ``VSS``. The SRAMs' ``VDDARRAY!``
pins are tied to ``VDD`` inside. The grid that the chip drops onto is the
top's own, built as follows:

* Metal1 rails under the top's standard cells
* TopMetal1 straps running north-south and TopMetal2 straps running
  east-west, 4.0 um wide, 75.6 um apart for each net, with ``VDD`` and
  ``VSS`` alternating 37.8 um apart
* TopMetal1 straps dropping onto each tile's Metal5 supply pins
* for each upright SRAM, 8.0 um TopMetal1 straps over its ``VDD!``,
  ``VDDARRAY!`` and ``VSS!`` bands, joined by stacked vias to its Metal4
  stripes

The supply pins are the TopMetal2 straps themselves, 27 for each net, each
running from the west edge to the east edge. ``VDD`` straps are centred at
y = 71.82 + 75.6 k um and ``VSS`` straps at y = 34.02 + 75.6 k um, for k
from 0 to 26. TopMetal2 is the kit's top metal, so the chip joins them on
TopMetal2 itself, for example by edge straps or a ring that meets their ends
at the west and east edges. The LEF also gives the ends of the TopMetal1
straps at the north and south edges as pin shapes, but the drop below was
measured with the supply entering on the TopMetal2 straps alone.

The engine takes 119.97 mW at the typical corner (1.2 V, 25 C) with the
workload run's activity, 100 mA from ``VDD``, of which the four tiles take
4 x 19.98 mW. This is an estimate, because it was taken at the typical
corner only, the activity comes from a simulation without cell delays (so
glitch power is left out) and each tile counts with its own run's figure.
No figure was taken at the slow or fast corner, and no peak current was
measured.

The static drop limit of 3% per rail is shared between the block's levels in
the limits files, 2.0% for the top and 1.0% for the tile, since their drops
add. The drop was measured from ideal supplies on the pins, so the chip's
grid up to those pins is not inside the block's 3% and needs a share of the
chip's own. The figures below are estimates, since they rest on the
typical-corner power above.

=======  =======  ====================  ====================
level    limit    ``VDD``               ``VSS``
=======  =======  ====================  ====================
top      2.0%     0.087% (1.04 mV)      0.081% (0.98 mV)
tile     1.0%     0.049% (0.59 mV)      0.045% (0.53 mV)
=======  =======  ====================  ====================

Added up, the engine uses about 0.14% of its 3%, which leaves room if the
chip's budget counts from the cells rather than from the engine's pins.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1`` flip-flops on 24 chains, each within one
clock domain and at most 1,000 flip-flops long. The lengths below were
traced in the final netlists of top run 19 and tile run 5 by the chain
tracer of the scan shift check. No chain has an inverting link, and all
16,432 flip-flops are on a chain. The same tracer writes each level's
chains in shift order into its hand-off (``des_top_scan_chains.txt``, see
Hand-off views), and the read-back traces the handed-off netlists again and
compares.

==========  ===================  =================  ===================================
chains      flip-flops           clock              where
==========  ===================  =================  ===================================
0 to 15     763 or 764 each      ``clk``            chains 4t to 4t+3 in ``u_tile<t>``
16 to 22    579 or 580 each      ``clk``            the top's core-clock flip-flops
23          156                  ``s_axil_aclk``    the register port
==========  ===================  =================  ===================================

A shift runs as follows:

#. Set ``test_mode`` and ``scan_en`` to 1 and hold them for the whole shift.
   Both are 0 in function.
#. Hold ``rst_n`` and ``s_axil_aresetn`` at 1. In test mode the reset
   synchronisers and the tiles' reset copies pass the pin straight through,
   so a low level clears the flip-flops with a reset at once and the chains
   lose their contents.
#. Run both clocks at 50 MHz (20 ns) in phase, from one tester clock.
#. Drive ``scan_in`` and read ``scan_out`` within the 8.0 ns budgets above.
   The longest chain takes 764 cycles, 15.3 us a load.

``test_mode`` also drives the test enable of every clock gate, so the gated
registers shift as well. The scan shift check simulates exactly this on the
final netlists of both levels, and sign-off times the shift mode at every
corner. In top run 19 the setup slack is +6.125 ns at the slow corner. The
least hold slack at the fast corner is +0.128 ns, on a removal check from
``s_axil_aresetn`` to the register port's flip-flops, which test mode resets
straight from the pin. Capture cycles (``test_mode`` at 1 with ``scan_en`` at
0) are neither timed nor simulated, and no test patterns were generated.

The SRAMs are not on the chains. Their BIST inputs (``A_BIST_EN``,
``A_BIST_CLK`` and the rest) are tied to 0 and ``A_DLY`` to 1 inside the
wrappers, as the macro's datasheet asks, so no BIST pin reaches the block's
edge. The log and region tables can be written and read back through the
register port while the engine is idle. The other eight SRAMs (block,
window and vector buffers) have no test access from outside.

Left to the chip
----------------

===============================  ==============================================  ===========================================
item                             why it was not checked in the block             what the chip does
===============================  ==============================================  ===========================================
metal fill and density           sign-off leaves density out at both levels,     fills and checks density over the
                                 and the GDS holds no fill                       whole chip
the kit's extra DRC rules at     sign-off leaves them out over 10,000 cells,     runs them on the merged chip GDS
the top                          as at a release (they ran at the tile)
DRC and LVS across the tile and  the top's runs treat the tiles and SRAMs as     runs DRC and LVS flat
SRAM edges                       black boxes, each checked on its own
antennas on nets that cross a    sign-off sees only the gate area and ratio      runs a strict antenna check on the
tile or SRAM edge                that each abstract gives per pin, and the       merged chip GDS, since little room is
                                 kit's deck takes a diffusion that only a        left
                                 higher metal joins as protection. ``make
                                 signoff`` runs a stricter copy of the deck on
                                 the merged top GDS (``make antenna-check``),
                                 which passed with a highest ratio of 199.85
                                 against the limit of 200. 86 of its gates lie
                                 between 190 and 200
duplicate shapes in the top's    the merge takes the 46 standard cells and 7     expects them in its own merge of the
GDS                              vias that the tile's GDS also holds from the    block's GDS
                                 kit and again from the tile, so these cells
                                 hold every shape twice. DRC and LVS passed on
                                 this GDS
dynamic drop, current density    sign-off judges static drop only                analyses both with the chip's grid
and electromigration
power at the slow and fast       sign-off takes power at the typical corner      budgets from its own analysis
corners, peak current            only
capture mode and test patterns   neither timed nor simulated (see Test)          times capture and generates patterns
SRAM test                        BIST pins tied off, eight SRAMs unreachable     covers them by functional test
flat timing at the typical       flat timing runs setup at the slow corner and   times the netlists with the sign-off SPEF
corner and in shift              hold at the fast corner, functional mode only
equivalence of 69 of 15,684      they rest on 20,000 random cycles, not a proof  no action
compare points                   (multiplier product bits in ``log_convert``
                                 and ``subtract``)
===============================  ==============================================  ===========================================

Hand-off views
--------------

``make handoff`` collects the views of each level under
``build/handoff/LEVEL/``, with a ``MANIFEST.csv`` that lists every file with
its corner, mode, grade, source and SHA-256, and the verdicts of both
grades' sign-off runs of the level. It then reads every file back the way
the level above reads it, and each view must print its ``PASS`` line
(Tests, Hand-off views). One layout serves both grades, so the layout,
abstract, timing views, netlists and parasitics are handed off once, and
the constraints once for each mode and grade. The tile's own views are
there too, for flat timing at the chip.

======================================  =====================================================
file                                    source
======================================  =====================================================
``des_top.gds``                         final layout merged with the kit's cells, the
                                        tile's GDS and the SRAMs' GDS, without metal fill
``des_top.lef``                         abstract of the final database, pins as placed,
                                        every layer blocked over the outline
``des_top_slow.lib``, ``_typ.lib``,     written by OpenROAD's ``write_timing_model`` from
``_fast.lib``                           the routed database, one corner a session, in the
                                        functional mode, with an extraction made as
                                        sign-off makes it and without input drivers
                                        (see below)
``des_top.v``                           final netlist without supply pins or filler cells
``des_top_power.v``                     final netlist with supply pins
``des_top_scan_chains.txt``             every chain's number, clock, length, ``scan_in``
                                        and ``scan_out`` port, and its flip-flops in
                                        shift order, traced from the final netlists
                                        by the chain tracer of the scan shift check
``des_top_slow_1p08V_125C.spef``,       sign-off's extraction of each corner, with the
``des_top_typ_1p20V_25C.spef``,         kit's resistance per cut and the nominal
``des_top_fast_1p32V_m40C.spef``        capacitance times 1.12 (slow), 1.0 (typical) and
                                        0.88 (fast)
``des_top_func_160.sdc``,               ``constraints/des_top.sdc`` in each mode and grade,
``des_top_shift_160.sdc``,              written out as the timer holds it with that grade's
``des_top_func_140.sdc``,               periods, the layout and all three corners'
``des_top_shift_140.sdc``               parasitics read, so that each port budget names its
                                        reference register
``des_top_weight_loop_160.txt``,        the weight loop's report at both corners, summary
``.rpt``, and the same with ``_140``    and worst paths in full, one for each grade
======================================  =====================================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs' -55 C views). Each Liberty view rests on an
extraction of the routed database made as sign-off makes it (see the SPEF
files above), read before the constraints so that the port budgets find
their reference register. The constraints leave the ``sg13g2_buf_2`` input
drivers out of a view, because the model would otherwise count the clock
port's driver in every arc. The views are still abstracts, and a figure
taken from them is an estimate next to flat timing of the netlists with the
sign-off SPEF and the constraints above. Those should be used for
sign-off-grade timing of the engine inside the chip.

Every arc of a view counts from the clock edge at the block's pin and
includes the block's own clock tree, about 3.7 ns at the slow corner (see
Clocks). The top's clock to output delays therefore reach about 8.0 ns in
the slow view (``scan_out[5]`` at the largest clock slew and load of its
table), more than either period. That is no violation. The chip must
time the views with propagated clocks on both sides, so that its capturing
flip-flop is clocked late by its own tree as well, and the budgets above
then apply. For example, at 20 fF and a sharp clock edge the slow view gives
5.0 to 6.2 ns for the stream outputs and ``scan_out``, inside the 7.7 ns
after the edge at the ``clk`` pin (3.69 + 4.042 ns) that the engine side of
the output budget allows. Read against a capture clock without its insertion
delay, the same arcs would show failures on paths that work. The inputs need
the same reading, since the slow view gives them hold times of up to 3.7 ns
and setup times that are all negative.

Release 1.1
-----------

Release 1.1 is release 1.0's top with ECO 1, the weight hold
(``CTRL.weight_hold``, see the Pongola-DES interface). The ECO was made on
the released routed database, so the outline, the pins and their order, the
supply grid, the tile and every released cell's place and the clock tree
are those of release 1.0, which the ECO's sign-off run checks (its frozen
check). What changed for the chip:

* ``CTRL`` bit 3 reads back and holds the weight loop. Software that wrote
  1s to reserved bits of ``CTRL`` under release 1.0 must write 0 there now.
* Chain 18 is 581 flip-flops long (580 before). The ECO's register
  ``u_reg_file.weight_hold`` sits at place 169 from ``scan_in[18]``, ahead
  of ``u_reg_file.width_regions[0]``. No other chain changed, and all
  16,433 flip-flops are on a chain. The longest chain is still 764.
* The worst setup path at the slow corner is in the weight loop, +0.824 ns
  in the ECO's sign-off run against +1.142 ns elsewhere in release 1.0.
  Port budgets, hold (+0.128 ns, the same removal check in shift), flat skew
  (0.464 ns), insertion delay (3.344 to 3.808 ns), SRAM leads (0.269 to
  0.333 ns) and power (120.0 mW) are unchanged.

At release 1.1's commit, ``make handoff`` writes the views of its top under
``build/handoff/des_top_weight_hold/``, and release 1.0's views build beside
them. The tile's views are those of release 1.0.

Release 2.0
-----------

Release 2.0 is a 160 MHz grade of release 1.1, with ``clk`` at 6.25 ns and
``s_axil_aclk`` at 12.5 ns, divided by 2 from the same source with rising
edges aligned. Scan shift stays at 20 ns. It replaces the 140 MHz block
without a change at the chip: the ports, the outline, the pin sides and
order, the supply grid's pins, the modes, the reset and test scheme and the
port budgets in ns are those above, and the same layout is signed off at
140 MHz as well. The weight hold of release 1.1 is part of it, so ``CTRL``
bit 3 reads back as there.

The chip clocks its own port flip-flops at the mean arrival at the port
registers, which release 2.0 keeps within 0.05 ns of release 1.x:

=====================================  ==============  ==============
figure                                 slow            fast
=====================================  ==============  ==============
``clk`` mean at the port registers     3.716 ns        1.609 ns
``clk`` insertion delay, every sink    3.326 to        1.453 to
                                       3.844 ns        1.675 ns
``clk`` skew                           0.518 ns        reference only
=====================================  ==============  ==============

The figures come from flat timing of top run 22 and tile run 7 on their
160 MHz sign-off parasitics (``make flat-timing``). The tile's own tree is
now 1.064 ns behind its clock pin, 0.1 ns shorter than before, and the
top's tree was balanced to it.

The register-port handshake is timed over one core period, which leaves
less room at 6.25 ns. The constraints of both grades therefore add the
0.31 ns offset tolerance between the ``s_axil_aclk`` and ``clk`` pins to the
uncertainty of every crossing, in both directions (0.51 ns for setup,
0.36 ns for hold), so that sign-off holds the tolerance. At 160 MHz flat
timing leaves, beyond it, +0.435 ns of setup from ``s_axil_aclk`` to ``clk``
and +0.219 ns the other way, and +0.303 and +0.249 ns of hold. The chip must
still keep the two pins within 0.31 ns of each other.

Power rises with the clock, to 138.2 mW at the typical corner in the
workload run, of which 4 x 23.0 mW in the tiles (121.0 mW at
140 MHz, from the same layout and activity). Static IR drop at 160 MHz is
0.15% at the top, 0.09% in the tile. No power limit is set.

``make handoff`` writes both grades' constraints and weight loop reports
beside the one set of views (see Hand-off views). The Liberty views were
written with the 160 MHz constraints. The period enters no arc of a timing
model, but no view was written at 140 MHz to compare.

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells in both levels'
base layers, and ECO 2, the vector zero, made in metal only on the spares
of the base's routed top. The ports, outline, pin sides and order, supply
pins, tile placements, modes, reset and test scheme and port budgets are
release 2.0's, at both grades. What changed for the chip:

* ``CTRL`` bit 4, ``vector_zero``, makes every vector row carry (0, 0)
  (see the Pongola-DES interface). Software that wrote 1s to reserved bits
  of ``CTRL`` must write 0 at bit 4 now.
* The spare flip-flops are in the chains from the start. The tile's chains
  are 767 and 768 flip-flops long, the top's chains 16 to 22 are 586 and
  587 and chain 23 is 156, and every one of the 16,547 flip-flops of the
  top with its tiles is on a chain.
* The mean clock arrival at the port registers is 3.665 ns (slow) and
  1.566 ns (fast), within the band of 3.69 and 1.57 +/- 0.05 ns, from flat
  timing of top run 24 at 160 MHz.
* The timing views were written under both grades' constraints and
  compared (``runs/views_by_grade_des_tile.txt`` and ``_des_top.txt``). The
  top's are identical byte for byte, and the tile's differ only in the
  minimum period on its clock pin in the slow view (5.97572 against
  5.97571 ns), so one set serves both grades.

Release 3.0
-----------

Release 3.0 is release 2.1 with the vector zero folded into its sources and
its power at 160 MHz cut, mostly by clock gating. Both levels are laid out
again, and it is designed to replace release 2.1 without a change at the
chip. The ports, outline, pin sides and order, supply pins, tile
placements, the ten SRAMs, modes, reset and test scheme, port budgets, both
grades, the 0.31 ns offset tolerance between the clock pins and the band of
3.69 and 1.57 +/- 0.05 ns for the mean clock arrival at the port registers
are those of release 2.1. What changed for the chip:

* ``CTRL.vector_zero`` works as in release 2.1's top, but it is now built
  from ordinary cells in the base layout, and no ECO top is handed off.
* The top has 50 clock gates (46 new, beside the four capture gates of
  ``match_feed``) and each tile 18 (two new in its running minimum), all
  behind the ``clock_gate`` wrapper. ``test_mode`` opens every gate, so it
  must be 1 for the whole scan shift and 0 in function, as before.
* The SRAM wrappers drive ``A_REN`` only while the macro is selected and not
  writing, where release 2.1 drove it as the inverse of ``A_WEN``. The BIST
  pins stay tied off.
* Both levels' clock trees drive their leaves with ``sg13g2_inv_2``. The
  tile's own tree grew by 0.06 ns, and the top's clock is balanced to a
  tile latency of 1.12 ns.
* The engine takes 115.26 mW at 160 MHz in the workload run at the typical
  corner, with each tile at 21.91 mW, against 139.75 mW for release 2.1
  and the limit of 125 mW (100.87 mW at 140 MHz). The figure is sign-off's
  power check in the release 3.0 run, and it is an estimate for the
  reasons given under Power. The power check prices the SRAMs' clock edges
  as if their pins switched independently. Priced by the states that the
  wrappers' logic gives, the same top layout reads 120.37 mW
  (``runs/des_power_30.rst``).
* The chains keep release 2.1's lengths: 767 and 768 flip-flops in each
  tile's four, 586 and 587 in the top's chains 16 to 22, and 156 in
  chain 23 on ``s_axil_aclk``. All 16,548 flip-flops of the top with its
  tiles are on a chain, one more than in release 2.1 because
  ``CTRL.vector_zero`` is now an ordinary register.

The clock figures for the chip come from flat timing of the release 3.0
run's layouts (tile run 12, top run 29) on their 160 MHz sign-off
parasitics. One layout serves both grades, so they hold at 140 MHz too.

=====================================  ==============  ==============
figure                                 slow            fast
=====================================  ==============  ==============
``clk`` mean at the port registers     3.687 ns        1.595 ns
``clk`` insertion delay, every sink    3.298 to        1.414 to
                                       3.843 ns        1.665 ns
``clk`` skew                           0.545 ns        reference only
tile latency behind its clock pin      1.142 ns        0.475 ns
=====================================  ==============  ==============

Beyond the 0.31 ns offset tolerance, flat timing at 160 MHz leaves
+0.618 ns of setup from ``s_axil_aclk`` to ``clk`` and +0.182 ns the other
way, and +0.279 and +0.250 ns of hold. Static IR drop at 160 MHz is 0.14%
at the top and 0.06% in the tile. ``make handoff`` wrote and read back the
views of both levels (19 checks of the tile, 23 of the top), and no ECO
top is handed off.

Release 3.1
-----------

Release 3.1 lays out release 3.0's top again to recover cell area. It keeps
release 3.0's function, ports, outline, pins and both grades, and the tile
keeps release 3.0's layout. For the chip, the change is the order of the
top's scan chains.

The stitch now orders each of chains 16 to 23 by clock gate. The flip-flops
of one gate run consecutively, and each gate's registers stay together in
one chain, so the top's chains are no longer of equal length. The chain
count, the limit of 1,000 flip-flops a chain, the chain numbers of each
clock and the tiles' chains are unchanged. The lengths below were traced in
the final netlists of top run 34 and of the release 3.1 run (top run 35,
the same stage keys) with release 3.0's tile:

==========  ===================  =================  ===================================
chains      flip-flops           clock              where
==========  ===================  =================  ===================================
0 to 15     767 or 768 each      ``clk``            chains 4t to 4t+3 in ``u_tile<t>``
16          751                  ``clk``            the top's core-clock flip-flops
17          537                  ``clk``
18          409                  ``clk``
19          664                  ``clk``
20          555                  ``clk``
21          558                  ``clk``
22          634                  ``clk``
23          156                  ``s_axil_aclk``    the register port
==========  ===================  =================  ===================================

The longest chain is still a tile's 768 flip-flops, so a load still takes
768 shift cycles (15.36 us at 20 ns), and the shift procedure under Test is
unchanged. The flip-flops within chains 16 to 23 are in a new order, so
patterns made for release 3.0's chains do not fit release 3.1. They must be
generated again from release 3.1's scan list (``des_top_scan_chains.txt``
in the hand-off). The scan shift check passed on top run 34 and on the
release 3.1 run with
``scan-shift: PASS, 24 chains of 156 to 768 flip-flops, 39948 bits compared
over 2353 cycles``, and all 16,548 flip-flops of the top with its tiles are
on a chain, as in release 3.0.

Release 3.2: the wide-outline derivative
----------------------------------------

``des_top_wide_160`` is the same engine for a chip that places it along
its south edge, in a slot with a 2:1 aspect: release 3.1's RTL, ports,
modes, clocks, budgets, reset and test scheme, and release 3.0's tile
layout, laid out again at the top in a 2:1 die at the 160 MHz grade only.
It is a block of its own, with the top cell and file names of ``des_top``
and its own hand-off folder (``build/handoff/des_top_wide``). Release 3.1's
layouts of ``des_top`` are unchanged. The figures below come from the
derivative's release run (``runs/des_wide_32.rst``); the pins were read
from its final DEF.

==================  ==========================================================
item                value
==================  ==========================================================
die                 3,478.08 x 1,738.80 um (6.048 mm2, aspect 2.000)
core                3,447.36 x 1,708.56 um, with margins of 15.36 um east and
                    west and 15.12 um north and south
tiles               along the north edge at release 3.1's places, ``u_tile0``
                    at x = 130.08 um, y = 986.58 um
SRAMs               release 3.1's places along the south edge, from x = 495.36
                    to 2,257.18 um, tops at y = 799.60 um
signal routing      Metal2 to Metal5
supply              TopMetal1 straps north-south, TopMetal2 straps east-west,
                    as in release 3.1; the block is a full blockage from
                    Metal1 to TopMetal2
==================  ==========================================================

==============================  =====  =========  ===========================  =====
pins                            edge   layer      position (um)                count
==============================  =====  =========  ===========================  =====
``clk``, ``s_axil_aclk``,       south  Metal2     x = 20.16, 24.96, 29.76 and  4
``rst_n``, ``s_axil_aresetn``                     34.56, in that order
``s_axis_*``, ``m_axis_*``      south  Metal2     x = 141.12 to 474.72         140
register port (``s_axil_*``     west   Metal3     y = 20.58 to 337.68          106
but the clock and reset)
``scan_en``, ``test_mode``,     west   Metal3     y = 820.68 to 1,005.48       50
``scan_in``, ``scan_out``
``VDD``, ``VSS``                both   TopMetal2  straps across the full       2
                                                  width, 66 and 69 pin shapes
==============================  =====  =========  ===========================  =====

The clock, reset and stream pins are where release 3.1 has them; the 50
test pins share the 187 um of the west edge between the SRAM tops and the
tiles. Clock figures from flat timing of both levels on their sign-off
parasitics:

======================================  ===============  ===============
figure                                  slow             fast
======================================  ===============  ===============
insertion delay, ``clk``                3.214 to 3.717   1.349 to 1.624
                                        ns               ns
skew, ``clk``                           0.503 ns         0.275 ns
mean arrival at the port registers      3.580 ns         1.517 ns
insertion delay, ``s_axil_aclk``        3.575 to 3.606   1.478 to 1.491
                                        ns               ns
======================================  ===============  ===============

The port budgets count from the mean arrival, which the chip's interface
flip-flops should match; the derivative's is 0.09 ns (slow) and 0.05 ns
(fast) earlier than release 1.x's 3.69 and 1.57 ns, and it is recorded for
this chip rather than held to that band. Power on the workload at the
typical corner is 114.37 mW at 160 MHz, each tile counted at 21.91 mW. The
static drop is 0.116% on ``VDD`` (1.39 mV) and 0.088% on ``VSS``, within the
top's 2% share. The scan chains are release 3.1's count, clocks and limit:
24 chains of 156 to 768 flip-flops, traced in the derivative's final
netlist; its chain order is its own, so patterns come from its scan list.

Release 3.3
-----------

Release 3.3 mends two faults in the top's RTL and lays ``des_top`` and the
wide-outline derivative out again. The ports, outline, pins, tile
placements, modes, port budgets and both grades are unchanged, and the tile
keeps release 3.0's layout. For the chip, three things change.

First, ``rst_n`` now takes effect at the fourth rising edge of ``clk``
after the pin falls, two edges later than before, and the ready outputs may
rise from the sixth edge after it rises (see Resets). The register port
reads the core reset two edges before the core's logic enters it, so it
takes no transfer while the core is in reset. A transfer that it took
before and had not yet answered is answered with SLVERR, and a table write
among such transfers may have been done. The minimum length of 8 ``clk``
cycles and ``s_axil_aresetn`` are unchanged.

Second, the block intake follows the order of arrival in every case. In
earlier releases a one-beat current block and window that arrived while
the matcher was busy could pair the next current block with the one-beat
window, which set ``order_error`` and gave that block the vector (0, 0),
or, when that block's beats came with a gap, stop taking packets on
``s_axis`` for good. A DMA that never sends malformed units did not see
either.

Third, the scan chains of the top are stitched again on the new layout.
The chain count, the limit of 1,000 flip-flops a chain, the chain numbers
of each clock and the tiles' chains are unchanged; the top's chains, traced
in the final netlists of the release 3.3 run, are:

==========  ===================  =================  ===================================
chains      flip-flops           clock              where
==========  ===================  =================  ===================================
0 to 15     767 or 768 each      ``clk``            chains 4t to 4t+3 in ``u_tile<t>``
16          824                  ``clk``            the top's core-clock flip-flops
17          345                  ``clk``
18          516                  ``clk``
19          598                  ``clk``
20          632                  ``clk``
21          565                  ``clk``
22          630                  ``clk``
23          156                  ``s_axil_aclk``    the register port
==========  ===================  =================  ===================================

The longest chain now holds 824 flip-flops, so a load takes 824 shift
cycles (16.48 us at 20 ns). Patterns must be generated again from release
3.3's scan list (``des_top_scan_chains.txt`` in the hand-off). The scan
shift check passed with ``scan-shift: PASS, 24 chains of 156 to 824 flip-flops, 43978 bits
compared over 2521 cycles``. The derivative's chains were stitched again
as well (24 chains of 156 to 768 flip-flops), so its patterns too come from
its new scan list.

Clock figures from flat timing of both levels on their sign-off
parasitics (release 3.3 run):

======================================  ===============  ===============
figure                                  slow             fast
======================================  ===============  ===============
insertion delay, ``clk``                3.315 to 3.786   1.405 to 1.675
                                        ns               ns
skew, ``clk``                           0.471 ns         0.270 ns
mean arrival at the port registers      3.686 ns         1.587 ns
insertion delay, ``s_axil_aclk``        3.682 to 3.701   1.517 to 1.534
                                        ns               ns
======================================  ===============  ===============

The port-register means stay within 0.05 ns of release 1.x's 3.69 and
1.57 ns, so the port budgets and the chip's capture times are unchanged.
The crossings keep +0.195 ns of hold or more with the 0.31 ns pin offset.
Power on the workload at the typical corner is 115.08 mW at 160 MHz and
100.71 mW at 140 MHz, each tile counted at 21.91 and 19.17 mW, and the
top's static drop is 0.121% on ``VSS`` (1.45 mV) and 0.090% on ``VDD`` at
160 MHz.

Release 3.4
-----------

Release 3.4 lays the wide-outline derivative ``des_top_wide_160`` out again;
the RTL, ports, outline, pins, tile placements, modes and port budgets are
unchanged, and the tile's and the 1.4:1 top's layouts are release 3.3's
byte for byte, so nothing changes for a chip that uses ``des_top``. For the
derivative, two things change.

First, its clock tree. The derivative's clock figures, from flat timing of
both levels on their sign-off parasitics (release 3.4 run):

======================================  ===============  ===============
figure                                  slow             fast
======================================  ===============  ===============
insertion delay, ``clk``                3.144 to 3.640   1.379 to 1.643
                                        ns               ns
skew, ``clk``                           0.496 ns         0.264 ns
mean arrival at the port registers      3.533 ns         1.545 ns
insertion delay, ``s_axil_aclk``        3.466 to 3.491   1.443 to 1.461
                                        ns               ns
======================================  ===============  ===============

The port budgets count from the mean arrival, which the chip's interface
flip-flops should match: 3.533 ns (slow) and 1.545 ns (fast), recorded for
this chip. The crossings keep +0.279 ns of hold or more with the 0.31 ns
pin offset. Power on the workload at the typical corner is 114.26 mW at
160 MHz, each tile counted at 21.91 mW, and the static drop is 0.114% on
``VSS`` (1.37 mV) and 0.104% on ``VDD``.

Second, its scan chains are stitched again on the new layout, with the
same count, clocks and limit: 24 chains of 156 to 768 flip-flops, traced in
its final netlist. Patterns must come from release 3.4's scan list of the
derivative (``des_top_scan_chains.txt`` in ``build/handoff/des_top_wide``).
The scan shift check passed with ``scan-shift: PASS, 24 chains of 156 to
768 flip-flops, 39944 bits compared over 2353 cycles``.

Spare cells for a later change
------------------------------

A later functional change can be made in metal only, on the spare cells
that the specification's Spare cells section describes. Each level's
hand-off has a spare list (``des_tile_spares.txt``, ``des_top_spares.txt``)
with every spare cell's name, master, place, ties and dont_touch flag, and
each spare flip-flop's clock, reset and scan neighbours. Cells are named
``spare_<site><NN>_<role>`` (``spare_fifo02_nand2_a``), so a query on the
database finds the clusters of a site. A spare that is still tied has all
its inputs on its cluster's ``*_tie_?_out`` nets. In release 2.1, ECO 2
used 23 spares of the top's 950, at the ``fifo``, ``regs``, ``residual`` and
``logic`` sites. Release 3.0 carries the vector zero in ordinary cells, so
its spares are all still tied.

An ECO uses a spare by clearing its dont_touch, moving its inputs off the
tie nets and connecting it, and then routes only the changed nets, with
every other wire held (the specification's Engineering changes section
gives the steps). A spare flip-flop already has its clock, reset and chain,
so the tree and the chains stay as they are.
