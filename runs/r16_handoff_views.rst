r16: hand-off views for the top level, read back and tried in a top
===================================================================

Run r16 wrote the hand-off views of run r12's routed database again with the new views stage, read them back with ``make check-views`` and its self-test, compared the timing models with the sign-off's own port timing and loaded the views into a trial top with ``make top-trial``. It worked on copies of r12's final database, SPEF, netlist, GDS, floorplan plan and stage stamp in a work folder of its own, at 4 threads: ``make -o final views`` and ``make top-trial`` ran with ``WORK_HOME`` and ``HANDOFF`` set to that folder, and the check and its self-test with their options pointing there. No layout stage ran.

Why
---

The records of r12 left four gaps in the views:

- ``flow/views.tcl`` dropped the block's M7 obstructions before ``write_abstract_lef``, but nothing checked that the abstract leaves the four bands free.
- The timing models listed ``VDD`` and ``VSS`` as plain inputs without ``pg_pin`` groups, and there was no TT model, although power is analysed at TT.
- The hand-off SDC was ``6_final.sdc``, written from the flow's mode with ``scan_en`` free, while the top needs the sign-off modes.
- No view had been loaded into a top-level session.

What the views stage does now
-----------------------------

``make views`` runs one OpenROAD session for each corner (SS, TT, FF) and one for each sign-off mode (func, shift). A corner's session reads the SDC in mode func as the sign-off reads it, without the driving cells, writes the model with ``write_timing_model`` and then measures every input's setup and hold with the SDC's derates and every output's early and late clock to output. ``scripts/liberty_model.py`` finishes the model from these: supplies as ``pg_pin`` groups, ``related_power_pin`` and ``related_ground_pin`` on each of the 1,448 signal pins, the derated setup and hold, and for FF the early clock to output. A mode's session writes the SDC back resolved. The SS session also writes the abstract, as before.

Two faults of ``write_timing_model`` showed up when the first models were compared with the sign-off:

- It sets the SDC's derates aside while it times the ports, so each setup and hold came out nominal. Against the sign-off the raw models read up to 42.6 ps too much hold slack and 40.1 ps too much setup slack at the inputs at SS. The views stage now launches every input at 0 from a copy of its clock for each edge, in a path group of its own, and takes the worst path of each group as the port's setup or hold. Every one of the 2,708 values came out at or above the raw model's, as the derates must make them.
- It writes the late clock to output only, and a Liberty arc holds one table, so a model is optimistic for hold at outputs whose early and late paths differ. The five outputs masked by the synchronized reset differ by up to 194.5 ps at SS (``tl_cmd_ready``), every other output by at most 23.5 ps. The FF model, which the top uses for hold, now carries the early path.

A first version of the measurement kept up to 8 paths per endpoint and port. Reconvergent paths of one edge filled them, and 29 values at SS came out below the raw model's. The path groups for each edge removed that.

Runs
----

=============================================== ========== ========= ===============
step                                            elapsed    threads   peak memory
=============================================== ========== ========= ===============
sign-off, ``--only slack`` on r12, ``-j 2``     734 s      2         5.7 GB (1)
``make views``                                  1,304 s    4         2.15 GB
``make check-views``                            7 s        1         under 0.3 GB
self-test of the check                          21 s       1         under 0.3 GB
scan shift simulation on r12's netlist (2)      121 s      1         not measured
``make top-trial``                              2,453 s    4         3.6 GB
=============================================== ========== ========= ===============

(1) Sampled from the third minute on. The first two minutes, extraction among them, were sampled by a script that counted every thread of a process, and their peak is not known.
(2) For the chain lengths in the integration note.

The views stage took 226 s in r12 and now takes about 22 minutes, of which about 6 minutes a corner are the 681 searches from single inputs.

The check
---------

Every item passed. Lines from its output:

.. code-block:: text

   PASS pin edges: 670 east, 182 south, 596 west; 0 elsewhere or on another layer
   PASS supply pin VDD: USE POWER, 48 shapes on M9 (M9 expected), 48 over 90% of the height, x pitch [5.4] um
   PASS M7 band 1: 80.304 to 102.256 um, 343 tracks, full height; 0 shapes of the abstract inside
   PASS FF model: pg_pin VSS primary_ground VDD primary_power, voltage_map VDD 0.77 VSS 0.0
   PASS timing arcs: SS 2113, TT 2113, FF 2113; 0 not in every model
   PASS shift SDC: clocks clk 10000 ps pclk 10000 ps, scan_en held at 1 (1 expected)
   PASS func SDC: port budgets 596 ports at 375 ps, 64 ports at 420 ps, 32 ports at 468.75 ps, 670 ports at 470 ps, 81 ports at 5000 ps; 0 off
   PASS SS hold at inputs: 661 ports, model minus sign-off slack +2.6 to +15.6 ps, largest +15.6 ps at tl_cmd_beats[3] (tolerance -100 to +20 ps); 0 timed by sign-off only
   VIEWS PASS

The band edges are read from the footprint script that ``flow/floorplan.py`` writes, and the die from its outline. The self-test plants one fault in a copy of the views for each case, and each failed on its own item: an M7 obstruction in band 1, the abstract without the pin of ``m_axi_wvalid``, the SS model under the FF voltage as the FF model, a TT pin without its supplies, the func SDC without the case analysis on ``scan_en``, and an SS model whose setup at ``bp_req_buf`` is 200 ps short. A check without the sign-off's timing exits with status 2.

Models against the sign-off
---------------------------

The check times each model in a wrapper with the func SDC's boundary constraints at the same corner and takes every port's worst setup and hold slack. It compares them with the slack that the sign-off gave the same port in its own run of ``--only slack`` on r12. The sign-off's budgets count from a reference register, so the wrapper adds that register's mean arrival, as the sign-off reports it, under the SDC's derates. Model slack less sign-off slack, in ps:

======== ================= ================= ============================== ==============================
corner   setup at inputs   hold at inputs    clock to output, setup         clock to output, hold
======== ================= ================= ============================== ==============================
SS       -85.6 to +15.5    +2.6 to +15.6     -56.1 to -19.2                 -35.3 to +130.8 (not judged)
TT       +2.2 to +9.9      -5.8 to +7.8      -43.4 to -14.3                 -23.8 to +101.5 (not judged)
FF       +1.5 to +7.3      -27.4 to +5.0     -27.1 to +99.3 (not judged)    -27.7 to -1.8
======== ================= ================= ============================== ==============================

The tolerance is 20 ps of optimism and 100 ps of pessimism. The largest optimism of a judged item is 15.6 ps (hold at ``tl_cmd_beats[3]``, SS), the largest pessimism 85.6 ps (setup at ``apb_paddr[5]``, SS). The pessimism has two causes that a model cannot share: the sign-off credits the clock path that the reference register shares with the port's register, and it lists a port only at the endpoints where the port's path is the worst, which for ``apb_paddr[5]`` are not the port's worst ones. The optimism at the inputs comes from the ideal slope that the models take at each input and from the reference register's early and late arrival, which in the sign-off's own path differ from the mean under the derates by about 8 ps at SS. The same comparison of the raw models gave:

======== ================= ================= ============================== ==============================
corner   setup at inputs   hold at inputs    clock to output, setup         clock to output, hold
======== ================= ================= ============================== ==============================
SS       -64.0 to +40.1    +10.8 to +42.6    -56.1 to -19.2                 -35.3 to +130.8
TT       +9.1 to +31.1     +7.4 to +28.1     -43.4 to -14.3                 -23.8 to +101.5
FF       +6.8 to +25.6     -13.9 to +20.1    -35.3 to -11.2                 -17.6 to +87.4
======== ================= ================= ============================== ==============================

Top-level trial
---------------

``flow/top_trial.tcl`` builds a top of one block, placed at 10.048 um (a whole number of M7 pitches) in a die about 10 um larger on every side, reads the three models and the SDC's driving cell, and times every port with the specification's outside delays from the models' mean clock arrival. It then removes the port nets and routes one wire on every top M7 track inside the four bands, from a pin on the south die edge to one on the north edge:

.. code-block:: text

   TRIAL bus: 1372 wires on M7, 343 + 343 + 343 + 343 in the bands
   TRIAL route: 1372 of 1372 wires routed, 0 violations, 0 with a via or another layer, 0 outside the bands

Worst slack of the ports through the models, in ps, with the 5% derates of the block's SDC on the models' delay arcs:

=============== ========== ========== ========== ========== ========== ==========
ports           SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
=============== ========== ========== ========== ========== ========== ==========
``bp_*``        +95.1      +63.8      +221.3     +47.1      +291.4     +25.5
``tl_*``        +79.0      +78.5      +192.5     +52.7      +254.8     +34.3
``m_axi_*``     +75.6      +42.8      +165.4     +31.2      +212.4     +21.3
``apb_*``       +4,539.3   +32.6      +4,652.6   +20.8      +4,714.6   +11.4
``scan_*``      +32.1      +58.1      +127.3     +32.6      +197.1     +20.7
=============== ========== ========== ========== ========== ========== ==========

The global router aborted with M7 as its only layer. With M6 offered as well it reported overflow on the full bands, since the gcells at a band's edges count fewer tracks than the band holds, and the detailed router on its guides had not reached 10% after 8 minutes. The trial therefore gives each wire guides of its own along its track. The detailed router took 40 minutes (2 h 34 min of processor time) for its one pass, far longer than 1,372 straight wires should need, and the cause was not looked into.

Before and after
----------------

================================== ======================================== ==========================================
item                               r12 views                                r16 views
================================== ======================================== ==========================================
abstract                           as now (the file is the same)            M7 bands checked free over the full height
timing models                      slow and fast                            SS, TT and FF
supplies in the models             plain input pins                         ``pg_pin``, related pins on 1,448 pins
setup and hold at the inputs       without derates                          with the SDC's derates
clock to output                    late in both models                      late in SS and TT, early in FF
mode of the models                 flow (``scan_en`` free), 2,117 arcs      func, 2,113 arcs (none at ``scan_en``)
constraints                        ``6_final.sdc`` of the flow's mode       one SDC for func and one for shift
against the sign-off               not compared                             within -100 and +20 ps
top-level session                  none                                     bus of 1,372 wires on M7, ports timed
time of ``make views``             226 s                                    1,304 s
================================== ======================================== ==========================================

Failed or unchecked
-------------------

- Hold through the SS and TT models and setup through the FF model at the five reset-masked ready outputs read up to 130.8 ps optimistic against the sign-off. The check gives these as notes and does not judge them.
- The models take an ideal slope at each input. Characterizing them with the block's assumed driver was tried and dropped, because the driver's own delay could not be separated from the path in the session.
- The comparison covers a port only where the sign-off lists it: at SS 631 of the 678 inputs with a budget for setup and 661 for hold, and the 755 outputs that are not constant.
- ``scan_en`` and the reset inputs are not timed through the models. ``scan_en`` is held in both sign-off modes, and the resets are bounded by a maximum delay that a model does not carry.
- The resolved SDCs name the reference registers chosen at SS. The sign-off chooses them afresh at TT and FF, and the difference was not measured.
- The trial places the block in R0 only. MY and the other orientations, the top's own supply grid on the block's M9 pins and a check of the top's cells were not tried.
- The self-test of the views' check now lives in ``scripts/check_views.py --selftest``. The ``check-views-selftest`` target still runs the old planted cases, which expect the slow and fast models, and fails until its recipe is replaced.
