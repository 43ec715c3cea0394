r17: the closing rebuild, synthesis to global route
===================================================

Run r17 is the rebuild of the closing round, started in the working build folder from the floorplan on: synthesis of the RTL of ``3ddb9d7``, the floorplan with macro gaps of ``18dc340``, the supply grid with sparse rail ties and single-cut stacks, placement and global routing with the fitted unit RC, and the clock tree of ``62b5ae0``. It ran to global route in this round; detailed routing, the ECO stage, the finishing steps and the sign-off are left for the next.

Stages
------

============ ========== =========== ======== ===============================================================
stage        time       threads     peak     result
============ ========== =========== ======== ===============================================================
synthesis    174 s      1           0.26 GB  77,450 cells and 10 macros, 11,087.1 um2 of cells
floorplan    151 s      4           0.71 GB  51.95%; gaps 2.16 um (mask stack), 0.054 um (backs)
placement    759 s      4           1.54 GB  clean; run twice, the second after a change of the unit-RC file's name only
clock tree   935 s      4           1.82 GB  clock-pin slew at SS 64.6 ps (28 over 60), at TT 47.0 ps; -11.71 ps setup after its repair
global route 2,888 s    10          3.11 GB  no overflow; +0.48 ps setup at SS, hold to its 10 ps margin
============ ========== =========== ======== ===============================================================

Clock tree
----------

The stage copied the 103 clock gates into 1,319 copies, moved 13 sinks off trunk nets, added three BUFx4 stages ahead of 231 groups of free registers (313.4 to 400.8 ps at SS against 394.8 ps gated), hung the SRAM subtree on two leaf nets at 311.7 and 313.9 ps (target 314.8 ps) and put 200 BUFx4 ahead of early port registers in four rounds::

    cts_ports: round 0, clk mean 395.5 ps at SS, 304 port registers early on 138 nets, 1619 late
    cts_ports: round 3, clk mean 394.2 ps at SS, 0 port registers early on 0 nets, 0 late
    cts_ports: 0 moves taken back for clock-pin slew over 50 ps

Before its repair the stage read -193.64 ps at SS on the test inputs of ``u_bank_arb`` write-register gate copies (a ``set_max_delay`` from ``scan_en``) and -166.44 ps on their enables: one enable and one test net now reach 30 to 40 copies spread over about 150 um, and a copy is clocked ahead of its registers. The repair found 621 setup and 6,338 hold endpoints, inserted 5,682 hold buffers and left -11.71 ps at SS.

The clock report of the stage (``4_2_clock_slow`` and ``4_2_clock_typical``)::

    clock_report slow: clock-pin slew over 19092 pins, median 16.6 ps, 99th percentile 54.3 ps, worst 64.6 ps at u_pack/g_entry\[2\].u_gate_entry/u_icg_copy_43, 28 over 60 ps
    clock_report slow: insertion delay over 17488 clk registers, min 364.8 ps, mean 394.2 ps, max 423.5 ps, skew 58.7 ps
    clock_report typical: clock-pin slew over 19092 pins, median 11.8 ps, 99th percentile 39.7 ps, worst 47.0 ps at u_pack/g_entry\[2\].u_gate_entry/u_icg_copy_43, 0 over 60 ps
    clock_report typical: insertion delay over 17488 clk registers, min 267.3 ps, mean 291.5 ps, max 319.6 ps, skew 52.3 ps

A first run of the stage, before the sink move, had a gate copy on a level-five net of 16 leaves at 115.1 ps at SS and 105.7 ps at TT. The skew over the clk registers fell from 146.2 ps (r15) to 58.7 ps with the port-register step. The common share is not given for r17, because the worst 300 register paths of the report are clock-gating checks, whose capture pin is the gate's own clock pin.

Global route
------------

The stage took 2,888 s at 10 threads (r08's took 6,312 s): pin access 626 s, the global route with its overflow iterations 656 s, ``repair_design`` 385 s and ``repair_timing`` 1,053 s. The final congestion report has no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              841661        372054           44.20%             0 /  0 /  0
    M3             1192254        501039           42.02%             0 /  0 /  0
    M4              883883        326036           36.89%             0 /  0 /  0
    Total          5075618       1694131           33.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1174785 um

The repair found 154 setup endpoints and ended at +0.479 ps at SS (worst ``u_tile_buf/u_color_0_3/u_ram/wd_in[75]``), with 7 buffers inserted and 129 cells resized, and found 1,563 hold endpoints and inserted 1,131 hold buffers to the 10 ps margin. The setup margin of the stage is still 0, so the closing figures at global route carry none of the spread that run r13 measures between the estimate and extraction; the margins of the next global route come from that run.

What was not checked
--------------------

- Detailed routing, the ECO stage, the finishing steps and the sign-off of the rebuild were not run, so no figure above is extracted or signed off.
- The clock tree's 28 pins over 60 ps at SS stand against the stage's own aim of 60 ps at SS; the sign-off judges TT.
- Port-register skew was not read by the project's clock check on this database.
