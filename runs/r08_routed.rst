r08: routed, with an ECO, to GDS and sign-off
=============================================

Run r08 took r06's global-route database (``416e7b8``, stages up to global route unchanged) through the two route stages of ``2f77762``, the ECO stage and the finishing steps, at 10 threads with seed 7.

Detailed routing, first part
----------------------------

The first part (``flow/route_first.tcl``: the repair ahead of routing, then the router's passes 0 to 2) was not rerun. Its database is the one that the diagnostic route of r07 wrote after pass 2, from the same global-route database, hook, seed and thread count (8,214 violations; pass 0 gave 48,548 violations in both that route and r07). The stage stamp was written for it without running the stage. A build from an empty folder runs the stage, which takes about three hours at 10 threads.

Detailed routing, second part
-----------------------------

A plain ``detailed_route`` on a database whose nets all have wires first runs three incremental passes. Each visits every worker and took about 45 minutes at 10 threads here, although it routes nothing (a first try was stopped at 20% of the first such pass). ``flow/route_last.tcl`` therefore steps the router (``detailed_route -single_step_dr``, then ``drt::step_dr``): one incremental step, which visits every worker and finds the violations, and then repair steps, which visit only workers with a violation. A repair step cannot come first: on a freshly read database the router knows no violations and the step ends at once with none (seen in a second try).

====== ============================== ============ ===========
step   kind                           violations   elapsed
====== ============================== ============ ===========
setup  pin access, track assignment   --           9 min
0      incremental, every worker      8,125        39.5 min
1      repair, offset -1, cost 8      453          41.9 min
2      repair, offset -2, cost 8      14           6.7 min
3      repair, offset -3, cost 8      4            1.6 min
5      repair, offset -5, cost 8      1            about 1 min
35     repair, offset 0, cost 128     1            16 s a step
====== ============================== ============ ===========

The stage took 1 h 45 min, with 42.3 GB at peak. The repair steps did in two steps what three full passes had not: the first removed 94% of the violations. One violation stayed through 30 steps with costs up to 128::

    violation type: Metal Spacing
        srcs: inst:u_tile_buf/u_mask_0/u_ram net:u_tile_buf/mask_rdata\[32\]
        bbox = (35.6400, 130.5600) - (35.6640, 130.6080) on Layer M4

It is a wire of ``mask_rdata[32]`` too close to the mask SRAM's own M4 shapes at its pin.

The routed design has 964,540 um of signal wire (M2 168,907, M3 273,779, M4 219,677, M5 120,983, M6 148,015, M7 33,177; none on M1, M8 or M9) and 1,165,542 vias. check_antennas finds no violation (ASAP7 has no antenna rules).

ECO
---

The ECO stage as committed in ``2f77762`` ran one round in the same session as its extraction and its router. It found 295 setup endpoints under the 10 ps margin (worst -57.72 ps) and 187 hold endpoints under 5 ps (worst -8.04 ps) on OpenRCX parasitics, sized or swapped 213 cells (``repair_timing`` with buffering, pin swaps, cloning and buffer removal left out; with buffering it stopped on RSZ-0074, since the routed nets have no global routes that match), inserted 188 BUFx2 hold buffers and cut the wires of 839 nets. The kernel killed it at 20% of the router's first step: the router's 39 GB and the timer's parasitics did not fit in the machine's 47 GB together. In a trial on the database of the first route part the same edits left a setup WNS of +10.1 ps, as the timer saw it before routing.

Run r08 therefore went on with no ECO round (``ECO_ROUNDS = 0``). The stage still extracted the routed database and wrote it back, and that dropped the router's patch wires: ``extract_parasitics`` removes them from the database in memory, so the database that the finishing steps read had lost them. The full sign-off run of r08 found their absence as 30,213 minimum-area violations on M2 (36,443 on M2 to M6), corner spacing on M2 to M5 and V1 enclosure markers in the deck.

The ECO stage now runs in three sessions (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``): extraction writes only a SPEF, the edit session reads that SPEF and writes an edited database, and the router runs in a session of its own, only when there was an edit. With ``ECO_ROUNDS = 0`` the router's database passes on unchanged. r08b is the same routed database through that stage and the finishing steps again.

Finishing
---------

``make final`` (fill, final report, GDS) took 889 s. The final report's own grid analysis gave a 1.44% drop on VDD. The final database has 221,278 instances: 90,258 logic cells, 10 macros and 131,010 taps and fill cells.

Sign-off
--------

``make signoff`` ran the full sign-off command with ``--record`` on r08's GDS (with the patches lost), then the project's checks. ``signoff run --only routing,drc,lvs,slack`` then ran on r08b, with a copy of the configuration that names r08b's database and GDS (uncommitted, since it differs only in the two paths).

============ ======== ==================================================================================================
check        run      result
============ ======== ==================================================================================================
lock         r08      pass
design       r08      pass, 14 of 14
bench        r08      pass, 16 of 16; spill/refill 293/291 cycles at 2:1, 557/562 raw
coverage     r08      pass, 99.4% of lines, 99.1% of branches
mutants      r08      pass, 30 of 30 and 20 of 20
gatesim      r08      24 of 24 runs pass (12 on each netlist, from three random starts and all ones)
size         r08      pass, 78,077 cells at synthesis
equiv        r08      all 749 outputs, 17,626 registers' next states, clocks and resets and 1,198 macro inputs proved
rtl          r08      17,679 of 17,691 next states proved, no difference in 64 random runs of 20,000 cycles
structure    r08      10 constant outputs and 2 unread inputs not listed; listed since with reasons, then clean
crossings    r08      the shift-mode reset entry matched nothing (shift is not searched); removed since, then clean
placement    r08      clean; 58.86% utilization
macros       r08      clean
grid         r08      clean
antenna      r08      clean (the kit has no antenna rules)
power        r08      107.9 mW at TT on ``test=workload``, of which macros 82.3, clock 7.7, leakage 1.5
ir           r08      VDD 1.11% (7.74 mV at ``u_color_0_0``), VSS 1.07% (7.49 mV at ``u_mask_1``)
corners      r08      clean
parasitics   r08      clean
clocks       r08      clock-pin slew 432 ps at TT (157 pins); port skew 93.1 ps at SS (2 of 2,430 port registers)
electrical   r08      342 pins over the slew limit at SS, 2 over the capacitance limit
sdc          r08      clean
constrained  r08      clean
exceptions   r08      clean
goals        r08      pass, 4 of 4
routing      r08      50,635 violations (36,443 minimum area), no open or short: the patch wires were lost
drc          r08      28,321 markers on the sampled windows, 24,813 of them V1 enclosure by M2: the patch wires were lost
lvs          r08      12 database wires missing from the GDS: the patch wires were lost
routing      r08b     1 violation (M4 spacing, ``mask_rdata[32]`` at ``u_mask_0``), no open or short, 2,469 s
drc          r08b     pass, no marker outside the stock ones on the sampled windows
lvs          r08b     pass: no open, short or missing port label, every n-well tapped
slack        r08b     setup -57.72 ps at SS (178 endpoints), hold -8.04 ps at FF (28), pulse width -2.2 ps (3 pins)
============ ======== ==================================================================================================

Items that failed only because ``signoff/pending`` still held their row from before routing (gatesim, equiv, rtl, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, record) have lost that row. The worst path of each mode is in ``runs/r08_worst_paths.txt``.

The project's checks after the sign-off command: ``check_cells.py`` passes on the final netlist and database (90,258 logic instances, 29,739 LVT, 46,878 RVT, 13,641 SLVT, 15.1% SLVT; 4,505 clock-tree cells, all LVT). ``check_bands.py`` passes (nothing in the four bands). The four-state simulation passes (3,003 clk and 271 pclk checks). The scan shift simulation passes on the final netlist: all 16 chains and 17,626 flops, 1,268 shift cycles. ``make check-clock`` passes (``bp_*`` at most 20.2 ps off the mean at TT). ``check_floorplan.py`` fails on the final database: it traces chains 2 and 4 to no port (17,140 of 17,626 flops), which the scan shift simulation contradicts, so the trace is at fault; it follows at most eight buffers between chain stops, and whether the chains have longer strings there was not checked.

What was not run
----------------

No ECO round ran on the routed design, so setup and hold are as the router left them. The hand-off views (``make views``) were not written. The first route part was not rerun. The sign-off command's full run with ``--record`` is r08's, on the GDS without patch wires; on r08b only routing, DRC, LVS and slack ran, and structure and crossings ran again on the final netlist with the changed configuration.
