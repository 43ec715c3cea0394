r03: clock tree and repair
==========================

The placed database of commit ``1cbd08b`` (the RTL of ``eebc591``) through the clock tree and timing repair with the scripts of commit ``216ef37``, 4 threads. Timing is at SS for setup and at FF for hold, with placement parasitics, propagated clocks, the func SDC read again on the built tree, 5% OCV and 10% on the macros.

What changed
------------

The first trial let the tree builder put the ten SRAMs and the 103 clock gates on a macro tree of their own. Gated and free branches then ended about 300 ps apart, and hold repair on scan hops was stopped past 8,000 buffers. We now take the SRAM clock pins off the net before the tree is built, so that one tree of LVT buffers with balanced levels serves the gates and the registers, and clock wires are estimated with M5 values. The tree builder still treats the gates as sinks with an insertion delay of their own, and places each ahead of its branch.

After the tree, each SRAM needs a clock pin that arrives about with the gated decompressor registers that drive its write data, because the macro asks for 50 ps of hold. Four ways were tried on the tree, three of them in one session on the database before repair (``4_1_pre_repair_hold_setup.odb``). SRAM clock is the arrival at ``u_tile_buf/u_color_1_0/u_ram/clk`` at SS unless noted, hold is the worst at an SRAM pin at FF, and setup the worst at an SRAM write pin at SS.

=================================================== =================== =============== ================
SRAM clock source                                   SRAM clock (SS)     SRAM hold (FF)  SRAM setup (SS)
=================================================== =================== =============== ================
nearest free leaf net, shared by up to four SRAMs   614 ps (color_0_1)  not measured    not measured
own BUFx12 at the pin, three levels above a leaf    454 ps              -104 ps         -12 ps
own BUFx12 at the pin, from the root net            494 ps              -144 ps         +4 ps
two-level BUFx12 subtree from the root net          400 ps              -48 ps          -74 ps
=================================================== =================== =============== ================

The last is in ``flow/cts_post.tcl``: a BUFx12 at the middle of each half of the macro row, fed from ``clknet_0_clk_regs``, and one BUFx12 at each clock pin.

Results
-------

From ``4_1_cts.log``::

    [INFO RSZ-0046] Found 3513 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4974 hold buffers.
    worst slack max -45.75
    worst slack min 6.17
    tns max -69.02

======================== ================= =================
figure                   before repair     after repair
======================== ================= =================
setup WNS (SS)           -162.59 ps        -45.75 ps
setup TNS (SS)           -3,351.93 ps      -69.02 ps
hold WNS                 -117.70 ps        +6.17 ps
hold buffers             0                 4,974
======================== ================= =================

The project's clock check on ``4_cts.odb`` with placement parasitics (``make check-clock``)::

    SS     clk   all         17454    422.1    356.5    511.2    154.7      89.2        -
    FF     clk   all         17454    272.6    224.3    338.0    113.7      65.4        -
    utilization: 57.51% (standard cells and macros over core), 57.93% with taps
    FAIL SS: bp_* registers up to 89.2 ps from the clk mean, limit 46.9 ps
    CLOCK FAIL: 7 problems

Diagnosis
---------

- The setup miss left is the clock gate of the AXI write-data register, ``u_axi_mgr/u_gate_wdata/u_icg/ENA``. Its enable took ``m_axi_wready`` combinationally, and the gate's clock arrives about 270 ps ahead of the registers because the gate stands at the head of a 256-flop branch. The RTL now opens that gate on any waiting beat and lets ``wready`` select at the D pins, so that no input port reaches a clock-gate enable.
- The port registers of ``bp_*`` and ``m_axi_*`` lie up to 89 ps from the mean clock arrival at SS, against 46.9 ps allowed. At SS they range from 344 ps (``m_axi_wdata``, behind its clock gate) and 377 ps (the blend-port skid registers ``u_bank_arb/skid_req``) to 478 ps (``bp_rsp_valid``), around a mean of 422 ps. This is open.
- Insertion delay is 422 ps at SS on average, with 155 ps between the earliest and latest register.

What was not run
----------------

Routing, extraction and sign-off timing were not run on this database. The clock check used placement parasitics, so its figures are estimates.
