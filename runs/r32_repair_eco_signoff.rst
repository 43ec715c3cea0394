r32: repair steps, ECO stage and sign-off of 3bb16ca
====================================================

Run r32 took ``3bb16ca``'s layout from the stored wires of run r31 to the sign-off. It ran ``make route-repair`` (commit ``39ac1b5``), then ``make eco`` and ``make signoff`` (``6c36094``, whose change to the Makefile moves no stamp), with every earlier stamp holding. The router ran at 14 threads and the ECO's edit sessions at 4, with nothing else of size on the machine beside them. Figures are at SS unless given otherwise, hold at FF.

Repair steps
------------

The incremental step on the wires of pass 1 finished on the first attempt, so no net was routed anew and the DRT-1231 loop was not needed. The stage took 2,849 s::

    route_steps: 2748 nets without their clock routing rule
    route_steps: wires of 0 nets removed for 0 pins
    route_steps: incremental step, 4414 violations
    route_steps: step 1, 157 violations
    route_steps: step 5, 0 violations
    route_steps: 0 violations after 5 repair steps, 0 stopped by DRT-1231
    [INFO ANT-0002] Found 0 net violations.

=========================== ========== ========= =====================
step                        time       peak      violations after it
=========================== ========== ========= =====================
pin access                  364 s      1.3 GB    --
incremental step (0)        1,055 s    32.3 GB   4,414
repair step 1 (-1)          961 s      32.7 GB   157
repair step 2 (-2)          74 s       32.7 GB   31
repair steps 3 and 4        5 s        32.7 GB   21
repair step 5 (-5)          268 s      32.7 GB   0
=========================== ========== ========= =====================

Against r23, whose single route stage took 4 h 34 min, the route of this version took 14,696 s (r31) and 2,849 s here, 4 h 52 min in two sessions.

ECO stage, first pass
---------------------

The extraction of the router's database read setup at +74.23 ps and one hold miss at FF (-5.23 ps, 616 endpoints under the stage's 10 ps margin). The edit session resized one clock leaf driver for a sink at 50.75 ps at TT and put 648 hold buffers in place::

    eco_repair: before: slow, setup 74.23 ps (0 under 0, 0 under 10), hold 14.54 ps
    eco_repair: before: fast, setup 211.94 ps (0 under 0, 0 under 10), hold -5.23 ps (1 under 0, 616 under 10)
    eco_repair:   clkbuf_leaf_108_clk BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L
    eco_repair: hold: 648 BUFx2 in place, 0 taken out for setup, 0 endpoints under 10 ps left, 11 s
    eco_repair: 649 new or resized instances, 1228 nets to route again
    eco_repair: after: slow, setup 51.00 ps (0 under 0, 0 under 10), hold 19.67 ps
    eco_repair: after: fast, setup 211.94 ps, hold 10.00 ps (0 under 0, 0 under 10)

The router's incremental step left 909 violations and four repair steps left none, again with no DRT-1231. The pass took 2,920 s: extraction 2 min, edit session 6 min, router 40 min.

ECO stage, second pass
----------------------

The extraction of the first pass's routed result read setup at +52.63 ps and hold at +8.03 ps at FF, with 25 endpoints under 10 ps.
The edit session put 28 hold buffers in place and changed no clock sink, since none was over the sign-off's 60 ps at TT::

    eco_repair: before: fast, setup 211.93 ps (0 under 0, 0 under 10), hold 8.03 ps (0 under 0, 25 under 10)
    eco_repair: hold: 28 BUFx2 in place, 0 taken out for setup, 0 endpoints under 10 ps left, 7 s
    eco_repair: 28 new or resized instances, 53 nets to route again
    eco_repair: after: slow, setup 52.63 ps (0 under 0, 0 under 10), hold 19.83 ps
    eco_repair: after: typical, ... clock sinks up to 47.81 ps (0 of 19497 over 60 ps, 0 over 60.0 ps)
    eco_repair: after: fast, setup 211.93 ps, hold 10.00 ps (0 under 0, 0 under 10)

The router left 98 violations after its incremental step and none after three repair steps. The pass took 2,111 s.

Finishing and sign-off
----------------------

Finishing took 617 s. The sign-off command then ran with ``--record`` on the final database. Its verdict is SIGNOFF OPEN: 26 checks pass, and the two that fail are on the pending list::

    OPEN  rtl          4 of 6 items passed, 2219 s
            fail outputs: 24 of 749 outputs differ from the RTL: m_axi_wstrb[0], m_axi_wstrb[1], m_axi_wstrb[2], m_axi_wstrb[4], m_axi_wstrb[5] and 19 more
            fail registers: 272 of 17668 registers' next states differ from the RTL: u_seq.entry_older[1], u_seq.entry_older[2], u_seq.entry_older[3], ...
    OPEN  goals        4 of 6 items passed, 0 s
            fail bench_spill_2to1_cycles: 394 (at most 300)
            fail bench_refill_2to1_cycles: 398 (at most 300)
    SIGNOFF OPEN basilisk_prs (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing passes every item in both modes at every corner (``slack``, 36 of 36). The worst figures in ps:

====== ========== ========== ========== ========== ============= =============
mode   setup SS   setup TT   setup FF   hold SS    hold TT       hold FF
====== ========== ========== ========== ========== ============= =============
func   +52.66     +176.72    +212.40    +19.83     +13.44        +10.00
shift  +136.63    +225.66    +276.84    +19.83     +13.44        +10.00
====== ========== ========== ========== ========== ============= =============

The worst setup path in func runs from ``u_bank_arb/current_valid`` to the write data of ``u_color_1_3``, through the write-data select. The worst hold path is a scan hop between ``u_bank_arb/skid_req[107]`` and ``[108]``, at the ECO stage's 10 ps margin. In shift the worst setup is the path from ``rst_n`` to ``m_axi_wvalid`` through the gate that holds the valid low in reset, and between registers it is +532.35 ps. The other checks read:

- ``routing``: 0 router violations, 0 opens in 97,518 signal nets, no shorts, nothing above M7, 945,538 um of wire.
- ``drc``: pass on the deck's 98 sampled windows of 486, with 139,378 markers in 17 rules that stock blocks break too.
- ``lvs``: clean, the GDS's metal and vias traced to every pin.
- ``ir``: 1.10% on ``VDD`` (7.70 mV) and 1.06% on ``VSS`` (7.40 mV), both at ``u_color_0_0``.
- ``clocks``: port-register skew 22.0 ps at SS (limit 46.9), clock-pin slew 26.5 ps at TT, 0 of 17,662 pins over 60 ps.
- ``equiv``: the final netlist equals the synthesized one in every output, register, clock, reset and macro input.
- ``gatesim``: 24 of 24 runs on both netlists; ``bench`` 16 of 16; ``coverage`` 100% of lines and 99.8% of branches; ``mutants`` 30 of 30 and 20 of 20.
- ``power``: 114.78 mW on ``test=workload`` at TT.

The project's checks that ``make signoff`` runs after the command passed: ``check_cells.py`` (96,852 logic instances, SLVT 14.6%, 8,023 clock tree cells all LVT), ``check_floorplan.py`` (51.94% from the synthesized netlist, pins on their sides, 16 chains), the four-state simulation, the scan shift simulation of all 16 chains (none inverts, chains 0 to 14 of 1,166 flops), the band check, the clock check, the APB register unit bench and the copy proofs.

RTL comparison
~~~~~~~~~~~~~~

The comparison fails on the final netlist as it did on the placed and global-route databases (runs r29 and r30) and on the route stage's database of r31, which was compared beside ``route-repair`` with the same result (1,098 s). It pairs 48 registers of the RTL with none of the netlist's, although each has a flop of the same name there (``u_seq/entry_older[1][2]$_DFF_P_``, ``u_axi_mgr/r_count[0]$_SDFFE_PP0P_``), and the 272 registers that differ are those that read one of them. The same command passes every item on the synthesized netlist, which is hierarchical, and its ``equiv`` check proves the final netlist equal to the synthesized one. The pending row of r26, on the random runs' power-up difference, was removed, since this report has no random item, and the two items stand in ``signoff/pending`` with reasons that start with ``tool:``.

Clock figures
~~~~~~~~~~~~~

``make clock-figures`` read the tree on the final database with the sign-off's parasitics:

====== ================== ============= ============================== ================
corner mean insertion     skew          worst clock pin                pins over 60 ps
====== ================== ============= ============================== ================
SS     382.5 ps           68.4 ps       66.0 ps                        12
TT     281.8 ps           51.6 ps       47.8 ps                        0
FF     225.4 ps           48.3 ps       39.5 ps                        0
====== ================== ============= ============================== ================

The twelve pins over 60 ps at SS are clock-gate copies of the bank arbiter's write register 4 on one leaf net. The sign-off judges 60 ps at TT, where every pin passes, so this stays an open item of the clock tree stage.

Hand-off views
~~~~~~~~~~~~~~

``make signoff`` then wrote the views in five sessions and read them back (``make check-views``, VIEWS PASS). Every judged item is within the check's tolerance; the model's slack less the sign-off's runs from -83.3 ps (setup at ``bp_req_valid``, TT) to +18.8 ps (hold at ``m_axi_rdata[225]``, SS). The top-level trial was not run on these views.

CI rehearsal
~~~~~~~~~~~~

``.ci/run`` on a clean clone of ``4c031d3`` with an empty HOME passed in 22 min 54 s, beside the views' sessions and ``make clock-figures``.

Not run
-------

- The top-level trial on r32's views.
- A ``make signoff`` from an empty build folder: r32 reused the stamps of r29 and r31 for the stages up to the route.
- The drop outside the bands, which r26 read from the sign-off's voltage maps, was not read again.
