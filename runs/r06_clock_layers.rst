r06: clock nets on M5 to M7
===========================

Global route of r05's clock tree showed the tree far less balanced than the placement estimate had said. Three global routes without repair were run on r05's database (``37bf1ee``) and one on a rebuilt tree, each with a report of clock arrivals at every register. The fix, commit ``769db73``, was then taken from the clock tree to GDS as run r06.

What the tools said
-------------------

Global route of r05's database, clock nets on M4 to M7 (the platform's setting, stored in the floorplan), before repair::

    [INFO GRT-0018] Total wirelength: 1154959 um
    worst slack min -174.25
    tns min -91558.40
    hold violators by unit: u_bank_arb 948 u_comp 538 u_unpack 101 u_decomp 55 ...

    Clock clk
     418.69 source latency u_bank_arb/gen_write_reg[3].color[76]$_DFF_P_/CLK ^
    -692.98 target latency u_bank_arb/gen_write_reg[6].color[126]$_DFF_P_/CLK ^
    -312.53 hold skew

The late branch, at FF::

     3   47.22    7.76   14.86   87.51 ^ max_length14276/Y (BUFx16f_ASAP7_75t_L)
     4   63.56   15.66   75.33  162.84 ^ wire14275/Y (BUFx16f_ASAP7_75t_L)
     2   18.69   28.40  169.78  332.62 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)

The net from ``wire14275`` has five pins over 121 um of half perimeter. It sits in the macro channels and joins the clock gates of the arbiter's write registers in other channels. Its route, read from the guides, left the channel on M3 and M4, crossed under the macro row and came back up, and carried 63.6 fF. With the placement estimate (M5 values, Steiner length) the same branch was within the spread of the tree.

========================================= ======== ======== ======== ======== =========
clock arrival at SS, clk registers        mean     5%       95%      max      hold WNS
========================================= ======== ======== ======== ======== =========
after the tree, placement estimate        431.6    --       --       498.3    --
global route, clock on M4 to M7           491.0    439.3    631.3    711.2    -174.25
global route, clock on M5 to M7           456.9    422.0    496.8    628.9    -70.73
========================================= ======== ======== ======== ======== =========

Hold TNS before repair fell from -91.6 ns to -20.0 ns with the clock on M5 to M7, on the same tree and placement.

Diagnosis
---------

M4 is the only horizontal layer of the platform's clock range below M6, and the macros block it. A clock net between two channels therefore ran round the macro row, at 20 ohm/um, while the tree builder had sized and balanced it from a straight M5 estimate. The arbiter's registers sit in the channels next to the macros that they write, so they took the whole error, 150 ps late against the mean. With M5 to M7 only, M6 crosses the macros and the route follows the estimate.

Setting ``MIN_CLK_ROUTING_LAYER`` for the global-route step alone changed nothing, because the floorplan step stores the routing layers in the database. The range is now set in a hook ahead of global routing (``flow/grt_pre.tcl``).

A tree with ``-macro_clustering_max_diameter 40`` (the tool picked 168 um) gave 28 clusters of clock gates for 26 and left the arbiter's branch as late (669 ps at SS), so it was not kept.

The SRAM subtree hangs on the root net of the free register tree and slows that whole tree. In the first start of r06 the free registers were 14.5 ps behind the gated ones on average before the subtree was added and 44.2 ps after it. ``cts_post.tcl`` now counts this on the finished tree and takes whole delay buffers off the chain that the tree builder put ahead of the free tree (commit ``416e7b8``)::

    cts_post: 5 delay buffers ahead of the free register tree
    cts_post: mean clock arrival at SS 426.5 ps gated, 470.7 ps free
    cts_post: 29.7 ps a delay buffer, 1 taken off the free register tree
    cts_post: mean clock arrival at SS 426.5 ps gated, 447.5 ps free

Run r06
-------

Commit ``416e7b8`` from the placed database of r05's netlist (unchanged RTL, floorplan and placement scripts), 4 threads to the tree and 10 from global routing on.

Clock tree, placement parasitics (``4_1_cts.log``)::

    [INFO RSZ-0094] Found 109 endpoints with setup violations.
    [INFO RSZ-0046] Found 3807 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5259 hold buffers.
    worst slack max 0.03
    worst slack min 9.57

``make check-clock`` on that database, placement parasitics::

    SS     clk   bp_*          925    429.3    413.7    481.5     67.8      48.7     46.9  OVER
    SS     clk   m_axi_*      1410    424.2    407.0    480.1     73.1      47.3     46.9  OVER

Global route (``5_1_grt.log``), 0 overflow at 33.02% of the derated resources and 1,146,175 um, then repair with global-route parasitics::

    [INFO RSZ-0094] Found 794 endpoints with setup violations.
           0* | ... | -219.139 |    -6034.3 |   -25777.2 |    794 | u_tile_buf/u_color_1_2/u_ram/addr_in[0]
        final | ... |    0.345 |    -1817.5 |        0.0 |      0 | u_tile_buf/u_color_1_3/u_ram/wd_in[120]
    [INFO RSZ-0046] Found 1300 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -119.310 | -25390.125 | u_bank_arb/gen_write_reg[1].color[59]$_DFF_P_/SI
        final |       0 |      22 |            0 |    +1.1% | -38.470 | -77.660 | u_bank_arb/gen_write_reg[1].color[59]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Took 4095 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

Hold repair at global route took 68 minutes of the stage's 105.

Before detailed routing
-----------------------

The database after global route, read again with its stored routes, showed setup and hold that the stage's own repair had not left::

    worst slack max -44.73
    tns max -1827.02
    u_tile_buf/u_color_1_2/u_ram/wd_in[1] (fakeram_256x128) 1175.50 1220.23  -44.73 (VIOLATED)
    worst slack min -37.41
    tns min -73.67

The stage ends with an incremental route of the nets that repair touched and a detailed placement, which moved the SRAM write-data nets after their repair. Hold repair had stopped on 10 endpoints (RSZ-0064), although each needs only more delay at its load pin. ``flow/route_pre.tcl`` now runs ahead of detailed routing (commit ``37ba6bb``). It repairs setup on the stored routes and then puts a string of BUFx2 cells, sized from the slack at 11 ps each, at every load pin under the hold margin. Tried on r06's database::

    [INFO RSZ-0094] Found 88 endpoints with setup violations.
    route_pre: 10 hold endpoints under 10 ps
    route_pre: 18 hold buffers inserted
    worst slack min 10.01
    worst slack max 0.01
    tns max 0.00

The detailed routing of r06 had started before this hook existed, so it routes the database without it.

What was not run
----------------

The three comparison routes had no repair and no detailed routing. Setup before repair is not compared between them, since the data nets were not yet buffered for the routed wires.

Detailed routing of r06 started at 21:52 and was stopped at 23:23 in its second pass, since the repair ahead of detailed routing changes the stage. Its first pass took about 55 minutes and left 29,741 violations for the later passes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 90% with 29741 violations.
        elapsed time = 00:52:31, memory = 36335.35 (MB).

The second pass had 37,356 violations at 30% after 19 minutes, so the router was not converging quickly. Where the violations sit was not read yet. The macro channels, with about 530 signal pins each in 13.82 um, are the first place to look.

GDS, extraction, the sign-off run and the project's checks on the routed database were therefore not reached. ``make check-clock`` ran on the database after the tree only.
