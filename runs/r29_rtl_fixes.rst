r29: AXI valids and status events in reset, SRAM check derates, four 2:1 tiles, rebuild to global route
========================================================================================================

Run r29 changed the RTL, the SDC and the bench for four faults, measured the 2:1 throughput on two more tiles, and rebuilt the layout of ``3bb16ca`` from synthesis to global route. The route and everything after it were not run, because the route stage alone takes longer than the time that was left. Figures are at SS unless given otherwise, hold at FF.

AXI valids in reset
-------------------

A spill waiting on a low ``m_axi_awready`` kept ``m_axi_awvalid`` and ``m_axi_wvalid`` high for two ``clk`` edges after ``rst_n`` fell, since only the synchronized reset cleared them. The bench now checks the three valids 0.05 of a cycle after every fall of ``rst_n`` and at every edge while it is low. On the RTL before the change ``test=reset`` failed with::

    AXI valid high just after rst_n fell: awvalid 1 wvalid 1 arvalid 0
    AXI valid high just after rst_n fell: awvalid 0 wvalid 0 arvalid 1

Each valid is now its register ANDed with the raw ``rst_n``. The first version also fed the masked ``m_axi_awvalid`` to the register that times the AW transfer, and the sign-off's crossings check on the first placement failed the reset scheme::

    fail reset/rst_n: rst_n to u_axi_mgr.awvalid_d: stage 1 of 2 (u_axi_mgr.awvalid_d) must feed one flip-flop of its own clock and nothing else, ...

That register now reads the valid register, so ``rst_n`` reaches no register but its synchronizer, and the entry of scheme other that had been written for the three gates matched nothing and was dropped. On the placed database of ``3bb16ca`` (``--only crossings,structure,size`` with the database of the placement) crossings passes 5 of 5 items, structure 7 of 7 and size 2 of 2.

Status events over a core reset
-------------------------------

A core reset cleared the error events and response counts that no status transfer had yet carried. The bench sweeps an SLVERR spill with ``rst_n`` first sampled low from 2 edges before to 80 edges after its response's transfer. On the RTL before the change ``ERROR`` was lost at 47 of the 83 offsets (-2 to 13, 15 to 32, 34, 36, 39 to 41, 43, 45, 49, 51, 53, 55, 58 and 66), none from 67 on, and ``DONE_COUNT`` fell short 84 times::

    APB register 024 reads 00000000, expected 00000001 (mask ffffffff), rst_n sampled low -2 edges after the response of SPILL 0700

The core side of the crossing is now cleared only while both resets are applied, through a synchronizer of ``presetn`` into ``clk``, and the sequencer's copies of the response transfer have no reset. The APB register unit bench checks 6,592 reset times around a transfer (206 half-cycle offsets by 32 phases) and loses nothing; its self-test plants the old clear of the error bits and fails on it.

SRAM check derates
------------------

The SDC derated the macros' delay arcs only. In a small STA run on ``fakeram7_256x32`` the check arcs read::

    -cell_check early 1.00 late 1.00    library setup time 50.00   library hold time 50.00
    -cell_check early 0.90 late 1.10    library setup time 55.00   library hold time 45.00
    -cell_check early 1.10 late 1.10    library setup time 55.00   library hold time 55.00

A hold check takes the early factor, so the SDC now sets 1.10 for both.

Throughput
----------

The workload run measures two more 2:1 tiles of 146 uniform and 110 raw quads (273 beats each), with the raw quads at walk steps 146 to 255 and at 0 to 109:

============ ====================== ======================
tile         spill (cycles)         refill (cycles)
============ ====================== ======================
mixed        293                    290
half         287                    291
raw last     394                    391
raw first    388                    398
raw          557                    562
============ ====================== ======================

The 2:1 figures are now 394 and 398 against 300. The bench's own copy of the goal check was taken out, since the sign-off's goal check judges the figures, and both goals stand in ``signoff/pending`` with their cause (``--only bench,goals``: both items fail and are listed as open).

Rebuild to global route
-----------------------

The stages of ``3bb16ca`` ran from an empty build folder: synthesis at 1 thread, floorplan, placement and clock tree at 4, global route at 14. The CI rehearsal and the sign-off checks below ran beside them.

=============================== ============ =========== ===========================================
stage                           time         peak        result
=============================== ============ =========== ===========================================
synthesis                       194 s        0.26 GB     77,372 cells (sign-off ``size``), 22,778 um2
floorplan                       142 s        0.71 GB
placement                       1,030 s      1.54 GB     check: -23.48 ps setup, TNS -611.7 ps
clock tree                      1,114 s      1.87 GB     -0.14 ps setup, +4.56 ps hold, 8,696 hold buffers
global route                    3,308 s      3.35 GB     +90.61 ps setup at SS, +5.50 ps hold at FF
=============================== ============ =========== ===========================================

The clock tree stage's figures at SS: insertion delay 371.8 to 431.5 ps over 17,490 registers (mean 401.7, skew 59.8 ps), clock-pin slew worst 69.7 ps at a gate copy of the bank arbiter with 23 pins over 60 ps; at TT worst 50.7 ps, none over 60. Its hold repair inserted 8,696 buffers where r21's inserted 6,055, nearly all on scan inputs again; the macros' hold checks are 5 ps longer with the check derate. Global route: 1,148,994 um of wire, no overflow; ``repair_design`` inserted 1,004 buffers on 530 nets for 557 slew violations; setup repair reached its 92 ps margin from 1,114 endpoints under it (85 buffers, 274 cells resized); hold repair inserted 980 buffers. Timed again on the stage's database with global-route parasitics::

    grt slow setup 90.61 ps, tns 0.00
    grt slow hold 21.49 ps, tns 0.00
    grt fast setup 225.90 ps, tns 0.00
    grt fast hold 5.50 ps, tns 0.00
    u_pack/u_gate_control/u_icg_copy_1/ENA (ICGx2_ASAP7_75t_L) 1155.15 1064.53   90.61 (MET)
    u_tile_buf/u_color_0_0/u_ram/wd_in[91] (fakeram_256x128)  315.98  321.48    5.50 (MET)

The worst hold is now at a macro's write-data pin, whose check carries the new derate. ``scripts/check_cells.py`` on the global-route database: 96,165 logic instances (35,049 LVT, 46,930 RVT, 14,186 SLVT, 14.8%), 8,023 clock tree cells, all LVT, no cell outside the approved list. Design area with the macros 27,457 um2 (62% of the core).

Sign-off checks ahead of the layout
-----------------------------------

With the synthesized or placed database of ``3bb16ca`` in a copy of the configuration:

- ``rtl`` on the synthesized netlist passes 7 of 7 items. 12 of 55,040 compare points rest on random cycles (``m_axi_araddr`` among them), and the random runs found no difference there.
- ``rtl`` on the placed database fails: 24 outputs (``m_axi_wstrb`` bits) and 272 registers are reported as differing, with 48 registers of the RTL and 35 of the netlist without a partner (``u_axi_mgr.r_count`` and unnamed flops of the AXI manager and sequencer among the latter, which exist with the same names in the synthesized netlist). On the floorplan's database, after the scan swap and before placement, the same check passes its outputs and registers items and fails only the random runs, with the 8 differences in cycle 0 at ``m_axi_araddr[4:0]`` and ``m_axi_arlen[7:5]`` that the pending row describes. So a placement step (scan stitching or repair) is where the comparison loses its register pairs. ``gatesim`` on the placed database passes all 24 runs (the bench on the synthesized and on the placed netlist, from three random starts and from all ones), so no difference shows in the bench. The cause was not found. r26's final netlist passed these items with the same flow, so the item is judged again on the final netlist.
- ``crossings`` 5 of 5, ``structure`` 7 of 7 and ``size`` 2 of 2 pass on the placed database.
- ``gatesim`` passes its 12 runs on the synthesized netlist, and with the placed database as its final netlist all 24.
- The four-state simulation passes, and its self-test with the planted copy (no reset on the register behind ``m_axi_awvalid``) fails as it must.
- CI rehearsal on a clean clone of ``3bb16ca`` with an empty HOME: passed in 28 min 45 s, beside global route.

Router in sessions of its own
-----------------------------

The route stage's router keeps its violations in memory and runs for about 4.5 hours, longer than what was left of this session. We tried, in a work folder of its own on a copy of the global-route database, whether the router's work can be kept across sessions: the route stage's pre-route repair and pass 0 in one session, the database written after ``drt::step_end``, and pass 1 in a second session on that database, both at 14 threads.

- Pass 0 took 5,022 s (84 min) and left 39,491 violations, against 39,385 in r23 on the netlist before this change. The database was written 4 s later.
- Pass 1 in a new session with its usual window offset of -2 stopped the program at its first worker (``Signal 6`` in ``drt::FlexDR::initDR_mergeBoundaryPin``, an index check of ``std::vector``).
- Pass 1 with window offset 0 ran, but at about a quarter of pass 0's pace. After 10% it was 9 min 18 s in, where pass 0 was 2 min 31 s in, and after 30% it was 36 min 48 s in, against 9 min 27 s. The 30% count was 14,217 violations, where pass 0's was 8,557. At that pace the pass alone would take about five hours, so it was stopped.

A router session that starts from stored wires is therefore no saving here. The route stage stays one session, and the layout of this version needs a session that starts from the global-route database, if the build folder is kept, and routes for about 4.5 hours.

Not run
-------

- The route, the ECO stage, finishing, the sign-off command and the views on the new RTL. The route stage took 4 h 34 min in r23, and placement ran about a fifth slower here than in r21, so it could not end inside this session.
