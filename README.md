# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Routed layout, run r09](runs/r09_layout.png)

The picture is the routed design of run r09, drawn by `make picture` from the final database: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker brown, compressor blue, decompressor orange, bank arbiter and tile-buffer glue yellow and teal around the macros, sequencer light green and APB registers red in the south). Clock and repair buffers are grey.

## Status

The RTL is frozen at `65da2f6` and the outline is fixed. Run r09 took the routed database of run r08 (r06's global-route database through the two route stages of `2f77762`) through one ECO round (`7526bf8`: clock sinks and drivers over their slew limits, setup sizing, hold buffers, then the router's steps), fill and GDS, and ran the full sign-off command and the project's checks on it. The block is **not signed off**: setup misses by 9.0 ps at SS, hold by up to 13.6 ps at FF and also at SS and TT, 18 clock pins are over the 60 ps slew limit, two scan-chain end registers are up to 112 ps from the mean clock arrival, 76 pins miss the slew limit and two the capacitance limit, and the router left one spacing violation at a mask SRAM pin. All figures below are r09's unless a row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | -9.04 ps at SS in func (38 of 36,534 endpoints, -0.16 ns in all), worst `m_axi_wready` to `u_axi_mgr/m_axi_wstrb[27]`; TT +114.6 ps, FF +179.1 ps | r09 sign-off |
| hold at FF | met | -13.60 ps at FF in both modes (39 endpoints, -0.113 ns in all), worst `u_seq/cl_wr_addr[7]` to the scan input of `u_seq/cl_wr_addr[1]`; SS -3.36 ps, TT -9.76 ps; pulse width met | r09 sign-off |
| shift mode | met | setup +532.8 ps at SS, TT +654.6, FF +714.4; hold as in func (-13.60 ps at FF) | r09 sign-off |
| clock at the port registers | within 5% of the period of the mean | 112.2 ps at SS for `u_bank_arb/gen_write_reg[2].color[20]`, the last flop of a scan chain (2 of 2,430 port registers over 46.9 ps); `make check-clock`: `scan_*` registers up to 84.0 ps at SS, the interface registers within 32.9 ps | r09 sign-off; r09 |
| clock-pin slew | at most 60 ps at TT | 73.4 ps at `u_bank_arb/gen_write_reg[2].color[26]`, 18 of 17,626 pins over (r08: 432 ps, 157 pins) | r09 sign-off |
| spill of a 2:1 tile | at most 300 cycles | 293 | bench `test=workload`, r09 sign-off |
| refill of a 2:1 tile | at most 300 cycles | 291 | bench `test=workload`, r09 sign-off |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, r09 sign-off |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, r09 sign-off |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die (46,200 um2), 51.97% from the synthesized netlist, 58.94% routed (cells, taps and macros over the core) | fixed at `5650d93`; r09 |
| instances | about 50,000 | 78,077 cells at synthesis; 90,475 logic cells and 10 macros routed, 221,398 instances with taps and fill | r09 sign-off, `check_cells.py` |
| SLVT share | at most 28% | 15.2% of logic instances, none on the clock trees (4,592 cells, all LVT) or in flops | r09, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,113 tracks in four bands, nothing routed in them | r09, `check_bands.py` |
| static IR drop | 2% per rail | VDD 1.11% (7.74 mV), VSS 1.07% (7.49 mV) | r09 sign-off |
| power | | 108.0 mW on `test=workload` at TT (internal 43.6, switching 10.9, leakage 1.5 mW; the rest the macros' analysis figures) | r09 sign-off |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | r09 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | r09 sign-off |
| gate-level bench | every run on both netlists | 24 of 24: 12 runs on each netlist from three random starts and all ones | r09 sign-off |
| equivalence | final netlist equal to synthesized and RTL | proved for all 749 outputs and 17,626 registers; RTL: 17,679 of 17,691 register next states proved, the rest matched over 64 random runs of 20,000 cycles | r09 sign-off |
| routing | no violation, no open or short | 1 violation (M4 spacing between a wire of `mask_rdata[32]` and the mask SRAM `u_mask_0` at its pin), no open or short, nothing above M7 | r09 sign-off |
| DRC | clean | pass on the deck's sampled windows, stock markers aside | r09 sign-off |
| LVS | clean | clean (the kit has no LVS deck: metal and vias traced to every pin) | r09 sign-off |
| antennas | clean | none (the kit has no antenna rules) | r09 sign-off |
| electrical | SDC and Liberty limits | 76 pins over the 320 ps slew limit at SS (worst 390 ps), two outputs over 23.04 fF (28.35 fF) | r09 sign-off |

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants`, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan check with its self-test.

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts`, `grt` (global routing), `route_first` and `route` (detailed routing in two stages: the router's three full passes, then stepped repair passes), `eco` (one round on the routed database: clock sinks and drivers over their slew limits, setup, hold and antenna repair; extraction, edits and routing each in a session of its own), `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells` and `checks`. `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- One ECO round has run (r09). It left setup at -9.04 ps at SS and made hold worse (-13.60 ps at FF, now also -3.36 ps at SS and -9.76 ps at TT): its BUFx12 clock stages moved some registers' clocks later, and the edit session timed the new clock nets without wires, so it saw less delay than the routed wires give. The stage runs at most one round, from the router's database; a second round, which would start from the first round's routed database, is not written yet. A round with the router takes about 2 h 15 min, of which 42 min is the router's incremental step and 48 min its first repair step (r09).
- The clock tree builder places leaf buffers of the gated write-register trees up to 45 um from part of their sinks (already in the clock tree database; average sink wire 90.4 um for `write_reg_clk[1]`), and hangs the `u_decomp/g_cycle[0]` clock gate on a leaf 86 um away. The ECO round repaired the sinks it found (97 pins moved, 87 clock buffers); 18 clock pins stay over the 60 ps slew limit at TT (worst 73.4 ps), and the stages put `u_bank_arb/gen_write_reg[2].color[20]`, the last flop of a scan chain, 112 ps after the mean arrival at SS. The round does not check the sinks' arrival against the mean. Fixing the tree builder's leaves needs the clock tree stage and everything after it rerun, about twelve hours of runs on this machine; not started.
- 76 pins miss the SDC's 320 ps slew limit at SS, and `u_decomp/_6226_/Y` and `_5990_/Y` its 23.04 fF capacitance limit (AOI21x1, the largest of its family). The ECO resizes drivers only; it neither buffers nets nor resizes registers, whose outputs drive 13 of the nets.
- Each router step that visits every worker takes about 40 minutes at 10 threads and 40 to 45 GB on this design (peak 45.4 GB of 47 GB in r09), also when it routes nothing; steps that visit only workers with a violation take seconds to minutes. The cause of the per-worker cost (the supply vias under the M2 rails and at the M5 straps are the likely share) was not measured. The first route part has not been rerun since the r07 diagnostic route wrote its database; it takes about three hours.
- The one routing violation, M4 spacing between a wire of `mask_rdata[32]` and the mask SRAM `u_mask_0` at its pin, has stayed through the repair steps of r08 and r09.
- `make check-clock` now counts the scan ports' registers and every start of an output path, and fails on r09 as the sign-off does, but times the registers differently: for `u_bank_arb/gen_write_reg[2].color[20]` at SS it judges the middle of the early and late arrival (464.5 ps) against a mean of 380.6 ps, while the sign-off gives 518.2 ps against 406.0 ps. The difference between the two methods was not worked out.
- The hand-off views (`make views`: slow and fast Liberty models, abstract LEF, GDS, netlist, SPEF, SDC) were written from r09's final database; no check reads them back.
- `prs_axi_mgr` holds a second spill slot (`spill_pending`) that the sequencer never lets fill, so four branches of it are dead logic. The RTL is frozen, so it stays, listed here.
- The bench allows a core reset to drop responses sent up to 12 `pclk` and two `clk` cycles before it from `DONE_COUNT`, slightly more than the 12 `pclk` cycles of the status lag that the interface note gives.
- `DONE_COUNT` wrapping at 65,536 responses is not exercised.
- CI reuses the build folder's unchanged stages, since stage hashes no longer include the checkout's path: `.ci/run` on a clean clone of `cc3d6ba` took 8 min 37 s with synthesis, floorplan and placement taken from the build folder. From an empty build folder it takes about 38 minutes (37 min 48 s on a clean clone of `daa49a3`), over the 20-minute aim, because placement takes about 22 minutes.
