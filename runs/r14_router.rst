r14: where the detailed router's time and memory go
===================================================

Runs r14 and r14b measured the router's first pass (pass 0) on the global-route database of r06, the database that r07 routed (``5_1_grt.odb`` of ``416e7b8``). Each full pass of r07 and r08 took 40 to 58 minutes at 10 threads and 38 to 45 GB of the machine's 47 GB, also when it routed nothing, and pass 0 left 48,548 violations. We wanted to know what the router spends that time and memory on, and why pass 0 leaves so many violations, so that the rebuild can route with one full pass and repair steps.

Method
------

Both runs read the database without timing libraries and ran ``detailed_route`` with the arguments of ``flow/route_first.tcl`` (seed 7, ``-verbose 1``, ``-drc_report_iter_step 1``), but with ``-droute_end_iter 0``. The thread count was pinned to 4 (``set_thread_count 4``, ``-threads 4``, ``OMP_NUM_THREADS``). The repair and the 18 hold buffers of ``flow/route_pre.tcl`` were not applied, so the netlist lacks the 25 cells that the hook added or removed in r07 and its 15 resizings.

- r14 routed the database as it is.
- r14b routed a copy from which every V1 via of VDD and VSS (the M1 to M2 rail ties) had been deleted. The static counts below chose this variant.

The resident memory of the router and its peak were sampled every 20 s, and in r14b also its CPU time and the machine's load. A run was to be stopped at 22 GB of RSS (22 x 10^9 bytes, 21.0 GB in the router's units). Memory is given in the router's units, its MB over 1,000, as in the earlier records. A CPU profile with call stacks was sampled for 20 s early in each pass (``perf``, 25 Hz a thread). Other work loaded the machine throughout (load 7 to 31, mean 16.5 during r14b), so the wall times of the later part of r14b are long.

Neither run finished pass 0 within the limit. r14 was stopped after 10 min 47 s of the pass, at 22.0 GB, about a fifth of the way through. Its watchdog had been set to 22 GiB instead of 22 GB, and RSS stood above 22 GB for at most 27 s before the stop. r14b was stopped by its watchdog after 36 min of the pass, at 21.0 GB, between 40% and 50%. The violations by place therefore come from the two reports that the diagnostic route of r07 wrote after its passes 1 and 2.

Supply grid and design
----------------------

Counts from the database (r06's global route, same grid as r12):

============================== ==========================================================
item                           count
============================== ==========================================================
signal nets                    90,304 (2,797 clock nets)
signal pins                    333,203 instance pins, 1,450 ports
macro signal pins              2,286 (267 on each 256x128 macro, 75 on each 256x32 macro)
gcell grid                     461 x 307 gcells of 0.57 um
workers in a full pass         66 x 44 = 2,904 of 7 x 7 gcells (3.99 um), 7.99 um with the 2 um halo that each worker loads
M2 to M5 via stacks            41,318 (V2, V3 and V4 at one point), 20,611 VDD and 20,707 VSS
M5 straps                      pairs at 2.7 um, 0.12 um wide
M6, M7, M8, M9 straps          5.4 um, 7.2 um, 5.4 um and 5.4 um pitch
============================== ==========================================================

Supply vias by cut layer, and the cut shapes that fall into one worker:

========= ========= ============ ================== ================
cut layer vias      cut shapes   per worker box     with the halo
========= ========= ============ ================== ================
V1        2,245     3,114,056    1,072              4,295
V2        41,318    123,954      43                 171
V3        41,318    82,636       28                 114
V4        51,596    103,192      36                 142
V5        5,840     11,680       4                  16
V6        1,600     44,800       15                 62
V7        1,575     286,650      99                 396
V8        3,024     922,709      318                1,274
all       148,516   4,689,677    1,615              6,470
========= ========= ============ ================== ================

The M1 to M2 rail ties are arrays with a cut every 36 nm along every rail, the same connection as the kit's own grid. They are two thirds of the supply cuts that a worker loads. The arrays between M7, M8 and M9 are a quarter, and the M2 to M5 stacks 7%, half of which come from the 2.7 um M5 pitch. The router's own index of fixed shapes holds 7.56 million shapes, of which 3.38 million on V1, 2.14 million on M1 (mostly cell pins and obstructions) and 1.21 million on V7 and V8, although no signal is routed above M7.

Pass 0 at four threads
----------------------

The router's own lines::

    r14   [INFO DRT-0267] cpu time = 00:55:53, elapsed time = 00:14:15, memory = 1269.98 (MB)   (pin access)
          Completing 10% with 0 violations.
          elapsed time = 00:05:08, memory = 11830.13 (MB).
    r14b  [INFO DRT-0267] cpu time = 00:52:07, elapsed time = 00:13:51, memory = 1179.66 (MB)   (pin access)
          Completing 10% with 0 violations.
          elapsed time = 00:04:35, memory = 8107.91 (MB).
          Completing 20% with 0 violations.
          elapsed time = 00:10:02, memory = 15070.86 (MB).
          Completing 30% with 11172 violations.
          elapsed time = 00:16:58, memory = 18806.33 (MB).
          Completing 40% with 11172 violations.
          elapsed time = 00:26:27, memory = 18959.93 (MB).

Against r07 at 10 threads:

============================ ======================= ======================= ===========================
measure                      r07, 10 threads         r14, 4 threads          r14b, 4 threads, no V1 ties
============================ ======================= ======================= ===========================
pin access                   9 min 40 s, 96 CPU min  14 min 15 s, 56 CPU min 13 min 51 s, 52 CPU min
memory when pass 0 starts    4.1 GB                  2.9 GB                  2.7 GB
first 10% of pass 0          3 min 27 s, 14.1 GB     5 min 8 s, 11.8 GB      4 min 35 s, 8.1 GB
growth over the first 10%    10.0 GB                 9.0 GB                  5.4 GB
memory per finished worker   34.6 MB                 30.9 MB                 18.5 MB
CPU per worker, first 10%    about 7.1 s             about 4.2 s             3.7 s (measured)
violations after first batch 11,024                  not reached             11,172
end of pass 0                58 min, 48,548, 39.6 GB stopped at 22.0 GB      stopped at 21.0 GB
============================ ======================= ======================= ===========================

A pass holds 2,904 workers in four checkerboard batches of 726. The violation count in the progress lines steps at 30%, 60% and 80% (r07), that is after each batch, since it is taken when a batch starts.

Memory does not scale with the thread count. Over the first 10% of the pass it grew by 10.0 GB at 10 threads and by 9.0 GB at 4. It grows by about 31 MB for every worker that finishes in a batch and stops growing when the next batch starts (18.8 GB at 30% and 19.0 GB at 40% in r14b). In the public source of the router, each worker keeps its design-rule checker, with every shape of its 8 x 8 um window on all 21 layers, until its batch has ended, and a batch here is a quarter of the die. The peak of a pass is therefore set by the worker count of a batch and by the shapes in a window. The r14b batch-two workers needed more memory than the first ones, and a full pass of r14b would have needed more than 21 GB.

The thread count does set the time, but weakly. Four threads took 5 min 8 s for the first 10% (r14), ten threads 3 min 27 s (r07) or 2 min 36 s (r07's diagnostic route). The CPU time per worker at 10 threads is 1.7 times that at 4 on this machine.

Where the time goes
-------------------

Share of the sampled worker time (about 1,700 samples in r14 and 2,000 in r14b, each taken about 5 to 7 minutes into pass 0):

===================================================== ========= =========
part of a worker                                      r14       r14b
===================================================== ========= =========
set-up (``FlexDRWorker::init``)                       55%       45%
  costs of fixed shapes (``initMazeCost_fixedObj``)   37%       28%
  rule checker set-up (``FlexGCWorker::init``)        11%       10%
  grid graph                                          5%        5%
routing (``route_queue``)                             45%       54%
  maze search (``routeNet``)                          32%       39%
  rule checks (``FlexGCWorker::main``)                8%        10%
===================================================== ========= =========

More than half of a worker's time goes into its set-up, and most of that into marking the costs of the fixed shapes in its window: supply wires and vias, cell pins and obstructions. This part is the same whether the worker routes anything or not, which is why the incremental pass of r08 took 40 minutes with 8,214 violations left. Pin access spends about 40% of its samples (r14) in memory allocation and release.

Deleting the rail ties (r14b) took 4,295 of the 6,470 supply cuts out of each window. The memory per worker fell by 40% (30.9 to 18.5 MB), the time of the first 10% by 11% (5 min 8 s to 4 min 35 s) and the CPU of pin access by 7%. The fixed-shape share of a worker fell from 37% to 28%. The violations after the first batch did not change (11,172 in r14b, 11,024 in r07 with the ties and the hold buffers). By the difference between the two runs, a supply cut in the window costs about 2.9 kB of memory per worker. On that estimate the V7 and V8 arrays (1,670 cuts a window) hold about 5 MB per worker, and halving the M5 straps would save about 0.6 MB per worker, 2% of r14's.

Where the violations sit
------------------------

Of pass 0's 48,548 violations in r07, 36,286 were counted when the last worker had finished. The other 12,262 are ``Recheck`` markers. The connectivity check at the end of the pass puts one wherever it deletes a redundant piece of wire or via (a dangling end or a loop), so that the next pass looks at the place again. They fell to 988 after pass 1.

The reports of r07's passes 1 and 2 (9,679 and 8,214 violations) were counted in worker-sized squares and set against the design data:

- The violations follow the pin density and the global-route demand of the logic area. The rank correlation over 1,953 logic squares is +0.65 with the signal pins and +0.69 with the demand of the M2 guides (pass 1). Squares 4 to 10 um from a macro hold 8.0 a square, squares over 30 um away 3.4, and the 735 squares over a macro 13 in all.
- The global route ends with no overflow. Of the 350 overflow markers that it reported at its fifth extra iteration, 339 lie over the macros, where there are almost no violations.
- The M2 to M5 stacks carry a large share. Within 0.3 um of a stack lie 56% of the violations outside the macros (pass 1), against 31% of the logic area. Around the same points moved 1.35 um east the share is 22%. Of the 2,656 violations that name VDD or VSS, 99.6% lie at a stack, most of them M3 spacing (1,851) and M3 and M4 shorts. After pass 2 the figures are the same (57%, 2,149 naming a supply net).

=========================== ===================== ========================
violation (r07, pass 1)     count outside macros  within 0.3 um of a stack
=========================== ===================== ========================
M2                          4,377                 41%
M3                          3,417                 79%
M4                          1,199                 58%
metal spacing, all layers   2,656                 82%
shorts, all layers          980                   66%
end-of-line keep-out        3,859                 42%
=========================== ===================== ========================

Each stack has a V2 array of three cuts under a 90 x 34 nm M3 bar, which spans two to three M3 tracks of 36 nm, and a 104 x 24 nm M4 bar. With the M5 straps at 2.7 um, a pair of stack columns stands every 2.7 um, with a stack in every row.

Cause
-----

The memory of a full pass is the state of its 2,904 workers, each of which loads and marks every fixed shape of an 8 x 8 um window and keeps its rule checker until a quarter of the die has been routed, and half of its time is that set-up. The largest part of those shapes are the supply vias, and of these the M1 to M2 rail ties (4,295 cuts a window), then the M7 to M9 arrays (1,670), then the M2 to M5 stacks (427). We are fairly sure of this for memory, where the ties alone are 40% of a worker's share (r14b against r14), and less sure for time, where they are 11% and where cell geometry and maze search remain. The M5 half pitch adds only 3% of the supply cuts a window, so it does not explain the pass time.

Pass 0 leaves many violations mainly where the cells' pins are dense, and a quarter of its count are ``Recheck`` markers at deleted redundant wire, which pass 1 mostly clears. The M2 to M5 stacks are the one supply feature that the violations gather at, with M3 spacing and shorts against the stack bars. We are fairly sure of this for passes 1 and 2. For pass 0 it is inferred, since no report of pass 0 exists.

Fixes for the rebuild
---------------------

- Tie the M1 and M2 rails every 0.54 um instead of every 36 nm: ``add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}``. A trial of ``pdngen`` on the floorplan database with this line made 209,488 V1 cuts instead of 3,114,056 and no other change. From r14b we expect about a third less memory a worker (a full pass at 10 threads near 28 GB instead of 38 to 45 GB), about 10% less time and no change in the violations. The static drop must be checked again, since the rails are then tied every 0.54 um only.
- Run the full passes and the repair steps in one session, with ``-single_step_dr``, pass 0 as ``drt::step_dr 7 0 3 8 0 8 0.95 1 1`` (ripup of every net, guides followed) and then the repair loop of ``flow/route_last.tcl`` without its first step. That step only recovers the violations that the database does not keep. It took 40 minutes in r08 and removed 89 of 8,214. Pass 2 removed 15% in 60 minutes (r07), while the first repair step removed 94% of 8,125 in 42 minutes (r08). Pass 1 would be ``drt::step_dr 7 -2 3 8 8 8 0.95 1 1``. Whether the repair steps converge from pass 0's 48,548 without it was not tried, nor ``-single_step_dr`` on a global-route database. Keeping pass 1 is the safer start and saves about 100 minutes at 10 threads against the current stages. The session then peaks as pass 1 did, at 43 GB in r07 without the sparser ties.
- To cut the violations at the stacks, either put M5 back to the kit's 5.4 um pitch, which halves the stacks and should remove about half of the 2,150 to 2,660 stack violations of passes 1 and 2, or keep 2.7 um and use single-cut stacks: ``add_pdn_connect -grid core -layers {M2 M5} -max_rows 1 -max_columns 1``. A ``pdngen`` trial of the second gave the same 41,318 stacks with 18 x 34 nm M3 pads on one track. The first raises the static drop, which is why M5 is at 2.7 um. The second needs the DRC deck's verdict on the small pads and a new drop figure. Neither was routed.
- A larger cut pitch for the M7 to M8 and M8 to M9 arrays would take about 5 MB a worker off, on the estimate above, and needs the drop and the deck's via spacing checked. Not tried.
- No global-route setting is indicated. The global route has no overflow, and the violations do not sit where its transient overflow was.
- Ten threads are 1.5 to 2 times as fast as four on this machine (first 10% of pass 0), and fewer threads do not save memory, so the thread count can stay.

What was not checked
--------------------

- No pass 0 finished under the 22 GB limit, so pass 0's violations were not placed. The analysis of places rests on r07's reports after passes 1 and 2, and the violation count of r14b covers only the first quarter of the workers.
- Only one variant ran. The effect of halving the M5 straps, of the M7 to M9 arrays and of single-cut stacks on the router was estimated, not measured.
- The r14b copy lacks all rail ties, which no real grid would do, and its pin access therefore saw fewer V1 cuts. The sparser ties of the proposed fix were not routed.
- The static drop of any proposed grid, the DRC deck on the proposed stacks and a fresh global route with ``-congestion_report_file`` were not run. The global-route congestion used here is the stage's own report at its fifth extra iteration and the guide density in the database.
- The attribution of memory to the retained rule checkers comes from the public source of the router, not from a heap profile of the installed build.
- The wall times of r14b after its first 10% were stretched by other work on the machine (load up to 31). The CPU time of r14 was not sampled, and its CPU per worker assumes four busy threads, as r14b measured.
