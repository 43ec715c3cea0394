r15: macro gaps and the clock tree's structure
==============================================

Run r15 placed r12's synthesized netlist (RTL ``65da2f6``) on the floorplan of ``18dc340``, in which no two macros abut, and then tried clock tree structures on that placement. It decided the gaps and the structure that the closing rebuild uses. It ran in a build folder of its own, with 4 threads for placement and the clock tree stage and 2 for each trial.

Macro gaps
----------

``flow/floorplan.py`` now derives a gap for each pair of facing macro edges from the pin shapes and the wide-metal spacing (72 nm on M4). Its output::

    macro gaps: mask stack 2.160 um, mask to color 0.054 um, color backs 0.054 um
    M7 bands of 343 tracks (21.95 um) of 4113: 37.10-59.06, 80.24-102.19, 127.60-149.55, 174.90-196.85

The bands moved by one to two M7 tracks (r12: 37.23-59.18, 80.30-102.26, 127.54-149.49, 174.83-196.78). The floorplan check's new item::

    PASS macro spacing: 0 pin shapes closer than the wide-metal spacing to another macro      (r15)
    FAIL macro spacing: 1757 pin shapes closer than the wide-metal spacing to another macro
         (closest 0 nm, u_tile_buf/u_mask_1/u_ram M4 to u_tile_buf/u_mask_0/u_ram)           (r12)

r12's 1,757 shapes are the mask pair and the supply pins along every back-to-back pair. ``make check-floorplan-selftest`` moves the upper mask macro onto the lower one and sees the item fail. Placement took 820 s (floorplan 140 s).

Clock tree trials
-----------------

Each trial ran the clock tree builder on the same placement, with the SRAM clock pins off the tree as in the flow, and was then timed in a session of its own per corner with placement parasitics and the SDC read with the built tree. Slack is before any repair. The common share is read from the reconvergence pessimism of the worst 300 register paths of ``clk`` (the 10% derate spread over the common part).

===== ================================================ ============= ============= ======= ====== ====== ======== ========
trial structure                                        slew SS worst slew TT worst mean SS skew   common setup SS hold SS
                                                       (over 60 ps)  (over 60 ps)  (ps)    (ps)   median (ps)     (ps)
===== ================================================ ============= ============= ======= ====== ====== ======== ========
v0    r12's settings                                   93.2 (226)    89.5 (138)    408.5   116.4  0.00   -98.2    -85.1
v2    gate copies of 32 sinks in 20 um, one tree,       106.0 (1258)  77.0 (557)    396.8   149.1  0.33   -41.4    -71.3
      leaves of 24 sinks in 20 um
v4    copies of 24 in 15 um (ICGx3), gated nets left    99.8 (1629)   72.6 (361)    381.8   156.2  0.00   -42.4    -78.6
      to the copies, leaves of 24 in 15 um
v5    as v4, with subtrees behind the copies            99.8 (1279)   72.6 (361)    391.7   156.2  0.37   -41.3    -78.6
v6    as v5, leaves of 12 in 12 um                      56.2 (0)      47.2 (0)      386.6   166.2  0.35   -42.1    -70.6
v7    as v6, ``-balance_levels``                        same as v6
v8    as v6, gated nets left to ICGx5 copies            56.2 (0)      47.2 (0)      379.0   170.8  0.00   -37.9    -59.9
===== ================================================ ============= ============= ======= ====== ====== ======== ========

In v0 the builder joined the gates' tree and the registers' tree only at the port, so the worst paths shared nothing else. One tree (``-no_insertion_delay``) fixed that. The slew of v2 to v5 came from leaf buffers that drove 21 to 25 gate clock pins of 2.13 fF each, which leaves of 12 sinks cured. v6 was taken into the flow.

The clock tree stage of the flow then ran twice on this placement, with the tree of v6, the SRAM subtree hung on the trunk and the stage's hold and setup repair:

========================================== ========================= =========================
figure                                     v6 in the flow            with free register stages
========================================== ========================= =========================
gated and free means at SS                 394.7 and 312.4 ps        394.2 and 399.5 ps
hold endpoints before repair               7,210                     7,039
hold buffers inserted                      10,621                    9,163
setup and hold after repair (SS)           +0.04 and +3.86 ps        +2.17 and +3.60 ps
clock-pin slew worst, SS and TT            56.7 ps                   56.7 and 43.8 ps
mean insertion and skew at SS              384.9 and 167.7 ps        394.9 and 146.2 ps
common share median, derate on the rest    0.35, 19.6 ps             0.24, 24.2 ps
========================================== ========================= =========================

The second column is ``cts_post.tcl`` as committed: three BUFx4 stages ahead of the 233 groups of free registers (35, 26 and 26 ps at SS). The stage took 629 s at 4 threads with 1.9 GB at peak. Of the 790 iterations that the hold repair logged, 789 had a scan input (SI) as their worst endpoint.

What failed or was not checked
------------------------------

- Free registers behind gates with the enable tied high would have given one structure for every register. The timer disables a gate's clock arc when its enable is constant (``report_disabled_edges``: ``clk_free_gate_0 CLK GCLK constant ENA=1 SE=1``), so 2,082 registers were left without a clock. The stages of BUFx4 took their place.
- The common share stayed near a quarter to a third, short of most of each path. The derate on the uncommon part (median 24.2 ps, worst 37.8 ps) is about r12's on its worst path.
- The hold repair's 9,163 buffers are 1.7 times r08's. A scan order that follows the leaves was not tried.
- The share at TT reads 0 in its session, which was not explained, so only the SS figures are given.
- All figures are from placement parasitics. Port-register skew was not read on these trees.
