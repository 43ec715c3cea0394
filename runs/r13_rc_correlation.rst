r13: estimated against extracted parasitics on the routed netlist
===================================================================

The flow of the rebuild (run r17, from ``9cc7f9f``) reads ``flow/estimate_rc.tcl``, an early fit of this run on the estimate's own lengths from a trial global route that later sessions did not reproduce. On that route it timed worse than the platform values (setup at SS -112.82 against -80.90 ps), and its ``set_wire_rc -clock`` line assumes the signal values for every clock net. The values that this record derives are ``flow/layer_rc.tcl``, and neither they nor the margins below are in the flow yet.

Run r13 compares the resistance and capacitance that placement and global route use with the OpenRCX extraction, net by net and layer by layer, on one netlist. That netlist is the router database of the build folder (``5_route_drt.odb``), routed by the route stages of r08, from which the ECO rounds of r09 to r12 started. From the comparison it derives the values in ``flow/layer_rc.tcl`` and the margins for closing at global route. No stage of the flow ran and nothing in ``build/`` changed. Every session read a copy of the database and took 4 threads and at most 4.0 GB. All figures are from r13.

What the flow used
------------------

As the flow stood for r12 (``fecf71f``):

- In every stage ``load_design`` sources ``setRC.tcl`` of the platform copy (the kit file, unchanged), because ``LAYER_PARASITICS_FILE`` is not set. ``detail_place.tcl`` sources it once more.
- ``estimate_parasitics -global_routing`` (grt stage, ``flow/route_pre.tcl``, final report) multiplies the global-route lengths by the ``set_layer_rc`` values and adds the cut layer resistance for each via.
- ``estimate_parasitics -placement`` (placement, ``flow/cts_post.tcl``) multiplies Steiner lengths by the ``set_wire_rc`` values and adds 13.2 ohm at each pin. In this build the clock nets ahead of the clock gates get the ``-clock`` values and the nets behind them the ``-signal`` values (seen on four nets, among them ``clknet_0_clk_regs`` and ``clknet_2_3__leaf_u_pack/ring_word_clk[36]``). ``flow/cts_pre.tcl`` sets the clock values to the M5 values for the clock tree stage.
- The technology LEF of the kit gives no resistance. OpenRCX takes the resistance of each via from its cut layer, which ``set_layer_rc -via`` sets, so the vias of the extraction have the platform values by construction. Extraction with ``flow/layer_rc.tcl`` loaded instead of ``setRC.tcl`` wrote the same SPEF.

Method
------

``scripts/rc_correlation.tcl`` runs in three sessions through the ORFS ``run`` target, each with ``RC_DIR`` naming its output folder::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=... PLATFORM_DIR=build/tech/asap7_approved \
      NUM_CORES=4 run RUN_SCRIPT=scripts/rc_correlation.tcl RC_DIR=... RC_STEP=extract
    ... RC_STEP=extracted
    ... RC_STEP=estimate RC_SETS='routed .../layer_rc_routed.tcl capacitance .../layer_rc_capacitance.tcl estimate .../layer_rc_estimate.tcl'
    python3 scripts/rc_correlation.py compare ... global_routing_platform global_routing_capacitance ...

- ``extract`` writes the routed wires as DEF, the net and via lists, then runs OpenRCX as ``flow/eco_extract.tcl`` does. Its SPEF is identical to ``5_4_eco_r0.spef`` of the build folder.
- ``extracted`` reads that SPEF at both corners and dumps, for every endpoint, slack, data arrival, required time and capture clock delay at SS and FF, setup and hold, and the slew at every load pin.
- ``estimate`` takes the wires off in memory (global route leaves routed nets alone), runs the hook of the grt stage, pin access and ``global_route`` with its arguments, and times each RC set on that one route with ``estimate_parasitics -global_routing`` and ``-placement``. Seven probe estimates (unit capacitance on one layer, unit resistance on the cut layer below) give the length of each net per layer and its vias per cut layer as the estimator sees them. ``scripts/rc_correlation.py fit`` runs in between and writes the fitted sets.
- ``compare`` matches every one of the 90,317 nets with a driver, a load and wires across the DEF and all SPEFs, computes total capacitance, total resistance and the Elmore delay to each load (coupling taken to ground, load pin capacitance added), and reads the timing dumps.

Extraction took 1 min 54 s (0.9 GB), the extracted timing 2 min 52 s (2.5 GB) and the estimate session 39 min 32 s (4.0 GB), of which pin access took 13 min 34 s and global route 11 min 8 s. The fit took 112 s and the comparison 204 s, on one thread each.

Two global routes of this database in sessions with the same commands gave different results: 1,122,485 um after 5 overflow iterations (three trial sessions) and 1,148,860 um after 18 (three sessions). The grt stage of r06, whose database r08 routed, had 1,146,175 um after 18. The pin access reports were alike. With the platform values the two routes read setup at SS of -80.90 and -413.55 ps, and over the 1,000 worst setup endpoints of the extraction they differ by up to 461 ps (1st and 99th percentiles -152.3 and +34.4 ps). Every RC set is therefore timed on one route, the 1,148,860 um one.

Per-layer values
----------------

The routed lengths and vias of each net were fitted by least squares to its extracted totals over all 90,317 nets (R in ohm/um and ohm a via, C in fF/um, error as flow over fitted less one):

======= ========= ========= ======== ========= ========= ========
layer   R flow    R fitted  R error  C flow    C fitted  C error
======= ========= ========= ======== ========= ========= ========
M2      46.23     29.70     +55.6%   0.1845    0.1817    +1.6%
M3      36.33     31.29     +16.1%   0.1540    0.1724    -10.7%
M4      20.31     18.01     +12.7%   0.1894    0.2035    -6.9%
M5      19.30     18.99     +1.7%    0.1716    0.1850    -7.3%
M6      11.86     11.87     -0.1%    0.1761    0.1818    -3.1%
M7      12.53     12.50     +0.2%    0.1470    0.2181    -32.6%
V1      17.20     17.57     -2.1%
V2      17.20     17.73     -3.0%
V3      17.20     17.76     -3.2%
V4      11.80     12.21     -3.4%
V5      11.80     12.14     -2.8%
V6      8.20      8.69      -5.6%
wire    32.32     34.51     -6.3%    0.1733    0.2077    -16.6%
======= ========= ========= ======== ========= ========= ========

- The resistance fit is exact (R² 1.0000, residuals within -0.1% and +0.9% for 90% of the nets). The metal values are the rule file's. The vias come out 2 to 6% over the cut values, probably from the metal of the landings, which the centre-line lengths leave out.
- The capacitance fit has R² 0.984, with residuals from -22.5% to +37.4% (5th to 95th percentile, median -1.6%), since coupling depends on the neighbours.
- The wire row is ``set_wire_rc -signal`` fitted to the signal nets' Steiner lengths, with the fixed pin part kept (R² 0.752 for R, 0.948 for C).

The estimator does not see the routed layers. Lengths and vias per layer as the probes give them, against the routed wires:

======= ============ ============= ======= ============ =============
layer   routed (um)  estimate (um) cut     routed vias  estimate vias
======= ============ ============= ======= ============ =============
M2      168,907      310,509       V1      279,730      603,365
M3      273,780      264,383       V2      609,918      273,226
M4      219,677      182,093       V3      198,932      53,378
M5      120,983      116,581       V4      46,547       19,460
M6      148,015      144,949       V5      26,312       16,260
M7      33,177       31,796        V6      4,103        2,465
======= ============ ============= ======= ============ =============

A fit to the lengths of the estimate itself (``estimate`` set) pushes the missing via resistance onto M5 to M7 (15.6 to 15.9 ohm/um) and fits worse (R² 0.830 for R, 0.933 for C).

Net by net
----------

Estimate minus extraction in percent, 5th percentile, median and 95th percentile, Elmore delay for loads of 1 ps or more. Nets are grouped by load count and by the layer that carries most of their routed wire.

Global route with the platform values:

=============== ======= ====================== ====================== ======================
nets            count   C                      R                      Elmore
=============== ======= ====================== ====================== ======================
all             90,317  -15.8 / +34.6 / +406   -13.0 / +30.7 / +134   -41.2 / -5.1 / +73.3
1 load          52,340  -15.6 / +71.0 / +538   -12.7 / +50.6 / +161   -43.7 / +16.7 / +157
2 to 4          28,774  -15.6 / +17.9 / +129   -13.8 / +21.3 / +79.2  -43.2 / +9.5 / +125
5 to 16         7,410   -17.1 / +4.7 / +54.2   -13.8 / +13.0 / +39.8  -38.5 / -1.5 / +67.3
17 to 128       1,792   -14.2 / +3.4 / +112    -8.1 / +5.3 / +82.6    -41.9 / -9.1 / +58.5
M2              36,192  -8.9 / +53.3 / +457    -11.0 / +36.7 / +178   -39.6 / -8.9 / +46.0
M3              38,153  -14.3 / +42.8 / +447   -10.2 / +35.8 / +117   -42.2 / -7.9 / +59.3
M4              11,088  -18.4 / +4.7 / +80.5   -21.0 / +16.1 / +63.9  -36.6 / +3.7 / +72.8
M5              1,942   -31.9 / -7.6 / +50.5   -33.0 / +10.2 / +70.6  -46.5 / +16.9 / +134
M6              2,515   -27.9 / -0.1 / +73.6   -25.8 / +10.9 / +116   -37.7 / +20.0 / +232
M7              427     -36.3 / -18.7 / +9.0   -24.4 / +22.1 / +109   -41.9 / +32.0 / +193
clock           2,797   -8.9 / +17.0 / +68.7   +6.0 / +23.6 / +50.3   -38.3 / +14.2 / +86.4
=============== ======= ====================== ====================== ======================

Global route with the values of ``flow/layer_rc.tcl`` (R as above):

=============== ======= ====================== ======================
nets            count   C                      Elmore
=============== ======= ====================== ======================
all             90,317  -11.5 / +38.2 / +412   -40.2 / -3.3 / +79.4
1 load          52,340  -11.1 / +74.2 / +545   -39.1 / +23.8 / +179
2 to 4          28,774  -11.5 / +21.8 / +134   -40.6 / +14.0 / +139
5 to 16         7,410   -13.0 / +8.5 / +58.1   -37.3 / +0.7 / +73.2
17 to 128       1,792   -10.0 / +7.3 / +114    -41.3 / -7.8 / +60.8
M2              36,192  -8.6 / +53.8 / +455    -38.9 / -8.2 / +47.4
M3              38,153  -8.5 / +49.0 / +460    -41.4 / -6.3 / +62.9
M4              11,088  -14.8 / +9.3 / +87.3   -34.9 / +6.8 / +80.9
M5              1,942   -24.8 / +1.7 / +61.1   -40.9 / +23.0 / +149
M6              2,515   -24.7 / +4.8 / +81.2   -35.8 / +24.0 / +253
M7              427     -23.9 / -2.2 / +26.4   -25.6 / +49.8 / +220
clock           2,797   -4.4 / +20.7 / +73.6   -36.7 / +16.5 / +93.0
=============== ======= ====================== ======================

Placement with the platform values, then with the fitted ``set_wire_rc -signal``:

=============== ====================== ====================== ====================== ======================
nets            C platform             C fitted               Elmore platform        Elmore fitted
=============== ====================== ====================== ====================== ======================
all             -31.9 / -4.5 / +68.6   -18.3 / +14.5 / +102   -76.3 / -42.3 / +73.2  -73.8 / -34.7 / +95.7
1 load          -34.2 / +2.3 / +89.9   -21.2 / +22.7 / +128   -39.9 / +24.9 / +197   -28.1 / +52.2 / +272
2 to 4          -30.1 / -8.8 / +26.4   -16.2 / +9.4 / +51.5   -55.9 / +4.5 / +183    -48.8 / +21.1 / +242
5 to 16         -28.6 / -12.4 / +12.0  -14.3 / +5.1 / +34.8   -67.8 / -31.3 / +88.7  -64.0 / -21.1 / +105
17 to 128       -23.7 / -10.8 / +17.0  -8.6 / +6.8 / +40.2    -79.3 / -51.5 / -11.9  -77.1 / -45.8 / +0.4
M2              -33.9 / -4.2 / +62.5   -20.8 / +14.9 / +94.7  -68.9 / -46.3 / -11.1  -65.6 / -39.5 / +3.2
M3              -28.2 / -0.2 / +86.1   -14.0 / +19.6 / +123   -78.8 / -49.1 / -0.1   -76.5 / -42.8 / +16.8
M4              -30.9 / -13.3 / +30.3  -17.1 / +3.9 / +56.2   -57.4 / -6.5 / +74.5   -50.8 / +9.3 / +111
M5              -40.6 / -12.8 / +33.7  -28.7 / +5.5 / +61.7   -49.9 / +39.2 / +175   -39.5 / +31.5 / +212
M6              -39.6 / -11.7 / +43.0  -27.3 / +6.4 / +71.5   -51.0 / +62.5 / +237   -42.0 / +80.3 / +312
M7              -40.6 / -18.8 / +1.4   -28.8 / -2.6 / +21.5   -38.7 / +78.0 / +221   -22.3 / +118 / +306
clock           -25.5 / -5.3 / +18.7   -7.8 / +14.3 / +44.9   -69.5 / -22.8 / +152   -65.6 / -16.2 / +88.3
=============== ====================== ====================== ====================== ======================

The one net of 129 loads is left out of the tables. Placement resistance is about 40% low at the median in every load-count group and on M2 and M3 nets, because the placement estimate has no vias beyond its fixed part at each pin. On M5 to M7 nets it is 28 to 81% high, since those wires are routed on low-resistance layers.

What the tables say:

- The medians of big nets are close, the spread of single nets is wide. A single-load net is estimated at 1.7 times its extracted capacitance at the median. The estimate holds 1.8 times the routed M2 length, probably most of it in the connections from the pins to their global-route cells.
- With the fitted resistance as well (``routed`` set), the global-route Elmore medians fall to -22.2% for all nets and -27.0% for nets of 17 to 128 loads. The extra M2 of the estimate probably sits at the pins while the routed nets run longer trunks, so the high M2 to M4 resistance of the platform stands in for trunk length. ``flow/layer_rc.tcl`` keeps it.
- Big nets are estimated with nearly their capacitance but not with its distribution. ``u_pack/net11575`` (82 loads) has 23.8 fF extracted and 23.6 fF estimated, yet at ``u_pack/_16554_/A2`` the timer reads a wire delay of 110.4 ps and a slew of 338.2 ps extracted against 54.0 and 192.4 ps estimated (routed set, SS).
- Some nets were routed far from their global route. ``clknet_4_14__leaf_u_bank_arb/write_reg_clk[1]`` has 231.8 um of wire, 140.6 um of it on M2 to M4 although global route keeps clock nets on M5 to M7, and 45.2 fF and 7.09 kohm against 14.6 fF and 2.50 kohm estimated. Its pin ``gen_write_reg[1].color[71]`` reads 431 ps of slew at FF extracted and 31 ps estimated.

Timing
------

Setup and hold at both corners on the same netlist, SDC as the route stage wrote it (``SDC_MODE=flow``), propagated clocks. TNS is the sum over failing endpoints.

============================ ========= =========== ======= ========= ======= ========= =========
parasitics                   setup SS  TNS SS      failing hold FF   failing setup FF  hold SS
============================ ========= =========== ======= ========= ======= ========= =========
extraction                   -57.72    -2,295      175     -8.04     28      +183.75   +18.16
global route, platform       -413.55   -18,738     507     -62.24    425     -89.05    -46.14
global route, routed fit     -415.36   -18,706     500     -60.77    436     -75.07    -44.87
global route, layer_rc.tcl   -464.49   -32,723     777     -65.57    465     -130.46   -49.78
global route, estimate fit   -379.68   -13,091     389     -64.32    480     -49.66    -49.56
placement, platform          -11.64    -34         6       -31.02    168     +188.72   +16.74
placement, layer_rc.tcl      -79.34    -2,210      100     -0.96     1       +192.27   +13.85
============================ ========= =========== ======= ========= ======= ========= =========

The global-route worst paths end at SRAM write-data pins. At ``u_color_1_2/u_ram/wd_in[67]`` (+21.6 ps extracted, -464.5 ps estimated) the estimated data arrives 497.7 ps later than extracted, and in the trial route the same pin read +12.5 ps. The placement estimate with the fitted wire values comes within 4% of the extracted TNS.

Slack differences over the 1,000 worst endpoints of the extraction, estimate minus extraction in ps (a positive difference means the estimate was optimistic):

============================ ======= ======= ======= ======= ======= ======= ======= =======
parasitics                   setup at SS                     hold at FF
---------------------------- ------------------------------- -------------------------------
..                           p1      median  p95     p99     p1      median  p95     p99
============================ ======= ======= ======= ======= ======= ======= ======= =======
global route, platform       -124.5  -18.2   +58.9   +108.2  -38.2   +4.5    +67.4   +71.0
global route, routed fit     -132.4  -17.6   +50.3   +106.8  -41.3   +5.5    +68.3   +72.1
global route, layer_rc.tcl   -166.4  -34.7   +37.0   +91.5   -44.6   +5.7    +67.6   +72.1
global route, estimate fit   -115.6  -7.5    +69.4   +117.2  -44.6   +4.3    +58.4   +63.4
placement, platform          -26.2   +73.7   +126.7  +160.3  -8.2    +4.1    +41.9   +45.6
placement, layer_rc.tcl      -64.7   +34.8   +90.3   +116.5  -0.2    +23.7   +64.0   +89.3
============================ ======= ======= ======= ======= ======= ======= ======= =======

Both tails come from the clock. With ``layer_rc.tcl`` the estimated capture clock at SS is 34.3 ps later than extracted at the median, and 79 ps later at the ``u_bank_arb/gen_rsp`` registers, which head the setup tail (``gen_rsp[0].color[89]``, the worst endpoint of r08, reads -57.72 ps extracted and +57.85 ps estimated). At FF the hold tail is the ``u_decomp/g_cycle[0]`` registers, whose clock is estimated 67 to 72 ps early, and ``u_comp/east0_*``, 36 to 37 ps early. Over the 414 of the 1,000 hold endpoints whose capture clock delay agrees within 20 ps the 95th and 99th percentiles are 9.2 and 25.5 ps.

Margins at global route
-----------------------

A margin is the 99th percentile of the estimate-minus-extraction slack over the 1,000 worst endpoints of the extraction, with the values of ``flow/layer_rc.tcl``, rounded up to the next ps. How many of the extracted misses each margin would still have read as met, and how many endpoints repair at global route would then work on:

========================= =========== ================= ===========================
margin                    source      misses read met   endpoints under the margin
========================= =========== ================= ===========================
setup 0 ps                flow now    46 of 175         777
setup 37 ps               p95         13 of 175         1,433
setup 92 ps               p99         3 of 175          2,086
hold 10 ps                flow now    28 of 28          752
hold 26 ps                p99 (clock) 27 of 28          18,968
hold 73 ps                p99         1 of 28           32,304 of 37,283
========================= =========== ================= ===========================

- Setup: 92 ps at SS. With the platform values the same rule gives 109 ps (3 misses read met), and with no margin 55 of the 175 misses read met. That is the kind of miss that r08 had, met at global route and 57.72 ps short after routing.
- Hold: the rule gives 73 ps at FF, which would put hold repair on 87% of the hold endpoints to cover clock estimates that are wrong on a few branches. We do not propose it. Hold keeps the present 10 ps at global route and is closed on extracted parasitics after routing, as the third and fourth ECO rounds did.
- Setup at FF and hold at SS are not critical on this netlist (+183.75 and +18.16 ps extracted).

Slew
----

333 load pins are over 320 ps extracted at SS and 217 at FF, 11 and 6 of them clock pins. ``repair_design -slew_margin m`` works to 320 (1 - m/100) ps. For the signal pins over the limit the table gives their count, how many the estimate reads under the limit, and the estimated slew as a share of 320 ps, at global route with ``layer_rc.tcl``:

=================== ====== ========== ======== ======== ====== ========== ======== ========
pins                SS     read under median   lowest   FF     read under median   lowest
=================== ====== ========== ======== ======== ====== ========== ======== ========
17 to 128 loads     131    130        0.771    0.627    120    120        0.752    0.673
long, 1 or 2 loads  88     59         0.837    0.174    15     8          0.592    0.123
other signal        103    45         1.006    0.523    76     73         0.921    0.458
=================== ====== ========== ======== ======== ====== ========== ======== ========

- A slew margin of 38% catches every pin over the limit on nets of 17 to 128 loads at both corners (the lowest share, 0.627, needs 37.3%), and 99 of 103 and 72 of 76 of the other signal pins. Repair at global route then works on 840 nets at SS instead of 105.
- It catches 59 of 88 and 7 of 15 pins of the long nets with one or two loads. At such pins the estimate reads as little as 0.12 of the limit (39 ps), because their routed wires are far longer than their global routes. No margin in percent reaches them, so they stay with the repeaters of the ECO round (``eco4``).
- At placement the estimate reads lower still: the same 38% catches 54 of 131 pins on nets of 17 to 128 loads at SS. ``SLEW_MARGIN`` serves both stages, so the margin counts at global route.

Values for the flow
-------------------

``flow/layer_rc.tcl`` holds the fitted layer capacitance, the platform layer and via resistance, the fitted ``set_wire_rc -signal`` and the M5 values for the clock wires. It loads through ``LAYER_PARASITICS_FILE`` like the platform file and carries every layer that ``flow/eco_repair.tcl`` reads. Of the four sets timed at global route it gives the narrowest optimistic tail (setup p95 and p99 of +37.0 and +91.5 ps against +58.9 and +108.2 with the platform values). The cost is a pessimistic median (-34.7 ps), and its setup TNS at global route is 14 times the extracted one. The routed fit, which is right for the wires, makes the global-route Elmore delays optimistic, as above. At placement the fitted wire values bring setup TNS and hold at FF close to extraction, and the tail narrows (p99 +116.5 against +160.3 ps), while the placement hold tail widens (p99 +89.3 against +45.6 ps).

``flow/estimate_rc.tcl``, which the flow loads since ``9cc7f9f``, holds the estimate fit of a trial session of this run, made on the first global route (1,122,485 um). Its clock line came from a placement fit that took every clock net to carry the signal values, which holds only behind the clock gates. On that route it read setup at SS of -112.82 ps (TNS -20,121 ps) and hold at FF of -79.25 ps, against -80.90 and -61.35 ps with the platform values. Over the 1,000 worst setup endpoints its 95th and 99th percentiles were +50.2 and +143.3 ps (platform +66.3 and +132.2), and at hold +61.6 and +69.3 ps (platform +74.6 and +81.2). On the final route the estimate fit has the widest setup tail of the four sets, and ``flow/layer_rc.tcl`` is meant to replace it.

What was not checked
--------------------

- One netlist only, the pre-ECO one. The fits hold for this floorplan and for the macro channels as routed here.
- The cause of the two global-route outcomes was not found. Margins and values were measured on one of them.
- The margins were not tried in a build. Whether repair at global route can reach 92 ps setup slack, and what it costs in area and power, is open.
- The Elmore delays add the load pin capacitance of the slow-corner libraries at both corners.
- The hold margin that the rule gives is not proposed, so hold at global route stays unmeasured against a better clock estimate. Routing the long clock leaves on their global routes (``clknet_4_14__leaf_u_bank_arb/write_reg_clk[1]`` runs 140.6 um on M2 to M4) was not looked into.
- How the tree builder uses ``set_wire_rc -clock`` was not measured.
- The extraction of the sign-off command was not compared.
- ``rc_correlation.py`` was seen to fail on a SPEF with one net removed (``extraction: 1 nets not matched``) and on a DEF with M7 removed (``no routed wire on M7``), and the Tcl script on an unknown step.
