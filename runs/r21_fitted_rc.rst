r21: the fitted layer RC and the margins of run r13 in the flow
===============================================================

Run r21 rebuilt r17's floorplan (same synthesis, same floorplan stamp) with the unit RC of ``flow/layer_rc.tcl`` for placement, the clock tree and global route, a slew margin of 38% for ``repair_design`` and a setup margin of 92 ps at global route, as run r13 derived them (specification, section Timing budgets). Placement and the clock tree stage ran at 4 threads and are the stages of ``837d6bb``. The first global route of this record (r21a) ran with the platform's flat layer adjustment of 0.25, before the adjustments of run r20 went into ``flow/grt_pre.tcl``, and the second (r21b) is the stage of the flow as it stands. Every figure is at SS unless given otherwise.

Placement and clock tree
------------------------

======================================== =================== ===================
item                                     r17                 r21
======================================== =================== ===================
placement                                759 s               851 s
clock tree stage                         935 s               1,190 s
setup after the stage's repair           -11.71 ps           +3.43 ps
hold after the stage's repair            10 ps margin        +4.41 ps
hold buffers of the stage                5,682               6,055
insertion delay, mean (SS / TT)          394.2 / 291.5 ps    406.7 / 300.6 ps
skew over the clk registers (SS / TT)    58.7 / 52.3 ps      58.8 / 53.9 ps
clock-pin slew, worst (SS / TT)          64.6 / 47.0 ps      61.4 / 44.4 ps
pins over 60 ps (SS / TT)                28 / 0              22 / 0
common share, median of worst 300        not read            0.25 at SS
======================================== =================== ===================

Global route with the margin
----------------------------

The stage took 6,898 s at 4 threads (peak 3.0 GB): pin access 1,072 s, global route 1,385 s, ``repair_design`` 970 s, its incremental route 351 s and ``repair_timing`` 2,905 s. ``repair_design`` at 38% found 753 slew violations and inserted 1,310 buffers on 718 nets. ``repair_timing`` started from -450.6 ps with 1,770 endpoints under the margin, inserted 278 buffers, resized 1,333 cells (1,002 of them to a faster threshold voltage), and ended at -64.18 ps with 36 endpoints under the margin (``RSZ-0062``). Hold was then repaired to +3.93 ps.

The database as the stage wrote it, timed again with its global-route estimate:

=================================== ====================== ======================
item                                r17 (margin 0)         r21a (margin 92 ps)
=================================== ====================== ======================
worst setup slack                   -0.00 ps               -64.18 ps
setup TNS                           0                      -130.04 ps
endpoints under 0 / 37 / 92 ps      1 / 268 / 1,410        4 / 8 / 64
worst hold slack at FF              +8.31 ps               +7.52 ps
standard-cell area                  27,180 um2 (61%)       27,477 um2 (62%)
M2 / M3 usage                       44.2% / 42.0%          43.5% / 41.4%
=================================== ====================== ======================

The margin is reached at all but 64 endpoints and the area grew by 1.1%. The three worst endpoints are SRAM write-data pins, and the worst path loses its slack on one wire::

    u_tile_buf/place12186/Y (BUFx6f_ASAP7_75t_SL)   fanout 2, 61.1 fF, slew 24.1, delay 27.0
    u_tile_buf/_6038_/B1 (AO32x2_ASAP7_75t_SL)      slew 839.1, delay 279.9
    u_tile_buf/u_color_1_1/u_ram/wd_in[76]          slack -64.2

That net has two loads on a wire of about 300 um, the kind of long net of one or two loads that r13 found no slew margin can reach, because the estimate reads its slew far under the extraction. It is left to the repeaters of the ECO stage, as the specification plans. It was not found why the stage's repair left an 839 ps slew on a net that ``repair_design`` sees.

Global route of the flow
------------------------

Run r21b is the global route of ``3835fb2`` (r20's layer adjustments with this RC and margin) on r21's clock-tree database, at 10 threads. It took 5,856 s (peak 3.2 GB): pin access 679 s, global route 894 s, ``repair_design`` 1,428 s (667 slew violations, 1,158 buffers on 641 nets), its incremental route 192 s and ``repair_timing`` 2,475 s. Setup repair started from -474.2 ps with 1,409 endpoints under the margin and ended at -184.4 ps with 68 (``RSZ-0062``), and hold repair inserted 1,283 buffers and ended at its 10 ps margin. The route has 1,182,503 um of wire and 1,081,853 vias, with no overflow (M2 51.7%, M3 48.3%, M4 45.3%, M5 28.4%, M6 35.3%, M7 13.7% of the derated capacities).

The written database, timed again:

=================================== ====================== ======================
item                                r21a                   r21b
=================================== ====================== ======================
worst setup slack                   -64.18 ps              -112.21 ps
setup TNS                           -130.04 ps             -378.36 ps
endpoints under 0 / 37 / 92 ps      4 / 8 / 64             5 / 6 / 111
worst hold slack at FF              +7.52 ps               +1.87 ps
standard-cell area                  27,477 um2             27,448 um2
=================================== ====================== ======================

The five endpoints under 0 are again SRAM write-data pins behind one long net each. The worst::

    u_tile_buf/wire26274/Y (BUFx24_ASAP7_75t_SL)    fanout 2, 73.8 fF, delay 35.6
    u_tile_buf/_3621_/Y (AO32x2_ASAP7_75t_SL)       delay 531.3
    u_tile_buf/u_color_1_2/u_ram/wd_in[126]         slack -112.2

``repair_design`` had already put a repeater (``wire26274``) on that net, and its far load, the write-data multiplexer in front of the SRAM, still sees a wire of about 74 fF. The global router chooses layers for congestion, not for delay, so such a net can stay on M2 and M3, whose fitted resistance is two to four times that of M4 to M7. Hold at FF reads +1.87 ps after the last incremental route, against the repair's 10 ps.

Resistance-aware global route
-----------------------------

Run r21c routed r21b's written netlist globally again in two sessions at 2 threads, with the hook of the grt stage and without any repair, and timed each route with its estimate. One called ``global_route`` as the stage does, the other added ``-resistance_aware``, with which the router weighs the layers' resistance against congestion when it assigns a net's layers:

=================================== ====================== ======================
item                                as the stage           ``-resistance_aware``
=================================== ====================== ======================
worst setup slack                   -290.67 ps             -7.22 ps
setup TNS                           -2,799.68 ps           -15.08 ps
endpoints under 0 / 37 / 92 ps      58 / 266 / 564         3 / 36 / 260
worst hold slack at FF              -187.62 ps             -4.87 ps
=================================== ====================== ======================

The plain second route of the same netlist read 178 ps worse than the stage's own final route, as the two routes of r13 did, so the estimate at global route depends on which layers the long nets happen to get. With the resistance weighed, one route of the repaired netlist came within 7.22 ps of met setup without any repair. The flow now sets ``ENABLE_RESISTANCE_AWARE`` for the stage, and the incremental routes of ``flow/route_pre.tcl`` and the ECO stage pass the same option.

Not checked
-----------

- r21a was not routed, so the margin's effect after extraction, which r13 predicted, is not measured.
- r21b was not routed either. Whether its long nets to the SRAM write-data pins are on M2 and M3 was not read, and the stage has not been run with ``-resistance_aware``, so its repair, time and the routed result with it are unmeasured.
- The stage's time at 4 threads (1 h 55 min) goes mostly into ``repair_timing`` at the margin. At 10 threads and on the new adjustments it is not yet measured, nor is the time that a smaller margin (37 ps at the 95th percentile) would save.
- The common share at TT reads 0 at the median of the worst 300 paths, which the clock report does not explain yet.
