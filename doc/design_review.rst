Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. Each finding below came with a
worked failing case, was confirmed against the plan, and changed the plan or
the specification as stated. The last column names the test or run that
covers it. Runs of the top-level testbench are named by their plusargs (for
example ``test=shifts``), and the test plan in ``tb/README.rst`` says what
each one checks.

First review
------------

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
DR-1   serious   At 24 elements, pass 0 asks element 95 to take  Passes take whole dy rows, so the highest live  ``test=shifts``: one block for each of the
                 REF from an element 96 that does not exist,     element of a pass is a dx = +7 element that     225 shifts, edge blocks for masking, with
                 and REF was not linked across tile seams, so    reads TAIL. REF, NXT and TAIL all cross the     every pass's top row and every tile seam
                 60 of 225 candidates get wrong sums.            tile seams.                                     in use; random frames in every other run.
DR-2   serious   A pair, a raw line, then the next pair: the     Exactly D drain steps after every pair          ``test=interleave`` under random
                 subtraction pipeline waits for input with its   packet, without waiting for input. The model    ``m_axis`` back-pressure, with a watchdog.
                 last residuals unformed, the residual packet    takes the same steps.
                 never closes and the engine deadlocks.
DR-3   serious   A frame 64 pixels wide visits region 0 every    The holding register takes the written-back     ``test=small`` (64x64 twice, 64x256) with
                 time, so the read-ahead returns the entry       values when the next visit is to the same       a non-zero step, region table read back.
                 before its write-back and each visit restarts   region.
                 from the old weight.
DR-4   serious   A pair packet with ``tlast`` on beat 100 has    Streamed kinds close their output at the        ``test=malformed``: every kind one beat
                 already updated the weight and sent pixels, so  nominal length (pad or drop), buffered kinds    short, one long and with ``tlast`` on beat
                 it cannot be discarded, and counting it shifts  are dropped whole, counters advance by one      1, each followed by good packets.
                 every later region boundary.                    packet. The model matches.
DR-5   serious   A one-cycle response from the core is missed    Level (toggle) request and acknowledge each     ``test=registers``: every access kind in
                 by the 70 MHz side, and a request held over     way, related clocks in the sign-off             each core phase, each acting once; the
                 two core edges acts twice.                      configuration.                                  sign-off crossings check.
DR-6   serious   ``s_axil_aresetn`` falls just before the core   Crossing and SRAM control flops clear           ``test=reset_axil`` and
                 edge that captures a write and half of it is    synchronously, and ``axil_slave`` answers an    ``test=reset_core``: each reset in each
                 taken; a core reset after AW and W leaves no    accepted transfer with SLVERR while the core    core cycle of a write and a read, an
                 BVALID.                                         is in reset.                                    access in the first cycle after.
DR-7   serious   Shifting a 0011 pattern clears every core       ``test_mode`` bypasses ``reset_sync`` and the   The scan shift simulation through every
                 flop when a 0 reaches the reset synchroniser's  tiles' reset copies.                            chain; the sign-off crossings check in
                 output stage.                                                                                   both modes.
DR-8   serious   Four square tiles of 400,000 um2 and three      Tile width is set from the top's core width     The floorplan scripts derive the outline
                 channels need 2,634 um against a 2,510 um       and the height takes the rest, about            from the first synthesis; the layout
                 core.                                           2,620 x 1,870 um.                               check holds the tile row and channels.
DR-9   minor     The input stream is busy 1,072 cycles a block,  Throughput is derived from stream occupancy;    ``test=workload`` prints
                 more than the matcher's 1,056, and 19 to 28     ``ELEMENTS`` is one of 19, 23, 27 and 30.       ``FIGURE block_cycles``, held to 33.3 ms
                 elements all need three passes.                                                                 a pair by the locked goal.
DR-10  minor     SRAM input hold (about 1.0 ns slow, 0.38 ns     The tree clocks each SRAM 0.3 +/- 0.1 ns        Sign-off hold at both corners; the flat
                 fast) exceeds a flop's clock-to-output, so      early, which leaves about one hold cell a pin.  timing script reports each SRAM's clock
                 about 940 pins need two delay cells each.                                                       offset.
DR-11  minor     Upright SRAMs turn their Metal4 supply stripes  TopMetal1 straps inside each SRAM's VDD!,       The floorplan's supply check on all ten
                 east-west, parallel to Metal5, so VDDARRAY!     VDDARRAY! and VSS! bands, with stacked vias.    SRAMs; sign-off grid and IR drop.
                 can be left unconnected.
=====  ========  ==============================================  ==============================================  ==========================================

Second review
-------------

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
SR-1   serious   Uniform segments indexed by count[13:6] put     The count is normalised by its leading one,     The model's unit test against ``log2``
                 counts 1 to 63 on one straight line: at a       the next eight bits index the table and five    (within 2 LSB over the whole range); every
                 count of 15 the chord gives 1.35 for a true     more interpolate, and the exponent is added.    run that sends raw lines checks the RTL
                 3.91. Bit-exact tests pass because the model    A count of 0 gives 0.                           against the model bit for bit.
                 uses the same formula.
SR-2   serious   A short window is dropped but its block stays,  A block and its window form one unit. If        ``test=malformed``: a short window, a
                 so the next window is matched with the old      either is malformed both are discarded, the     window without a block and two blocks in a
                 block, and after two short windows both block   block gets the vector (0, 0), and the unit      row, each followed by good units.
                 buffers are full and the stream hangs.          counter advances once.
SR-3   serious   After an odd number of accesses both toggles    Each domain sees the other's reset as a held    ``test=reset_core`` and
                 are 1. A reset of one domain alone clears its   level, and both ends of the handshake clear     ``test=reset_axil``: after each reset a
                 end only, and the other side sees a phantom     while either is in reset, before a new access   register that a phantom write would
                 request after the reset.                        is accepted.                                    change is read back.
SR-4   serious   Software writes a region's weight between       Going idle writes the weight back, even in      ``test=tables``: table writes between
                 frames, but the loop had already loaded the     mid-visit, and every enable reads the holding   frames and during a mid-visit disable.
                 old entry and later overwrites the new one.     register again.
SR-5   serious   An asynchronously asserted reset changes        Both resets are synchronised on assertion as    ``test=reset_both`` and ``test=reset_core``
                 crossing and SRAM address flops inside their    well as release, so every flop sees reset       (reset in each core cycle of a transfer);
                 setup window, so the other domain can capture   change on a clock edge of its own domain. The   the sign-off crossings check and recovery
                 a false value and a region entry can be         minimum reset length includes the               and removal timing.
                 corrupted.                                      synchroniser's latency.
=====  ========  ==============================================  ==============================================  ==========================================

Changes after the reviews
-------------------------

Two later changes touched the plan and were checked in the same way, by a
worked case against the plan.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
LC-1   serious   Chain inputs budgeted at 5.5 ns with a -0.5 ns  The link is split as 5.0 ns outside the         The tile's sign-off run (setup, hold and
                 minimum need about 0.79 ns of hold cells at     sending tile and 3.5 ns into the receiving      port budgets at both corners); the flat
                 the fast corner, which cost about 2.2 ns at     tile. The sender drives each chain output       timing script across the tile seams.
                 the slow corner, more than the 0.98 ns left.    from a register, so the link needs 2.59 ns.
                 Hold repair stopped at -0.23 ns.
LC-2   minor     The script's closing write of ``CTRL`` cleared  ``CTRL.vector_raw`` changes only while the      ``test=shifts`` (raw vectors up to the
                 ``vector_raw`` while the last two vector rows   engine is idle, in the RTL and the model.       last row) and ``test=registers``.
                 were still due, so they were sent smoothed and
                 the output depended on timing.
=====  ========  ==============================================  ==============================================  ==========================================

ECO 1, the weight hold
----------------------

These are the cases of the weight hold (``CTRL.weight_hold``, release 1.1)
that the specification settles, each with its test or run. The hold's runs
named below form the top configurations' second bench. Since release 2.0
five main bench runs play the same stimulus as well, and ``tb/README.rst``
says what each one checks.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
EC-1   serious   The bit is written while a packet runs, so      The bit is written only while idle and kept     ``test=hold_writes``: writes while
                 part of a packet adapts and part does not, and  otherwise, as ``vector_raw`` is. A write while  running (OKAY, no effect), while idle,
                 the result depends on the register port's       running answers OKAY and changes ``enable``     with and without byte 0's strobe, read
                 timing.                                         alone.                                          back.
EC-2   serious   A held visit is interrupted by a disable. The   Going idle writes back the loaded weight,       ``test=hold_pause`` and
                 write-back must not store a corrected weight,   unchanged under the hold, and the rest of the   ``test=hold_switch`` (the bit changed
                 and the rest of the visit must start from the   visit starts from the entry. A bit changed      while the engine is paused in a visit).
                 entry as written back.                          during the pause acts on the rest of the
                                                                 visit.
EC-3   serious   In a frame one region wide the next visit       The bypass passes the written-back weight,      ``test=hold_narrow``.
                 takes the holding register's bypass value,      which the hold keeps unchanged, so every
                 not the table.                                  visit of the frame uses the software's weight.
EC-4   minor     A register-port reset alone clears the bit      The bit is in the core domain and is reset by   ``test=hold_resets``: each reset alone and
                 while the engine goes on, so a calibration      ``rst_n`` alone, as the other ``CTRL`` bits     both together, the bit read after each.
                 frame adapts halfway.                           are.
EC-5   minor     The ECO's register is left out of scan, or a    The register is the scan cell, stitched into    ``make signoff`` (scan shift through all
                 chain breaks where it is stitched in.           chain 18 ahead of its sibling                   24 chains of the ECO's netlist, compared
                                                                 ``u_reg_file.width_regions[0]``, which is now   with the released chains).
                                                                 581 flip-flops long.
EC-6   minor     The hold adds a term to the weight register's   The term is one more input of the register's    The weight-loop report at both corners on
                 enable, and the loop must stay one cycle with   enable cone, with no exception.                 the ECO's layout.
                 no exception.
=====  ========  ==============================================  ==============================================  ==========================================

The 160 MHz grade
-----------------

Release 2.0 runs the same design at 160 MHz from one layout per level, which
the 140 MHz and 160 MHz configurations both judge. The plan for the grade
was reviewed before work on it, and each finding has its fix and its check.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
GR-1   serious   The register-port handshake is timed over one   Both grades' constraints carry the 0.31 ns      Sign-off setup and hold of ``des_top``
                 core period, so at 6.25 ns it keeps about       pin offset as inter-clock uncertainty on both   and ``des_top_160``; the crossing lines
                 0.10 ns. A chip that clocks ``s_axil_aclk``     crossings (0.51 ns for setup, 0.36 ns for       of ``make flat-timing`` at both grades,
                 0.25 ns behind ``clk`` loses an access.         hold), and the integration notes restate the    which give the least slack of each
                                                                 tolerance.                                      direction.
GR-2   serious   A new clock tree moves the mean arrival at the  The grade keeps release 1.x's tree scripts and  The port-register mean of ``make
                 port registers, so the chip's port flip-flops,  leads. The mean must stay within 0.05 ns of     flat-timing`` at both corners, which
                 clocked at the time that the notes give, miss   3.69 ns (slow) and 1.57 ns (fast), or the       fails outside the band. It was seen
                 hold or lose setup.                             grade is not a drop-in.                         failing with the reference moved.
GR-3   serious   Both top configurations take the tile's         Each top configuration's tile ``[[macro]]``     ``make signoff`` runs ``des_tile``,
                 verdict and power from the newest tile run, so  names the report of its own grade's tile run,   ``des_tile_160``, ``des_top`` and
                 the top's result depends on run order.          and every tile run comes before its top.        ``des_top_160`` in that order; each top
                                                                                                                 report names the tile report it read.
GR-4   serious   A retimed feeder stage sized to 5.75 ns misses  Retiming is sized against about 5.1 ns of       The weight-loop report at both grades and
                 by up to 0.6 ns, since the loop path spends     logic and wire. No feeder needed it: the loop,  both corners.
                 1.09 ns on uncertainty, clock-to-output, setup  with the hold term synthesized and sized with
                 and clock variation.                            it, closes in one cycle at 6.25 ns.
GR-5   minor     One design file sets the bench's and the power  ``designs/des_tile_160.json`` and               The power check of each of the four
                 check's period, so one grade's power check      ``designs/des_top_160.json`` hold 6.25 and      configurations.
                 fails.                                          12.5 ns beside the 140 MHz files.
GR-6   minor     The SRAM clock lead can grow only about 0.1 ns  The lead stays 0.3 +/- 0.1 ns and the read      Flat-timing skew and SRAM offsets at both
                 before the earliest SRAM clock widens the       closes without more of it.                      grades.
                 0.6 ns skew.
=====  ========  ==============================================  ==============================================  ==========================================

Release 2.1: spare cells and ECO 2
----------------------------------

Release 2.1 lays both levels out again with spare cells and makes ECO 2,
the vector zero (``CTRL.vector_zero``), in metal only on the base's routed
top. The plan was reviewed before work on it. Each finding has its fix and
its check, and the ECO's own cases follow in the second table.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
SR-1   serious   A 32-bit gate at a datapath output takes about  Every datapath output and the register file     The ECO's plan lists the cone and the
                 40 functions, more than three clusters hold,    has seven clusters within 150 um. The FIFO      spares it maps to with their spans
                 and copying the 128 output registers' cones     head has no nets in the netlist (synthesis      (``build/des_top_vector_zero/
                 puts spares on the ``m_axis_tready`` path.      folds the read multiplexer into the beat        11_eco_plan.txt``), and the ECO's run
                                                                 multiplexer), so the cut is made at the four    record gives the cells used and the new
                                                                 read-select decodes ahead of their trees, not   paths' slacks at both grades. The spare
                                                                 at the output registers.                        check holds the site distances.
SR-2   serious   One tie cell for a cluster's 23 inputs breaks   Four tie cells a cluster, at most eight pins    Electrical check of the four base
                 the fan-out limit of 8, and dont_touch keeps    each, counted by the insertion script.          configurations; the spare check's tie
                 any repair off it.                                                                              fan-out rule, seen failing on
                                                                                                                 ``tests/cases/spare_list_bad``.
SR-3   serious   ``[frozen]`` froze only the supply layers, and  Via4 to TopMetal2 are frozen. The ECO's nets    The ``frozen`` check of both ECO
                 an incremental route moves untouched nets and   are routed in a scratch session that holds      configurations with the layers listed;
                 can take Metal5.                                every other net as special wiring, on Metal2    the splice's own refusal of any other
                                                                 to Metal4, and spliced into the patched DEF.    changed net; the run record's masks.
SR-4   minor     A spare flip-flop beside the register file      Site flip-flops take ``clk`` and the            The ``frozen`` check (``clock_tree``);
                 would copy the register clock and its reset.    synchronized core reset, as ``vector_raw``      ``test=zero_resets``, with
                                                                 does.                                           ``s_axil_aresetn`` alone.
SR-5   minor     The cluster was counted as 13 cells.            19 cells, 245 um2 a cluster.                    The spare check's cluster rule; the
                                                                                                                 spare list's counts and areas.
SR-6   minor     The exposures to watch were misnamed, and the   The base keeps the port-register band, the      Flat timing of the base and the ECO at
                 port-register mean had 11 ps left.              ``m_axis_tready`` path and the skew.            both grades.
SR-7   minor     A long new net on a small spare input breaks    A diode in every cluster, which the ECO         The sign-off antenna check and the strict
                 the antenna ratio, and no diode can be added.   connects to each new net over 150 um and to     reading on the ECO's top.
                                                                 each tapped net.
SR-8   minor     Tile spares copy their neighbours' gated        Three tile clusters beside the input            The spare check lists each spare
                 clocks.                                         registers take the ungated ``clk``.             flip-flop's clock.
=====  ========  ==============================================  ==============================================  ==========================================

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
VZ-1   serious   The bit is written while a frame runs, so part  Written only while idle, as ``vector_raw``.     ``test=zero_writes``.
                 of a frame is registered and part is not.
VZ-2   serious   A register-port reset alone clears the bit.     Reset by ``rst_n`` alone.                       ``test=zero_resets``.
VZ-3   minor     A frame is cut by a restart with the bit set,   The bit gates the FIFO's read selects, so       ``test=zero_restart``.
                 and rows of the cut frame leak through.         every row sent after the write is zero.
VZ-4   minor     The control register is left out of scan.       It is a spare flip-flop, stitched since the     Scan shift through all 24 chains of the
                                                                 base.                                           ECO's netlist, with no chain changed.
VZ-5   minor     Release 2.0's register runs write ones above    Bit 4 now reads back, so the ECO's bench        ``test=registers`` and
                 ``vector_raw`` and expect 8.                    expects 0x18 there.                             ``test=hold_writes`` of the ECO's bench.
=====  ========  ==============================================  ==============================================  ==========================================

Release 3.0: the 160 MHz grade at 125 mW
----------------------------------------

Release 3.0 recovers power at 160 MHz with clock gates on the top's holding
registers and in the tiles' running minimum, small inverters at the leaves
of both levels' clock trees and SRAM read enables that follow the select.
The plan was reviewed before work on it. The first table holds those
findings, the second the findings of the release 2.1 review.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
PR-1   serious   A gated group with a synchronous clear keeps    ``enable = load || clear`` in the register      ``test=reset_core``, ``test=reset_axil``
                 its value through a core reset, so the last     port's link group and in ``reg_file``'s         and ``test=reset_both`` on the RTL and
                 register write runs again after it.             command and answer groups. The link group,      both netlists (bench, gatesim); the
                                                                 which crosses to the core clock, is the only    four-state reset check on each final
                                                                 crossing group on a gate. Groups at SRAM pins   netlist.
                                                                 were gated only where they have no clear.
PR-2   serious   Holding ``subtract``'s ``correction`` adds the  The weight loop and its feeders stay on the     ``test=workload``, ``test=stalls`` and
                 last correction again on each drain step.       free clock, as in release 2.1.                  ``test=interleave``, bit-exact against the
                                                                                                                 model on the RTL and both netlists.
PR-3   serious   New power-only enables drop the top below the   Each gate's enable is the load enable that the  ``--only lock,design,bench,mutants`` on
                 mutant bar.                                     function used, and the gated registers load     each lever's RTL and at the release
                                                                 on every gated edge. The draw and seed are as   (``runs/des_power_30.rst``). The top
                                                                 before.                                         catches 26 of 30, exactly the bar.
PR-4   serious   The workload's edges make the tile's element    No lever gates excluded candidates. Each        The estimates table of
                 work a poor guide to a full frame.              estimate is given at both proportions.          ``runs/des_power_30.rst``.
PR-5   serious   The project could choose the corner, mode or    The locked limits set workload, mode and        The lock check; the power items of each
                 a window of the power figure.                   corner. The project sets no other power key.    sign-off report.
PR-6   minor     Data gating and SRAM select levers were         The levers are the top's clock pins, both       ``make power-breakdown`` before and
                 already in the RTL.                             trees, the SRAM read enable and the running     after.
                                                                 minimum.
PR-7   minor     A longer run lowers the figure.                 The goals hold the cycles a block and the       The goals check of ``des_top_160``.
                                                                 power at release 2.1's rate.
PR-8   minor     Each gate adds simulation time.                 The bench time is recorded for each lever's     The bench check, in the run record.
                                                                 RTL.
=====  ========  ==============================================  ==============================================  ==========================================

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
RR-1   minor     The README had grown to 20 kB.                  It opens with the design, the picture, the      The README.
                                                                 targets and the status; earlier releases
                                                                 moved to ``doc/releases.rst``.
RR-2   minor     CI was timed while a sign-off shared the        CI is timed again on a clean clone with an      The landing's CI run.
                 machine.                                        empty HOME.
RR-3   minor     The strict antenna ratio is 199.93 of 200 on    The clock gates no longer hang on the taps      The strict antenna reading of the
                 a delay cell of a clock tap net.                with delay cells. The aim of 190 is not met     release's top.
                                                                 (199.64 on top run 28).
RR-4   minor     ``make handoff`` was not rerun whole after the  The release run runs it whole.                  ``make handoff`` from the clean checkout.
                 read-back fix.
SP-1   minor     The power check prices SRAM clock edges from    The breakdown prices them from the states       ``scripts/power_breakdown.py`` on the
                 independent pin duties, which misreads the      that the wrappers' logic gives and prints the   release's run (120.37 mW on top run 28).
                 new read enable as three times rarer reads.     corrected total beside sign-off's.
=====  ========  ==============================================  ==============================================  ==========================================

Release 3.1: area recovery at the top
-------------------------------------

Release 3.1 recovers cell area at the top. The top's chains are ordered by
clock gate, which removes hold cells at their cause, the SRAMs' tie cells
are shared, and logic and repair buffers are downsized at global route. The
tile keeps release 3.0's layout. The plan was reviewed before work on it.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
AR-1   serious   The draft goal of 475,000 um2 needed 51,412     The goal is the levers' estimated sum less a    The area breakdown before any change
                 um2 back. Hold cells down to release 2.1's      margin, so ``cell_area_um2`` of                 (``runs/area_breakdown_30.txt``, and
                 count give about 28,000, the ties at most       ``des_top_160`` must be at most 485,000 um2.    ``runs/cell_counts.txt`` from ``make
                 about 10,700 and every repair buffer at the                                                     cell-counts``), each lever's result beside
                 smallest size only 10,300 more, so about                                                        its estimate in ``runs/des_area_31.rst``,
                 12,000 um2 of logic would have had to be                                                        and the goals check of ``des_top_160``.
                 downsized under the +0.25 ns floor.
AR-2   serious   The ``RESET_B`` ties were already shared by     The SRAMs' test and delay pins share one tie    The cell counts by class at every
                 the repair. The ties left were the 1,298        among up to eight pins of one kind along the    checkpoint, and sign-off's electrical and
                 tie-low cells at the SRAMs' test and delay      pin edge, on dont_touch nets that no repair     antenna checks and the strict antenna
                 pins, one a pin, because the repair gives each  splits (``flow/des_top/place.tcl``). The 1,544  reading.
                 tie net into a block its own cell.              pins hang on 218 tie cells.
AR-3   serious   Downsizing after routing would follow the only  Downsizing (``repair_timing -recover_power``    Sign-off's antenna check and the strict
                 antenna repair, and a smaller load raises its   with a 0.32 ns setup margin) runs at global     antenna reading on the release layout.
                 net's ratio (``buf_4`` to ``buf_2`` by 1.48),   route in ``flow/des_top/groute.tcl``, ahead of
                 so a net at 140 of 200 would read 207.          the antenna repair.
AR-4   minor     Ordering a chain towards an earlier clock       The top's chains are ordered by clock gate. A   The scan shift simulation through every
                 can't work before the tree exists, and a        gate's flip-flops run consecutively in          chain, which passed on top runs 34 and 35, and
                 single-wire link from one clock branch to       serpentine order, where the middle of its       the hold chains by end pin and clock branch in
                 another needs hold cells either way. A lockup   registers falls and in the column that holds    the cell counts.
                 latch would need a new cell and a change of     most of them, which leaves 83 branch changes
                 the chain tracer.                               over the eight chains. No lockup latch is
                                                                 used.
AR-5   minor     A new tile layout gains about 250 um2 of ties   The tile keeps release 3.0's layout, and its    The tile's final DEF, byte for byte
                 and moves the tile's clock latency, which the   area is recorded only. None of the tile's flow  release 3.0's, and flat timing across the
                 top's balance at 1.12 ns and flat timing's      inputs changed.                                 hierarchy.
                 0.05 ns tolerance would have to follow.
AR-6   minor     Flat timing reads the ``m_axis_tready`` path    Downsizing keeps 0.32 ns of setup on every      Flat timing at 160 MHz on top runs 34 and 35.
                 about 0.064 ns worse than the top alone, so a   path of the top, the 0.25 ns floor plus 0.07    Sign-off of the top alone gives setup
                 downsizer that stops at +0.25 ns at the top     ns for the stream ports, and a layout is        +0.393 ns, but flat timing reads +0.187 ns
                 leaves about +0.19 ns across the hierarchy.     judged by flat timing before it is kept.        on ``s_axis_tvalid`` into
                                                                                                                 ``u_stream_in.entry_data`` and +0.206 ns
                                                                                                                 from ``m_axis_tready``, below the +0.25 ns
                                                                                                                 floor. This is open. Release 3.0 read
                                                                                                                 +0.185 ns on the same path by the same
                                                                                                                 measure. The crossings keep at least
                                                                                                                 +0.322 ns.
=====  ========  ==============================================  ==============================================  ==========================================

Release 3.2: the wide-outline derivative
----------------------------------------

Release 3.2 lays the top out again in a 2:1 die at the 160 MHz grade as
``des_top_wide_160``, with release 3.1's RTL, testbench and tile layout.
The plan was reviewed before work on it, by reading, against the top's
floorplan and clock scripts, the budgets and release 3.1's figures. Each
run named is in ``runs/des_wide_32.rst``.

=====  ========  ==============================================  ==============================================  ==========================================
id     severity  failing case                                    fix                                             covered by
=====  ========  ==============================================  ==============================================  ==========================================
WR-1   serious   Tiles anchored 30 um from the new east edge     The tiles stand where release 3.1 has them:     The layout check holds the tiles at
                 move 563 um east, away from the feeders, the    the row ends 2,868.48 um east of the core's     release 3.1's places (``CHECK_TILE_X``,
                 window and block columns and the chain input    west edge (``TILE_ROW_EAST``), 30 um of the     130.08 to 2,195.04 um); flat timing of
                 of ``u_tile3``: broadcasts of 2.1 to 2.6 mm.    added width stays blocked east of ``u_tile3``   the derivative's routed top covers the
                                                                 and the rest is a full-height strip.            broadcast and chain paths (worst path
                                                                                                                 elsewhere, +0.163 ns raw).
WR-2   serious   With the tiles moved, the 32 tile scan nets     The tile placement of WR-1.                     ``make flat-scan`` in func and shift:
                 grow by 563 um, and ``scan_in[15]`` into                                                        scan inputs +0.176 ns raw and +0.509 ns
                 ``u_tile3`` fails in func.                                                                      with the shared clock path credited,
                                                                                                                 scan outputs +0.304 and +0.458 ns; shift
                                                                                                                 +9.126 ns; hold +0.154 ns raw.
WR-3   serious   ``vector_store`` moved east puts its capture    Only ``vector_smooth`` and the rest of          The layout check (448 capture registers
                 registers 239 to 617 um from the vector banks,  ``vector_store`` move east, as a placement      in their columns); sign-off setup +0.318
                 on the top's worst path.                        region that leaves out every register that      ns. Holding the SRAM-pin drivers in the
                                                                 captures SRAM data or drives an SRAM pin.       columns as well (run W6) overflowed
                                                                 The capture registers are placed at their       global route (664 tracks) and was
                                                                 pins; the SRAM-pin drivers are left to the      dropped: they stand beside their macros
                                                                 placer beside their macros, as in release 3.1.  by their nets, as in release 3.1.
WR-4   serious   A 2:1 core gives a die of aspect 1.983.         The die is 2:1: a core of 7,182 sites by 452    The layout check holds the die's aspect
                                                                 rows, a die of 3,478.08 x 1,738.80 um.          (2.000); ``make check-layout-bad`` fails
                                                                                                                 it on the draft's die (1.983) and on
                                                                                                                 nothing else; die area 6,047,686 um2.
WR-5   minor     The band was given as 196 um.                   187 um, 147 without the halo.                   The floorplan report (186.98 and 146.98
                                                                                                                 um); 50 test pins from y 820.68 to
                                                                                                                 1,005.48 um in the layout check.
WR-6   minor     The draft's west strip held the log table.      No west strip (WR-1).                           The floorplan report.
WR-7   minor     The trunk's band height (860 um) and branch     ``CLOCK_BAND_Y`` and ``CLOCK_BRANCH_X``:        Release 3.1's final DEFs rebuilt byte
                 point (770 um) are fixed in microns.            release 3.1 keeps 860 and 770, the derivative   for byte from a clean checkout of
                                                                 takes the band's middle (893.09 um) and the     ``3af17ec``; the derivative's insertion
                                                                 flip-flops' centre (1,038.86 um).               3.214 to 3.717 ns and skew 0.503 ns flat.
WR-8   minor     The +0.25 ns margin across the hierarchy,       The cause, found path by path: the flat timer   Flat timing on the derivative: +0.263 ns
                 which release 3.1 misses (AR-6), had no fix.    credits no shared clock path on port paths      credited, +0.163 ns raw. The raw reading
                                                                 with a reference register (0.284 of release     stays below the floor, and two layout
                                                                 3.1's 0.296 ns), where sign-off's timer does.   attempts (shorter trunk, tiles aimed at
                                                                 Flat timing now reports the credited reading    the top's mean) left it at +0.163 ns; it
                                                                 beside the raw one (``scripts/                  is listed open. Release 3.1 reads +0.305
                                                                 flat_credit.tcl``).                             ns credited, recorded for its next
                                                                                                                 release.
=====  ========  ==============================================  ==============================================  ==========================================
