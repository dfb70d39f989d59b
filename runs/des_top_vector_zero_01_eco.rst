ECO runs 1 to 5: the vector zero in metal only
==============================================

ECO 2 adds ``CTRL.vector_zero`` on the spare cells of release 2.1's routed
base top (top run 24). The base's layout scripts and RTL stay as they are;
the RTL, model and testbench changes are patches in ``eco/vector_zero/``.
Before the first ECO run the goals were set from the plan of the cone: no
cell added, removed, moved or resized, and at most 57 nets routed again
(47 in the first plan, and a fifth more for the router).

Where the cut is
----------------

The plan had expected 32 FIFO-head nets in ``vector_smooth``. The base's
netlist has none: synthesis folds the FIFO's four-way read multiplexer into
the stream output's beat multiplexer (``a22oi`` terms of
``u_vector_smooth.fifo_data`` with the residual's, merged by ``nand4``), so
no net carries a FIFO-head bit. What it does carry are the four read
selects, one for each entry, each decoded once (a ``nand3``) and spread by
a buffer tree over the entry's 32 data terms and its last and sof terms.
The plan script finds them by tracing the 128 FIFO registers' read-side
loads to their select partners::

    select of FIFO entry 3: net _07876_, 32 data bits, inverted at the terms
    select of FIFO entry 0: net _07897_, 32 data bits, inverted at the terms
    write enable of CTRL.vector_raw: net _17707_
    read condition of bit 4: _01148_ and _01214_
    drawn values: 11487 register, macro and port inputs compared with the patched synthesis, 0 differ

Each select takes a spare inverter and NAND2 ahead of its tree, so the
cone is four gates there, not 32, and nothing is added on the
``m_axis_tready`` path into the output registers. The control register is
the spare flip-flop ``spare_fifo02_flop``, already a ``clk`` sink on the
core reset and on a scan chain.

What failed on the way
----------------------

ECO run 1 stopped in the splice::

    eco_splice: FAILED: 1 ECO nets have base wiring above Metal4, which
    rerouting would remove: _01148_:Metal5 _01148_:Via4_YX

``_01148_``, the ``CTRL`` read decode, only gains a load, but every changed
net was routed again from scratch, and the base had wired this one on
Metal5. No other net has its function. Such a net now keeps its wiring,
and its new pins are routed to a pin placed on a straight Metal3 piece of
the old wiring (a tap), which the splice joins to the net. Spares whose tie
nets or scan output the base wired above Metal4 are left out of the plan.

ECO run 2 routed, but the router's own antenna cure added a cell::

    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 1 diodes.

The scratch route now skips the cure, and the plan connects the nearest
spare diode to every new net over 150 um on a spare input and to every
tapped net. The scratch session's antenna check then found no violation.

ECO run 3 routed and passed the splice, but the flow's report of the ECO's
top showed a setup miss on the register port's read path::

    4    0.074    1.443    1.234    7.629 ^ _18420_/Y (sg13g2_nor3_1)
                                    -0.091   slack (VIOLATED)

``_01214_``, the read capture condition, is driven by a ``nor3_1``, and the
read-back's new A21OI hung 250 um of wire on it. A new load on a released
net more than 40 um from its driver now takes a spare buffer beside the
driver (``spare_logic01_buf`` and ``spare_logic02_buf`` for the two read
nets), and the write enable, the write data and the control bit's run to
the read-back take buffers as well.

ECO run 4
---------

ECO run 4 uses 23 spare cells: the flip-flop, its write MUX2, five
inverters, four NAND2, one AND2, one A21OI, five BUF4 and four diodes. It
adds 18 nets and moves 73 pins, and 51 nets are routed again, 50 from
scratch and ``_01148_`` tapped. The router moved no other net::

    eco_splice: 50 nets routed, 1 tapped, 31650 nets held unchanged
    Metal2 124.9 um  Metal3 2166.3 um  Metal4 1843.0 um
    Via1 204  Via2 242  Via3 187

The 160 MHz sign-off run (``des_top_vector_zero_160``) passed every check
but the record, which had no row for the new configuration yet::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=51
             setup_slack_ns=0.32653 hold_slack_ns=0.054322 power_mw=139.75

The frozen check held the ports, pins, pin order, outline, placement, base
layers and clock tree, and the layers from Via4 to TopMetal2, so the
change costs the seven masks Metal1 to Metal4 and Via1 to Via3. Flat timing
of the ECO at 160 MHz gave setup +0.261 ns, hold +0.088 ns, skew 0.437 ns
and port register means of 3.665 and 1.566 ns, within 2 ps of the base.
The strict antenna reading's highest ratio was 199.93, as in the base. Scan
shift passed through all 24 chains with none changed against the base, and
the four-state reset check passed on the ECO's netlist.

The drawn values reach a ``CTRL`` read too rarely to tell the read-back
term from a wrong one (a wrong pair of condition nets was seen to differ,
the right one compared equal to the base as well). The sign-off equivalence
check proves it against the patched synthesis.

ECO run 5: the release
----------------------

The clean checkout rebuilt the base and the ECO (final DEF SHA-256
``60e6b7c0930d``, the same as ECO run 4's) and judged it at both grades.

=====================================  =============  =============  =============  =============
figure                                 base, 140 MHz  ECO, 140 MHz   base, 160 MHz  ECO, 160 MHz
=====================================  =============  =============  =============  =============
sign-off setup (worst corner)          +1.219 ns      +1.219 ns      +0.327 ns      +0.327 ns
sign-off hold (worst corner)           +0.054 ns      +0.054 ns      +0.054 ns      +0.054 ns
flat setup, slow corner                +1.155 ns      +1.153 ns      +0.263 ns      +0.261 ns
flat hold, fast corner                 +0.088 ns      +0.088 ns      +0.088 ns      +0.088 ns
flat skew, slow corner                 0.434 ns       0.437 ns       0.434 ns       0.437 ns
weight loop setup, slow / fast         +1.694 /       the same       +0.802 /       the same
                                       +4.796 ns                     +3.904 ns
power, typical corner                  122.30 mW      122.30 mW      139.75 mW      139.75 mW
static IR drop, VSS                    0.107%         0.107%         0.123%         0.123%
=====================================  =============  =============  =============  =============

The ECO's own paths, on the flow's extraction of the ECO's top (an
estimate next to sign-off's, which judged all paths above), have these
least slacks:

==========================================  ==========  ==========  ==========  ==========
paths through the ECO's nets                setup slow  setup fast  hold slow   hold fast
==========================================  ==========  ==========  ==========  ==========
all 135, at 6.25 ns                         +0.789 ns   +3.699 ns   +0.869 ns   +0.329 ns
all 135, at 7.142 ns                        +1.681 ns   +4.591 ns   +0.869 ns   +0.329 ns
the 128 through the gated selects, 6.25 ns  +1.764 ns   +4.301 ns   +1.612 ns   +0.618 ns
==========================================  ==========  ==========  ==========  ==========

The least setup slack is the read-back into ``u_reg_file.link_rdata[4]``,
and the least hold the write multiplexer into the control register. The
row data into the 128 stream output registers keeps +1.764 ns at 6.25 ns.
Both ECO configurations gave ``SIGNOFF PASS`` with 31 passed, and the
frozen figures were those of ECO run 4: no cell added, removed, moved or
resized, 51 nets routed again against the bound of 57, and no change on
Via4 to TopMetal2. The strict antenna reading gave 199.93 as on the base.
The release bars are in the README.
