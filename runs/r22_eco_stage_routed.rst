r22: the ECO stage on r12's routed database, with the router
============================================================

Run r22 ran the three sessions of the ECO stage (``flow/eco_extract.tcl``, ``flow/eco_repair.tcl`` and ``flow/eco_route.tcl`` of ``9814716``, with the unit RC of ``flow/layer_rc.tcl``) on r12's routed database (``5_4_eco_r4.odb``, taken as the router's database), in a build folder of its own. It was to measure what run r18 left open: the router on the stage's edits, its time and its memory.

Extraction took 232 s at 2 threads. The edit session took 591 s at 4 threads and read SS, TT and FF on the one SPEF. Its wire estimate came to 1.04 of the extracted wire capacitance and 1.11 of the Elmore delay at the median, on 1,968 unchanged nets. The session's own figures:

==================================== ======================================== ================================
item                                 before                                   after (estimates on new nets)
==================================== ======================================== ================================
setup at SS                          +6.80 ps, 5 endpoints under 10 ps        +16.19 ps, none under 10 ps
hold at FF                           +5.20 ps, 10 endpoints under 10 ps       +10.00 ps, none under 10 ps
clock-pin slew at TT                 66.08 ps, 17 pins over 50, 2 over 60     46.20 ps, none over 50
slew and capacitance limits          none over                                none over
==================================== ======================================== ================================

It placed 8 slew repeaters, resized 3 leaf clock buffers and added 3 clock buffers, and strung 8 hold buffers: 22 new or resized instances and 40 nets to route again.

The routing session found pin access in 12 min 30 s at 10 threads, and its incremental step, which visits every worker, reached 10% in 4 min 58 s at 17.5 GB and 20% in 10 min 22 s at 31.4 GB. The global route of run r21 ran beside it at about 3 GB, and the machine's used memory reached 40 GB of 47, so the session was stopped there to keep that run. No routed database was written.

On a routed database a worker holds every routed wire of its window besides the supply and cell shapes, so the memory per finished worker was about 48 MB here against about 24 MB over the same part of the first pass of run r20 on the unrouted database. The first batch of workers ends at 30%. If the growth held to there, the step would need about 45 GB on its own, at the machine's limit, as the 42 to 45 GB of the router's passes in the ECO rounds of r09 to r12 were.

Not checked
-----------

- The router's steps on the edits, so their time, their violations and the stage's peak memory, are still unmeasured. The stage cannot run beside anything larger than a few GB.
- Whether a smaller worker or a pass limited to the workers around the edits would cut the memory was not tried.
- The edits were not timed after routing.
