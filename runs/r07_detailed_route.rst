r07: detailed routing from r06's global route
=============================================

Run r07 took r06's global-route database (``416e7b8``, unchanged stages up to global route) through the route stage of ``ecd6e8b``, with ``flow/route_pre.tcl`` ahead of the router, at 10 threads. We stopped it in the router's second pass, because the pass times showed that the router could not finish within the session. A diagnostic route of the same database then ran three passes, with a violation report after the second and third, to find where the violations sit.

Repair ahead of routing
-----------------------

The hook gave the same result as its trial on r06's database::

    route_pre: 10 hold endpoints under 10 ps
    route_pre: 18 hold buffers inserted
    Took 302 seconds: source .../flow/route_pre.tcl

Router passes
-------------

Both routes are identical up to the point where r07 was stopped, since the thread count and seed are pinned.

=========== ============ ========== =========== ==================================
pass        violations   elapsed    peak memory where
=========== ============ ========== =========== ==================================
0           48,548       56 min     38.4 GB     diagnostic (r07: 58 min)
1           9,679        67 min     43.0 GB     diagnostic (r07 stopped at 70%)
2           8,214        60 min     43.0 GB     diagnostic
=========== ============ ========== =========== ==================================

The first pass leaves mostly end-of-line keep-out, spacing and short violations on M2 and M3::

    [INFO DRT-0199]   Number of violations = 48548.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Metal Spacing      359   1080      0   3973      0    545
    Short                0   4558    184   1423     53    775
    eolKeepOut           0  12996      0   1957      0   2012

The second pass removed four in five of them::

    [INFO DRT-0199]   Number of violations = 9679.
    Metal Spacing      258    165      0   2020      0    154
    eolKeepOut           0   2679      0    503      0    644

Where the violations sit
------------------------

The report after the second pass was counted in 10 um squares. The violations are spread over the whole logic area at 0.2 to 0.9 per um2. The band along the south edge of the macro row (y from 60 to 90 um), where the channels' nets turn into the logic, holds 3,784 of the 9,679, and the channel between ``u_color_0_1`` and ``u_color_1_1`` (x from 108 to 122 um) is the densest channel at up to 0.6 per um2. No square holds more than 94, and 10 lie over a macro, so no single spot, macro pin field or channel mouth explains the count. After the third pass the shares are the same (3,422 in the logic, 2,226 in the band, 2,557 in the macro row). Signal nets take part in 11,380 violation sources, supplies in 678 and clock nets in 186.

========================= ===========
region                    violations
========================= ===========
logic, y below 68 um      4,156
band, y 68 to 86 um       2,576
macro row and channels    2,937
over a macro              10
========================= ===========

Diagnosis
---------

The second pass converged at the rate seen on other large ASAP7 blocks (a fifth of the first pass's violations), but the third removed only 15% of what was left::

    [INFO DRT-0199]   Number of violations = 8214.
    Metal Spacing      217    165      0   1623      0    145
    eolKeepOut           0   2370      0    464      0    479
    [INFO DRT-0267] cpu time = 28:48:06, elapsed time = 03:02:35, memory = 38904.80 (MB), peak = 43031.04 (MB)

The later passes rip up only around violations and usually run faster, but how many they need was not seen. What is slow is each pass: close to an hour of 10 threads for the first two, with 43 GB at peak, which is all that the machine's 47 GB allows. The routing stage as it stands needs more time than one session leaves after the earlier stages, so the next run starts with the route stage, from the stored global-route database, at the beginning of a session.

What was not run
----------------

Detailed routing was not completed, so the ECO stage (``flow/eco.tcl``, commit ``a94c4c1``), GDS, extraction, the sign-off run and the project's checks on a routed database were not run. The cause of the pass time (the number of supply vias in the grid, the size of the router's workers, or the hold buffers) was not isolated.
