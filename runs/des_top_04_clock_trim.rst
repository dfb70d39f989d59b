Top runs 5 to 13: skew across the hierarchy and the clock trim
==============================================================

Run 5 rebuilt run 4's commit on a new machine, with the same tile, and ran
flat timing over both levels' final netlists and parasitics
(``make flat-timing``), which sign-off does not do: it times the top with
the tile's Liberty view. The skew to every flip-flop and SRAM clock pin,
tiles included, missed the 0.6 ns limit::

    FAIL  skew clk                     0.710 ns, limit 0.6 ns (earliest u_vector1.u_macro/A_CLK, latest u_tile0/... ref_value[4]$_DFF_P_/CLK)
    info    SRAMs                      3.051 to 3.218 ns over 10 sinks
    info    top registers              3.261 to 3.683 ns over 4056 sinks
    info    u_tile0                    3.674 to 3.761 ns over 3055 sinks

Causes
------

Sorted by group, the slow-corner arrivals showed three faults:

- The 256 registers behind the four clock gates in ``match_feed`` came at
  3.45 to 3.68 ns, against 3.26 to 3.45 ns for the ungated ones. The clock
  stage hangs each gate on the register tree, and for two gates no net
  within reach was early enough; for another, the rule that prefers a net
  from above chose one 0.43 ns late over one 0.08 ns early.
- The tiles came 0.35 ns after the top's registers. The clock stage
  balanced them on placement estimates, which put the top's registers
  0.22 ns and the tiles 0.12 ns later than the routed, extracted design,
  and the last balancing step overshot by one delay cell.
- With the top's own spread at 0.42 ns and the SRAMs 0.3 ns ahead of it,
  no balance of the tiles alone could meet 0.6 ns.

Fixes
-----

Run 6 moved each clock gate to the head of the register tree with delay
cells of its own, and balanced the tiles in small steps at the end. On
estimates everything met; routed, the skew was 0.731 ns, since the wires
from the head to the window gates, which run round the SRAMs, came out up
to 0.6 ns slower than estimated, and five SRAM leads left their band.

Run 7 added the trim after detailed routing (``flow/des_top/clock_trim.tcl``,
described in the flow's README): the clock stage aims the tiles, the gates'
registers and the SRAM clocks early, and the route stage measures each on
the extracted design and adds small buffers, or takes one of a branch's
own delay cells out, in rounds of an engineering change with every other
cell locked. SRAMs that no tree net can serve early enough move to the head
like the gates. Flat skew fell to 0.411 ns, but flat hold failed at the
SRAMs' data inputs (-0.139 ns, TNS -2.48 ns), because the moved SRAM clocks
were later than the hold repair at global route had counted on.

Run 8 repaired hold once more after the trim, on the extracted design at
both corners (1,002 buffers, 112 cells resized, routed incrementally).
Flat timing passed, and sign-off failed on one pin::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_register_trim11656/X 9 (at most 8)

The buffer at the head drove the register tree, four gates and four SRAMs.
Run 9 hangs the gates and the moved SRAMs on two tap buffers beside the
root buffer, whichever has fewer loads. Its sign-off stopped in eight
checks because a tap buffer and its net had one name (``clock_tap_0``),
which Yosys does not read; run 10 names the buffers ``clock_tap_buffer_N``.

Run 10 gave ``SIGNOFF PASS des_top: 30 passed``, and every own script
passed on its layout, flat timing then reading the top's nominal
extraction.

Run 11 was ``make signoff`` on a clean checkout of run 10's commit. Both
levels signed off, with the same layout, but flat timing now read the top's
sign-off parasitics as well, and failed::

    FAIL  SRAM u_vector3.u_macro       0.435 ns ahead of 62 registers (32 capture, 30 launch), target 0.3 +/- 0.1 ns
    FAIL  SRAM u_window0.u_macro       0.424 ns ahead of 138 registers (64 capture, 74 launch), target 0.3 +/- 0.1 ns
    FAIL  SRAM u_window1.u_macro       0.400 ns ahead of 138 registers (64 capture, 74 launch), target 0.3 +/- 0.1 ns
    FAIL  hold                         WNS -0.021 ns, TNS -0.698 ns

Sign-off extracts with the kit's resistance per cut (20 ohms a via, against
the lower values of the flow's technology file) and scales the capacitance
by 1.12 at the slow corner and 0.88 at the fast one. The clock nets to the
SRAMs cross many vias, so the trim, which read the nominal extraction, left
their leads 0.04 to 0.09 ns short of what sign-off sees. Run 12's trim
extracts as sign-off does.

That brought the SRAM leads into their band, and flat hold to -0.031 ns,
all on the stream outputs. Their budgets count from the mean clock arrival
of the registers in view: the top's own in sign-off, but in flat timing
the tiles' too, which lie about 0.15 ns later than the top's registers at
the fast corner while the two meet at the slow one. The reference then lies
0.22 ns later, and a flip-flop at the output with only its output buffer
behind it misses hold by that much. The hold repair after the trim now
asks the core clock's outputs to hold their data 0.2 ns longer than the
constraints do (``OUTPUT_HOLD_ALLOWANCE``), which took 84 more hold buffers
than run 10. Flat hold is +0.084 ns, and sign-off passed again:
``SIGNOFF PASS des_top: 30 passed``.

Run 13 was ``make signoff`` on a clean checkout of commit ``c89e674``. It
built the same layout as run 12, and everything passed in 15 minutes:
``SIGNOFF PASS des_tile: 28 passed``, ``SIGNOFF PASS des_top: 31 passed``
(the record now compared), flat timing, the weight loop, utilisation, the
scan shift through both levels' chains and the four-state reset checks on
both final netlists, all with run 12's figures.

==================================  ============  ============  ============  ============  ============
figure                              run 5         run 7         run 10        run 11        run 12
==================================  ============  ============  ============  ============  ============
flat skew clk, slow                 0.710 ns      0.411 ns      0.461 ns      0.538 ns      0.462 ns
flat insertion delay clk, slow      3.05 to 3.76  2.99 to 3.40  2.90 to 3.36  3.00 to 3.53  3.17 to 3.64
flat SRAMs, slow                    3.05 to 3.22  2.99 to 3.09  2.90 to 3.04  3.00 to 3.19  3.17 to 3.33
flat top registers, slow            3.26 to 3.68  3.24 to 3.40  3.20 to 3.35  3.37 to 3.53  3.49 to 3.64
flat tiles, slow                    3.67 to 3.76  3.23 to 3.32  3.27 to 3.36  3.37 to 3.46  3.50 to 3.59
SRAM leads, flat, slow              0.21 to 0.30  0.26 to 0.33  0.26 to 0.36  0.28 to 0.44  0.28 to 0.37
flat setup, slow                    +0.713 ns     +0.713 ns     +0.707 ns     +0.707 ns     +0.707 ns
flat hold, fast                     -0.000 ns     -0.139 ns     +0.018 ns     -0.021 ns     +0.084 ns
sign-off setup, slow, func          not run       not run       +0.981 ns     +0.981 ns     +1.039 ns
sign-off hold, fast, func           not run       not run       +0.143 ns     +0.143 ns     +0.142 ns
cell area (sign-off)                not run       not run       492,270 um2   492,270 um2   497,620 um2
power (workload, typical)           not run       not run       119.9 mW      119.9 mW      120.1 mW
==================================  ============  ============  ============  ============  ============

Runs 11 and 12 read both levels' sign-off netlists and parasitics in flat
timing, run 10 the tile's sign-off and the top's nominal extraction, runs 5
and 7 both flows' nominal extractions. The flat hold of run 5 ended on the
``m_axis_tdata`` outputs, whose budget counts from the register that lies
nearest the mean clock arrival; in the flat view that mean took in the
late tiles. Sign-off's own hold figure is the worst of both modes (shift, at
``u_axil_reset``): +0.063 ns in run 10 and +0.059 ns in run 12.
