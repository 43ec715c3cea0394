Runs
====

One row a run. Slack is at the slow corner in ps, from the stage given. Area is the standard-cell area without macros, taps and fill.

===== ======================== ============ ========= ========== ======== ========== ======= =========== ========== ==========================
run   commit                   stage        WNS (ps)  TNS (ps)   hold     overflow   DRC     cells       area (um2) record
===== ======================== ============ ========= ========== ======== ========== ======= =========== ========== ==========================
r01   before ``84be0ee``       placement    +4.35     0          not run  not run    none    89,121      11,852     ``r01_first_synthesis.rst``
r02   ``eebc591``              placement    +43.26    0          not run  not run    none    77,671      12,421     ``r02_trial_placement.rst``
r03   ``216ef37``              clock tree   -45.75    -69.02     +6.17    not run    none    77,671      13,470     ``r03_clock_tree.rst``
r04   ``65da2f6``              clock tree   +0.27     0          -36.65   not run    none    78,087      13,540     ``r04_scan_enable_and_gate.rst``
r05   ``37bf1ee``              clock tree   +0.08     0          -61.03   0 (r04 db) none    78,087      not read   ``r05_bounded_scan_enable.rst``
r06   ``416e7b8``              global route +0.345    0          -38.47   0          none    78,087      13,552     ``r06_clock_layers.rst``
r07   ``ecd6e8b``              detailed rt. +0.01     0          +10.01   0          9,679   78,087      not read   ``r07_detailed_route.rst``
r08   ``2f77762``              sign-off     -57.72    -2,310     -8.04    0          28,321  78,077      13,963     ``r08_routed.rst``
r08b  stages of ``6164d65``    sign-off     -57.72    -2,310     -8.04    0          0       78,077      13,963     ``r08_routed.rst``
r09   ``7526bf8``              sign-off     -9.04     -160       -13.60   0          0       78,077      14,001     ``r09_eco.rst``
r10   ``32ef1ed``              sign-off     -7.29     -13        -17.08   0          0       78,077      14,028     ``r10_eco2.rst``
r11   ``994bcfc``              sign-off     -24.72    -436       +9.65    0          0       78,077      14,049     ``r11_eco3.rst``
r12   ``93495fb``              sign-off     +6.80     0          +5.20    0          0       78,077      14,057     ``r12_eco4.rst``
r13   ``fecf71f`` scripts      analysis     not run   not run    not run  not run    none    78,077      not read   ``r13_rc_correlation.rst``
r13a  ``6311afd``              synthesis    not run   not run    not run  not run    none    77,450      not read   ``verification.rst``
r14   r06's global route       router       not run   not run    not run  not run    11,172  78,077      not read   ``r14_router.rst``
r15   ``18dc340`` and later    clock tree   +2.17     0          +3.60    not run    none    78,077      14,764     ``r15_floorplan_clock_tree.rst``
r16   r12's final database     views        not run   not run    not run  not run    not run 78,077      not read   ``r16_handoff_views.rst``
r17   ``62b5ae0``              global route +0.48     0          +10.0    0          none    77,450      not read   ``r17_rebuild.rst``
r19   ``3ddb9d7`` RTL          RTL proof    not run   not run    not run  not run    none    77,450      not read   ``verification.rst``
r20   r17's global route       router       -0.56     -0.56      +10.0    0          55,876  77,450      not read   ``r20_router_layers.rst``
r20b  r17's netlist, new GRT   router       not run   not run    not run  0          42,606  77,450      not read   ``r20_router_layers.rst``
r21a  ``837d6bb``              global route -64.18    -130.04    +7.52    0          none    77,450      27,477     ``r21_fitted_rc.rst``
r21b  ``3835fb2``              global route -112.21   -378.36    +1.87    0          none    77,450      27,448     ``r21_fitted_rc.rst``
r22   r12's routed database    ECO stage    +16.19    0          +10.00   0          not run 78,077      not read   ``r22_eco_stage_routed.rst``
r23   ``54d71e2``              global route +91.44    0          +9.40    0          none    77,450      not read   ``r23_rebuild_route.rst``
r24   ``20c2cab`` ECO stage    ECO stage    +54.20    0          +1.97    0          7,862   77,450      not read   ``r24_rebuild_signoff.rst``
r25   ``3ddb9d7`` RTL          unit bench   not run   not run    not run  not run    none    77,450      not read   ``verification.rst``
r26   ``6c7ffc1`` (r23 route)  sign-off     +37.13    0          +9.73    0          0       77,450      15,263     ``r26_rebuild_signoff.rst``
r27   r26's final database     views        not run   not run    not run  not run    not run 77,450      not read   ``r27_views_clocks.rst``
r28   r23's global route       router       not run   not run    not run  0          27,022  77,450      not read   ``r28_router_one_pass.rst``
r29   ``3bb16ca``              global route +90.61    0          +5.50    0          none    77,372      27,457     ``r29_rtl_fixes.rst``
r30   r29's global route       router       not run   not run    +10.01   0          not run 77,372      not read   ``r30_route_split.rst``
r31   ``3bb16ca`` route stage  router       +92.25    0          +10.01   0          5,529   77,372      not read   ``r31_route_passes.rst``
r32   stages of ``3bb16ca``    sign-off     +52.66    0          +10.00   0          0       77,372      15,382     ``r32_repair_eco_signoff.rst``
===== ======================== ============ ========= ========== ======== ========== ======= =========== ========== ==========================

Cells are counted at synthesis. Hold is not judged before the clock tree. Slack after the clock tree is from placement parasitics with propagated clocks, at global route from global-route parasitics, hold at FF. r06's area is read after the tree. r07's slack is from the repair ahead of detailed routing, with global-route parasitics, and its DRC count is the router's own after its second pass. No DRC deck was run before r08. r08 and r08b are sign-off figures (setup at SS, hold at FF, the deck's DRC markers on its sampled windows, the placed cell area); r08 ran the stages of ``2f77762`` with no ECO round (``ECO_ROUNDS = 0``) and lost the router's patch wires in the ECO stage; r08b kept them. r09 ran one ECO round on r08's routed database with the stages of ``7526bf8``; r10 ran a second round on r09's routed database with the ``eco2`` stage of ``32ef1ed``. r13a synthesized the RTL of the closing review and ran the function groups of the sign-off (bench, mutants, coverage). r14 ran the router's first pass on r06's global-route database, at 4 threads, and its DRC figure is the count after a quarter of that pass with the rail ties taken out. r15 placed r12's netlist on the floorplan with macro gaps and built the clock tree of the rebuild on it; its area is read after the tree (standard cells without taps). r17 is the rebuild from synthesis, run to global route in this round; its hold figure is the repair's margin, reached at every corner that the stage loads. r19 ran ``check-copies`` on the RTL of ``3ddb9d7`` and r17's synthesized netlist. r20's slack is that of the hook ahead of the router, and its DRC figure is the router's own count after its first pass; the run was stopped in the second. r20b routed r17's netlist globally again with the new layer adjustments and ran the router's first pass only. r21a placed and built the clock tree with the stages of ``837d6bb`` and ran global route with the platform's layer adjustments. r21b is the global route of ``3835fb2`` on r21a's clock tree, and r21c two further global routes of r21b's netlist without repair, whose figures are in the record only. r22's figures are the ECO edit session's own, on estimated wires for the new nets; its router was stopped. r23 ran the grt and route stages of ``54d71e2`` on r21's clock tree; its DRC figure is in the record. r24's slack is that of the ECO stage's extraction of r23's routed database before its edits, and its DRC figure the router's count after the stage's incremental step; the router then stopped with an error. r25 ran the APB register unit bench with the status loss sweep. r26 ran both ECO passes on r23's routed database, finishing and the sign-off (verdict OPEN on the RTL comparison's random runs); its figures are the sign-off's, its DRC figure the router's count and the deck's pass. r28 routed r23's global-route database with pass 0 and then the repair steps, and its DRC figure is the router's count after the first batch of the first repair step, where it was stopped. r27 ran the sign-off's RTL comparison again, ``make clock-figures``, ``make views`` with ``make check-views`` and the top-level trial on r26's final database and sign-off run, with no layout stage. r29 rebuilt ``3bb16ca`` from synthesis to global route; its slack is the global-route database timed again with global-route parasitics, its area the design area with the macros as for r21a, and its cells the sign-off's synthesized count. r30 ran the route stage on r29's global-route database and was stopped at half of the router's second pass; its hold figure is that of the hook ahead of the router, and no router count was kept. r31 ran the route stage of ``3bb16ca`` to its end; its slack and hold are the hook's and its DRC figure the router's count after pass 1. r32 ran ``route-repair`` on r31's stored wires, both ECO passes, finishing and ``make signoff`` (verdict OPEN on the throughput goals and the RTL comparison's register pairing); its figures are the sign-off's, its DRC figure the router's count and the deck's pass.

Stage times
-----------

Each figure is the stage's wall-clock time with its thread count and peak memory, from the stage's log. Runs that shared the machine are marked, since their times are longer than alone.

===== ============================= ========== ======== ========= =============================================
run   stage                         time       threads  peak      note
===== ============================= ========== ======== ========= =============================================
r17   synthesis                     174 s      1        0.26 GB
r17   floorplan                     151 s      4        0.71 GB
r17   placement                     759 s      4        1.54 GB
r17   clock tree                    935 s      4        1.82 GB
r17   global route                  2,888 s    10       3.11 GB
r20   router pass 0                 6,361 s    10       31.5 GB   r17's global route; stopped in pass 1
r20b  router pass 0                 5,448 s    10       31.2 GB   new layer adjustments; shared the machine
r21   placement                     851 s      4        1.54 GB
r21   clock tree                    1,190 s    4        1.85 GB
r21a  global route                  6,898 s    4        3.0 GB
r21b  global route                  5,856 s    10       3.2 GB    shared the machine
r22   ECO extraction                232 s      2        --        r12's routed database
r22   ECO edit session              591 s      4        --
r22   ECO router                    stopped    10       31.4 GB   at 20% of its first step; shared the machine
r23   global route                  3,547 s    14       3.2 GB
r23   route: hook and pin access    559 s      14       4.5 GB
r23   router pass 0                 4,584 s    14       32.0 GB
r23   router pass 1                 6,598 s    14       35.7 GB
r23   router repair steps (6)       4,607 s    14       35.7 GB   0 violations at the end
r23   route stage in all            16,411 s   14       36.5 GB   with fill and the database copies
r24   ECO extraction                120 s      14       --        r23's routed database; from the files' times
r24   ECO edit session              374 s      4        --
r24   ECO router: pin access        333 s      14       1.2 GB
r24   ECO router: incremental step  4,729 s    14       33.3 GB   7,862 violations
r24   ECO router: repair step 1     stopped    14       33.9 GB   DRT-1231 at 70% of the step, 2 h 10 min in
r24   incremental step, no NDR      1,041 s    14       32.7 GB   clock rules cleared; 827 violations
r26   ECO extraction                104 s      14       --        r23's routed database; from the files' times
r26   ECO edit session              403 s      4        --
r26   ECO router: pin access        329 s      14       1.3 GB
r26   ECO router: incremental step  760 s      14       32.1 GB   827 violations
r26   ECO router: repair steps (3)  1,440 s    14       33.1 GB   step 1 stopped by DRT-1231; 0 violations at the end
r26   ECO stage in all              3,186 s    14       33.1 GB   with fill and the database
r26   ECO second pass in all        3,538 s    14       32.8 GB   beside the first sign-off until its router's first step; 117 hold buffers; 0 violations
r26   finishing                     1,150 s    14       --        beside nothing
r26   sign-off command              3,437 s    --       --        the views beside it
r26   views (5 sessions)            2,486 s    4        --        beside the sign-off command
r27   RTL comparison                766 s      --       --        signoff run --only rtl; beside the other sessions
r27   top-level trial               5,023 s    4        4.2 GB    router 4,912 s; beside the other sessions
r27   views (5 sessions)            3,381 s    4        --        with the reference arrivals (about 7 min a model); beside the CI rehearsal
r28   route: hook and pin access    848 s      14       --        from the log's times
r28   router pass 0                 5,665 s    14       31.9 GB   39,385 violations, as in r23
r28   router repair step 2          stopped    14       33.8 GB   at 40% after 56 min, 27,022 violations
r29   synthesis                     194 s      1        0.26 GB
r29   floorplan                     142 s      4        0.71 GB
r29   placement                     1,030 s    4        1.54 GB   beside the CI rehearsal
r29   clock tree                    1,114 s    4        1.87 GB   beside the CI rehearsal and sign-off checks
r29   global route                  3,308 s    14       3.35 GB   beside the CI rehearsal and the RTL comparison
r29   router pass 0 alone           5,022 s    14       32.3 GB   global-route copy of r29; 39,491 violations; database kept
r29   pass 1 in a new session       stopped    14       31.0 GB   offset -2 stopped the program; offset 0 at 30% after 37 min
r30   route: hook and pin access    801 s      14       4.4 GB    from the log's times
r30   router pass 0                 5,677 s    14       32.2 GB   39,491 violations; the RTL comparison ran beside it
r30   router pass 1                 stopped    14       34.8 GB   at 50% after 86 min (r23: 30% after 31 min)
r30   incremental step, pass 0      stopped    14       31.7 GB   r29's stored pass 0; DRT-1231 at 40% after 8 min
r31   route: hook, access, write    581 s      14       4.4 GB    the stage less its two passes
r31   router pass 0                 5,371 s    14       32.3 GB   39,491 violations; alone
r31   router pass 1                 8,744 s    14       36.1 GB   5,529 violations; alone
r31   route stage in all            14,696 s   14       36.1 GB   with the stored database
r32   route-repair in all           2,849 s    14       32.7 GB   r31's stored wires; incremental step 1,055 s, 4,414 violations; 0 after 5 repair steps
r32   RTL comparison                1,098 s    --       --        signoff run --only rtl on r31's stored wires; beside route-repair
r32   ECO first pass in all         2,920 s    14       32.7 GB   648 hold buffers; router 40 min, 909 violations after its incremental step, 0 at the end
r32   ECO second pass in all        2,111 s    14       32.4 GB   28 hold buffers; 98 violations after the incremental step, 0 at the end
r32   finishing                     617 s      14       --        beside nothing
r32   sign-off command              2,704 s    --       --        from the GDS to the report
r32   views (5 sessions)            2,040 s    4        --        from the files' times; after the project's checks; beside the CI rehearsal and make clock-figures
===== ============================= ========== ======== ========= =============================================
