r18: the one ECO stage's edit session on r11's and r12's routed databases
=========================================================================

Runs r18a and r18b tried the edit session of the single ECO stage (``flow/eco_repair.tcl`` of ``2e74891``) on the routed databases of r11 (``5_4_eco_r3.odb`` with its SPEF) and r12 (``5_4_eco_r4.odb``, extracted again by ``flow/eco_extract.tcl``), with the unit RC of run r13. The router did not run on the edits, so every figure below is the session's own, before routing. Each session ran at 4 threads, took about 6 min 55 s and peaked at 4.18 GB, 216 to 253 s of it for loading and the SPEF at three corners.

The session first compares its wire estimate with the extraction on about 1,970 unchanged nets and stops outside a median ratio of 0.67 to 1.5. With r13's values the medians were 0.96 for wire capacitance and 0.91 for Elmore delay (10th to 90th percentile 0.62 to 1.42). A unit file in ohms instead of kilohms stopped it with FLW-955, and a session without a SPEF with FLW-954. On a new repeater net of r18a the setup slack at ``u_tile_buf/_3907_/B1`` read 148.21 ps with no wire and 122.55 ps with the estimate.

============================== =========================== ======================= ========================== =====================
as the session sees it         r11 before                  r18a after              r12 before                 r18b after
============================== =========================== ======================= ========================== =====================
setup SS                       -24.72 ps (45 endpoints)    +16.85 ps               +6.80 ps                   +16.19 ps
hold SS / TT / FF              +27.54 / +16.52 / +9.65     +19.61 / +16.64 / +10.00 +26.22 / +16.70 / +5.20   +19.54 / +16.70 / +10.00
pins over the slew limit       52 / 46 / 70                none                    none                       none
clock pins at TT, worst        66.11 ps, 2 over 60         45.88 ps                66.08 ps, 2 over 60        46.20 ps
edits                                                      30 BUFx12f repeaters,                              8 repeaters, 3 clock
                                                           5 sized drivers, 2 clock                           drivers sized, 3
                                                           drivers sized and 2                                BUFx12, 8 BUFx2
                                                           BUFx12, 6 BUFx2
============================== =========================== ======================= ========================== =====================

The "before" figures equal those of the two runs' sign-off. r11's worst endpoint ``u_unpack/g_group[3].beat[1]`` went from -24.72 to +22.80 ps behind a repeater that took 36 of the 72 loads of the net that the third round's buffer had driven. The setup repeaters were not needed at a 10 ps margin and were tried at 40 ps on r12: ``repair_timing`` resized 250 cells, 4 repeaters stayed, 4 were undone, and the worst slack ended at +39.22 ps. Legalization moved cells by up to 15.0 um, and every net on a new cell had global-route guides.

Not checked: the router on the edits, so routability, DRC and the stage's time (about 80 minutes of router steps in r11 and r12) are unmeasured; port skew after the clock edits (12 to 16 write-register sinks get later clocks); the hold cut-back, which never triggered; antennas, since the kit has no antenna rules. Nets on resized cells keep their extracted wires although legalization moved the cells, and an output port's load is taken as 5 fF.
