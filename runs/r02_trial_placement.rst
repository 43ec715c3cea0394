r02: trial placement at 937.5 ps
================================

The current RTL (commit ``eebc591``, with the Icarus-compatible rewrites of two expressions) through synthesis, the floorplan, scan replacement, placement and scan stitching, at ``LANES = 4``, on the approved technology, with 4 threads. Timing is at the slow corner with ideal clocks and placement parasitics, the func SDC, 5% OCV, 10% on the macros and 30 ps of setup uncertainty.

What the tools said
-------------------

Floorplan (``2_1_floorplan.log`` and ``check_floorplan.log``)::

    [INFO IFP-0104] Effective utilization:                0.520
    PASS utilization: 52.04% (11054 um2 of cells and 11938 um2 of macros in 44180 um2 of core)
    PASS M7 bands: 4 bands of [343, 343, 343, 343] tracks, 1372 of 4107 M7 tracks, at 36.98-58.93, 80.05-102.00, 127.34-149.30, 174.58-196.53
    PASS scan chains: 16 chains, clk lengths 1163 to 1164, pclk 172, 17626 of 17626 flops

Placement (``3_6_check.log``)::

    worst slack max 43.26
    worst slack min -8.23
    tns max 0.00
    placement check: clean

Worst setup endpoints::

    Startpoint: m_axi_wready (input port clocked by clk)
    u_axi_mgr/wb_total[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  879.25  836.00   43.26 (MET)
    u_axi_mgr/wb_pending[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  878.55  823.92   54.63 (MET)
    u_tile_buf/u_color_1_3/u_ram/wd_in[74] (fakeram_256x128)  857.50  793.04   64.46 (MET)

Diagnosis
---------

Setup is met at placement with 43 ps to spare, inside the 5% margin that the plan asks of the trial netlist. The worst paths start at ``m_axi_wready``, which has 467.5 ps inside the block and selects the write FIFO's count, and end at the macros' write data, which cross the channel from the decompressor. The hold figure is before the clock tree and is not judged here.

The core is 258.5 x 170.9 um in a die of 262.845 x 175.23 um, 3:2 wide. The cells grew from 11,054 um2 at the floorplan to 12,421 um2 after placement repair, so utilization is 55% after placement. The instance count is 81,792, of which 6,368 are taps and 10 macros. The block is 77,671 cells at synthesis against the planned 50,000, so the specification's size table is corrected. Four lanes stay, because the throughput figures need them and two lanes would save only about 2,000 cells in the compressor and decompressor.

What was not run
----------------

Clock tree, routing, extraction and sign-off timing were not run on this netlist in this record. Hold is not judged before the tree.
