# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Routed layout, run r32](runs/r32_layout.png)

The picture is the final database of run r32, drawn by `make picture`: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker maroon, compressor blue, decompressor orange, bank arbiter yellow in the west and between the macros, tile-buffer selects brown in the macro channels, sequencer teal and APB registers red in the south). Clock and repair buffers are grey.

## Status

The block is **not signed off**. Run r32 (`runs/r32_repair_eco_signoff.rst`) routed this version (RTL and layout stages of `3bb16ca`, flow of `6c36094`), ran both ECO passes and finishing, and ran `make signoff`. The sign-off command's verdict is SIGNOFF OPEN: 26 checks pass, and what fails stands in `signoff/pending`. These are the two 2:1 throughput goals, which the design misses, and the RTL comparison of the final netlist, whose register pairing is a fault of the command (`tool:` rows). The project's own checks all pass, and the hand-off views are written and read back. Timing, routing, DRC, LVS, IR drop, the clock checks, gate-level simulation and equivalence with the synthesized netlist all pass on the final database.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | met, *estimate*: setup +52.66 ps at SS in func (`u_bank_arb/current_valid` to `u_tile_buf/u_color_1_3/u_ram/wd_in[91]`), +176.72 ps at TT, +212.40 ps at FF | r32 sign-off |
| hold at FF | met | met in both modes, *estimate*: +10.00 ps at FF (`u_bank_arb/skid_req[107]` to `skid_req[108]`, a scan hop), +13.44 ps at TT, +19.83 ps at SS; pulse width and minimum period met | r32 sign-off |
| shift mode | met | setup +136.63 ps at SS, +225.66 ps at TT, +276.84 ps at FF (`rst_n` to `m_axi_wvalid`; between registers +532.35 ps at SS); hold as in func | r32 sign-off |
| ports | budgets of the specification | output setup +94.43 ps at SS, output hold +31.76 ps at FF | r32 sign-off |
| clock at the port registers | within 5% of the period of the mean | met: 22.0 ps at SS (limit 46.9); skew over the `clk` registers 63.9 ps, mean insertion delay 356.6 ps at SS | r32 sign-off, `check_clock.py` |
| clock-pin slew | at most 60 ps at TT | 26.5 ps at the register clock pins, 0 of 17,662 over 60; 66.0 ps at SS over every register, gate and SRAM clock pin, with 12 clock-gate pins over 60 | r32 sign-off; r32 `make clock-figures` |
| spill of a 2:1 tile | at most 300 cycles | **missed**: 394 for the tile whose raw quads come last in walk order (mixed tile 293, half tile 287) | bench `test=workload`, r29 and r32 |
| refill of a 2:1 tile | at most 300 cycles | **missed**: 398 for the tile whose raw quads come first in walk order (mixed tile 290, half tile 291) | bench `test=workload`, r29 and r32 |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, r32 |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, r32 |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die (46,200 um2), 51.94% from the synthesized netlist, 61.6% final (cells and macros over the core) | fixed at `5650d93`; r32 |
| instances | about 50,000 | 77,372 cells at synthesis; 96,852 logic cells and 10 macros final, 223,240 instances with taps and fill | r32, `check_cells.py` |
| SLVT share | at most 28% | 14.6% of logic instances (14,187), none on the clock trees (8,023 cells, all LVT) or in flops | r32, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,113 tracks in four bands, nothing in them | r32, `check_floorplan.py` and `check_bands.py` |
| static IR drop | 2% per rail | VDD 1.10% (7.70 mV), VSS 1.06% (7.40 mV), both at `u_color_0_0` under band 0 | r32 sign-off |
| power | | 114.78 mW on `test=workload` at TT (clock 14.78, sequential 6.91, combinational 10.77 mW; macros 82.31 mW, from the analysis figures and their Liberty) | r32 sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (561 of 562) | r32 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | r32 sign-off |
| gate-level bench | every run on both netlists | 24 of 24: 12 runs on each netlist from three random starts and all ones | r32 sign-off |
| equivalence | final netlist equal to synthesized and RTL | final equal to synthesized (6 of 6 items, every output, register and macro input proved); against the RTL 24 outputs and 272 registers are left unpaired (pending, a fault of the command) | r32 sign-off |
| routing | no violation, no open or short | 0 router violations, 0 opens in 97,518 signal nets, no short, nothing above M7 | r32 sign-off |
| DRC | clean | pass on the deck's 98 sampled windows of 486; 139,378 markers in 17 rules that stock blocks break too are not judged | r32 sign-off |
| LVS | clean | clean (the kit has no LVS deck: metal and vias traced to every pin) | r32 sign-off |
| antennas | clean | not judged (the kit has no antenna rules); `check_antennas` found none after the repair steps | r32 |
| electrical | SDC and Liberty limits | met at every corner (13 of 13 items) | r32 sign-off |
| hand-off views | usable at the top | LEF with the four M7 bands free, models at SS, TT and FF within -83.3 to +18.8 ps of the sign-off's port slacks on every judged item (`make check-views` passes); the top-level trial, not run on these views, routed 1,372 wires on M7 through the bands with no violation and met every port budget through r26's models (r27) | r32 `make signoff` |

Figures marked *estimate* rest on the SRAM macros' typical-only Liberty view, which stands in for every corner.

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants,coverage` beside the flow through placement with its constraint, macro and supply checks, then `signoff run --early` on the placed database and the floorplan and scan check with its self-test. `.ci/run` links `build/` to an empty folder of its own under `/var/cache/basilisk/ci`, so CI builds every stage from nothing. On a clean clone of `fdaeeb1` with an empty HOME, with nothing else running on the machine, it took 12 min 26 s: synthesis 100 s, floorplan 82 s and placement 429 s, while the function groups ran beside them (design 4 s, bench 27 s, coverage 31 s, mutants 102 s), then the early sign-off and the floorplan check with its self-test. Beside the flow's later stages it takes longer: 22 min 54 s on `4c031d3` beside the hand-off views of run r32, and 28 min 45 s on `3bb16ca` beside global route. Placement is the longest step, most of it in timing-driven global placement at the flow's 4 threads.

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts` (clock tree, with its figures at SS and TT in the logs `4_2_clock_slow` and `4_2_clock_typical`), `grt` (global routing), `route` (the router's two full passes, stored unrepaired), `route-repair` (the router's repair steps on the stored wires, in a session of their own, and fill), `eco` (one stage on the routed database: extraction, the edit session at SS, TT and FF, and the router's steps), `eco-check` (the ECO stage's second pass on its own routed result), `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells`, `check-cells-netlist` (the approved-list check on any netlist), `unit-apb-regs` (the APB register unit bench), `checks`, `check-copies` (the select copies proved equal to their originals, and counted in the synthesized netlist), `check-views`, `top-trial` (a top holding the abstract, outside CI and sign-off; see the integration note) and `clock-figures` (the clock tree's figures at SS, TT and FF on the final database with the sign-off's parasitics, after `make signoff`). `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- The sign-off's RTL comparison passes all its items on the synthesized netlist (run r29), and on the final netlist pairs 48 registers of the RTL with none of the netlist's, although each has a flop of the same name there, so 24 outputs and 272 registers that read them are reported as different (run r32, as on the placed, global-route and route-stage databases in runs r29, r30 and r32). The sign-off's equivalence check proves the final netlist equal to the synthesized one in every output, register, clock, reset and macro input (run r32). Both items stand in `signoff/pending` as a fault of the command, with that proof and the comparison on the synthesized netlist standing in. The random runs' power-up difference at `m_axi_araddr[4:0]` and `m_axi_arlen[7:5]` of run r26 was not reported on this version: the comparison's report in run r32 lists no random item.
- Release 1.0 is not made. It needs one `make signoff` from an empty build folder, which by the stage times of runs r29, r31 and r32 takes about 11 hours on this machine: synthesis to global route 1 h 36 min, the route stage's two full passes 4 h 5 min, `route-repair` 47 min, the ECO stage's two passes 1 h 24 min, finishing 10 min, the sign-off command 45 min and the views about 40 min. Each stage keeps its stamp, so the run can go on across working sessions, and r32's was run that way from r31's stored wires.
- DRT-1231 has stopped the router's steps on stored wires in earlier runs (r24, r26 and r30). `route-repair` and both ECO passes now run the router again, up to six attempts, with the nets of the stopped pins routed anew, and a repair step that raises it drops its batch and goes on. No step raised it in run r32, so the attempts have not yet run on the router, only on a stub of the flow. The cause inside the router was not found.
- The clock tree is not built to 60 ps of clock-pin slew at SS: on r32's final database 12 clock-gate pins read up to 66.0 ps at SS, the worst at `u_bank_arb/gen_write_reg[4].u_gate/u_icg_copy_17` (`make clock-figures`). The sign-off's limit at TT is met with every register clock pin under 26.5 ps. On r26's final database 33 clock buffers drove nets without a load, left by the port-register step's moves; they were not counted on r32's. Both need a change to the clock tree stage and so a rebuild.
- Clock tree, from the review of the specification's Clock tree section (design review rows 19 to 36): the common share of data paths stays near a quarter (median 0.24 at SS in run r32); the clock tree stage inserts about 5,700 hold buffers, nearly all on scan inputs of chains stitched before the tree, and the ECO stage 676 more in run r32; the leaf limit counts sinks, not load; the clock tree stage reports SS and TT only (`make clock-figures` reports all three corners on the final database).
- Two global routes of one database differed by up to 461 ps at single endpoints in r13, for a cause not found.
- The select registers are copied once per bank, not once per beat group, because each bank's multiplexer feeds two groups and a multiplexer per group cost 1,881 cells in a trial synthesis (Basilisk-PRS microarchitecture note, section Select copies). No placement region keeps a rotator's cells together.
- The 2:1 throughput goal is missed for tiles whose long records come together in walk order (394 cycles to spill, 398 to refill, against 300; runs r29 and r32). Both goals stand in `signoff/pending` with their cause; the fixed walk order cannot serve them (Basilisk-PRS specification, Throughput).
- CI meets its 20-minute aim only on an otherwise idle machine (12 min 26 s on `fdaeeb1`). Beside the flow's later stages it took 22 min 54 s on `4c031d3` and 28 min 45 s on `3bb16ca`. Placement is the longest step, and it was not made faster.
