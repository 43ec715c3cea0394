r20: the router's first pass on the rebuild, and layer adjustments at global route
==================================================================================

Run r20 started the route stage of the rebuild on r17's global-route database (``5_1_grt.odb``, stages of ``62b5ae0``, unchanged at ``9814716``) at 10 threads. The hook ahead of the router took 155 s, inserted 11 hold buffers and left setup at -0.56 ps on the global-route estimate. Pin access and data preparation took 7 min 54 s. The router's first pass (pass 0) then took 1 h 46 min, 17 h 09 min of CPU and peaked at 31.5 GB, and left 55,876 violations::

    Completing 30% with 12612 violations.   elapsed time = 00:12:02, memory = 21596.62 (MB).
    Completing 60% with 24077 violations.   elapsed time = 00:40:19, memory = 24840.99 (MB).
    Completing 100% with 43291 violations.  elapsed time = 01:45:53, memory = 29650.60 (MB).
    [INFO DRT-0267] cpu time = 17:09:13, elapsed time = 01:46:01, memory = 29148.62 (MB), peak = 31484.08 (MB)
    route: pass 0, 55876 violations

The first 10% of pass 1 took 14 min 15 s at 31.6 GB. At that rate pass 1 alone would have ended about 2 h 20 min later, too late for the ECO stage and the sign-off in the same session, so the run was stopped there and wrote no database. The run r14 estimate of about 28 GB for a full pass with sparse rail ties held within 4 GB. The rc trial of run r21 ran beside it at 4 threads, and the machine's load stayed at 12 to 14 on 15 cores.

Violations after pass 0
-----------------------

============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
type           M1    M2     V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
eolKeepOut     0     13,896 0     2,670 0     2,377 0     243   0     42    0     9
Recheck        32    6,129  0     4,397 0     1,516 0     412   0     92    0     7
Short          0     4,987  207   2,042 60    743   58    418   46    361   5     28
Metal Spacing  395   2,443  0     5,150 0     1,380 0     493   0     269   0     11
EOL            0     2,601  0     678   0     461   0     45    0     4     0     3
CutSpcTbl      0     0      0     0     659   0     283   0     189   0     33    0
============== ===== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

M2 and M3 hold 80% of the violations, and end-of-line keep-out on M2 alone a quarter. Against r07's pass 0 on r06's database (58 min, 48,548 violations at 10 threads) the first 10% was as fast (2 min 49 s against 3 min 27 s), so the set-up of a worker did not get slower with the new grid. The later batches, which route against their neighbours' wires and repair their own violations, took longer. The global route that the router followed filled M2 and M3 to 44.2% and 42.0% of their derated capacity, while M5 carried 22.3% and M7 11.3%. The platform derates every layer by the same 0.25.

Layer adjustments
-----------------

Three global routes of r17's clock-tree database (``4_cts.odb``) ran in sessions without the timing libraries, so that the clock nets were routed as signal nets, at 2 threads each. They differed only in the adjustments:

======= ================================ ========== ========== ========== ========== ========== ========== ============ ========
variant adjustment M2, M3, M4, M5 to M7  M2         M3         M4         M5         M6         M7         wire (um)    overflow
======= ================================ ========== ========== ========== ========== ========== ========== ============ ========
C       0.25 on every layer (platform)   362,915    489,488    324,454    229,852    247,327    59,561     1,189,414    0
B       0.5, 0.4, 0.25, 0.2              265,132    409,994    351,494    262,861    306,598    76,234     1,162,185    0
A       0.6, 0.45, 0.2, 0.15             212,233    382,659    398,325    309,134    309,735    73,276     1,173,647    0
======= ================================ ========== ========== ========== ========== ========== ========== ============ ========

The columns per layer are the global router's demand in its track units. Variant A took 42% of the M2 demand and 22% of the M3 demand up to M4 to M6 at the same total wire, and none of the three overflowed.

Variant A was then tried with the router. A session loaded r17's global-route database with its SDC and libraries (6,729 clock nets, kept on M5 to M7), routed it globally again with A's adjustments and ran the router's pass 0 with the arguments of ``flow/route.tcl`` at 10 threads. That global route read M2 52.7%, M3 49.1%, M4 46.0%, M5 28.6%, M6 34.7% and M7 15.0% of the new derated capacities, with 1,187,222 um of wire and 1,082,942 vias, no overflow. The router's first batch of workers:

=================================== ================= =================
point of pass 0                     r17's route       variant A
=================================== ================= =================
10%                                 2 min 49 s        2 min 39 s
20%                                 6 min 24 s        5 min 40 s
30%, after the first batch          12 min 02 s       10 min 31 s
violations after the first batch    12,612            9,678
memory at 30%                       21.6 GB           21.9 GB
=================================== ================= =================

The first batch had 23% fewer violations in 13% less time. That session was stopped there, to free the cores for the global route of run r21, and a second one (r20b) then ran the same steps to the end of pass 0, beside global routes of 2 to 4 threads:

=================================== ================= =================
end of pass 0                       r17's route       variant A (r20b)
=================================== ================= =================
elapsed                             1 h 46 min        1 h 31 min
CPU                                 17 h 09 min       14 h 36 min
peak memory                         31.5 GB           31.2 GB
violations                          55,876            42,606
on M2 and M3                        44,993            28,873
M2 end-of-line keep-out             13,896            9,117
=================================== ================= =================

Pass 0 left 24% fewer violations in 15% less time, and the violations moved partly up to M4 and M5 (M4 8,181 against 6,477). The flow sets A's values in ``flow/grt_pre.tcl`` from ``837d6bb``.

Not checked
-----------

- With variant A only pass 0 ran, so its passes 1 and later, the repair steps and the total route time are unmeasured. Each figure is from one session, with other runs beside.
- The effect of A on timing (more wire and vias on M4 to M6, fewer on M2 and M3) was not read on its own. Run r21 reads it with the fitted RC.
- Why the later batches of pass 0 took longer than r07's was not found. The new grid's single-cut stacks, the gate copies and the 5,682 hold buffers of r17 all differ from r07's database.
- The variants without libraries routed the clock nets on every layer, so their demand figures are not comparable with the stage's own report, only with one another.
- The rebuild's total route time, the repair steps' convergence and the from-empty time of ``make signoff`` stay unmeasured.
