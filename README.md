# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Routed layout, run r12](runs/r12_layout.png)

The picture is the routed design of run r12, drawn by `make picture` from the final database: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker brown, compressor blue, decompressor orange, bank arbiter and tile-buffer glue yellow and teal around the macros, sequencer light green and APB registers red in the south). Clock and repair buffers are grey.

## Status

The block is **not signed off**. The last full sign-off is run r12 (`93495fb`), which met setup, hold, slew and capacitance in both modes at every corner after four ECO rounds, and left 2 clock pins at 66.1 ps at TT (limit 60) and one M4 spacing violation between the abutting mask SRAMs; the table below gives its figures. A rebuild from the floorplan, with the causes behind those rounds fixed at their own stages, is under way:

- The RTL was reopened for two changes (`3ddb9d7`, run r13a): the AXI manager lost its dead second spill slot, and the widest select registers of the packer and unpacker are held once per bank, row, position or ring beat. The bench, coverage (100% of lines, 99.8% of branches) and mutants (30 of 30, 20 of 20) pass on it.
- No two macros abut: the floorplan derives a gap from the pin shapes and the wide-metal rule (2.16 um in the mask stack, 0.054 um at the backs), and the floorplan check fails on the old abutment (`18dc340`, run r15).
- The clock tree is one tree with copied clock gates, stages for the free registers and a port-register step (specification, section Clock tree; runs r15 and r17).
- The supply grid ties the rails every 0.54 um and has single-cut M2 to M5 stacks, and the router runs two full passes and repair steps in one session (run r14).
- Placement, the clock tree and global routing estimate with unit RC fitted to OpenRCX on r12's routed nets (run r13).
- One ECO stage on the routed database replaces the four rounds (run r18, edit session only).

The rebuild is r17's synthesis and floorplan (`runs/r17_rebuild.rst`, 77,450 cells, 1,319 clock-gate copies), placed and given its clock tree with the fitted RC in run r21 (clock-pin slew 44.4 ps at TT, 61.4 ps at SS with 22 pins over 60, skew over the clk registers 58.8 ps at SS) and routed in run r23 (`runs/r23_rebuild_route.rst`): global route without overflow with setup at +91.44 ps and hold at +9.40 ps on its estimate, and the router's two passes and six repair steps ending at 0 violations in 4 h 34 min. On extraction the routed database read setup +54.20 ps at SS, hold +1.97 ps at FF and clock pins up to 51.30 ps at TT, with no endpoint under 0, but three scan-enable nets had loads at up to 350 ps, over the 320 ps limit (run r24, `runs/r24_rebuild_signoff.rst`). The ECO stage of run r24 put in 3 repeaters, 465 hold buffers and one larger leaf clock buffer, and its router stopped with an error (DRT-1231, a scan-enable pin without an access point) after 2 h 10 min, so the finishing steps and the sign-off of the rebuild have not run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | met: +6.80 ps at SS in func (`u_unpack/queue_out[1]` to `u_unpack/g_group[3].beat[1]`; r11: -24.72 ps, 45 endpoints), TT +126.1 ps, FF +183.0 ps | r12 sign-off |
| hold at FF | met | met in both modes: +5.20 ps at FF, +16.7 at TT, +26.2 at SS; pulse width and minimum period met | r12 sign-off |
| shift mode | met | setup +532.8 ps at SS, TT +654.6, FF +714.4; hold as in func (+5.20 ps at FF) | r12 sign-off |
| clock at the port registers | within 5% of the period of the mean | met: 43.3 ps at SS (`u_decomp/g_cycle[0].g_position[1].color[30]`, limit 46.9), 32.6 at TT, 28.4 at FF, 0 of 2,430 port registers over | r12 sign-off |
| clock-pin slew | at most 60 ps at TT | 66.1 ps at `u_bank_arb/gen_write_reg[7].color[13]`, 2 of 17,626 pins over (r11 the same; r09: 73.4 ps, 18 pins; r08: 432 ps, 157); rebuild at the clock tree stage 47.0 ps at TT, none over 60 (28 pins over 60 at SS) | r12 sign-off; r17 clock tree |
| spill of a 2:1 tile | at most 300 cycles | 293 | bench `test=workload`, r12 sign-off |
| refill of a 2:1 tile | at most 300 cycles | 291 | bench `test=workload`, r12 sign-off |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, r12 sign-off |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, r12 sign-off |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die (46,200 um2), 51.97% from the synthesized netlist, 59.07% routed (cells, taps and macros over the core) | fixed at `5650d93`; r12 |
| instances | about 50,000 | 77,450 cells at synthesis (r12: 78,077); r12 routed 91,098 logic cells and 10 macros, 222,120 instances with taps and fill | r13a (`3ddb9d7`); r12 sign-off, `check_cells.py` |
| SLVT share | at most 28% | 15.2% of logic instances, none on the clock trees (4,595 cells, all LVT) or in flops | r12, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,113 tracks in four bands, nothing routed in them | r12, `check_bands.py` |
| static IR drop | 2% per rail | VDD 1.11% (7.74 mV), VSS 1.07% (7.49 mV) | r12 sign-off |
| power | | 108.0 mW on `test=workload` at TT (internal 43.6, switching 10.9, leakage 1.5 mW; the rest the macros' analysis figures) | r12 sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (r12: 99.4% and 99.1%) | r13a (`3ddb9d7`) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught, as in r12 | r13a (`3ddb9d7`) |
| gate-level bench | every run on both netlists | 24 of 24: 12 runs on each netlist from three random starts and all ones | r12 sign-off |
| equivalence | final netlist equal to synthesized and RTL | proved for all 749 outputs and 17,626 registers; RTL: 17,679 of 17,691 register next states proved, the rest matched over 64 random runs of 20,000 cycles | r12 sign-off |
| routing | no violation, no open or short | 1 violation (M4 spacing between `u_mask_1`'s pin `rd_out[0]`, 48 nm above its lower edge, and the obstruction of `u_mask_0` below it), no open or short, nothing above M7; the floorplan of `18dc340` stands the mask macros 2.16 um apart, not yet routed | r12 sign-off |
| DRC | clean | pass on the deck's sampled windows, stock markers aside | r12 sign-off |
| LVS | clean | clean (the kit has no LVS deck: metal and vias traced to every pin) | r12 sign-off |
| antennas | clean | none (the kit has no antenna rules; `check_antennas` found none in the fourth ECO round) | r12 sign-off |
| electrical | SDC and Liberty limits | met: no pin over the 320 ps slew limit at any corner (worst 319.7 ps at FF, `u_unpack/_26283_/A2`; r11: 52, 46 and 70 pins), capacitance worst 20.3 fF of 23.04 | r12 sign-off |

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants,coverage` beside the flow through placement with its constraint, macro and supply checks, then `signoff run --early` on the placed database and the floorplan and scan check with its self-test. `.ci/run` links `build/` to an empty folder of its own under `/var/cache/basilisk/ci`, so CI builds every stage from nothing. On a clean clone of `e02a76e` with an empty HOME it took 21 min 48 s: synthesis 202 s, floorplan 161 s and placement 707 s, while the function groups ran beside them (design 7 s, bench 50 s, coverage 57 s, mutants 209 s), then the early sign-off and the floorplan check with its self-test. An earlier run on `1ba6a9b`, beside the rebuild's global route, took 26 min 48 s. CI stays over its 20-minute aim, because the flow to placement alone takes about 18 minutes, most of it in timing-driven global placement (8 of placement's 12 to 13 minutes at the flow's 4 threads).

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts` (clock tree, with its figures at SS and TT in the logs `4_2_clock_slow` and `4_2_clock_typical`), `grt` (global routing), `route` (detailed routing: two full passes and stepped repair passes in one session), `eco` (one stage on the routed database: extraction, the edit session at SS, TT and FF, and the router's steps), `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells`, `check-cells-netlist` (the approved-list check on any netlist), `unit-apb-regs` (the APB register unit bench), `checks`, `check-copies` (the select copies proved equal to their originals, and counted in the synthesized netlist), `check-views` and `top-trial` (a top holding the abstract, outside CI and sign-off; see the integration note). `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- The rebuild is routed (run r23) but not finished or signed off. The ECO stage of run r24 found three scan-enable nets with loads at up to 350 ps (limit 320) and 451 hold endpoints under its 10 ps margin at FF (none under 0), put in 3 repeaters and 465 hold buffers (most on scan inputs), and its router stopped with DRT-1231 (a scan-enable pin of an unchanged flop without an access point) in its first repair step, 2 h 10 min in, after the incremental step left 7,862 violations, 6,972 of them M1 and M2 spacing on 2,732 unchanged clock nets that carry the clock tree stage's double-spacing rule, which the route stage's own router had left at 0 violations. Without that rule the same step took 17 min instead of 1 h 19 min and left 827 violations, and the ECO stage now clears it before routing; its repair steps have not run since. The cells that the resizer inserts after the clock tree stage, and the fill cells, have their supply pins on no net until finishing; connecting them did not change the ECO step's violations (run r24). By the stage times a from-empty `make signoff` takes over six hours (synthesis to global route about 1 h 45 min, routing 4 h 34 min, the ECO stage over 2 h, then finishing and sign-off), and it has not been run.
- Clock tree, from the review of the specification's Clock tree section (design review rows 19 to 36): at the clock tree stage of r17, 28 clock pins read over 60 ps at SS (worst 64.6 ps; none over 60 at TT, worst 47.0 ps); the common share of data paths stays near a quarter (r15) and is not read in r17, where clock-gating checks fill the report's worst 300 paths; copying the gates put their enable nets over wide areas (the stage read -193.6 ps on gate test inputs and -166.4 ps on enables of `u_bank_arb` write registers before repair, -11.7 ps after); the stage inserts 5,682 hold buffers, nearly all on scan inputs of chains stitched before the tree; SRAM clock arrivals, FF figures and the macro inputs' hold need are not reported; the leaf limit counts sinks, not load.
- The flow reads the fitted unit RC of run r13 (`flow/layer_rc.tcl`) with a setup margin of 92 ps at global route and a slew margin of 38%, global route moves wire from M2 and M3 to M4 to M6 (run r20) and weighs layer resistance (run r21c). The global route stage then took 59 min at 14 threads, its setup repair started from -3.3 ps and reached the margin at every endpoint (+91.44 ps written, hold +9.40 ps at FF), where r21b without the resistance ended at -112.2 ps (run r23). How much of the margin is left after extraction is not yet measured. Two global routes of one database differed by up to 461 ps at single endpoints in r13, for a cause not found.
- The select registers are copied once per bank, not once per beat group, because each bank's multiplexer feeds two groups and a multiplexer per group cost 1,881 cells in a trial synthesis (Basilisk-PRS microarchitecture note, section Select copies). No placement region keeps a rotator's cells together; the unpacker's spread was not read on the rebuild.
- The hand-off views (run r16, on r12's database) have one timing model per corner with `pg_pin` groups, one SDC per mode, and an abstract that `check-views` proves free in the four M7 bands; a trial top routed 1,372 M7 wires through the bands with no violation (`make top-trial`). The models are off sign-off by up to +15.6 ps (optimistic) and -85.6 ps at the ports judged, the reset-masked ready outputs read up to 130.8 ps optimistic and are not judged, and the trial ran unmirrored only. The views of the rebuild are not written yet, and `doc/integration.rst` gives r12's band edges.
- The top-level bench does not reach the tail of the status loss window (73 `clk` cycles, 68.44 ns; the latest loss its stimulus produces is 65.3 ns after the transfer). The APB register unit bench reaches it: in run r25 the latest loss was 68.32 ns and every response from 68.55 ns on was counted.
- CI takes about 22 minutes from an empty build folder (21 min 48 s on `e02a76e`, 26 min 48 s on `1ba6a9b` beside other runs), over its 20-minute aim; placement is the longest step, and it was not made faster.
