r12: a fourth ECO round; setup, hold and slew met at sign-off
=============================================================

Run r12 took the third ECO round's routed database of r11 (kept as ``5_4_eco_r3.odb``) through the ``eco4`` stage of ``93495fb``, the finishing steps and ``make signoff`` (the full sign-off command with ``--record``, then the project's checks, the hand-off views and their check), at 10 threads with seed 7. The stages before ``eco4`` were up to date and did not run.

What the round was for
----------------------

Each edit answers a miss of r11 that was read on its database before the round was written (``runs/r11_eco3.rst``):

- Setup: 39 of r11's 45 misses lay behind ``u_unpack/wire24508``, a BUFx16f that the third round's ``repair_design`` had put on a net of 72 loads. The round takes it out again: its loads go back to its input net, and the cell and its output net are deleted. ``remove_buffers`` was tried first and stopped with GRT-0703 (no segment at a pin) under incremental global routing; the stage was then rerun with the reconnection.
- Slew: the pins over 320 ps sat on long nets of one or two loads behind BUFx12 drivers and on a few nets of 17 to 128 loads. Each signal net with a load over 290 ps at either corner gets one BUFx12f: half way between driver and far pins when every load is far, since a repeater halves the wire on each side, and at the far pins' centroid when some loads are near.
- Clock-pin slew: clock pins over 50 ps at the slow corner move to a leaf net of their own tree and depth whose driver is within 25 um and whose own pins read under 45 ps, at most two a net. No clock net is made.
- ``repair_design`` does not run; setup sizing to 15 ps and hold strings to 10 ps follow.

ECO round
---------

Extraction took 5 min, the edit session 4 min, the router 1 h 22 min (peak 43.3 GB); the stage took 5,299 s. At the slow corner the edit session found 74 setup endpoints under 15 ps, 6 hold endpoints under 10 ps and 25 clock pins over 50 ps. Its edits:

- ``u_unpack/wire24508`` removed, its 72 loads back on ``u_unpack/net24193``.
- 2 clock pins of ``write_reg_clk[4]`` (50.6 and 50.7 ps) moved to a leaf 24.3 and 21.1 um away. The other 23, among them the pins of ``clknet_4_0__leaf`` of ``write_reg_clk[7]`` (up to 71.2 ps at the slow corner at ``gen_write_reg[7].color[13]``), had no such leaf within 25 um and stayed.
- 31 BUFx12f repeaters: 22 half way on nets whose every load was over 290 ps (worst 358 ps at ``u_tile_buf/net9949``), 9 at the centroid of the far pins (48 of 82 loads of ``u_pack/net11575``, 31 of 82 of ``u_decomp/net11750``, 21 of 93 of ``u_tile_buf/net10824``, 10 of 128 of ``u_tile_buf/net12539`` and five smaller nets).
- ``repair_timing`` did not run: after the edits the session found no setup endpoint under 15 ps. It timed the new nets without wires and the merged ``u_unpack`` net on the parasitics of its short input part, so that reading was optimistic; sign-off's is below.
- 6 hold endpoints under 10 ps got 6 BUFx2.

37 instances were new or resized (largest legalization move 15.0 um) and 77 nets lost their wires. The router's steps:

====== ============================== ============ ===========
step   kind                           violations   elapsed
====== ============================== ============ ===========
setup  pin access, track assignment   --           about 9 min
0      incremental, every worker      1,663        35.1 min
1      repair, offset -1, cost 8      54           34.2 min
2      repair, offset -2, cost 8      2            2.6 min
4      repair, offset -4, cost 8      1            1.0 min
21     repair, offset 0, cost 32      1            seconds a step
====== ============================== ============ ===========

With 77 nets to route the two steps that visit every worker took as long as with 588 in r11: the router's cost here is per worker, not per net. The violation left is the M4 spacing between the two mask SRAMs (``runs/r11_eco3.rst``).

Finishing and views
-------------------

``make final`` took 662 s. The final database has 222,120 instances: 91,098 logic cells (14,057 um2), 10 macros and 131,012 taps and fill cells; utilization 59.07%. The hand-off views took 226 s, and ``check_views.py`` passed on them (2,117 arcs in each model, all 755 clock-to-output arcs faster in the fast model).

Sign-off
--------

The sign-off command took about 1,970 s. Its verdict is FAIL: every item of slack and electrical passed, and both groups failed only on the sign-off's rule that a pending row under which nothing fails must be removed. The two rows were removed after the run; a run of ``--only slack,electrical,clocks,routing`` with its own ``--out`` then judged the same database with the rows gone: slack passed, 36 of 36 items, and electrical, 13 of 13.

============ ==================================================================================================
check        result
============ ==================================================================================================
lock         pass
design       pass, 14 of 14
structure    pass, 7 of 7
bench        pass, 16 of 16; spill/refill 293/291 cycles at 2:1, 557/562 raw
coverage     pass, 3 of 3 (99.4% of lines, 99.1% of branches)
crossings    pass, 5 of 5
equiv        pass, 6 of 6
mutants      pass, 2 of 2
parasitics   pass
corners      pass
grid         pass
lvs          pass, 7 of 7
gatesim      pass, 24 of 24
power        108.0 mW at TT on ``test=workload``: internal 43.6, switching 10.9, leakage 1.5, clock 7.8
macros       pass
ir           VDD 1.11% (7.74 mV at ``u_color_0_0``), VSS 1.07% (7.49 mV at ``u_mask_1``), limit 2%
drc          pass: 0 markers beyond the 149,024 stock ones on the sampled windows
rtl          pass, 7 of 7
exceptions   pass
constrained  pass
sdc          pass
goals        pass, 4 of 4
slack        every item met: setup func SS +6.80 ps (``u_unpack/queue_out[1]`` to ``u_unpack/g_group[3].beat[1]``), TT +126.1, FF +183.0; shift SS +532.8, TT +654.6, FF +714.4; hold +26.2 ps at SS, +16.7 at TT, +5.2 at FF (``u_bank_arb/current_req[247]`` to ``u_bank_arb/gen_write_reg[4].color[58]``) in both modes; pulse width and minimum period met; failed on the pending row only
electrical   every item met: slew 0 pins over 320 ps at every corner (worst ``u_unpack/_26283_/A2``: 304.5 ps at SS, 305.4 at TT, 319.7 at FF); capacitance worst 20.3 fF of 23.04; failed on the pending row only
clocks       port skew passes at every corner (SS 43.3 ps, TT 32.6, FF 28.4, limit 46.9); clock-pin slew at TT 66.1 ps at ``u_bank_arb/gen_write_reg[7].color[13]``, 2 of 17,626 pins over 60 ps
routing      1 violation (M4 spacing between ``u_mask_1``'s ``rd_out[0]`` and ``u_mask_0``), no open or short; 960,280 um of wire, 1,183,139 vias
============ ==================================================================================================

Against r11: setup from -24.72 ps (45 endpoints) to +6.80 ps; slew from 52, 46 and 70 pins at SS, TT and FF to none; hold stays met (+9.65 to +5.20 ps at FF). The clock-pin slew and the routing violation are unchanged.

Notes
-----

- The worst slew left, 319.7 ps at FF at ``u_unpack/_26283_/A2``, is 0.3 ps under the limit. It lies on the ``u_unpack`` net that got its 72 loads back. The round took the buffer out before it chose repeaters, but the session timed the merged net on the parasitics of its short input part, so those loads read far under 290 ps there and got none.
- The two TT clock pins sit on ``clknet_4_0__leaf`` of ``write_reg_clk[7]``, which has no other leaf of its tree and depth within 25 um. Sign-off allows 60 ps at TT. A repeater on that leaf (a new clock net) or a rerun of the clock tree would cure it; the first made hold worse in r10 when its net was timed without wires.

Project checks
--------------

check_cells (netlist and database: SLVT 15.2%, 4,595 clock-tree cells all LVT), check_floorplan, the four-state simulation, the scan shift simulation (16 chains, 17,626 flops), check_bands, check_clock (``scan_*`` registers 43.3 ps at SS, as in sign-off; 1,715 drivers without parasitics, none with loads) and check_views pass.
