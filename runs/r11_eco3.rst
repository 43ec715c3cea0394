r11: a third ECO round on the routed design, to GDS and sign-off
=================================================================

Run r11 took the second ECO round's routed database of r10 (kept as ``5_4_eco_r2.odb``) through the ``eco3`` stage of ``994bcfc``, the finishing steps and ``make signoff`` (the full sign-off command with ``--record``, then the project's checks, the hand-off views and their check), at 10 threads with seed 7. The stages before ``eco3`` were up to date and did not run.

What the round did
------------------

The round (``flow/eco_round.tcl``) makes no new clock net and times hold on the extracted wires of r10's routed database, since r10's hold misses came from the second round's new clock nets, which its edit session had timed without wires. Extraction took 6 min, the edit session 5 min, the router 1 h 23 min; the stage took 5,314 s. At the slow corner the edit session found 125 setup endpoints under the 15 ps margin, 248 hold endpoints under 10 ps, 25 clock pins over 52 ps and 36 drivers whose loads see more than 290 ps or that are over their capacitance limit. Its edits, in order:

- Clock drivers: the four leaf nets with pins over 52 ps (``clknet_4_1__leaf`` of ``write_reg_clk[6]`` and ``[2]``, ``clknet_4_0__leaf`` and ``clknet_4_3__leaf`` of ``write_reg_clk[7]``) got BUFx12f in place of their BUFx12, by ``swapMaster``.
- ``repair_design`` (10% slew and 5% capacitance margin): 40 slew violations found, 8 buffers inserted in 40 nets. It warned that it had no estimated parasitics (EST-0027) and judged the new nets by its own estimate.
- ``repair_timing`` (sizing and Vt swap only) to the 15 ps margin: 27 cells resized (12 up, 15 Vt).
- 248 hold endpoints under 10 ps got 263 BUFx2 hold buffers.

299 instances were new or resized (largest legalization move 13.2 um) and 588 nets lost their wires. Timed before routing, the session saw no endpoint under 0 ps at either corner. The router's steps:

====== ============================== ============ ===========
step   kind                           violations   elapsed
====== ============================== ============ ===========
setup  pin access, track assignment   --           about 8 min
0      incremental, every worker      2,202        35.8 min
1      repair, offset -1, cost 8      41           36.1 min
2      repair, offset -2, cost 8      2            seconds
4      repair, offset -4, cost 8      1            1.0 min
21     repair, offset 0, cost 32      1            seconds a step
====== ============================== ============ ===========

The violation left is the same M4 spacing at ``u_mask_0``'s west edge as in r08 to r10 (see below for its cause).

Finishing and views
-------------------

``make final`` took 744 s. The final database has 222,092 instances: 91,062 logic cells, 10 macros and 131,020 taps and fill cells. The hand-off views took 231 s, and ``check_views.py`` passed on them: 1,448 signal port bits alike in the LEF, the netlist and both models, 2,117 timing arcs in each model, all 755 clock-to-output arcs faster in the fast model.

Sign-off
--------

The sign-off command took about 1,930 s; its verdict is OPEN (24 checks pass; routing, slack, clocks and electrical open).

============ ==================================================================================================
check        result
============ ==================================================================================================
lock         pass
design       pass, 14 of 14
structure    pass, 7 of 7 (10 constant outputs and 2 unread inputs listed with reasons)
bench        pass, 16 of 16; spill/refill 293/291 cycles at 2:1, 557/562 raw
coverage     pass, 3 of 3 (99.4% of lines, 99.1% of branches)
crossings    pass, 5 of 5
equiv        pass, 6 of 6
mutants      pass, 2 of 2 (30 of 30, 20 of 20 in control)
parasitics   pass
corners      pass
grid         pass
lvs          pass, 7 of 7
gatesim      pass, 24 of 24
power        108.0 mW at TT on ``test=workload``: internal 43.6, switching 10.9, leakage 1.5, clock 7.8
macros       pass
ir           VDD 1.11% (7.74 mV at ``u_color_0_0``), VSS 1.07% (7.49 mV at ``u_mask_1``), limit 2%
drc          pass: 0 markers beyond the 149,004 stock ones on the sampled windows
rtl          pass, 7 of 7
exceptions   pass
constrained  pass
sdc          pass
goals        pass, 4 of 4
routing      1 violation (M4 spacing, ``mask_rdata[32]`` at ``u_mask_0``), no open or short; 961,976 um of wire, 1,183,288 vias
slack        setup func SS -24.72 ps (45 of 36,534 endpoints, -0.436 ns in all), worst ``u_unpack/queue_out[1]`` to ``u_unpack/g_group[3].beat[1]``; TT +126.5, FF +183.4; shift SS +532.8, TT +654.6, FF +714.4; hold met in both modes: +27.5 ps at SS, +16.5 at TT, +9.7 at FF; pulse width met
clocks       port skew passes at every corner (SS 43.3 ps, TT 32.5, FF 28.3, limit 46.9; 0 of 2,430 port registers over); clock-pin slew at TT up to 66.1 ps (``u_bank_arb/gen_write_reg[7].color[13]``), 2 of 17,626 pins over 60 ps
electrical   capacitance passes (worst 20.3 fF); slew: 52 pins over 320 ps at SS (worst ``u_tile_buf/_6808_/B2``, 358 ps), 46 at TT, 70 at FF (worst ``u_pack/_16554_/A2``, 354 ps)
============ ==================================================================================================

Against r10: hold passes at every corner (r10: -17.08 ps at FF, 13 endpoints); slew pins from 56 to 52 at SS and from 85 to 70 at FF. Setup is worse (-24.72 ps at 45 endpoints against -7.29 at 6), and the two clock pins at TT stay over (66.1 ps against 65.5).

Why setup got worse
-------------------

The worst path was read on r10's routed database (``5_4_eco_r2.odb`` with its SPEF) and on r11's (``5_4_eco_r3.odb`` with ``6_final.spef``) in OpenSTA at the slow corner, with the SDC read again as the rounds read it; r11's figure equals the sign-off's. In r10 the path had +4.92 ps. The round's ``repair_design`` put a BUFx16f, ``u_unpack/wire24508``, behind ``u_unpack/wire24218`` on the net of 72 loads that fans ``queue_out[1]``'s select out to the group-3 beat registers: the new stage costs 30.6 ps and the path 29.7 ps in all. The edit session had timed the new net without wires and saw no miss. 39 of the 45 endpoints under 0 ps lie behind that buffer; the other six are write-data pins of ``u_color_1_3`` and ``u_color_0_3`` (-4.80 ps and better). Even behind the new buffer, 24 of its 72 loads read over 300 ps of slew.

The round's clock-driver swaps did not bring the two TT clock pins under 60 ps: at ``gen_write_reg[7].color[13]`` the wire, not the driver, sets the slew.

The routing violation
---------------------

The mask macros stand in one column as the plan has them, ``u_mask_1`` (y 130.56 to 172.56 um) directly on ``u_mask_0`` (88.56 to 130.56 um). Read from the final database: the macro's pin ``rd_out[0]`` is an M4 shape 48 to 72 nm above the macro's lower edge, and the macro's M4 obstruction covers its whole outline. In the column, ``u_mask_1``'s ``rd_out[0]`` therefore lies 48 nm above ``u_mask_0``'s M4 obstruction, and the router flags the wire on that pin against it at (35.640 to 35.664, 130.560 to 130.608 um), whichever way the net is routed. This is why four runs and a rerouted net left it. It needs a gap between the two mask macros, a change of the floorplan that reruns every stage after it; it was not tried.

Project checks
--------------

check_cells (netlist and database), check_floorplan, the four-state simulation, the scan shift simulation (16 chains, 17,626 flops), check_bands, check_clock (1,715 drivers without parasitics, none with loads) and check_views pass.
