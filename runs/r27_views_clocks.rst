r27: model comparison, clock figures at sign-off and the RTL comparison again
=============================================================================

Run r27 worked on r26's final database and sign-off run without running any layout stage. It looked into the one item of ``make check-views`` that failed in r26, made ``make clock-figures`` read the sign-off's parasitics, ran the RTL comparison of the sign-off command again, and ran the top-level trial on r26's views to its end. The sessions ran at 2 or 4 threads beside each other.

Model comparison
----------------

In r26 the SS model read input hold up to 22.4 ps more optimistic than the sign-off, at ``m_axi_rdata[169]``, over the 20 ps that the check allows. We timed that port in a session of the views stage (``flow/views.tcl`` up to the model, at SS) and set its path against the sign-off's:

.. code-block:: text

   sign-off, hold     launch at the reference register u_pack/g_entry[0].data[100]/CLK   336.0 ps (early)
                      m_axi_rdata[169] (in), BUFx4 driver                                  49.6 ps
                      input490/Y                                                           44.9 ps
                      capture at u_axi_mgr/g_rb_entry[2].data[169]/CLK                     395.6 ps (late)
                      slack                                                                +24.4 ps
   check-views        min input delay: mean arrival 362.93 ps x 0.95                       344.8 ps
                      slack through the SS model                                           +46.8 ps

The wrapper of ``check-views`` moves each port budget from its reference register to the clock by that register's arrival. It took the mean arrival that the sign-off lists (362.93 ps) times the SDC's derates. The sign-off uses the register's own early and late arrival, 335.99 and 389.87 ps at SS, which lie 27 ps below and 27 ps above the mean, not 18 ps, since early and late slopes add to the derates along the tree. The approximation therefore gave every clk port 8.8 ps of hold and of setup at SS that the sign-off does not give. The other 13.6 ps at this port come from the model itself, which takes an ideal slope at the port and computes the port's wire without its driver. Characterizing the checks with the SDC's driving cell on the data and clock ports was tried again: the checks then read up to 36 ps more hold (25.7 ps on average) and up to 31 ps less setup at SS, but the session counts the driver's delay into the first load pin's arrival, so it cannot be taken off again, and the setup at inputs read up to 33.4 ps optimistic. It was dropped, as in r16.

``flow/views.tcl`` now keeps the SDC's ``set_driving_cell`` and ``set_timing_derate`` calls, and after the model and the clock to output are written it applies them again, takes each clock's reference register as the SDC's own procedure picks it, and writes its early and late arrival (``raw/basilisk_prs_CORNER.reference``). ``scripts/liberty_compare.py`` offsets the budgets by these arrivals and fails unless the register is the one that the sign-off named at that corner. The models themselves are unchanged: the three Liberty files of the new views are the same bytes as r26's.

.. code-block:: text

   SS   clk   u_pack/g_entry[0].data[100]$_DFF_P_/CLK       335.99301   389.86707
   SS   pclk  u_apb_regs/apb_prdata[20]$_SDFFCE_PN0P_/CLK    85.58304    99.90736
   TT   clk   u_unpack/g_queue[5].beat[126]$_DFF_P_/CLK     248.56178   287.56033
   FF   clk   u_pack/header[77]$_DFF_P_/CLK                 200.13536   229.99011

The SS figures equal the sign-off's own path reports of ``tl_cmd_op[0]`` (slack +282.98 ps setup and +46.43 ps hold in both). ``make views`` of ``b956e1f`` then wrote the views into ``build/handoff`` again in 3,381 s, about 7 min a model longer than before for the reference arrivals, and ``make check-views`` and its self-test (six planted faults) passed on them.

Model slack less the sign-off's, in ps, on r26's views:

======== ====================== ====================== ====================== ======================
corner   setup at inputs, r26   setup at inputs, r27   hold at inputs, r26    hold at inputs, r27
======== ====================== ====================== ====================== ======================
SS       -94.2 to +14.3         -96.7 to +5.5          +2.4 to +22.4          -0.2 to +13.6
TT       -75.8 to +9.8          -77.6 to +3.7          +1.7 to +13.6          -2.3 to +7.6
FF       -65.0 to +6.8          -66.2 to +2.7          +1.1 to +8.8           -2.9 to +4.7
======== ====================== ====================== ====================== ======================

Clock to output, setup, at SS now reads -57.9 to -21.7 ps (r26: -49.1 to -19.2), and hold at FF -30.4 to -3.2 ps (r26: -26.2 to -2.0). Every item of the check passes (``VIEWS PASS``).

Clock figures at sign-off
-------------------------

``make clock-figures`` failed on r26's final database in two ways. The final stage's SDC names the reference register as ``u_apb_regs/apb_prdata[20]$_SDFFCE_PN0P_/CLK``, which the session did not find (STA-0130), because ``flow/clock_signoff.tcl`` set the SPEF's divider (``|``) for the whole session. And the session did not find many of the nets and cells that the sign-off's parasitics name (STA-1648, STA-1650), such as ``clknet_1_1__leaf_u_comp/east1_clk_copy_37``: the final database escapes the slash in the names that the tree builder made from a flat name (``clknet_1_1__leaf_u_comp\/east1_clk_copy_37``), and the sign-off's own copy of the database, from which it extracts, does not. The script now reads the sign-off's copy (``build/signoff/basilisk_prs/layout/final.odb``), sets the divider only while the parasitics are read, and fails when a net with loads has no or partial parasitics. On the final database with the sign-off's parasitics it fails as it should:

.. code-block:: text

   clock_signoff: 5037 drivers without parasitics and 1313 with part of them, 6547 of them with loads
   Error: clock_signoff.tcl, 71 clock_signoff: loaded nets without full parasitics: {clkbuf_0_u_axi_mgr\/rb_entry_clk\[0\]/Y} ...

On the sign-off's copy, 1,116 drivers have no parasitics, none of them with a load: 1,081 dummy loads of the tree, whose outputs are open, 33 clock buffers whose nets have no load (15 of the free registers' stages, ``clk_free_stage_2_*``, and 18 in the subtrees of the AXI manager's write-buffer gates) and the two unread inputs ``m_axi_bresp[0]`` and ``m_axi_rresp[0]``. The figures, with the sign-off's parasitics of each corner:

.. code-block:: text

   clock_report slow: clock-pin slew over 19090 pins, median 16.3 ps, 99th percentile 55.1 ps, worst 65.8 ps at u_decomp/g_cycle\[0\].u_gate/u_icg_copy_68, 12 over 60 ps
   clock_report slow: insertion delay over 17488 clk registers, min 353.6 ps, mean 389.2 ps, max 422.2 ps, skew 68.6 ps
   clock_report slow: common share of the clock over 300 worst register paths, 10th percentile 0.22, median 0.23; derate on the rest median 27.8 ps, worst 37.5 ps
   clock_report slow: SRAM clock pins, arrival 406.1 to 420.3 ps against the register mean 389.2 ps, slew up to 29.1 ps
   clock_report slow: gating setup at 1420 clock-gate enables, worst 74.3 ps at u_pack/u_gate_control/u_icg/ENA
   clock_report typical: clock-pin slew over 19090 pins, median 11.6 ps, 99th percentile 40.3 ps, worst 49.7 ps at u_decomp/g_cycle\[0\].u_gate/u_icg_copy_68, 0 over 60 ps
   clock_report typical: insertion delay over 17488 clk registers, min 259.1 ps, mean 287.0 ps, max 317.4 ps, skew 58.3 ps
   clock_report fast: clock-pin slew over 19090 pins, median 9.5 ps, 99th percentile 33.6 ps, worst 42.9 ps at u_decomp/g_cycle\[0\].u_gate/u_icg_copy_68, 0 over 60 ps
   clock_report fast: insertion delay over 17488 clk registers, min 205.8 ps, mean 230.1 ps, max 259.3 ps, skew 53.5 ps
   clock_report fast: hold at 1188 SRAM inputs, worst 10.0 ps at u_tile_buf/u_color_1_3/u_ram/wd_in[102]

The report's insertion delay is the late arrival with the derates, where the sign-off gives the mean of early and late (362.9 ps at SS). The slew figure covers the registers', the clock gates' and the SRAMs' clock pins. The sign-off judges the registers' pins at TT (26.2 ps), and every pin is under 60 ps at TT and FF. At SS, 12 clock-gate pins read over 60 ps (62.7 to 65.8 ps). They are gate copies of the decompressor and the bank arbiter, all on one leaf net (``clknet_leaf_130_clk``, 13 gates on ``clkbuf_leaf_130_clk``), so the tree is not built to 60 ps at SS as the specification plans. At TT and FF the common share of the worst 300 register paths reads 0, since those paths are clock-gating checks whose capture pin is the gate's own clock pin.

Both clock tree findings go back to the clock tree stage, whose database (``4_1_cts.odb``) already has them; we read it and ``4_1_cts.log`` and ran no stage:

- ``clkbuf_leaf_130_clk`` (BUFx8) drives the 12 gate copies and ``sram_clkbuf_east``, the BUFx12 at the root of the east SRAMs' subtree. ``flow/cts_post.tcl`` hangs each half of the SRAM row on the tree net whose arrival lies nearest its target (``cts_post: east SRAMs behind clknet_leaf_130_clk, 320.6 ps at SS, target 325.0 ps``), and that net is a leaf that already carries a full load of gates.
- Each unloaded buffer's input net carries the registers that the buffer drove when it was made (1 to 17 a buffer, such as ``u_tile_buf/sp_q_color[478]`` and ``u_axi_mgr/g_wb_entry[4].data[200]``). ``flow/cts_ports.tcl`` moves a late register from its buffer's output to the buffer's input (390 registers in its first round and 35 in its second), and where it moved every register of a buffer the buffer was left in the tree.

Neither is fixed here, since a change to the clock tree stage needs the rebuild from that stage. The fixes are to take the SRAM subtree off a leaf (a trunk net, or a leaf with room for its load) and to remove the buffers that the port-register moves leave without a load.

RTL comparison
--------------

``signoff run --only rtl`` ran again on the same netlist and RTL with the same command (1.6d), in 766 s, and gave the same result: 8 differences in 64 random runs of 20,000 cycles, all in cycle 0, at ``m_axi_araddr[4:0]`` and ``m_axi_arlen[7:5]``. The check's list of points that rest on the random runs names exactly the RTL's output registers of those bits (``undecided registers u_axi_mgr.m_axi_araddr[0]`` and so on) beside four bits of ``u_bank_arb.plan_old``. The item stays in ``signoff/pending`` with a reason that starts with ``tool:``.

Top-level trial
---------------

``make top-trial`` ran on r26's views (the same models as the new views) at 4 threads beside the other sessions of this run, in 5,023 s, of which the detailed router took 4,912 s (5 h 19 min of processor time) and peaked at 4.2 GB. The trial places one block in a top about 10 um larger on every side, times every port through the three models with the specification's outside delays from the models' mean clock arrival, then routes one wire on every top M7 track inside the four bands:

.. code-block:: text

   TRIAL bus: 1372 wires on M7, 343 + 343 + 343 + 343 in the bands
   TRIAL route: 1372 of 1372 wires routed, 0 violations, 0 with a via or another layer, 0 outside the bands

Worst slack of the ports through the models, in ps, with the 5% derates of the block's SDC on the models' delay arcs:

=============== ========== ========== ========== ========== ========== ==========
ports           SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
=============== ========== ========== ========== ========== ========== ==========
``bp_*``        +144.3     +29.1      +254.1     +20.3      +305.0     +11.5
``tl_*``        +172.5     +36.9      +266.8     +19.3      +318.7     +12.1
``m_axi_*``     +86.8      +26.8      +188.8     +21.1      +266.1     +11.3
``apb_*``       +4,540.5   +38.8      +4,662.0   +22.1      +4,728.8   +12.1
``scan_*``      +61.5      +35.0      +165.7     +19.4      +238.1     +12.5
=============== ========== ========== ========== ========== ========== ==========

Every port meets its budget at every corner through the models. These are no sign-off figures: the trial's top has no cells of its own, and the block's sign-off times the same ports flat.

Stage times
-----------

======================================= ========== ======== ========= ===============================================
session                                 time       threads  peak      note
======================================= ========== ======== ========= ===============================================
``signoff run --only rtl``              766 s      --       --        beside the others
``make clock-figures``, three corners   --         4        --        about 10 min from the logs' times
``make top-trial``                      5,023 s    4        4.2 GB    router 4,912 s
``make views``                          3,381 s    4        --        five sessions; check-views and its self-test pass
======================================= ========== ======== ========= ===============================================

Failed or unchecked
-------------------

- The timing models still take an ideal slope at each input and the port's wire without its driver, which leaves input hold at SS up to 13.6 ps more optimistic than the sign-off. Characterizing the models with the block's assumed driver was tried and dropped.
- 12 clock-gate pins on one leaf net read over 60 ps at SS (worst 65.8 ps), because the east SRAM subtree hangs on the same leaf. The sign-off's limit (60 ps at TT) is met; the specification's aim of 60 ps at SS is not.
- 33 clock buffers of the final database drive nets without a load (15 free-register stage buffers and 18 buffers in the AXI manager's write-buffer gate subtrees), left by the port-register step's moves. They serve no function and were not removed.
- The RTL comparison's random runs fail as in r26 (a fault of the command, pending).
- No layout stage ran, and the sign-off command ran only its ``rtl`` check, so the sign-off figures are r26's.
- The reference arrivals add about 7 min to each model session, and ``make signoff`` runs the views after the sign-off command, so a full run takes about 20 min longer.
