# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Routed layout, run r26](runs/r26_layout.png)

The picture is the final database of run r26, drawn by `make picture`: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker brown, compressor blue, decompressor orange, bank arbiter and tile-buffer glue yellow and teal around the macros, sequencer light green and APB registers red in the south). Clock and repair buffers are grey.

## Status

The block is **not signed off**, and this version's RTL and constraints have no routed layout yet. Against run r26 they hold `m_axi_awvalid`, `m_axi_wvalid` and `m_axi_arvalid` low while `rst_n` is low, keep the status events that no transfer has carried across a core reset, and derate the SRAM macros' setup and hold checks by 10% as their delays are. The layout, timing and sign-off figures of the table are therefore run r26's, on the RTL and SDC of `6c7ffc1`, and must be measured again on the rebuild. Run r29 (`runs/r29_rtl_fixes.rst`) rebuilt this version from synthesis to global route: 77,372 cells at synthesis, +90.61 ps setup at SS and +5.50 ps hold at FF with global-route parasitics, no overflow, SLVT 14.8% of 96,165 logic instances. Run r30 (`runs/r30_route_split.rst`) started the route of this version on r29's global-route database and stopped it at half of the router's second full pass after 3 h 28 min, because at this machine's pace the stage would have run past the end of the working session. The route now runs as two stages, the router's full passes and its repair steps on the stored wires, each in a session of its own. Run r31 (`runs/r31_route_passes.rst`) ran the first to its end in 4 h 5 min, with 5,529 router violations after pass 1. The repair steps, the ECO stage and the sign-off of this version have not run. The throughput rows are this version's (run r29).

Run r26 (`runs/r26_rebuild_signoff.rst`) took the rebuild from its routed database through the ECO stage, finishing and `make signoff`, and the sign-off command's verdict is SIGNOFF OPEN: every check passes but the RTL comparison's random runs, which report eight outputs as different in cycle 0 only. Those outputs come from registers without reset that carry constants, so the difference is one of power-up state, which the command says it does not judge; the item stands in `signoff/pending` with a reason that starts with `tool:`, and the top-level bench on the final netlist stands in for it. Release 1.0 is not made: it needs one `make signoff` from an empty build folder, which takes about ten hours on this machine by r26's stage times (see Open items). Run r27 (`runs/r27_views_clocks.rst`) read the clock tree's figures on r26's final database, compared the hand-off models with the sign-off again, ran the top-level trial and ran the RTL comparison again, with no layout stage.

The rebuild changed, against r12, the floorplan (macro gaps derived from the pin shapes), the clock structure (one tree with copied clock gates), the supply grid's ties and stacks, the RC estimates (fitted to OpenRCX), the router's steps, the RTL (the dead spill slot removed, select registers copied per bank) and the ECO stage (one scripted stage in two passes instead of four rounds that named instances).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | met, *estimate*: +37.13 ps at SS in func (`u_comp/g_pixel[2].in_range[8]` to `u_comp/rec_words[278]`), TT +189.36 ps, FF +237.77 ps (r12: +6.80 ps after four ECO rounds) | r26 sign-off, `6c7ffc1` |
| hold at FF | met | met in both modes, *estimate*: +9.73 ps at FF (`u_pack/g_beat[3].g_word[5].word[13]` to `word[18]`, a scan hop), +14.81 ps at TT, +24.35 ps at SS; pulse width and minimum period met | r26 sign-off, `6c7ffc1` |
| shift mode | met | *estimate*: setup +526.57 ps at SS, +646.79 ps at TT, +708.32 ps at FF; hold as in func | r26 sign-off, `6c7ffc1` |
| clock at the port registers | within 5% of the period of the mean | met: 28.9 ps at SS (limit 46.9); skew over the `clk` registers 63.1 ps, mean insertion delay 362.9 ps at SS | r26 sign-off, `6c7ffc1` |
| clock-pin slew | at most 60 ps at TT | 26.2 ps at the register clock pins, 0 of 17,660 over 60 (r12: 66.1 ps, 2 pins over); 49.7 ps at TT and 65.8 ps at SS (12 clock-gate pins over 60) over every register, gate and SRAM clock pin | r26 sign-off, `6c7ffc1`; r27 `make clock-figures` |
| spill of a 2:1 tile | at most 300 cycles | **missed**: 394 for the tile whose raw quads come last in walk order (mixed tile 293, half tile 287) | bench `test=workload`, r29 |
| refill of a 2:1 tile | at most 300 cycles | **missed**: 398 for the tile whose raw quads come first in walk order (mixed tile 290, half tile 291) | bench `test=workload`, r29 |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, r29 |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, r29 |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die (46,200 um2), 51.95% from the synthesized netlist, 61.8% final (cells and macros over the core) | fixed at `5650d93`; r26 |
| instances | about 50,000 | 77,450 cells at synthesis; 95,930 logic cells and 10 macros final, 222,828 instances with taps and fill | r13a (`3ddb9d7`); r26, `check_cells.py` |
| SLVT share | at most 28% | 14.7% of logic instances, none on the clock trees (7,885 cells, all LVT) or in flops | r26, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,113 tracks in four bands, nothing in them | r26, `check_floorplan.py` and `check_bands.py` |
| static IR drop | 2% per rail | VDD 1.10% (7.70 mV), VSS 1.06% (7.40 mV), both at `u_color_0_0` under band 0 | r26 sign-off |
| power | | 114.58 mW on `test=workload` at TT (clock 14.4, sequential 7.0, combinational 10.8 mW; macros 82.3 mW, from the analysis figures and their Liberty) | r26 sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | r26 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | r26 sign-off |
| gate-level bench | every run on both netlists | 24 of 24: 12 runs on each netlist from three random starts and all ones | r26 sign-off |
| equivalence | final netlist equal to synthesized and RTL | final equal to synthesized (6 of 6 items); against the RTL all but 12 of 55,014 points proved, and the random runs report 8 outputs different in cycle 0 only (pending, a fault of the command) | r26 sign-off |
| routing | no violation, no open or short | 0 router violations, no open or short, nothing above M7 | r26 sign-off |
| DRC | clean | pass on the deck's 98 sampled windows of 486; 139,755 markers in 17 rules that stock blocks break too are not judged | r26 sign-off |
| LVS | clean | clean (the kit has no LVS deck: metal and vias traced to every pin) | r26 sign-off |
| antennas | clean | not judged (the kit has no antenna rules); `check_antennas` found none in either ECO pass | r26 |
| electrical | SDC and Liberty limits | met at every corner (13 of 13 items) | r26 sign-off |
| hand-off views | usable at the top | LEF with the four M7 bands free, models at SS, TT and FF within -96.7 to +13.6 ps of the sign-off's port slacks (`make check-views` passes); the top-level trial routed 1,372 wires on M7 through the bands with no violation and met every port budget through the models | r27 on r26's views |

Figures marked *estimate* rest on the SRAM macros' typical-only Liberty view, which stands in for every corner.

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants,coverage` beside the flow through placement with its constraint, macro and supply checks, then `signoff run --early` on the placed database and the floorplan and scan check with its self-test. `.ci/run` links `build/` to an empty folder of its own under `/var/cache/basilisk/ci`, so CI builds every stage from nothing. On a clean clone of `e02a76e` with an empty HOME it took 21 min 48 s: synthesis 202 s, floorplan 161 s and placement 707 s, while the function groups ran beside them (design 7 s, bench 50 s, coverage 57 s, mutants 209 s), then the early sign-off and the floorplan check with its self-test. An earlier run on `1ba6a9b`, beside the rebuild's global route, took 26 min 48 s, and one on `b956e1f`, beside the views' sessions of run r27, 35 min 48 s. CI stays over its 20-minute aim, because the flow to placement alone takes about 18 minutes, most of it in timing-driven global placement (8 of placement's 12 to 13 minutes at the flow's 4 threads).

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts` (clock tree, with its figures at SS and TT in the logs `4_2_clock_slow` and `4_2_clock_typical`), `grt` (global routing), `route` (the router's two full passes, stored unrepaired), `route-repair` (the router's repair steps on the stored wires, in a session of their own, and fill), `eco` (one stage on the routed database: extraction, the edit session at SS, TT and FF, and the router's steps), `eco-check` (the ECO stage's second pass on its own routed result), `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells`, `check-cells-netlist` (the approved-list check on any netlist), `unit-apb-regs` (the APB register unit bench), `checks`, `check-copies` (the select copies proved equal to their originals, and counted in the synthesized netlist), `check-views`, `top-trial` (a top holding the abstract, outside CI and sign-off; see the integration note) and `clock-figures` (the clock tree's figures at SS, TT and FF on the final database with the sign-off's parasitics, after `make signoff`). `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- The RTL comparison of the sign-off stands in `signoff/pending` as a fault of the command (random runs that differ in power-up state only). The eight AXI address and length bits behind it are registers that carry constants; driving them as constants in the RTL would remove eight flops and the difference, but needs a new synthesis and so a rebuild.
- Release 1.0 is not made. It needs one `make signoff` from an empty build folder, which by r26's stage times takes about ten hours on this machine (synthesis to global route about 1 h 45 min, routing 4 h 34 min, the ECO stage's two passes about 1 h 50 min alone, finishing 19 min, the sign-off command about 57 min, the views 41 min), and more at r30's pace, over the six hours that one session allows. The router is the largest part. At r30's pace its two full passes take about five hours, so the route stage now stores their wires and `route-repair` runs the repair steps in a new session. Three other ways were tried. Leaving the second pass out (run r28) made the first repair step run at the pace of a full pass. Running pass 1 on the stored wires of pass 0 (run r29) stopped the program at window offset -2 and ran at a quarter of the pace at offset 0. The incremental step of `route-repair` on the stored wires of pass 0 (run r30) stopped with DRT-1231 at 40%, and a second step at another offset stopped the program. `route-repair` therefore runs again, up to six attempts, with the nets of the pins that stopped an attempt left without wires, so that the step routes them anew from their guides. Whether the step finishes on the wires of pass 1 (5,529 violations, run r31) is not yet known.
- The ECO router stops a repair step with DRT-1231 on the scan-enable pins of two unchanged flops whose pins cross the window edge of offset -1; the stage drops that step's remaining batch and goes on (runs r24 and r26). The cause inside the router was not found.
- The clock tree is not built to 60 ps of clock-pin slew at SS: on r26's final database 12 clock-gate copies read 62.7 to 65.8 ps at SS on the leaf net that the clock tree stage also gave the east SRAM subtree (run r27). The sign-off's limit at TT is met with every pin under 49.7 ps. 33 clock buffers of the final database drive nets without a load, left by the port-register step's moves, and were not removed. Both need a change to the clock tree stage and so the rebuild.
- Clock tree, from the review of the specification's Clock tree section (design review rows 19 to 36): the common share of data paths stays near a quarter; the clock tree stage inserts about 5,700 hold buffers, nearly all on scan inputs of chains stitched before the tree; the leaf limit counts sinks, not load; the clock tree stage reports SS and TT only (`make clock-figures` reports all three corners on the final database).
- Two global routes of one database differed by up to 461 ps at single endpoints in r13, for a cause not found.
- The select registers are copied once per bank, not once per beat group, because each bank's multiplexer feeds two groups and a multiplexer per group cost 1,881 cells in a trial synthesis (Basilisk-PRS microarchitecture note, section Select copies). No placement region keeps a rotator's cells together.
- The 2:1 throughput goal is missed for tiles whose long records come together in walk order (394 cycles to spill, 398 to refill, against 300; run r29). Both goals stand in `signoff/pending` with their cause; the fixed walk order cannot serve them (Basilisk-PRS specification, Throughput).
- The sign-off's RTL comparison passes all its items on the synthesized netlist of this version, and fails 24 outputs and 272 registers on the placed and on the global-route database, with 48 registers of the RTL and 35 of the netlist left without a partner where the floorplan's database passes (runs r29 and r30). The sign-off's equivalence check proves the global-route netlist equal to the synthesized one in every output, register, clock, reset and macro input (run r30), so the failure is one of the comparison's register pairing, not of the netlist. It is judged again on the final netlist.
- CI takes 27 to 29 minutes from an empty build folder on this machine (28 min 45 s on `3bb16ca`, beside global route, and 28 min 17 s on `602f66d`, beside a router test of run r30), over its 20-minute aim; placement is the longest step, and it was not made faster.
