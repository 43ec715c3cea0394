r28: the router's repair steps straight after its first pass
============================================================

The rebuild's route stage (run r23) took 4 h 34 min of the about ten hours that a ``make signoff`` from an empty build folder needs: pass 0 1 h 16 min, pass 1 1 h 50 min and six repair steps 1 h 17 min. Pass 1 rips up every net again with shifted windows. Whether the repair steps, which visit only the windows with a violation, converge from pass 0 alone had not been tried, and it decides whether pass 1 can go.

Run r28 routed r23's global-route database (``5_1_grt.odb`` of ``54d71e2``, copied to a work folder of its own) with ``flow/route.tcl`` of ``5611d31`` less its pass 1, at 14 threads, with nothing else of size on the machine. The script writes no database; the build folder was not touched.

Pass 0
------

The hook ahead of the router repeated r23 exactly (2 setup endpoints repaired, 7 hold buffers), and so did pass 0, with the same counts at every tenth and at its end::

    Completing 30% with 8628 violations.
    Completing 80% with 21931 violations.
    [INFO DRT-0267] cpu time = 20:33:58, elapsed time = 01:34:25, memory = 28901.48 (MB), peak = 31937.63 (MB)
    route: pass 0, 39385 violations

The pass took 1 h 34 min and 20 h 34 min of processor time, against 1 h 16 min and 16 h 39 min in r23 for the same work, so the machine ran about a fifth slower than in r23.

Repair steps
------------

The first repair step (window offset -1, shape cost 8, marker cost 32) started from pass 0's 39,385 violations. Its progress lines, against pass 1 of r23 at the same points::

    r28 step 2   Completing 30% with 27022 violations.   elapsed time = 00:33:16, memory = 33177.59 (MB).
                 Completing 40% with 27022 violations.   elapsed time = 00:48:34, memory = 33772.86 (MB).
    r23 pass 1   Completing 30% with 28500 violations.   elapsed time = 00:31:19, memory = 34022.11 (MB).
                 Completing 80% with 11635 violations.   elapsed time = 01:25:15, memory = 34611.25 (MB).

With violations in nearly every window, the repair step visits about as many workers as a full pass, and it ran at the pace of r23's pass 1 with about the same fall in violations after its first batch (39,385 to 27,022, where pass 1 went from 39,385 to 28,500), on a machine a fifth slower. The run was stopped at 40% of that step, 56 min in, so whether the later steps converge faster than r23's pass 1 and repair steps together (3 h 7 min) was not seen. On what was seen, leaving pass 1 out saves no time in the first step after pass 0.

Failed or unchecked
-------------------

- The run was stopped in its first repair step, so its final violation count and time are not known.
- The machine ran about a fifth slower than in r23 (the same pass 0 took 1 h 34 min against 1 h 16 min), which was not looked into.
