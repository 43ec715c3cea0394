r23: global and detailed routing of the rebuild
===============================================

Run r23 ran the grt and route stages of ``54d71e2`` on run r21's clock-tree database, which is still current for that commit (the synthesis, floorplan, placement and clock tree stamps of r21 hold). Against r21b the grt stage now routes resistance-aware (``ENABLE_RESISTANCE_AWARE``), and the incremental routes of ``flow/route_pre.tcl`` pass ``-resistance_aware``. Both stages ran at 14 threads with nothing else of size on the machine. Figures are at SS unless given otherwise, hold at FF.

Global route
------------

The stage took 3,547 s (59 min) and peaked at 3.2 GB, against 5,856 s for r21b at 10 threads:

=============================== ============ ============
step                            r21b         r23
=============================== ============ ============
pin access                      679 s        278 s
global route                    894 s        880 s
``repair_design``               1,428 s      1,009 s
its incremental route           192 s        201 s
``repair_timing``               2,475 s      1,043 s
whole stage                     5,856 s      3,547 s
=============================== ============ ============

``repair_design`` at the 38% slew margin found 565 slew violations and one capacitance violation and inserted 969 buffers on 539 nets. Setup repair then started from -3.30 ps, where r21b started from -474.2 ps, with 1,033 endpoints under the 92 ps margin, and reached the margin at every endpoint::

    [INFO RSZ-0094] Found 1033 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.295 | ...
     final |       0 |     317 |      202 |      2 |    10 |    +0.1% |   92.150 | ...
    [INFO RSZ-0040] Inserted 202 buffers.
    [INFO RSZ-0051] Resized 317 instances: 76 up, 0 up match, 0 down, 241 VT

Hold repair found 1,127 endpoints under its 10 ps margin (worst -12.83 ps, on read-buffer entries of the AXI manager) and inserted 750 buffers, against 1,283 in r21b. The route has 1,153,987 um of wire and 1,105,947 vias with no overflow (M2 50.3%, M3 46.8%, M4 44.8%, M5 27.1%, M6 36.0%, M7 12.3% of the derated capacities).

The written database, timed again with its estimate:

=================================== ====================== ======================
item                                r21b                   r23
=================================== ====================== ======================
worst setup slack                   -112.21 ps             +91.44 ps
setup TNS                           -378.36 ps             0
worst hold slack at FF              +1.87 ps               +9.40 ps
=================================== ====================== ======================

Of the 25 worst ``clk`` endpoints, 12 are enables of gate copies in ``u_bank_arb`` and ``u_pack``, 8 are SRAM inputs (write data and chip enable), 2 are record registers of ``u_comp`` and one is a blend read response register. None is in ``u_unpack``. With the resistance weighed in every route of the stage, the long nets to the SRAM write-data pins that held r21b's misses now have their slack. The hook ahead of the router found 7 hold endpoints under 10 ps and strung 7 buffers, and left setup at +92.73 ps and hold at +10.00 ps.

The unpacker's cells lie between x = 64.3 and 168.9 um and y = 24.0 and 53.5 um (10th and 90th percentiles, on the clock-tree database), under the decompressor that it feeds (x 75.8 to 160.3 um), and 36 to 140 um west of the AXI manager's median cell (x 244.2 um).

Detailed route
--------------

The route stage read the global-route database at 14 threads. The hook ahead of the router took 186 s and pin access and the router's data preparation 373 s. The router's first pass (pass 0) took 1 h 16 min, 16 h 39 min of CPU and peaked at 32.0 GB::

    Completing 30% with 8628 violations.    elapsed time = 00:07:07, memory = 22500.79 (MB).
    Completing 80% with 21931 violations.   elapsed time = 00:46:04, memory = 29764.79 (MB).
    Completing 100% with 26923 violations.  elapsed time = 01:16:16, memory = 29133.77 (MB).
    [INFO DRT-0267] cpu time = 16:39:20, elapsed time = 01:16:24, memory = 28601.49 (MB), peak = 31978.46 (MB)
    route: pass 0, 39385 violations

============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
type           M1    M2     V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
eolKeepOut     0     7,854  0     693   0     2,930 0     680   0     272   0     30
Recheck        26    4,403  0     3,768 0     2,334 0     1,289 0     562   0     80
Short          0     898    35    323   61    699   133   849   141   1,247 40    378
Metal Spacing  402   531    0     1,658 0     1,265 0     911   0     811   0     163
EOL            0     962    0     130   0     509   0     109   0     62    0     10
CutSpcTbl      0     0      0     0     524   0     627   0     626   0     358   0
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Against r20b (r17's netlist with the same layer adjustments, 10 threads: 1 h 31 min, 42,606 violations) pass 0 left 8% fewer violations, and M2 and M3 now hold 54% of them instead of 68%. The resistance-aware global route put more wire on M6 and M7 (218,165 and 85,242 um after pass 0), where the shorts of M6 and M7 (1,625) are new.

Pass 1, which rips up every net again with the worker windows shifted, took 1 h 50 min, 24 h 22 min of CPU and peaked at 35.7 GB, and left 5,439 violations::

    Completing 30% with 28500 violations.   elapsed time = 00:31:19, memory = 34022.11 (MB).
    Completing 80% with 11635 violations.   elapsed time = 01:25:15, memory = 34611.25 (MB).
    [INFO DRT-0267] cpu time = 24:21:46, elapsed time = 01:49:58, memory = 31098.55 (MB), peak = 35686.99 (MB)
    route: pass 1, 5439 violations

============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
type           M1    M2     V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
eolKeepOut     0     1,320  0     211   0     556   0     63    0     9     0     6
Recheck        18    392    0     255   0     21    0     0     0     0     0     0
Short          0     122    3     91    2     137   0     12    0     15    2     3
Metal Spacing  200   165    0     709   0     237   0     86    0     48    0     13
EOL            0     203    0     37    0     122   0     16    0     2     0     2
CutSpcTbl      0     0      0     0     163   0     87    0     71    0     39    0
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The repair steps, which visit only workers with a violation, then ended at none::

    route: step 2, window offset -1, cost 8, 235 violations     (57 min 03 s)
    route: step 3, window offset -2, cost 8, 24 violations      (11 min 11 s)
    route: step 4, window offset -3, cost 8, 3 violations       (2 min 22 s)
    route: step 5, window offset -4, cost 8, 3 violations       (27 s)
    route: step 6, window offset -5, cost 8, 0 violations       (5 min 44 s)
    route: 0 violations after 6 steps
    [INFO ANT-0002] Found 0 net violations.
    Design area 27344 um^2 62% utilization.

The route has 946,045 um of wire and 1,214,639 vias. The stage took 16,411 s (4 h 34 min) and peaked at 36.5 GB: hook and pin access 559 s, pass 0 4,584 s, pass 1 6,598 s and the repair steps 4,607 s, then fill and the copies of the database. As in r08, the first repair step did most of the work (96% of pass 1's violations), and the router converged without a third full pass, but not after one full pass as planned.

By the stage times of r17, r21 and r23, synthesis to the end of routing takes about 22,300 s (6 h 12 min) at the pinned thread counts, before the ECO stage, the finishing steps and the sign-off, so a from-empty ``make signoff`` does not fit in six hours with this flow.


First extraction of the routed database
---------------------------------------

The extraction and edit sessions of the ECO stage then ran by hand on the router's database, without the stage's router session and without a stamp, so that ``make eco`` runs the whole stage again. Extraction and edits took about 9 minutes together (edit session 390 s at 4 threads). The edit session's own figures on the extracted parasitics, before and after its edits (new nets on estimated wires):

=========== ========================================== ==========================================
corner      before                                     after
=========== ========================================== ==========================================
SS          setup +54.20 ps, hold +20.09 ps,           setup +36.40 ps, hold +23.69 ps,
            45 pins over the slew margin               none over
TT          setup +190.99 ps, hold +11.73 ps,          setup +190.99 ps, hold +14.82 ps,
            clock sinks up to 51.30 ps (none over 60)  clock sinks up to 49.73 ps
FF          setup +238.61 ps, hold +1.97 ps            setup +238.61 ps, hold +10.00 ps
            (451 endpoints under 10 ps)
=========== ========================================== ==========================================

No endpoint was under 0 at any corner before the edits, and no clock pin over 60 ps at TT. The session placed 3 repeaters on nets of 62 to 93 loads, upsized one leaf clock buffer and strung 465 BUFx2 hold buffers: 469 new or resized instances and 932 nets to route again. Its wire estimate read 1.10 of the extracted wire capacitance and 1.28 of the Elmore delay at the median on 2,030 unchanged nets. Why setup at SS fell from +54.20 to +36.40 ps after the edits was not read. The router session of the stage has not run, so nothing of this is routed.

Not checked
-----------

- The routed database was extracted and timed only by the ECO stage's own sessions. The stage's router, the finishing steps and the sign-off are the next runs; the edited database that the hand run wrote is replaced when ``make eco`` runs.
- The router's violations were read from its own counts only. Their places after pass 0 were not set against the congestion map, because the router writes its markers only at the end of the session.
- Whether the repair steps converge from pass 0 without pass 1 was not tried. Pass 1 took 1 h 50 min and removed 86% of pass 0's violations; the first repair step removed 96% of what was left in 57 min.
- Each figure is from one session. The stage ran alone on the machine apart from one timing session of one thread for the worst endpoints.
