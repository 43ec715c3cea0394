# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Routed layout, run r08](runs/r08_layout.png)

The picture is the routed design of run r08, drawn by `make picture` from the final database: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker brown, compressor blue, decompressor orange, bank arbiter and tile-buffer glue yellow and teal around the macros, sequencer light green and APB registers red in the south). Clock and repair buffers are grey.

## Status

The RTL is frozen at `65da2f6` and the outline is fixed. Run r08 took r06's global-route database (`416e7b8`) through detailed routing in two stages, the ECO stage (with no round, see below), fill and GDS, and ran the full sign-off command and the project's checks on it (r08 with the ECO stage of `2f77762`). The block is **not signed off**: setup misses by 57.7 ps at SS, hold by 8.0 ps at FF, the clock-pin slew and port skew limits are broken on a few registers, and the router left one spacing violation at a mask SRAM pin. Run r08b is the same routed database with the router's patch wires kept (run r08 lost them in the ECO stage's extraction); the routing, DRC, LVS and slack figures below are r08b's, the others r08's. r08b's database and GDS are what this commit's stages give from the routed database.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | -57.72 ps at SS in func (178 of 36,534 endpoints, -2.31 ns in all), worst `u_tile_buf/blend_pick[7]` to `u_bank_arb/gen_rsp[0].color[89]`, then SRAM write-data pins; TT +123.2 ps, FF +183.3 ps | r08b sign-off |
| hold at FF | met | -8.04 ps at FF in both modes (28 endpoints, -55.5 ps in all), worst `u_seq/slot[20]` to the scan input of `u_unpack/header_low[25]`; SS +18.2 ps, TT +3.1 ps; pulse width -2.2 ps at three `u_bank_arb/gen_write_reg[1]` clock pins | r08b sign-off |
| shift mode | met | setup +532.8 ps at SS, hold as in func (-8.04 ps at FF) | r08 sign-off |
| clock at the port registers | within 5% of the period of the mean | 93.1 ps at SS for `u_decomp/g_cycle[0].g_position[1].color[30]` (2 of 2,430 port registers over 46.9 ps); `make check-clock` on its `bp_*`, `tl_*`, `m_axi_*` and `apb_*` registers: at most 20.2 ps at TT | r08 sign-off; r08 |
| clock-pin slew | at most 60 ps at TT | 432 ps at `u_bank_arb/gen_write_reg[1]` registers, 157 of 17,626 pins over | r08 sign-off |
| spill of a 2:1 tile | at most 300 cycles | 293 | bench `test=workload`, r08 sign-off |
| refill of a 2:1 tile | at most 300 cycles | 291 | bench `test=workload`, r08 sign-off |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, r08 sign-off |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, r08 sign-off |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die (46,200 um2), 51.97% from the synthesized netlist, 58.86% routed (cells, taps and macros over the core) | fixed at `5650d93`; r08 sign-off |
| instances | about 50,000 | 78,077 cells at synthesis; 90,258 logic cells and 10 macros routed, 221,278 instances with taps and fill | r08 sign-off, `check_cells.py` |
| SLVT share | at most 28% | 15.1% of logic instances, none on the clock trees or in flops | r08, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,113 tracks in four bands, nothing routed in them | r08, `check_bands.py` |
| static IR drop | 2% per rail | VDD 1.11% (7.74 mV), VSS 1.07% (7.49 mV) | r08 sign-off |
| power | | 107.9 mW on `test=workload` at TT (82.3 mW of it the macros' analysis figures) | r08 sign-off |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | r08 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | r08 sign-off |
| gate-level bench | every run on both netlists | 24 of 24: 12 runs on each netlist from three random starts and all ones | r08 sign-off |
| equivalence | final netlist equal to synthesized and RTL | proved for all 749 outputs and 17,626 registers; RTL: 17,679 of 17,691 register next states proved, the rest matched over 64 random runs of 20,000 cycles | r08 sign-off |
| routing | no violation, no open or short | 1 violation (M4 spacing between a wire of `mask_rdata[32]` and the mask SRAM `u_mask_0` at its pin), no open or short, nothing above M7 | r08b sign-off |
| DRC | clean | pass on the deck's sampled windows, stock markers aside | r08b sign-off |
| LVS | clean | clean (the kit has no LVS deck: metal and vias traced to every pin) | r08b sign-off |
| antennas | clean | none (the kit has no antenna rules) | r08 sign-off |

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants`, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan check with its self-test.

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts`, `grt` (global routing), `route_first` and `route` (detailed routing in two stages: the router's three full passes, then stepped repair passes), `eco` (setup, hold and antenna repair on the routed database, extraction, edits and routing each in a session of its own), `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells` and `checks`. `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- No ECO round has run on the routed design. The round of run r08 was killed for memory when its router shared a session with the timer's parasitics; the stage now runs extraction, edits and routing in sessions of their own but has not run a round in that form. In a trial on the first route part's database, sizing and Vt swaps (213 cells) and 188 BUFx2 hold buffers brought the timer's setup WNS from -57.7 ps to +10.1 ps before routing. Setup and hold therefore miss at sign-off (`signoff/pending`).
- The router's patch wires were lost in run r08 because the ECO stage extracted the database in the session that wrote it; the full sign-off run of r08 saw 50,635 routing violations and 28,321 DRC markers from that, and r08b (the fixed stage) is what the routing, DRC and LVS figures give. The full sign-off with `--record` (`runs/signoff.csv`) is r08's.
- Each router step that visits every worker takes about 40 minutes at 10 threads and 40 GB on this design, also when it routes nothing; steps that visit only workers with a violation take seconds to minutes. The cause of the per-worker cost (the supply vias under the M2 rails and at the M5 straps are the likely share) was not measured. The first route part, not rerun in r08, takes about three hours.
- The clock pins of the `u_bank_arb/gen_write_reg[1]` registers see 432 ps slew at TT and 439 ps at SS after routing, against 60 ps; three of them miss pulse width by up to 2.2 ps. The net behind it was not traced yet.
- The sign-off clock check finds `u_decomp/g_cycle[0].g_position[1].color[30]` and one more port register up to 93 ps from the mean arrival at SS (clock at 498.7 ps against a mean of 405.7 ps). `make check-clock` does not count that register among the port registers that it traces from the `bp_*`, `tl_*`, `m_axi_*` and `apb_*` ports, and times its clock at 364.9 ps, so the project's check passes where the sign-off fails. Which port the sign-off ties it to, and why the arrivals differ, was not read yet.
- `check_floorplan.py` on the final database reports chains 2 and 4 as not reaching their ports (17,140 of 17,626 flops traced), while the scan shift simulation of the same netlist shifts every bit of all 16 chains right. The check follows at most eight buffers between two chain stops; whether the hold strings make the chains longer than that was not checked. It is a failure of the project's check, listed, not a break in the chains.
- 342 pins miss the SDC's 320 ps slew limit at SS and two `u_decomp` outputs its capacitance limit after routing.
- `prs_axi_mgr` holds a second spill slot (`spill_pending`) that the sequencer never lets fill, so four branches of it are dead logic. The RTL is frozen, so it stays, listed here.
- The bench allows a core reset to drop responses sent up to 12 `pclk` and two `clk` cycles before it from `DONE_COUNT`, slightly more than the 12 `pclk` cycles of the status lag that the interface note gives.
- `DONE_COUNT` wrapping at 65,536 responses is not exercised.
- CI reuses the build folder's unchanged stages, since stage hashes no longer include the checkout's path: `.ci/run` on a clean clone of `b584cac` took 11 min 34 s with synthesis, floorplan and placement taken from the build folder. From an empty build folder it takes about 38 minutes (37 min 48 s on a clean clone of `daa49a3`), over the 20-minute aim, because placement takes about 22 minutes.
