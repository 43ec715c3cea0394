r24: ECO stage of the rebuild
=============================

Run r24 ran ``make eco`` of ``20c2cab`` (the flow of ``54d71e2``) on the router's database of run r23 (``5_route_drt.odb``). The stamps of every stage up to the route held, so only the ECO stage ran. Its router ran at 14 threads with nothing else of size on the machine, its edit session at 4 threads. Figures are at SS unless given otherwise, hold at FF. The router stopped with an error after 2 h 10 min, so no routed database was written, and finishing and sign-off did not run.

ECO stage
---------

Extraction took 2 min at 14 threads. The edit session loaded and timed the three corners in 210 s and took 374 s in all. Against the extraction, the unit RC of ``flow/layer_rc.tcl`` estimates the wire capacitance of 2,030 unchanged nets at a median of 1.10 times the extracted value (10% to 90%: 0.90 to 1.41), and the Elmore delay to the farthest load at 1.28 (0.90 to 1.91).

The edits, from the session's own lines::

    eco_repair: before: slow, setup 54.20 ps (0 under 0, 0 under 10), hold 20.09 ps (0 under 0, 0 under 10), 45 pins over their slew limit
    eco_repair: before: typical, ... clock sinks up to 51.30 ps (12 of 19356 over 50 ps, 0 over 60.0 ps)
    eco_repair: before: fast, setup 238.61 ps, hold 1.97 ps (0 under 0, 451 under 10), 67 pins over their slew limit
    eco_repair: slew and capacitance, pass 1: 3 nets, 0 drivers resized, 3 repeaters
    eco_repair:   clkbuf_leaf_150_clk BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L
    eco_repair: hold: 465 BUFx2 in place, 0 taken out for setup, 0 endpoints under 10 ps left, 11 s
    eco_repair: 469 new or resized instances, 932 nets to route again
    eco_repair: after: slow, setup 36.40 ps (0 under 0, 0 under 10), hold 23.69 ps, 0 pins over their slew limit
    eco_repair: after: typical, ... clock sinks up to 49.73 ps (0 of 19356 over 50 ps, 0 over 60.0 ps)
    eco_repair: after: fast, setup 238.61 ps, hold 10.00 ps (0 under 0, 0 under 10), 0 pins over their slew limit

The slew limit here is the stage's margin of 288 ps against the sign-off's 320 ps. The three repeaters (BUFx12f) went onto scan-enable nets of 62 to 93 ``SE`` loads, each driven by a BUFx16f or BUFx24 that the global route's repair had put in (``wire27053``, ``wire27054``, ``wire27056``). Their loads reached 350 ps, over the sign-off's 320 ps, so the routed database of r23 would fail the electrical check at SS without the stage. Each of these nets spans 55 to 84 um north to south through the macro channels. Legalization moved the 469 new or resized cells by up to 4.7 um and no other cell.

ECO router
----------

Pin access found access points on every pin (``#stdCellPinNoAp = 0``) in 5 min 33 s. The incremental step, which routes the 932 nets without wires and visits every worker, took 1 h 18 min 49 s, 17 h 14 min of CPU and peaked at 33.3 GB, and ended with 7,862 violations, against 1,663 after the same kind of step in r12's fourth ECO round::

    Completing 30% with 3183 violations.    elapsed time = 00:20:35, memory = 30751.45 (MB).
    Completing 100% with 7769 violations.   elapsed time = 01:18:48, memory = 29701.15 (MB).
    [INFO DRT-0267] cpu time = 17:13:42, elapsed time = 01:18:49, memory = 29701.24 (MB), peak = 33272.39 (MB)
    eco_route: incremental step, 7862 violations

============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
type           M1    M2     V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Metal Spacing  2,918 4,067  0     16    0     11    0     8     0     22    0     3
Short          0     31     1     22    0     26    4     39    3     171   9     63
eolKeepOut     0     69     0     17    0     22    0     45    0     39    0     9
CutSpcTbl      0     0      0     0     19    0     15    0     68    0     25    0
Recheck        0     9      0     9     0     14    0     29    0     24    0     8
EOL            0     3      0     3     0     6      0    7     0     8     0     0
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Nine in ten are metal spacing on M1 and M2, where the step routes almost nothing new. The first repair step (window offset -1) brought the count to 3,733 at 60% of its workers in 47 min, and at 70% the router stopped the session::

    [ERROR DRT-1231] Pin u_unpack/g_group\[0\].beat\[3\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_axi_mgr/g_rb_entry\[0\].data\[72\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 27 DRT-1231

Both pins are scan enables of flops that the edits did not touch, on routed nets that the edits did not touch either (``net17150`` and ``net16841``, 45 and 37 loads, driven by placement buffers), and the database holds one preferred access point for each. Their neighbours in the row are cells of the route stage, none of the ECO's. A repair step rips up every net with a violation in its window, so it came to reroute these nets, which the incremental step had left alone. Pin access reported an access point for every pin at the start of the session, so the router lost these two between pin access and the repair step, a fault that the stage cannot repair from its side. The stage wrote no database and ``make eco`` failed; its stamp is not written.

Supply pins of inserted cells
-----------------------------

While looking for the cause of the M1 and M2 violations, we counted the supply pins without a net in the databases of the rebuild:

======================== ================== ===============================================================
database                 supply pins open   cells
======================== ================== ===============================================================
``4_cts.odb``            16,058 of 199,646  8,011 hold buffers, 16 rebuffers, 2 clones of the clock tree stage
``5_1_grt.odb``          19,904 of 203,492  with 8,761 hold buffers, 798 wire buffers, 218 rebuffers, 171 slew buffers, 4 clones
``5_route_drt.odb``      260,894 of 444,482 with 120,488 fill cells and 7 hook buffers
``5_4_eco_edit.odb``     20,854 of 204,442  fill removed, with the ECO's new cells
======================== ================== ===============================================================

Every cell that the resizer inserts after the clock tree stage's own ``global_connect``, and every fill cell, has its ``VDD`` and ``VSS`` pins on no net until the finishing step's ``global_connect``. The router therefore sees the rail pins of about 10,000 cells as pins of no net lying on the supply rails. The route stage reached 0 violations with them in r23, so they are not by themselves a violation that the router cannot clear. Whether they cause the ECO step's M1 and M2 spacing markers is tested below.

Clock figures of the routed database
------------------------------------

``flow/clock_signoff.tcl`` reads the clock tree stage's report again on a routed database with extracted parasitics, one corner a session, and adds the SRAM clock pins, the SRAM inputs and the clock-gating checks. ``make clock-figures`` runs it on the final database with the sign-off's parasitics. Here it ran by hand on r23's routed database with the ECO stage's extraction (``5_4_eco.spef``), at 2 threads, about 2 min a corner:

=========================================== ================ ================ ================
figure                                      SS               TT               FF
=========================================== ================ ================ ================
clock-pin slew, worst (19,090 pins)         67.2 ps          51.3 ps          44.9 ps
clock pins over 60 ps                       25               0                0
insertion delay over 17,488 clk registers   353.2 to 419.5   258.8 to 315.5   205.5 to 257.4
skew over the clk registers                 66.3 ps          56.7 ps          51.8 ps
mean arrival at the clk registers           387.7 ps         285.7 ps         228.9 ps
SRAM clock pins, arrival                    405.7 to 419.5   297.3 to 311.9   237.1 to 251.1
SRAM clock pins, slew                       29.1 ps          20.9 ps          16.7 ps
SRAM inputs (1,188), worst setup slack      76.0 ps          277.9 ps         375.8 ps
SRAM inputs, worst hold slack               61.8 ps          25.1 ps          2.0 ps
clock-gate enables (1,420), worst setup     74.3 ps          225.8 ps         277.6 ps
clock-gate enables, worst hold              162.7 ps         111.4 ps         78.4 ps
worst setup slack, all endpoints            54.20 ps         190.74 ps        238.54 ps
worst hold slack, all endpoints             20.09 ps         11.73 ps         1.97 ps
=========================================== ================ ================ ================

The worst clock pin is that of the gate copy ``u_pack/u_gate_header/u_icg_copy_28`` at every corner. The SRAM clock pins arrive 18 to 32 ps after the register mean at SS, and 8 to 22 ps at FF, where the specification's Clock tree section plans them about at the mean. The worst hold endpoint of the block at FF is an SRAM write-data input (``u_tile_buf/u_color_0_3/u_ram/wd_in[124]``, +1.97 ps), where the late SRAM clock costs hold. The setup and hold figures agree with the ECO stage's own within 0.3 ps.

The common share of the clock reads 0.23 (median, 10th percentile 0.22) at SS over the 300 worst setup paths, with a median derate of 26.6 ps on the rest. At TT and FF it reads 0.00, because the 300 worst paths there are port paths, whose launch is the budget's reference register, and the figure means nothing at those corners.

The first reading of these figures took the port budgets' reference register from a session without parasitics, because ``flow/clock_report.tcl`` reads the SDC ahead of the SPEF, and it gave hold at FF as -2.39 ps at ``u_axi_mgr/m_axi_wdata[94]`` (a path from ``m_axi_wready``). With the parasitics read first it gives +1.97 ps, as the ECO stage does. ``flow/clock_signoff.tcl`` therefore reads the parasitics before the SDC. The clock tree stage's own report still reads them the other way round, and its slack lines and common share carry the same fault; its slews and arrivals do not depend on the budgets.

Router markers
--------------

The stopped session wrote no markers, so a second session ran the incremental step alone on the same database with the same arguments at 14 threads and wrote its report (1 h 42 min with pin access, beside other work). It ended at the same 7,862 violations:

================================================ ========
marker                                           count
================================================ ========
M1 and M2 spacing with a clock net as a source   6,972
other M1 and M2 spacing                          13
other types (shorts, end of line, cut spacing)   877
================================================ ========

The clock markers fall on 2,732 clock nets, none of which the ECO touched, spread over the whole die, mostly the trees below the gate copies (``clknet_0_u_axi_mgr/wb_entry_clk[3]_copy_21`` holds 60), against the ``VDD`` and ``VSS`` rails and the gate copies' own pins. Each of the 2,632 clock nets with a rule of the clock tree stage (``CTS_NDR_0`` to ``CTS_NDR_1314``, double width and spacing: 36 nm on M1 to M3) keeps it in the router's and the ECO's database alike, and the router of r23 left their wires at 0 violations. A new router session on the routed database judges the same wires against the doubled spacing and flags them, and its repair steps then rip up the nets around them, scan-enable nets among them, which is the likely way to DRT-1231. At least 695 of the 877 other markers are on nets that the ECO routes. The supply pins and the wires of every unchanged net are the same in both databases (95,571 nets compared).

A third session cleared the rule from the 2,632 nets and ran the incremental step again at 14 threads. The step took 17 min 21 s instead of 1 h 18 min 49 s, peaked at 32.7 GB, and ended at 827 violations instead of 7,862, with 12 M1 and M2 spacing markers instead of 6,985::

    probe: 2632 nets without their rule
    Completing 30% with 273 violations.     elapsed time = 00:05:06, memory = 30202.65 (MB).
    [INFO DRT-0267] cpu time = 03:31:28, elapsed time = 00:17:21, memory = 29064.11 (MB), peak = 32717.91 (MB)
    probe: incremental step, 827 violations

``flow/eco_route.tcl`` now clears the rule before routing. Clock nets that a repair step rips up are then routed again with the default spacing. The repair steps after such a step, and whether DRT-1231 comes back, were not run in this round.


What failed and what is open
----------------------------

- The ECO stage did not finish, so r24 has no routed ECO database, no finishing, no sign-off, no views and no layout picture. The rebuild is not signed off.
- DRT-1231 is raised inside the router on pins that pin access had served, so the stage can only avoid it: by far fewer markers, as without the clock rule, and by fewer edits at scan flops, whose ``SE`` and ``SI`` pins sit side by side and whose other pin keeps its old route, and so fewer nets for the repair steps to rip up. 308 of the 932 nets to route end on an ``SI`` pin and 231 on an ``SE`` pin. The 465 hold buffers fixed margin only: no hold endpoint was under 0 at any corner, and the sign-off already holds the specification's 8 ps hold uncertainty on the same extraction.
- The stage's incremental step visits every worker whatever the number of edits: 1 h 19 min with the clock rule and 17 min without it.
