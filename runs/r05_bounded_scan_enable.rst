r05: bounded scan enable, through the clock tree
================================================

Commit ``37bf1ee`` from synthesis through the clock tree and repair, 4 threads, with the project's checks on the placed database. It differs from r04 only in the flow mode of the SDC, which now bounds ``scan_en`` like the reset inputs. The run also serves as the first global route of the buffered design, which was taken from r04's database (same netlist and tree scripts).

What the tools said
-------------------

Placement (``3_6_check.log``), with ideal clocks::

    worst slack max -24.24
    worst slack min -8.14
    tns max -46.09
    placement check: clean

The project's checks on ``3_place.odb`` (``make check-floorplan``, ``scan-shift-sim``, ``check-bands``)::

    PASS scan enable: 0 scan flops with SE off scan_en and its 500 buffers
    PASS utilization: 51.97% (11097 um2 of cells and 11938 um2 of macros in 44324 um2 of core)
    scan_shift_sim: 17626 scan flops, 17626 in chains, 1268 shift cycles
    SCAN SHIFT PASS
    BANDS PASS

The floorplan check first failed all 17,626 scan flops, because it expected each SE pin on the port's own net. It now follows the port through its buffers (commit ``daa49a3``).

Clock tree (``4_1_cts.log``)::

    lvt_tree: 3 SLVT cells swapped on the trees of clk pclk
    [INFO RSZ-0046] Found 4160 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 0.08
    worst slack min -61.03
    tns max 0.00

Global route of r04's database (``5_1_grt.log``)::

    Total          5018936       1648791           32.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1143347 um

======================== ================ ================
figure                   r04              r05
======================== ================ ================
setup WNS (SS)           +0.27 ps         +0.08 ps
hold WNS (FF)            -36.65 ps        -61.03 ps
hold TNS (FF)            -362.5 ps        -497.8 ps
placement check          17,730 failures  clean
======================== ================ ================

Diagnosis
---------

The worst hold endpoints are scan inputs. The first, ``u_axi_mgr/m_axi_araddr[13]/SI``, is the head of chain 14 and takes ``scan_in[14]`` directly. Its input delay counts from the mean clock arrival (214 ps at FF), while the flop is clocked at 293 ps, so the port path needs about 80 ps, and repair left it short with three BUFx2 cells in it. Chain heads and tails are port registers of ``scan_*`` and must sit near the mean arrival like the others. Picking them among flops clocked near the mean, and an ECO of buffers at the load pins for the rest, are the next steps. The other endpoints of the list were not traced in this record.

Global routing of the r04 database converged with no overflow after 14 extra iterations, at 32.85% of the derated resources. Before ``scan_en`` was buffered (the tree of r03), the router met it as one net of 17,730 pins.

With global-route parasitics the picture of setup changes. Repair then fixed 302 slew and 2 capacitance violations with 498 buffers, and timing repair started from::

    [INFO RSZ-0094] Found 897 endpoints with setup violations.
           0* | ... | -200.468 |    -8246.5 |   -42921.0 |    897 | u_tile_buf/u_color_1_3/u_ram/wd_in[44]

Timing repair at global route then met setup::

        final |      10 |     436 |      148 |      2 |    47 |    +0.1% |    0.105 |    -1868.4 |        0.0 |      0 | u_tile_buf/u_color_1_2/u_ram/addr_in[5]
    [INFO RSZ-0046] Found 2345 endpoints with hold violations.

Hold repair on 2,345 endpoints (worst -100.19 ps, TNS -66,598 ps at its start) was still running when this record was written.

The worst setup endpoints before repair were SRAM write-data pins, whose paths cross from the decompressor in the middle of the die to the macro row. Setup after placement (-24.24 ps with ideal clocks) and after the tree (+0.08 ps) used placement parasitics, which miss these wires by about 200 ps. The SRAM subtree, which clocked the macros about 20 ps ahead of the mean register arrival in r03 (400 ps against 422 ps at SS), costs those paths as much.

What was not run
----------------

Detailed routing, extraction and sign-off timing were not run. The global route's hold repair was still running when this record was written, so its result is not recorded.
