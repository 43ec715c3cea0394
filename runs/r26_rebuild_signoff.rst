r26: ECO stage, finishing and sign-off of the rebuild
=====================================================

Run r26 ran ``make eco`` and then ``make signoff`` of ``42d5b16`` (the stages up to the route of ``54d71e2``) on the router's database of run r23 (``5_route_drt.odb``). The stamps of every stage up to the route held, so the ECO stage, finishing, the sign-off command, the project's checks and the hand-off views ran. The ECO router ran at 14 threads with nothing else of size on the machine, its edit session at 4 threads. Figures are at SS unless given otherwise, hold at FF.

ECO stage
---------

A first ``make eco`` of ``a2ecfdb`` stopped in the same way as r24: the ECO router's first repair step (window offset -1) raised DRT-1231 on the same two scan-enable pins, ``u_unpack/g_group[0].beat[3]`` and ``u_axi_mgr/g_rb_entry[0].data[72]``, at 50% and 60% of its workers, and the session ended. With the clock routing rule cleared, the incremental step before it had taken 12 min 40 s and left 827 violations.

Both pins are the 1.04 um wide ``SE`` shapes of ``SDFHx1`` flops that the edits did not touch, on nets that the edits did not touch either (``net17150`` and ``net16841``). Each crosses a window edge of offset -1 by about 30 nm (x = 71.25 um and 210.90 um on the 0.57 um routing grid of 7-cell windows). A repair worker rips up the nets around a marker, finds such a pin through the net's old wires, and raises the error when none of the pin's access points lies in its own window. The same two pins failed in r24 with ten times the markers, so the cause is their geometry against the windows of that offset, not the edits.

``flow/eco_route.tcl`` now catches DRT-1231 around each repair step. The router drops the batch of workers that raised it, the step ends there, and the next step, whose windows are shifted, goes on from the wires that the earlier batches left. Any other error still stops the stage. The second ``make eco`` (``42d5b16``) ran the whole stage again from extraction:

============================== ========== ======== ========= ===============================================
step                           time       threads  peak      result
============================== ========== ======== ========= ===============================================
extraction                     104 s      14       --        from the files' times
edit session                   403 s      4        --        loaded and timed in 235 s
router: pin access             329 s      14       1.3 GB    no pin without an access point
router: incremental step       760 s      14       32.1 GB   827 violations
router: repair step 1 (-1)     533 s      14       32.1 GB   stopped by DRT-1231 at 70%
router: repair step 2 (-2)     883 s      14       33.1 GB   16 violations (13 V5 cut spacing)
router: repair step 3 (-3)     24 s       14       33.1 GB   0 violations
stage in all                   3,186 s                       with fill and the database
============================== ========== ======== ========= ===============================================

The edit session made the same edits as in r24, since its inputs were the same::

    eco_repair: before: slow, setup 54.20 ps (0 under 0, 0 under 10), hold 20.09 ps (0 under 0, 0 under 10), 45 pins over their slew limit
    eco_repair: before: fast, setup 238.61 ps, hold 1.97 ps (0 under 0, 451 under 10), 67 pins over their slew limit
    eco_repair: slew and capacitance, pass 1: 3 nets, 0 drivers resized, 3 repeaters
    eco_repair:   clkbuf_leaf_150_clk BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L
    eco_repair: hold: 465 BUFx2 in place, 0 taken out for setup, 0 endpoints under 10 ps left, 10 s
    eco_repair: 469 new or resized instances, 932 nets to route again
    eco_repair: after: slow, setup 36.40 ps (0 under 0, 0 under 10), hold 23.69 ps, 0 pins over their slew limit
    eco_repair: after: typical, ... clock sinks up to 49.73 ps (0 of 19356 over 50 ps, 0 over 60.0 ps)
    eco_repair: after: fast, setup 238.61 ps, hold 10.00 ps (0 under 0, 0 under 10), 0 pins over their slew limit

The router's own lines::

    [INFO DRT-0199]   Number of violations = 827.
    [INFO DRT-0267] cpu time = 02:33:15, elapsed time = 00:12:40, memory = 28090.71 (MB), peak = 32084.78 (MB)
    [ERROR DRT-1231] Pin u_unpack/g_group\[0\].beat\[3\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_axi_mgr/g_rb_entry\[0\].data\[72\]$_DFF_P_/SE does not have access point
    eco_route: step 1, window offset -1, stopped by DRT-1231
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: 0 violations after 3 repair steps, 1 stopped by DRT-1231

Against r24 the stage went from a stop after 2 h 10 min of routing to 0 violations after 42 min of routing, and from 7,862 violations after the incremental step to 827.

First sign-off
--------------

``make signoff`` then ran finishing (12 min) and the sign-off command with ``--record`` on the ECO stage's database. The pending list was emptied first, since the two rows of r12 (clock-pin slew and the mask macros' M4 spacing) described faults that the rebuild no longer has. The command passed 26 checks, among them routing, DRC, LVS, IR drop, electrical, clocks, gate-level simulation and equivalence, and failed two::

    FAIL  slack        32 of 36 items passed, 825 s
            fail hold/func/FF: -0.007915 ns (at least 0), u_pack/g_beat[2].g_word[5].word[31]$_DFF_P_/QN to u_pack/g_beat[2].g_word[5].word[11]$_DFF_P_/SI; 7 of 37913 endpoints miss, by 0.04056 ns in all
            fail hold/func/TT: -0.000509 ns (at least 0), ... 2 of 37913 endpoints miss
    FAIL  rtl          6 of 7 items passed, 1972 s
            fail random: 8 differences from the RTL in 64 random runs of 20000 cycles: m_axi_araddr[0] in cycle 0, m_axi_araddr[1] in cycle 0, m_axi_araddr[2] in cycle 0, m_axi_araddr[3] in cycle 0, m_axi_araddr[4] in cycle 0 and 3 more
    SIGNOFF FAIL basilisk_prs (not signed off): 26 passed; failed: rtl, slack

The project's checks and the views were not run after this verdict, because the ECO stage had to run again.

Hold misses
~~~~~~~~~~~

Every one of the hold misses starts at a flop clocked through ``clkbuf_leaf_150_clk``, the leaf buffer that the ECO stage had sized up from BUFx8 to BUFx10 for its 12 clock pins at 51.3 ps at TT, and ends at a scan input clocked through ``clkbuf_leaf_151_clk`` or ``clkbuf_leaf_147_clk``. All are scan hops between copies of the same word gate of the packer. In the worst path the launch reaches its clock pin at 201.4 ps at FF and the capture at 254.6 ps, so the launch leaf now arrives 46 ps ahead of its neighbours, while the data path is one flop and one BUFx2 (41.5 ps).

The edit session had timed these paths at 10 ps or more after the resize, because the leaf's net loses its wires with the resize and is timed on an estimated wire, and the estimate reads a median 1.28 times the extracted Elmore delay. A late launch clock is optimistic for hold. The stage's own extraction of its routed result gives the same figures as the sign-off (-7.91 ps at FF with 7 misses, -0.51 ps at TT), so the estimate alone hid them.

The ECO stage therefore has a second pass, ``make eco-check``: extraction of the first pass's routed result (kept as ``5_4_eco_pass1.odb``), the same edit session on it, with clock sinks repaired only over the sign-off's 60 ps because no later pass would time a clock edit on extraction, and the same router steps. Finishing reads its result.

Differences from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The eight outputs are ``m_axi_araddr[4:0]`` and ``m_axi_arlen[7:5]``. The AXI manager loads them from the sequencer's ``rd_addr`` and ``rd_len``, whose bits there are constant 0 and which have no reset. Synthesis ties the sequencer's bits low, so the final netlist's address flops load 0 on their first burst, while the RTL's hold their power-up value until the sequencer's registers first load. Every difference is in cycle 0, so the designs differ only in power-up state, which the command says it does not judge, and the command's rule that an X of the RTL matches either value should cover it. The proof covers every other register, and r12's sign-off passed the same check on the same RTL lines. The item stands in the pending list with a reason that starts with ``tool:``. The top-level bench checks the address and length of every read burst at its L2 model and passes on the final netlist from three random starts and from all ones, which is the check that stands in.

The registers still carry constants. Driving those bits as constants in the RTL would take eight flops out of the AXI manager and the difference with them, but it needs a new synthesis and so a rebuild, and it is left open.

Second pass of the ECO stage
----------------------------

``make eco-check`` ran at the same thread counts, its extraction, edit session and the router's first two steps beside the end of the first sign-off, so its times are longer than alone:

============================== ========== ======== ========= ===============================================
step                           time       threads  peak      result
============================== ========== ======== ========= ===============================================
extraction                     about 210 s 14      --        beside the sign-off
edit session                   576 s      4        --        beside the sign-off
router: pin access             562 s      14       1.3 GB    no pin without an access point; beside the sign-off
router: incremental step       1,137 s    14       32.3 GB   175 violations; beside the sign-off until its end
router: repair step 1 (-1)     766 s      14       32.4 GB   stopped by DRT-1231 at 70%, at the same pin
router: repair step 2 (-2)     95 s       14       32.8 GB   0 violations
stage in all                   3,538 s                       with fill and the database
============================== ========== ======== ========= ===============================================

Its edit session read the first pass's result as the sign-off did::

    eco_repair: before: typical, setup 189.54 ps (0 under 0, 0 under 10), hold -0.51 ps (2 under 0, 7 under 10), 0 pins over their slew limit, ... clock sinks up to 49.74 ps (0 of 19356 over 60 ps, 0 over 60.0 ps)
    eco_repair: before: fast, setup 237.10 ps (0 under 0, 0 under 10), hold -7.91 ps (7 under 0, 110 under 10), 0 pins over their slew limit
    eco_repair: hold: 117 BUFx2 in place, 0 taken out for setup, 0 endpoints under 10 ps left, 7 s
    eco_repair: 117 new or resized instances, 227 nets to route again
    eco_repair: after: slow, setup 37.13 ps (0 under 0, 0 under 10), hold 24.30 ps, 0 pins over their slew limit
    eco_repair: after: fast, setup 237.10 ps, hold 10.01 ps (0 under 0, 0 under 10), 0 pins over their slew limit
    eco_route: 0 violations after 2 repair steps, 1 stopped by DRT-1231

No clock driver was touched in this pass, and the hold buffers sit on data pins, whose estimated wires are short (665 um for 227 nets).

Sign-off
--------

``make signoff`` of ``6c7ffc1`` then ran finishing again (1,150 s) and the sign-off command with ``--record`` (3,437 s), then the project's checks, the views and their check. The views ran beside the command (2,486 s at 4 threads a session). The verdict::

    PASS  slack        36 of 36 items passed, 1183 s
    OPEN  rtl          6 of 7 items passed, 2449 s
            fail random: 8 differences from the RTL in 64 random runs of 20000 cycles: m_axi_araddr[0] in cycle 0, ... [open: tool: run r26: ...]
    PASS  clocks       16 of 16 items passed, 3434 s
    SIGNOFF OPEN basilisk_prs (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ============================================ ==============================================
figure                                    r26 (rebuild)                                r12 (four ECO rounds)
========================================= ============================================ ==============================================
setup, func, SS / TT / FF                 +37.13 / +189.36 / +237.77 ps                +6.80 / +126.1 / +183.0 ps
hold, both modes, SS / TT / FF            +24.35 / +14.81 / +9.73 ps                   +26.2 / +16.7 / +5.20 ps
setup, shift, SS / TT / FF                +526.57 / +646.79 / +708.32 ps               +532.8 / +654.6 / +714.4 ps
clock-pin slew at TT (register pins)      26.2 ps, 0 of 17,660 over 60                 66.1 ps, 2 of 17,626 over 60
port-register skew, clk, SS / TT / FF     28.9 / 26.7 / 25.5 ps (limit 46.9)           43.3 / 32.6 / 28.4 ps
skew over the clk registers, SS           63.1 ps                                      not read
mean clock arrival, clk, SS / TT / FF     362.9 / 268.1 / 215.1 ps                     not read
worst signal slew, SS                     271.4 ps (limit 320)                         319.7 ps at FF
router violations                         0                                            1 (M4 spacing at the mask macros)
DRC                                       pass (98 of 486 windows)                     pass
IR drop, VDD / VSS                        1.10% / 1.06%                                1.11% / 1.07%
power at TT, workload                     114.58 mW                                    108.0 mW
logic cells, final                        95,930 (SLVT 14.7%)                          91,098 (SLVT 15.2%)
standard-cell area                        15,263 um2                                   14,057 um2
========================================= ============================================ ==============================================

The worst setup path is inside the compressor (``u_comp/g_pixel[2].in_range[8]`` to ``u_comp/rec_words[278]``), the worst hold path a scan hop in the packer; both are in ``runs/r26_worst_paths.txt``. The packer's and unpacker's select paths, r12's worst, are not among the five worst ``clk`` paths that the report lists at SS. The clock-pin slew figure is the command's, at the registers' clock pins.

``check-cells`` found no instance outside the approved list in the final netlist and database, with 14.7% SLVT among 95,930 logic instances and all 7,885 clock-tree cells LVT. ``check-floorplan`` on the final database passed every item, with 16 chains of 1,165 or 1,166 ``clk`` flops and one of 172 ``pclk`` flops. The four-state reset simulation passed.

What failed and what is open
----------------------------

- The sign-off verdict is OPEN, not PASS: the RTL comparison's random runs stand in the pending list as a fault of the command. The block is not signed off.
- The ECO stage needed two passes, because the first times its rerouted nets on estimated wires, and a resized clock buffer's estimate hid 7 hold misses. Whether the first pass should leave clock drivers alone when the sign-off limit already holds (51.3 ps against 60 ps at TT before the resize) was not tried.
- ``make clock-figures`` failed on the final database (STA-0130 at line 16 of ``6_final.sdc``, and STA-1648 on cell names of the sign-off's SPEF), so the clock figures of every tree pin at every corner, the SRAM clock pins and the gating checks were not read on r26.
- DRT-1231 stopped one repair step in each ECO pass at the same pin; its cause inside the router was not found.
- The run was not made from an empty build folder, so it is not release 1.0.
- ``make check-views`` failed on one item, so ``make signoff`` ended with ``signoff: a check failed``. Every LEF, band, supply, ``pg_pin`` and SDC item passed, but the SS model reads input hold up to 22.4 ps more optimistic than the sign-off (at ``m_axi_rdata[169]``), over the 20 ps that the check allows::

      FAIL SS hold at inputs: 663 ports, model minus sign-off slack +2.4 to +22.4 ps, largest +22.4 ps at m_axi_rdata[169] (tolerance -100 to +20 ps); 0 timed by sign-off only
      VIEWS FAIL: 1 problems

  In r16 the same item read +15.6 ps. The FF model, which the integration note names for hold, stays within +8.8 ps. The cause (the model's ideal input slope and the reference register's arrival) was not looked into further.
- The project's other checks passed on the final database: ``check-cells``, ``check-floorplan``, the four-state simulation, the scan shift simulation (16 chains; chains 0 and 7 invert), ``check-bands``, ``check-clock`` (port-register offsets at SS, TT and FF), the APB register unit bench and ``check-copies``.
- The top-level trial on r26's views (``make top-trial``) was started but had routed 40% of its wires after 29 min when the session ended, so its figures are not recorded.
