r10: a second ECO round on the routed design, to GDS and sign-off
==================================================================

Run r10 took the first ECO round's routed database of r09 (kept as ``5_4_eco_r1.odb``) through the ``eco2`` stage of ``32ef1ed``, the finishing steps and ``make signoff`` (the full sign-off command with ``--record``, then the project's checks, the hand-off views and their check), at 10 threads with seed 7. The stages before ``eco2`` were up to date and did not run.

What the round was for
----------------------

Sign-off run r09 left five kinds of miss. Each was traced before the round was written, on r09's final database timed with its own SPEF at both corners:

- Hold: the edit session of the first round timed the new clock nets without wires. Timed with the SPEF of the routed database, the session read the sign-off's figures exactly (-3.36 ps at the slow corner, -13.60 ps at the fast one, 39 endpoints), so a round that adds no long clock stage can repair hold to a margin.
- Setup: ``5_route.sdc`` keeps the reference register of the port budgets that the SDC chose right after the clock tree. Read again on the routed tree, the SDC chose ``u_comp/rec_words[15]`` instead, and the path from ``m_axi_wready`` read -8.20 ps (sign-off: -9.04 ps), where the written SDC gave +11.57 ps.
- Clock-pin slew: the 19 pins over 60 ps at the slow corner sit on two leaf nets of the write-register trees, ``clknet_4_0__leaf`` of ``write_reg_clk[2]`` and ``[6]`` (68 to 80 ps, 28 to 38 um from their BUFx12), and one of ``[7]``. The first round had moved pins of neighbouring leaves onto them.
- Port skew: measured as the sign-off's helper measures it (the middle of early and late arrival against the mean over every register), ``u_bank_arb/gen_write_reg[2].color[20]`` was 112.2 ps after the 406.0 ps mean at the slow corner, the sign-off's own figures, behind two of the first round's clock stages; ``u_decomp/g_cycle[0].g_position[1].color[30]`` was 91.2 ps after it, which sign-off counted as the second register over.

Two edit sessions were stopped before they wrote a database, and the script was corrected between them: the first counted clock gates and ``pclk`` registers as port registers and judged arrivals by the late arrival alone; the second counted every register that ``scan_en`` reaches, because the flow leaves ``scan_en`` free. The round that ran counts only registers of ``clk`` behind the ``bp_``, ``tl_``, ``m_axi_``, ``scan_in`` and ``scan_out`` ports, with the helper's measure.
- Electrical: resizing alone had left 76 slew pins at SS and two AOI21x1 outputs over the capacitance limit, with no larger cell of their family.

ECO round
---------

Extraction took 1.5 min, the edit session 7 min, the router 1 h 41 min (peak 43.0 GB of the machine's 47 GB); the stage took 6,564 s. At the slow corner the edit session found 198 setup endpoints under the 15 ps margin, 239 hold endpoints under 8 ps, 19 clock pins over 60 ps and 73 drivers whose loads see more than 290 ps or that are over their capacitance limit.

Edits, in order:

- Clock pins: one BUFx12 (LVT) at the centroid of the pins over 60 ps on each of the three nets (9, 1 and 9 pins).
- Port registers: ``gen_write_reg[2].color[20]`` moved from the first round's stage to ``clknet_3_0_0_u_bank_arb/write_reg_clk[2]`` (estimated 21.6 ps from the mean), ``u_decomp/g_cycle[0].g_position[1].color[30]`` to ``clknet_1_0_0`` of its own tree (estimated 63.5 ps: no net of its tree within 40 um reaches the limit).
- ``repair_design`` (10% slew and 5% capacitance margin): 83 slew and 2 capacitance violations found, 61 buffers inserted in 83 nets, 3 cells resized.
- ``repair_timing`` (sizing and Vt swap only) to the 15 ps margin: 39 cells resized (12 up, 27 Vt).
- 238 hold endpoints under 8 ps got 252 BUFx2 hold buffers.

355 instances were new or resized (largest legalization move 19 um), and 714 nets lost their wires, ``u_tile_buf/mask_rdata[32]`` among them. The router's steps:

====== ============================== ============ ===========
step   kind                           violations   elapsed
====== ============================== ============ ===========
setup  pin access, track assignment   --           10.3 min
0      incremental, every worker      4,132        43.4 min
1      repair, offset -1, cost 8      71           37.1 min
2      repair, offset -2, cost 8      4            5.5 min
4      repair, offset -4, cost 8      1            1.8 min
21     repair, offset 0, cost 32      1            seconds a step
====== ============================== ============ ===========

The violation left is again the M4 spacing between a wire of ``u_tile_buf/mask_rdata[32]`` and the mask SRAM ``u_tile_buf/u_mask_0`` at (35.640 to 35.664, 130.560 to 130.608 um), on the SRAM's west edge: the net joins ``u_mask_1``'s ``rd_out[0]`` and passes along ``u_mask_0``. Routed again from scratch, it took the same place.

Finishing and views
-------------------

``make final`` took 641 s. The final database has 221,788 instances: 90,791 logic cells, 10 macros and 130,987 taps and fill cells. ``make signoff`` then wrote the hand-off views (slow and fast Liberty models, one session a corner, abstract LEF, GDS, netlist, SPEF and SDC) and read them back with ``check_views.py``, which passed: 1,448 signal port bits alike in the LEF, the netlist and both models, 2,117 timing arcs in each model, and all 755 clock-to-output arcs faster in the fast model.

Sign-off
--------

The sign-off command took about 1,780 s; its verdict is OPEN (24 checks pass; routing, slack, clocks and electrical open).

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
ir           VDD 1.11% (7.74 mV at ``u_color_0_0``), VSS 1.07% (7.49 mV at ``u_mask_1``)
drc          pass: 0 markers beyond the 148,889 stock ones on the sampled windows
rtl          pass, 7 of 7
exceptions   pass
constrained  pass
sdc          pass
goals        pass, 4 of 4
routing      1 violation (M4 spacing, ``mask_rdata[32]`` at ``u_mask_0``), no open or short; 961,678 um of wire, 1,180,814 vias
slack        setup func SS -7.29 ps (6 endpoints, -0.013 ns in all), worst ``u_decomp/rf_wr_buf`` to ``u_tile_buf/u_color_0_0/u_ram/ce_in``; TT +126.9, FF +183.1; shift SS +532.8, TT +654.6, FF +714.4; hold -9.05 ps SS (1 endpoint), -10.79 ps TT (8), -17.08 ps FF (13) in both modes, worst ``u_bank_arb/gen_line_data[5].mask[14]`` to the scan input of ``u_bank_arb/gen_write_reg[7].color[26]`` at FF; pulse width met
clocks       port skew passes at every corner (SS 43.5 ps, TT 32.7, FF 28.2, limit 46.9; 0 of 2,430 port registers over); clock-pin slew at TT up to 65.5 ps (``u_bank_arb/gen_write_reg[7].color[13]``), 2 of 17,626 pins over 60 ps
electrical   capacitance passes (worst 20.2 fF at SS); slew: 56 pins over 320 ps at SS (worst ``u_tile_buf/_6808_/B2``, 358 ps), 43 at TT, 85 at FF (worst ``u_pack/_16554_/A2``, 354 ps)
============ ==================================================================================================

Against r09: setup WNS from -9.04 to -7.29 ps and from 38 to 6 endpoints; port skew and capacitance pass; clock-pin slew from 18 pins to 2; slew pins from 76 to 56 at SS and from 154 to 85 at FF. Hold is worse: -17.08 ps against -13.60 at FF.

Why hold got worse
------------------

The 13 endpoints that miss hold at FF are scan inputs of registers behind the round's new clock buffers, fed by short scan hops. At ``u_bank_arb/gen_write_reg[7].color[26]`` the round's BUFx12 (``eco_r2_clkbuf_124190``) stands at the one far pin of its net, at the end of the same 40 um wire that the pin had before: sign-off gives the stage 46.8 ps at FF, while the edit session, which had no wires for the new net, saw about a third of that and inserted hold buffers for the smaller figure. A buffer at a single far pin moves its clock later without shortening its wire. The next round should leave the clock trees alone, or time the new clock nets with estimated wires before it repairs hold.

Project checks
--------------

check_cells (netlist and database), check_floorplan, the four-state simulation, the scan shift simulation (16 chains, 17,626 flops), check_bands and check_views pass.

check_clock now reads the sign-off's own copy of the final database with its SPEF. On r09 it had read ``6_final.odb``, whose tree-builder net names escape their slashes while the SPEF's do not, so over a thousand clock nets went without parasitics (``STA-1650``, net not found) and its arrivals came out low (464.5 ps against sign-off's 518.2 for ``gen_write_reg[2].color[20]``); that was the difference between the two that r09 left open. The check now also fails when a driver with loads has no parasitics. In ``make signoff`` it failed: 1,715 drivers without parasitics, which were 1,710 dummy loads of the tree builder, two unread inputs and three clock buffers that the two rounds' moves left without loads. None of them drives a pin, so the check now counts drivers without loads apart. Its run after the change is in the README's table.

Next round
----------

The third round (``eco3`` stage, ``flow/eco_round.tcl``) makes no new clock net and times hold on extracted wires only. Its edit session ran once on this run's routed database, outside the stage, to try the script: at the slow corner it found 125 setup endpoints under 15 ps, 248 hold endpoints under 10 ps, 25 clock pins over 52 ps and 36 drivers over 290 ps or their capacitance limit; it resized 4 clock drivers from BUFx12 to BUFx12f (the leaf nets of ``write_reg_clk[2]``, ``[6]`` and two of ``[7]``), ``repair_design`` inserted 8 buffers in 40 nets, ``repair_timing`` resized 27 cells (12 up, 15 Vt), and 263 BUFx2 went to the 248 hold endpoints; 299 instances were new or resized and 588 nets would be routed again. That database was not routed; the stage has not run.
