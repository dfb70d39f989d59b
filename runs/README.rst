Runs
====

Each row is one run of a level's flow, with the stage that it reached. Slack
is setup at the slow corner and hold at the fast one, in the functional
mode. Figures after routing come from the sign-off run, the others from the
flow's own report. Area is the standard-cell area without filler cells.

===  ========  ===============  ========  =======  ========  ========  =====  ===========  ===============================
run  level     stage reached    WNS (ns)  TNS      hold      overflow  DRC    area (um2)   record
===  ========  ===============  ========  =======  ========  ========  =====  ===========  ===============================
1    des_tile  clock tree       +0.02     0        -0.23     n/a       n/a    298,262      ``des_tile_01_chain_budget.rst``
2    des_tile  sign-off (FAIL)  +0.800    0        +0.069    0         0      298,877      ``des_tile_02_first_route.rst``
3    des_tile  sign-off (FAIL)  +0.906    0        +0.062    0         0      299,663      ``des_tile_03_port_buffers.rst``
4    des_tile  sign-off (PASS)  +0.975    0        +0.070    0         0      299,933      ``des_tile_03_port_buffers.rst``
5    des_tile  sign-off (PASS)  +0.797    0        +0.083    0         0      298,694      ``des_tile_04_tie_cells.rst``
1    des_top   global route     +0.71     0        +0.05     815       n/a    n/a          ``des_top_01_capture_columns.rst``
2    des_top   clock tree       +1.01     0        +0.09     n/a       n/a    n/a          ``des_top_02_clock_tree.rst``
3    des_top   sign-off (FAIL)  +0.930    0        +0.032    0         0      483,984      ``des_top_03_first_signoff.rst``
4    des_top   sign-off (PASS)  +0.741    0        +0.054    0         0      484,120      ``des_top_03_first_signoff.rst``
5    des_top   flat timing      +0.713    0        -0.000    0         n/a    n/a          ``des_top_04_clock_trim.rst``
                (skew FAIL)
6    des_top   flat timing      n/a       n/a      n/a       0         n/a    n/a          ``des_top_04_clock_trim.rst``
                (skew FAIL)
7    des_top   flat timing      +0.713    0        -0.139    0         n/a    n/a          ``des_top_04_clock_trim.rst``
                (hold FAIL)
8    des_top   sign-off (FAIL)  +1.079    0        +0.062    0         0      492,340      ``des_top_04_clock_trim.rst``
9    des_top   sign-off         n/a       n/a      n/a       0         n/a    n/a          ``des_top_04_clock_trim.rst``
                (ERROR)
10   des_top   sign-off (PASS)  +0.981    0        +0.063    0         0      492,270      ``des_top_04_clock_trim.rst``
11   des_top   flat timing      +0.707    0        -0.021    0         0      492,270      ``des_top_04_clock_trim.rst``
                (FAIL)
12   des_top   sign-off (PASS)  +1.039    0        +0.059    0         0      497,620      ``des_top_04_clock_trim.rst``
13   des_top   sign-off (PASS)  +1.039    0        +0.059    0         0      497,620      ``des_top_04_clock_trim.rst``
14   des_top   placement        n/a       n/a      n/a       n/a       n/a    n/a          ``des_top_05_release.rst``
                (stopped)
15   des_top   sign-off (FAIL)  +1.084    0        +0.002    0         0      497,851      ``des_top_05_release.rst``
16   des_top   sign-off         n/a       n/a      n/a       0         n/a    n/a          ``des_top_05_release.rst``
                (stopped)
17   des_top   sign-off (PASS)  +0.874    0        +0.148    0         0      507,382      ``des_top_05_release.rst``
18   des_top   sign-off and     +1.089    0        +0.072    0         0      500,216      ``des_top_05_release.rst``
                release (PASS)
19   des_top   sign-off and     +1.142    0        +0.128    0         0      498,069      ``des_top_05_release.rst``
                release (PASS)
6    des_tile  sign-off (FAIL)  +0.957    0        +0.081    0         0      304,140      ``des_grade_160.rst``
7    des_tile  sign-off and     +0.481    0        +0.098    0         0      303,188      ``des_grade_160.rst``
                release (PASS)
20   des_top   sign-off checks  -0.003    -0.003   +0.080    0         n/a    n/a          ``des_grade_160.rst``
                (FAIL)
21   des_top   flat timing      +0.039    0        +0.106    0         0      508,210      ``des_grade_160.rst``
                (FAIL)
22   des_top   sign-off and     +0.216    0        +0.078    0         0      501,498      ``des_grade_160.rst``
                release (PASS)
1    ECO 1     sign-off (FAIL)  +0.566    0        +0.128    n/a       0      498,100      ``des_top_weight_hold_01_eco.rst``
2    ECO 1     sign-off checks  +0.732    0        +0.128    n/a       n/a    n/a          ``des_top_weight_hold_01_eco.rst``
                (FAIL)
3    ECO 1     sign-off and     +0.824    0        +0.128    n/a       0      498,093      ``des_top_weight_hold_01_eco.rst``
                release (PASS)
8    des_tile  sign-off (PASS)  +0.440    0        +0.081    0         0      307,406      ``des_spares_21.rst``
23   des_top   sign-off (FAIL)  +0.327    0        +0.070    0         0      516,560      ``des_spares_21.rst``
24   des_top   sign-off (FAIL)  +0.327    0        +0.054    0         0      516,327      ``des_spares_21.rst``
25   des_top   flat timing      +0.096    0        +0.088    0         n/a    n/a          ``des_spares_21.rst``
                (dropped)
9    des_tile  sign-off and     +0.440    0        +0.081    0         0      307,406      ``des_spares_21.rst``
                release (PASS)
26   des_top   sign-off and     +0.327    0        +0.054    0         0      516,327      ``des_spares_21.rst``
                release (PASS)
1    ECO 2     ECO stage        n/a       n/a      n/a       n/a       n/a    n/a          ``des_top_vector_zero_01_eco.rst``
                (FAIL)
2    ECO 2     ECO stage        n/a       n/a      n/a       n/a       n/a    n/a          ``des_top_vector_zero_01_eco.rst``
                (FAIL)
3    ECO 2     final database   -0.09     -0.09    +0.12     n/a       n/a    n/a          ``des_top_vector_zero_01_eco.rst``
                (FAIL)
4    ECO 2     sign-off (FAIL)  +0.327    0        +0.054    n/a       0      516,327      ``des_top_vector_zero_01_eco.rst``
5    ECO 2     sign-off and     +0.327    0        +0.054    n/a       0      516,327      ``des_top_vector_zero_01_eco.rst``
                release (PASS)
27   des_top   sign-off checks  +0.419    0        +0.142    0         n/a    n/a          ``des_power_30.rst``
                (power, slack,
                clocks)
10   des_tile  sign-off (FAIL)  +0.547    0        +0.084    0         0      305,170      ``des_power_30.rst``
11   des_tile  sign-off (FAIL)  +0.535    0        +0.086    0         0      304,490      ``des_power_30.rst``
28   des_top   sign-off checks  +0.337    0        +0.124    0         n/a    n/a          ``des_power_30.rst``
                (power, slack,
                clocks)
12   des_tile  sign-off (PASS)  +0.535    0        +0.086    0         0      304,489      ``des_power_30.rst``
29   des_top   sign-off (PASS)  +0.337    0        +0.124    0         0      526,412      ``des_power_30.rst``
30   des_top   final database   +0.19     0        +0.14     n/a       0      504,704      ``des_area_31.rst``
31   des_top   final database   n/a       n/a      n/a       n/a       0      500,221      ``des_area_31.rst``
32   des_top   sign-off checks  +0.278    0        +0.076    n/a       n/a    491,046      ``des_area_31.rst``
                (flat FAIL)
33   des_top   flat timing      +0.237    0        +0.071    n/a       n/a    491,597      ``des_area_31.rst``
                (FAIL)
34   des_top   sign-off checks  +0.393    0        +0.114    n/a       n/a    472,172      ``des_area_31.rst``
                (size, power,
                slack, clocks,
                electrical)
13   des_tile  sign-off and     +0.535    0        +0.086    0         0      304,489      ``des_area_31.rst``
                release (PASS)
35   des_top   sign-off and     +0.393    0        +0.114    0         0      472,172      ``des_area_31.rst``
                release (PASS)
36   des_top   sign-off checks  +0.315    0        +0.047    n/a       n/a    n/a          ``des_33.rst``
37   des_top   sign-off checks  +0.209    0        +0.019    n/a       n/a    n/a          ``des_33.rst``
38   des_top   sign-off checks  +0.384    0        +0.119    n/a       n/a    n/a          ``des_33.rst``
39   des_top   sign-off checks  +0.434    0        +0.118    n/a       n/a    n/a          ``des_33.rst``
14   des_tile  release (PASS)   +0.535    0        +0.086    0         0      304,489      ``des_33.rst``
40   des_top   release (PASS)   +0.434    0        +0.118    0         0      474,992      ``des_33.rst``
                (flat FAIL)
41   des_top   release (PASS)   +0.454    0        +0.118    0         0      474,054      ``des_33.rst``
42   des_top   sign-off checks  +0.322    0        +0.094    n/a       n/a    n/a          ``des_34.rst``
                (not kept)
15   des_tile  release (PASS)   +0.535    0        +0.086    0         0      304,489      ``des_34.rst``
43   des_top   release (PASS)   +0.454    0        +0.118    0         0      474,054      ``des_34.rst``
===  ========  ===============  ========  =======  ========  ========  =====  ===========  ===============================

From tile run 6 and top run 20 on, the layouts are built at 160 MHz and
judged at both grades. Their slack columns are at 160 MHz, except tile run
6, whose 140 MHz run is the one that failed (its outline goal). Top run 20
ran only the slack, clocks, electrical, sdc, constrained and parasitics
checks, and top run 21 passed both grades' sign-off runs and failed flat
timing. Tile run 7 and top run 22 are release 2.0.

The ECO 1 rows are the weight hold on top run 19 (``make LEVEL=des_top
ECO=weight_hold``), judged by ``signoff/des_top_weight_hold.toml``. The
ECO places only its own cells and routes only its touched nets, so it has
no global route of its own. Run 2 ran only the frozen, goals, equivalence,
electrical and slack checks.

Runs 5 to 7 and 11 of the top were judged by flat timing (run 11's
sign-off passed) across both levels
(``make flat-timing``); their slack figures come from it, and hold there is
at the fast corner. Runs 1 and 2 give the flow's own estimates. In the
top's sign-off rows, hold is the report's figure, the worst of both modes;
runs 10 and 12 have +0.143 and +0.142 ns of functional hold at the fast
corner, and run 19 has +0.135 ns. Tile run 5 and top runs 18 and 19 also passed the
sign-off command's release bars, each in a run of its own. A clean checkout
of release 1.0 rebuilt tile run 5 and top run 19 to the same DEFs and
passed ``make signoff``, ``make release`` and ``make handoff`` on them. A
clean checkout of release 1.1 rebuilt tile run 5, top run 19 and ECO run 3
to the same DEFs and passed the same three targets, and
``signoff/des_top_weight_hold.txt`` comes from it.

``signoff/`` holds excerpts of the full and release runs of the four
configurations in release 3.0's run (tile run 12, top run 29), written by
``make signoff-excerpt``. ``signoff.csv`` holds the figures of the last
recorded sign-off run, which the sign-off command compares every later run
against. ``cell_counts.txt`` (``make cell-counts``) counts each level's
cells by class at every checkpoint. ``weight_loop_140.txt`` and
``weight_loop_160.txt`` (``make loop-excerpt``) are the weight loop's
reports of release 3.0 at both corners of each grade. Release 2.1's ECO
top has no configuration now, and its records stay as they were:
``signoff/des_top_vector_zero.txt`` and ``_160.txt`` are the excerpts of
ECO run 5, and ``weight_loop_vector_zero_140.txt`` and ``_160.txt`` its
weight loop reports. ``views_by_grade_des_tile.txt`` and ``_des_top.txt`` (``make
compare-views``) compare the timing views written under each grade's
constraints.
``weight_loop.txt`` and ``weight_loop_weight_hold.txt`` are those of
releases 1.0 and 1.1, and ``signoff/des_top_weight_hold.txt`` the excerpt of
release 1.1's ECO run.

Tile runs 10 and 11 and top runs 27 and 28 belong to release 3.0's power
work. Both tile runs failed only the record check, since their power moved
by more than 2% from the recorded release 2.1 figure. Top runs 27 and 28
ran only the power, slack and clocks checks, at 160 MHz.

Top runs 30 to 34 belong to release 3.1's area work. Their area is the
top's standard-cell area from the cell counts of the final database, the
sum that sign-off's ``cell_area_um2`` takes. Runs 30 and 31 give the
flow's own slack of the final database, run 32 sign-off's size, power,
slack, clocks and electrical checks with flat timing, which failed the
port-register mean and the skew, run 33 flat timing alone, whose setup
column is the register-port crossing (skew and an SRAM lead failed), and
run 34 sign-off's size, power, slack, clocks and electrical checks, with
flat timing passing its own limits. The clock trials T1 to T12 of the
record ran in a scratch copy and have no row.

Tile run 12 and top run 29 are release 3.0: the clean checkout of
``ed7662d`` that ran ``make signoff release handoff THREADS=8
SIGNOFF_FLAGS=--record``. All four configurations passed, and so did their
release bars, each in a run of its own. The final DEFs are byte for byte
those that the sign-off runs of tile run 11 and top run 28 judged (SHA-256
``0a3752705cdd`` and ``eb7027652bab``). The top's global route ended with 7
gcell edges over their derated capacity, all with free tracks, as in
release 2.1, and the detailed route with no violation, so its overflow is
given as 0.

Tile run 13 and top run 35 are release 3.1: the clean checkout of
``930deb4`` that ran ``make signoff release handoff THREADS=8
SIGNOFF_FLAGS=--record``. All four configurations passed, and so did their
release bars, each in a run of its own. Every stage key of both levels
equals that of tile run 12 and top run 34 (10_final keys ``e20be071705b``
and ``14090f7cef9a``), so the flow took the same inputs, and the sign-off
figures of top run 34 came out again to the last digit. The tile's final
DEF is byte for byte release 3.0's (SHA-256 ``0a3752705cdd``); the top's is
``21f2a1706285``. The top's global route ended with 3 gcell edges one
track over their derated capacity, all with free tracks, and the detailed
route with no violation, so its overflow is given as 0.

Wide-outline derivative
-----------------------

Release 3.2's derivative, ``des_top_wide_160``, has runs of its own
(``make LEVEL=des_top VARIANT=wide``, ``build/des_top_wide``), numbered W1
on. Slack is setup at the slow corner and hold at the fast one; placed and
global-route figures are the flow's own. W4 ran global placement only, in a
scratch copy, and was judged by its picture.

===  ==================  ===========  ========  ========  ============  =====  ===========  ======================
run  stage reached       WNS (ns)     hold      overflow  congestion    DRC    area (um2)   record
===  ==================  ===========  ========  ========  ============  =====  ===========  ======================
W1   placement (spares)  n/a          n/a       n/a       n/a           n/a    n/a          ``des_wide_32.rst``
W2   placement           -1.48        n/a       n/a       n/a           n/a    n/a          ``des_wide_32.rst``
W3   placement (spares)  n/a          n/a       n/a       n/a           n/a    n/a          ``des_wide_32.rst``
W4   global placement    n/a          n/a       n/a       picture       n/a    n/a          ``des_wide_32.rst``
W5   global route        +0.41        +0.10     19        die margin    n/a    n/a          ``des_wide_32.rst``
W6   global route        -2.54        n/a       664       columns       n/a    n/a          ``des_wide_32.rst``
W7   global route        +0.38        n/a       270       west strip    n/a    n/a          ``des_wide_32.rst``
W8   sign-off (FAIL:     +0.318       +0.077    0         none left     0      475,202      ``des_wide_32.rst``
     record only)
W9   sign-off checks     +0.242       +0.112    n/a       n/a           n/a    n/a          ``des_33.rst``
     (FAIL: load)
W10  sign-off checks     +0.113       +0.105    n/a       n/a           n/a    n/a          ``des_33.rst``
     (FAIL: load)
W11  placement           n/a          n/a       n/a       n/a           n/a    n/a          ``des_33.rst``
     (stopped)
W12  sign-off checks     +0.370       +0.132    n/a       n/a           n/a    n/a          ``des_33.rst``
     (FAIL: load)
W13  sign-off checks     +0.439       +0.132    n/a       n/a           n/a    n/a          ``des_33.rst``
W14  records (stopped)   +0.439       +0.132    n/a       n/a           n/a    478,766      ``des_33.rst``
W15  release (PASS),     +0.438       +0.131    0         none left     0      478,174      ``des_33.rst``
     flat skew FAIL
W16  sign-off checks     +0.406       +0.129    n/a       n/a           n/a    n/a          ``des_34.rst``
W17  release (PASS)      +0.406       +0.129    0         none left     0      480,800      ``des_34.rst``
===  ==================  ===========  ========  ========  ============  =====  ===========  ======================

Overflow is in tracks over the derated capacity after repair; W8's global
route ended as W5's (19 tracks on 19 edges in the die's margin under the
log table), and its detailed route with no violation, so it is given as 0.
W8's first sign-off failed only the record check, which asks for a
``--record`` run. The release 3.2 run rebuilt W8 from a clean checkout of
``3c7d8ca``; ``signoff/des_top_wide_160.txt`` is its excerpt,
``weight_loop_wide_160.txt`` its weight loop report and
``cell_counts_wide.txt`` (``make cell-counts CELL_TOP=des_top_wide``) its
cells by class.

Release 3.3
-----------

Top runs 36 to 39 and W9 to W13 are release 3.3's layouts on the mended
RTL, judged by sign-off's slack, clocks and electrical checks at 160 MHz
alone; ``des_33.rst`` gives what bound in each and the fix that followed.
Tile run 14, top run 40 and W14 ran in a clean checkout of ``7e8cb76``:
the tile's release runs passed at both grades, the top's at both grades
too, and flat timing then failed one SRAM's clock lead, so W14 stopped
after its record runs. Top run 41 and W15 are the release 3.3 run, the
same checkout at ``eb8b801``, which recorded each top's new figures with
``signoff run --only ... --record`` and then ran the sign-off command with
its release bars, one whole run at a time. Their final DEFs are byte for
byte those of the layout runs that preceded them (SHA-256 ``0a3752705cdd``
tile, ``11276fac360f`` top, ``c55383188683`` derivative). The top's global
route ended with 11 gcell edges 12 tracks over their derated capacity and
the derivative's with 26 edges 38 tracks over, all with free tracks, and
both detailed routes with no violation, so their overflow is given as 0.

Release 3.4
-----------

Top run 42 and W16 ran the top's clock stage with its new guard on SRAM
clock pins (``HANG_DISTURBANCE``), judged by sign-off's slack, clocks and
electrical checks at 160 MHz and by flat timing; ``des_34.rst`` gives
both. W16 was kept and top run 42 was not. Tile run 15, top run 43 and
W17 are the release 3.4 run, a clean checkout of ``44591a8``, which
recorded the derivative's new figures with ``signoff run --only ...
--record`` and then ran the sign-off command with its release bars on all
five configurations, one whole run at a time. The tile's and the top's
final DEFs are byte for byte release 3.3's (SHA-256 ``0a3752705cdd`` and
``11276fac360f``), and the derivative's is W16's (``45fd42e34c82``). The derivative's global
route ended with 23 gcell edges 35 tracks over their derated capacity, none
short of tracks, and its detailed route with no violation, so its overflow
is given as 0.
