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

A tree with ``-macro_clustering_max_diameter 40`` (the tool picked 168 um) gave 28 clusters of clock gates for 26 and left the arbiter's branch as late (669 ps at SS), so it was not kept. The tree builder's delay buffers ahead of the free register tree left the free registers 18.5 ps behind the gated ones on average. ``cts_post.tcl`` now takes whole buffers off that chain while the means come closer (one buffer of 31.2 ps, leaving 6.3 ps).

What was not run
----------------

The three comparison routes had no repair and no detailed routing. Setup before repair is not compared, since the data nets were not yet buffered for the routed wires.
