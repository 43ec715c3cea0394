Basilisk-PRS integration
========================

The GPU core places ``basilisk_prs`` ten times, once for each shader core, as a hardened block. The top's L2 request bus crosses every copy on M7 in four reserved bands, and the top's supply grid meets the block on M9. Figures are from run r26, which wrote and read back the views of the rebuild's final database, unless a row says otherwise. The specification and the interface note stay the reference for every rule that is only repeated here.

Views
-----

``make views`` writes the views into ``build/handoff`` from the final database, after ``make final``, and ``make check-views`` reads them back. ``make signoff`` runs both after the sign-off command. The views are rewritten whenever the final database changes, so the top takes them again after every closing run of the block.

============================= ========================================================================= ==================================================
file                          content                                                                   used for
============================= ========================================================================= ==================================================
``basilisk_prs.lef``          abstract with outline, signal and supply pins and obstructions            placement and routing of the top
``basilisk_prs_SS.lib``       timing model at SS, 0.63 V, 100 C, late clock to output                   setup
``basilisk_prs_TT.lib``       timing model at TT, 0.70 V, 25 C, late clock to output                    power, clock-pin slew, typical timing
``basilisk_prs_FF.lib``       timing model at FF, 0.77 V, 0 C, early clock to output                    hold
``basilisk_prs.v``            final netlist                                                             flat timing, equivalence, LVS of the top
``basilisk_prs.spef``         parasitics of the final layout                                            flat timing
``basilisk_prs.gds``          final layout                                                              the top's GDS
``basilisk_prs_func.sdc``     constraints of mode func as the sign-off reads them                       timing the block in the top's context
``basilisk_prs_shift.sdc``    constraints of mode shift as the sign-off reads them                      the same, for scan shift
============================= ========================================================================= ==================================================

``build/handoff/raw`` holds the timing models as ``write_timing_model`` writes them and the measurements that finish them. They are not for use at the top.

How the views are made:

- One OpenROAD session for each corner reads the final database, its parasitics and ``constraints/basilisk_prs.sdc`` in mode func, with the clock tree built and without the SDC's driving cells, and writes the timing model. The SS session also writes the abstract.
- In the same session every input is timed again with the SDC's derates, and every output's early and late clock to output is timed without them. ``scripts/liberty_model.py`` then turns the supplies into ``pg_pin`` groups, puts the derated setup and hold into the model and, for FF, moves the clock to output to the early path. The library comment names the script and the mean clock arrival at the registers.
- One session for each sign-off mode reads the SDC as the sign-off does (``SDC_MODE`` set to the mode, the tree built) and writes it back resolved with ``write_sdc``.
- The netlist, SPEF and GDS are copies of the final database's.

The TT models use the TT cell libraries of the approved technology, which ``tech/setup_tech.py`` builds into ``build/tech/asap7_approved`` from the installed kit beside the SS and FF ones. The SRAM macros have a typical view only, which stands in at every corner, derated by 10% as in the block's own timing.

Outline and pins
----------------

The block is a 263.25 x 175.5 um rectangle of LEF class ``BLOCK``. Its signal pins are on three edges (the specification, section Floorplan):

=========== ===================================================== =========== =======
edge        ports                                                 layers      bits
=========== ===================================================== =========== =======
west        ``bp_*``                                              M4 and M6   596
east        ``m_axi_*``                                           M4 and M6   670
south       ``tl_*``, ``apb_*``, clocks, resets and scan          M5          182
north       none (the SRAM macros stand there)
=========== ===================================================== =========== =======

Each pin is 0.2 um deep from the edge and as wide as its layer's minimum width. Side pins alternate between M4 and M6.

Reserved M7 bands
-----------------

A third of the M7 tracks over the block are reserved for the top's L2 request bus, as four vertical bands over the full height of the block. The abstract has no shape on M7 inside a band, and none on the cut layers next to it.

====== ============ ============= ============ ========
band   left (um)    right (um)    width (um)   tracks
====== ============ ============= ============ ========
0      37.104       59.056        21.952       343
1      80.240       102.192       21.952       343
2      127.600      149.552       21.952       343
3      174.896      196.848       21.952       343
====== ============ ============= ============ ========

Edges are in the block's own coordinates. ``flow/floorplan.py`` sets them with the macro row and writes them into the footprint script of the floorplan, from which ``make check-views`` reads them, so a new floorplan can move them. The check prints the edges of the views that it reads.

Rules for the top:

- Over the block the top puts its own wires on M7 inside the bands only. Outside them M7 carries the block's straps and signal wires, and M1 to M6 and M8 are the block's.
- M7 runs vertically at a pitch of 0.064 um, with its first track 0.016 um from the block's origin. The block must be placed at an x that is a whole number of M7 pitches from the top's own M7 grid origin, so that the band tracks are the top's tracks. Then all 1,372 tracks can be used.

The top-level trial (``make top-trial``) places one block in a top at 10.048 um and routes a wire on every top track inside the bands. On r12's views (run r16) and on r26's (run r27) it routed all 1,372 wires with no violation and every wire on M7 inside its band, and every port met its budget through the models at SS, TT and FF (worst setup +61.5 ps at ``scan_out[7]`` at SS, worst hold +11.3 ps at ``m_axi_rdata[194]`` at FF, run r27).

Orientation
-----------

The bands are not symmetric about the block's vertical axis, which matters when the copies share a bus column.

- R0 and MX keep the bands where they are, since they run over the full height. MX moves the south pins to the north edge.
- MY and R180 mirror the bands about the block's vertical axis. In the block's mirrored placement band 0 lies at 204.194 to 226.146 um, band 1 at 161.058 to 183.010 um, band 2 at 113.698 to 135.650 um and band 3 at 66.402 to 88.354 um from its left edge. A mirrored copy therefore cannot stand in one column with an unmirrored one under a straight bus. Its origin must also sit 0.014 um past a whole number of M7 pitches (the width is 263.25 um, which leaves 0.018 um over a whole number of pitches). MY swaps the west and east pins.
- R90 and R270 turn the bands across the vertical M7 tracks, so the bus cannot use them. They are not allowed.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only, as vertical straps over the core:

=========== ========= ============ ============= =================================
pin         straps    width (um)   pitch (um)    x of the first strap's left edge
=========== ========= ============ ============= =================================
``VSS``     48        2.0          5.4           3.16
``VDD``     48        2.0          5.4           5.86
=========== ========= ============ ============= =================================

Each strap runs from y = 2.151 to 173.349 um. The abstract obstructs the rest of M9 over the core, and M8 as a whole. The top's M9 over the block must therefore be straps on these pins, at the same 5.4 um pitch for each net and the same positions.

The block's static drop, fed at its M9 pins, is 1.10% on ``VDD`` (7.70 mV) and 1.06% on ``VSS`` (7.40 mV) of 0.7 V at TT, with 114.8 mW (run r32 sign-off). Both worst points lie at the supply pins of ``u_color_0_0`` under band 0. Outside the bands the worst drop was 4.23 mV on ``VDD`` and 5.79 mV on ``VSS`` in run r26, and was not read in r32. The block's limit is 2% per rail (the specification, section Power grid). The drop of the top's grid up to the block's pins comes on top of these figures.

Clocks and resets
-----------------

================ ============== ============== ====================================================
clock            mode func      mode shift     notes
================ ============== ============== ====================================================
``clk``          937.5 ps       10 ns          core clock, uncertainty 30 ps setup and 8 ps hold
``pclk``         10 ns          10 ns          APB clock, asynchronous to ``clk``
================ ============== ============== ====================================================

The models give the mean clock arrival at the block's registers from its clock pin, with the pin driven ideally. The outside delays below count from this arrival, so the top's launching and capturing flops on the block's interfaces are balanced to it.

======= ============ ============ ============
clock   SS (ps)      TT (ps)      FF (ps)
======= ============ ============ ============
clk     324.81       246.63       201.59
pclk    83.85        63.16        51.47
======= ============ ============ ============

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain:

=========== ====================== ===============================================================================
reset       minimum length         notes
=========== ====================== ===============================================================================
``rst_n``   8 ``clk`` cycles       also ARESETn of the ``m_axi_*`` link, so the L2 port on the other side must be reset with it
``presetn`` 8 ``pclk`` cycles      APB side
=========== ====================== ===============================================================================

What each reset does is in the interface note, section Resets. The reset inputs reach the first stage of their synchronizers (``presetn`` one in each domain), and ``rst_n`` also the three gates that hold the AXI valids low in reset. The block bounds their wire at 937.5 ps without a hold check, and the top treats them as asynchronous in the same way.

Scan
----

Full scan uses 16 chains, with ``scan_in[k]`` and ``scan_out[k]`` for chain ``k``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``, so no chain crosses a clock. ``scan_en`` is 0 in functional operation and 1 in shift, and both clocks run at 10 ns in shift.

============== ========== ==================================
chains         clock      flops
============== ========== ==================================
0 to 14        ``clk``    1,166 each (17,490 in all)
15             ``pclk``   172
============== ========== ==================================

No chain inverts between ``scan_in`` and ``scan_out``. The lengths and polarities are run r32's, as the scan shift simulation traced them in the final netlist.

``scan_en`` is held by case analysis in both sign-off modes, so it has no timing arc in the models. The top sets it before the first shift edge and holds it through a capture, like a static test signal.

Port budgets
------------

The block is closed against these outside delays, counted from the mean clock arrival at its registers. The minimum delay is 0 for every port. Both modes keep the func budgets, with both clocks at 10 ns in shift.

=============== ========= ==================== =============================================
ports           clock     outside delay (ps)   source
=============== ========= ==================== =============================================
``bp_*``        ``clk``   375                  the specification, section Targets
``tl_*``        ``clk``   420                  the specification, section Targets
``m_axi_*``     ``clk``   470                  the specification, section Targets
``apb_*``       ``pclk``  5,000                the specification, section Targets
``scan_*``      both      468.75               the sign-off configuration (half the func period, as the tester's side is not specified)
=============== ========= ==================== =============================================

The block assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. Every output comes from a flip-flop and every input goes to one, with the exceptions that the interface note lists in section Conventions. The AXI valids pass one gate after their register.

Timing models
-------------

The models describe the block in mode func at the three sign-off corners. We use SS for setup, FF for hold and TT for power and for the clock-pin slew. Each model has ``VDD`` as ``primary_power`` and ``VSS`` as ``primary_ground`` in ``pg_pin`` groups, and every signal pin has them as its related power and ground pins.

Things the top must know about them:

- Setup and hold at the inputs include the block's own 5% derates. The top must not derate the block's check arcs again.
- The clock to output is without derates, so the top's own 5% late and early derates apply to it, as they do to its cells.
- The clock pin's driving cell is not in the models, so the top times the clock pin with its own driver. The block's SDC driver (``BUFx4_ASAP7_75t_R``) adds about 25 ps there at SS.
- A Liberty arc carries one clock to output. SS and TT carry the late path and FF the early one. At the five ready outputs that are masked by the synchronized reset (``bp_req_ready``, ``tl_cmd_ready``, ``m_axi_rready``, ``m_axi_bready``, ``apb_pready``) the early path was up to 194.5 ps shorter than the late one at SS (``tl_cmd_ready``, run r16), against at most 23.5 ps at every other output. Hold through the SS or TT model and setup through the FF model therefore read optimistic there. The block's own sign-off meets the budgets on both sides at every corner.
- ``scan_en`` and the unread inputs ``m_axi_bresp[0]`` and ``m_axi_rresp[0]`` have no timing arc.

``make check-views`` times each model in a wrapper with the block's port budgets and compares every port's setup and hold slack with the sign-off's own slack of that port at the same corner. The budgets' reference register is replaced there by its early and late arrival, which the views stage measures with the SDC's driving cells and derates, as the sign-off times it. The check allows a model up to 20 ps more slack than the sign-off and up to 100 ps less. Outputs are judged on setup in SS and TT and on hold in FF. Run r32 gave on its own views, as the model's slack less the sign-off's in ps:

======== ================= ================= ============================== ==============================
corner   setup at inputs   hold at inputs    clock to output, setup         clock to output, hold
======== ================= ================= ============================== ==============================
SS       -19.8 to +4.4     -14.2 to +18.8    -51.3 to -21.4                 -33.2 to +158.2 (not judged)
TT       -83.3 to +3.2     -8.3 to +11.8     -43.4 to -15.7                 -25.1 to +123.0 (not judged)
FF       -26.8 to +2.1     -9.0 to +8.2      -24.9 to +108.4 (not judged)   -29.8 to -3.3
======== ================= ================= ============================== ==============================

Every judged item passes. The largest optimism is 18.8 ps, for hold at ``m_axi_rdata[225]`` at SS, and comes from the model taking an ideal slope at the port and the port's wire without its driver. The largest pessimism is 83.3 ps, for setup at ``bp_req_valid`` at TT. The unjudged sides are the ready outputs named above. Until run r27 the wrapper took the mean arrival times the derates for the reference register, which gave every ``clk`` port 8.8 ps at SS that the sign-off does not give, and the SS input hold of r26's views then read 22.4 ps optimistic.

Constraints of the modes
------------------------

``basilisk_prs_func.sdc`` and ``basilisk_prs_shift.sdc`` are ``constraints/basilisk_prs.sdc`` as the sign-off reads it for each mode, written back resolved. They hold the clocks, the case analysis on ``scan_en`` (0 in func, 1 in shift), the derates, the crossing bounds, the driving cells, the loads and the port budgets. Times are in ps and capacitances in fF. Each budget names the register that was nearest the mean clock arrival at SS as its reference pin. The sign-off picks that register afresh at every corner, so at TT and FF the resolved files can be a few ps off its budgets. They serve to time the block flat with ``basilisk_prs.v`` and ``basilisk_prs.spef``, not the top.

Approved cells at the top
-------------------------

The top's own cells must be on the approved list, as the block's are (the specification, section Technology). The check needs the installed ASAP7 kit, ``tech/setup_tech.py`` and ``scripts/check_cells.py`` from a checkout of this project, and OpenROAD's Python for a database:

- ``make tech`` builds the approved technology and ``build/tech/approved_cells.txt`` from the kit, and does nothing when its inputs are unchanged.
- ``make check-cells-netlist CHECK_CELLS_NETLIST=top.v CHECK_CELLS_TOP=gpu_top`` runs the check on one netlist, Verilog or ``.odb``, with ``CHECK_CELLS_CLOCKS`` naming the clock ports when they are not ``clk`` and ``pclk``.

The check knows the ``fakeram*`` macros but not the hardened blocks, so it lists each ``basilisk_prs`` instance as not approved. The top reads that line as expected, and the block's own netlist is checked by the block's sign-off.
