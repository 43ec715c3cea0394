r04: buffered scan enable, LVT tree and the write-data gate
===========================================================

Commit ``65da2f6`` from synthesis through the clock tree and repair, 4 threads. It differs from r03 in three ways: the AXI write-data clock gate no longer takes ``m_axi_wready`` in its enable, the flow reads the SDC with ``scan_en`` free, and SLVT cells found on the clock trees are swapped for LVT after the tree. Timing is at SS for setup and FF for hold, with placement parasitics and M5 values for clock wires, as the flow estimates them.

What the tools said
-------------------

Synthesis gave 78,087 cells (r03: 77,671). The extra cells are the D-pin select of the 288 write-data and strobe flops. The floorplan script sized the die to 263.25 x 175.5 um from that netlist.

The project's placement check failed (``3_6_check.log``)::

    FAIL: check_setup: Warning: There are 17731 unconstrained endpoints. u_apb_regs/apb_prdata[0]$_SDFFCE_PN0P_/SE
    placement check: 17730 failures

With ``scan_en`` free and no constraint on it, every scan-enable pin was an unconstrained endpoint. Commit ``37bf1ee`` bounds the port in the flow mode like the reset inputs. The placement itself was legal, so the clock tree was run on it to judge the other two changes.

From ``4_1_cts.log``::

    lvt_tree: max_length14096 BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L
    lvt_tree: max_length14095 BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 0.27
    worst slack min -36.65
    tns max 0.00

======================== ================ ================
figure                   r03              r04
======================== ================ ================
setup WNS (SS)           -45.75 ps        +0.27 ps
setup TNS (SS)           -69.02 ps        0
hold WNS (FF)            +6.17 ps         -36.65 ps
hold TNS (FF)            0                -362.5 ps
hold buffers             4,974            about 5,290
SLVT cells on the trees  2                0
SLVT share               17.3%            15.7%
utilization              57.51%           57.48%
======================== ================ ================

The hold buffer count is read from the repair log, which counts 5,064 in its first pass and 222 in its second. ``check_cells.py`` on ``4_cts.odb`` passes: 4,535 clock-tree cells, all LVT, and 13,503 SLVT cells of 85,807 logic instances.

The project's clock check on ``4_cts.odb`` with placement parasitics::

    SS     clk   all         17454    414.4    343.6    494.1    150.4      79.6        -
    SS     clk   bp_*          925    428.8    417.9    468.6     50.7      54.2     46.9  OVER
    SS     clk   m_axi_*      1410    390.0    366.9    475.8    108.9      61.3     46.9  OVER
    FAIL SS: bp_* registers up to 54.2 ps from the clk mean, limit 46.9 ps
    FAIL SS: m_axi_* registers up to 61.3 ps from the clk mean, limit 46.9 ps
    FAIL TT: m_axi_* registers up to 51.0 ps from the clk mean, limit 46.9 ps

Diagnosis
---------

- Setup is met after the tree. The write-data gate's enable no longer limits the clock.
- Hold repair stopped with TNS -362.5 ps open, the worst at a scan input (``u_axi_mgr/m_axi_araddr[14]``, -36.59 ps). A session that reads ``4_cts.odb`` without the M5 clock-wire values shows -65.64 ps at ``u_decomp`` and -42 ps on the ``u_comp/east0_color`` D pins, so the estimate of the clock wires moves hold by tens of ps. Extracted parasitics after routing will decide, and the remaining misses are for an ECO of buffers at the load pins.
- The port registers are closer to the mean than in r03 (up to 61 ps against 89 ps) but still over the 46.9 ps allowed at SS for ``bp_*`` and ``m_axi_*``.

What was not run
----------------

Global and detailed routing, extraction and sign-off timing were not run on this database. The clock figures use placement parasitics.
