r09: one ECO round on the routed design, to GDS and sign-off
============================================================

Run r09 took the router's database of r08 (``5_route_drt.odb``: r06's global-route database through the two route stages of ``2f77762``) through the ECO stage of ``7526bf8`` with one round (``ECO_ROUNDS = 1``), the finishing steps and ``make signoff`` (the full sign-off command with ``--record``, then the project's checks), at 10 threads with seed 7. ``make views`` wrote the hand-off views from the same final database.

Why the clock pins were slow
----------------------------

The 432 ps slew of r08 at six ``u_bank_arb/gen_write_reg[1]`` clock pins (TT) came from the leaf net ``clknet_4_14__leaf_u_bank_arb/write_reg_clk[1]``: its BUFx12 sits at x = 69 um and drives two registers next to it and six at x = 112 to 116 um, through 232 um of routed wire (72 um of it on M3). The tree builder placed it there: the clock tree database (``4_cts.odb``) has the same leaf positions. The gated trees of the write registers are H-trees over sinks spread about 100 um by 94 um (136 sinks behind each gate, ``CTS-0101``: average sink wire length 90.4 um for ``write_reg_clk[1]``), and several of their 16 leaves sit 30 to 45 um from the centroid of their sinks. The main tree's leaf ``clknet_leaf_5_clk`` likewise drives the clock gate of ``u_decomp/g_cycle[0]`` 86 um away (221 ps at TT). The tree builder's settings were not changed in this run; the ECO repairs the sinks.

ECO round
---------

Extraction took 2 min, the edit session 8 min, the router 1 h 54 min (peak 45.4 GB of the machine's 47 GB). The edit session read the extracted SPEF at both corners and found, at the slow corner:

- 290 setup endpoints under the 10 ps margin (worst -57.72 ps, TNS -2.30 ns), 187 hold endpoints under 5 ps (worst -8.04 ps at the fast corner), no antenna violation;
- 282 register, clock-gate or SRAM clock pins over 50 ps (``ECO_CLOCK_SLEW``), and 161 drivers whose loads see more than 290 ps (``ECO_SLEW``) or that are over their capacitance limit.

Edits, in order:

- Clock sinks: 97 pins hung on the nearest leaf of their own tree and depth within 20 um; the far sinks of 40 nets got 87 BUFx12 (LVT) stages, one at their centroid and one more every 35 um back towards the driver (1 to 3 stages a net).
- Drivers: three passes resized 128, 63 and 58 drivers to the next larger equivalent cell of their own threshold voltage. 18 drivers have no larger equivalent (for example the ``AOI21x1_ASAP7_75t_SL`` outputs ``u_decomp/_6226_`` and ``_5990_`` that are over their capacitance limit), and 13 are registers, which the round leaves alone.
- ``repair_timing`` (sizing and Vt swap only): 231 cells resized (97 up, 134 Vt), setup WNS +10.09 ps as the timer saw it, with the new nets unextracted.
- 123 hold endpoints under 5 ps got 130 BUFx2 hold buffers.

525 instances were new or resized, and 1,128 nets lost their wires. The router's steps:

====== ============================== ============ ===========
step   kind                           violations   elapsed
====== ============================== ============ ===========
setup  pin access, track assignment   --           11 min
0      incremental, every worker      12,817       42.6 min
1      repair, offset -1, cost 8      302          48.5 min
2      repair, offset -2, cost 8      53           5.4 min
3      repair, offset -3, cost 8      1            5.2 min
21     repair, offset 0, cost 32      1            seconds a step
====== ============================== ============ ===========

The violation left is the one that r08's route left: M4 spacing between a wire of ``u_tile_buf/mask_rdata[32]`` and the mask SRAM ``u_tile_buf/u_mask_0`` at its pin (35.652, 130.584 um).

Finishing and views
-------------------

``make final`` took 830 s. The final database has 221,398 instances: 90,475 logic cells, 10 macros and 130,913 taps and fill cells. ``make views`` took 301 s and wrote the slow and fast Liberty models (one session a corner), the abstract LEF, GDS, netlist, SPEF and SDC to ``build/handoff``; nothing reads the views back yet.

Sign-off
--------

``make signoff`` took 2,311 s for the sign-off command; its verdict is OPEN (24 checks pass; routing, slack, clocks and electrical open).

============ ==================================================================================================
check        result
============ ==================================================================================================
lock         pass
design       pass, 14 of 14
structure    pass, 7 of 7 (10 constant outputs and 2 unread inputs listed with reasons)
bench        pass, 16 of 16; spill/refill 293/291 cycles at 2:1, 557/562 raw
coverage     pass, 3 of 3
crossings    pass, 5 of 5
equiv        pass, 6 of 6
mutants      pass, 2 of 2
parasitics   pass
corners      pass
grid         pass
lvs          pass, 7 of 7
gatesim      pass, 24 of 24
power        108.0 mW at TT on ``test=workload``: internal 43.6, switching 10.9, leakage 1.5, clock 7.7
macros       pass
ir           VDD 1.11% (7.74 mV at ``u_color_0_0``), VSS 1.07% (7.49 mV at ``u_mask_1``)
drc          pass: 0 markers beyond the 148,504 stock ones on the sampled windows
rtl          pass, 7 of 7
exceptions   pass
constrained  pass
sdc          pass
goals        pass, 4 of 4
routing      1 violation (M4 spacing, ``mask_rdata[32]`` at ``u_mask_0``), no open or short; 961,986 um of wire, 1,175,245 vias
slack        setup func SS -9.04 ps (38 endpoints, -0.160 ns in all), worst ``m_axi_wready`` to ``u_axi_mgr/m_axi_wstrb[27]``; hold -3.36 ps SS, -9.76 ps TT, -13.60 ps FF in both modes (39 endpoints at FF), worst ``u_seq/cl_wr_addr[7]`` to the scan input of ``u_seq/cl_wr_addr[1]``
clocks       clock-pin slew at TT up to 73.4 ps (``u_bank_arb/gen_write_reg[2].color[26]``), 18 of 17,626 pins over 60 ps; port skew 112.2 ps at SS (``u_bank_arb/gen_write_reg[2].color[20]`` at 518.2 ps, mean 406.0), 85.6 at TT, 70.2 at FF, 2 of 2,430 port registers
electrical   slew: 76 pins over 320 ps at SS (worst ``u_decomp/g_cycle[0].g_position[0].color[20]`` scan input, 390 ps), 51 at TT, 154 at FF; capacitance: ``u_decomp/_6226_/Y`` 28.35 fF and ``_5990_/Y`` 26.32 fF at SS (limit 23.04)
============ ==================================================================================================

Setup WNS by mode and corner: func SS -9.04 ps, TT +114.6, FF +179.1; shift SS +532.8, TT +654.6, FF +714.4. Hold WNS: SS -3.36 ps, TT -9.76, FF -13.60 in both modes. The worst path of each mode is in ``runs/r09_worst_paths.txt``.

What the round did and did not do: setup improved from -57.72 to -9.04 ps and the clock-pin slew from 432 to 73.4 ps (157 to 18 pins), the electrical slew misses fell from 342 to 76 pins at SS. Hold got worse and now misses at every corner: the clock stages moved some sinks later (``u_seq/cl_wr_addr[1]`` sits behind three new stages on ``clknet_5_15_0_clk_regs``) while the edit session timed the new clock nets without wires, so it saw less delay than the router's wires give. For the same reason two stages put ``u_bank_arb/gen_write_reg[2].color[20]`` (on ``clknet_4_3__leaf_u_bank_arb/write_reg_clk[2]``), which ends a scan chain and so counts as a port register, 112 ps after the mean: on a sink whose wire was not long, the stages add more delay than they take away. The round has no check of the sinks' arrival against the mean. The worst setup path is now an AXI input whose capturing register's clock arrives 80 ps ahead of the mean that the port budget counts from.

The project's checks after the sign-off command: ``check_cells.py`` passes on the final netlist and database (90,475 logic instances: 29,778 LVT, 46,939 RVT, 13,758 SLVT, 15.2% SLVT; 4,592 clock-tree cells, all LVT). ``check_floorplan.py`` passes on the final database, scan chains included (16 chains, 17,626 flops). The four-state simulation passes (3,003 clk and 271 pclk checks), the scan shift simulation passes (16 chains, 17,626 flops, 1,268 shift cycles) and ``check_bands.py`` passes. ``make check-clock`` fails, as the sign-off does: ``scan_*`` registers up to 84.0 ps from the mean at SS and 59.4 ps at TT. It times ``gen_write_reg[2].color[20]`` at 494.1 ps late and 435.0 ps early at SS, and judges the middle of the two against the mean of the middles (380.6 ps), while the sign-off gives 518.2 ps against 406.0 ps; the difference between the two methods was not worked out.

What was not run
----------------

A second ECO round: the stage runs at most one round from the router's database, and a round takes about 2 h 15 min with the router, too long to run again in this session. The first route part was not rerun (its database is still the r07 diagnostic route's). The hand-off views were written but not read back by any check.
