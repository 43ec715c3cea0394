# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Layout after the clock tree, run r04](runs/r04_clock_tree.png)

The picture is the design of run r04 after the clock tree, drawn by `make picture`: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker brown, compressor blue, decompressor orange, bank arbiter and tile-buffer glue yellow and teal around the macros, sequencer light green and APB registers red in the south). Clock and repair buffers are grey.

## Status

The design has been through the clock tree at the real clock, with setup met and hold short by 61.03 ps. Global routing of r04's database converged with no overflow. Routing, GDS and the full sign-off have not been run yet, so the block is **not signed off**, and the RTL is not frozen.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | +0.08 ps setup slack after the clock tree, placement parasitics | r05, `37bf1ee` |
| hold at FF | met | -61.03 ps and TNS -497.8 ps after the clock tree, left by repair, worst at scan-chain heads | r05, `37bf1ee` |
| clock at the port registers | within 5% of the period of the mean | up to 61.3 ps off at SS (limit 46.9 ps) | r04, `make check-clock` |
| spill of a 2:1 tile | at most 300 cycles | 293 | bench `test=workload`, `65da2f6` |
| refill of a 2:1 tile | at most 300 cycles | 291 | bench `test=workload`, `65da2f6` |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, `65da2f6` |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, `65da2f6` |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die, 57.48% after the tree (not fixed until the RTL freeze) | r04 |
| instances | about 50,000 | 78,087 cells at synthesis, 92,199 instances after the tree | r04 |
| SLVT share | at most 28% | 15.7% of logic instances after the tree, no SLVT on the clock trees | r04, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,107 tracks in four bands | r02 |
| coverage | 90% of lines and branches | 99.4% of lines (1,400 of 1,408), 99.1% of branches (546 of 551) | `signoff --only coverage`, `65da2f6` RTL |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | `signoff --only mutants`, `65da2f6` RTL |
| gate-level bench | every run on both netlists | synthesized netlist: 12 runs from three random starts and all ones pass; final netlist not built | `signoff --only gatesim` |
| static IR drop | 2% per rail | not run | |
| global route | no overflow | 0 overflow, 32.85% of derated resources, 1,143,347 um | r05 (on r04's database) |
| DRC, LVS, antennas | clean | not run | |

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants`, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan check with its self-test.

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts`, `grt` (global routing), `route`, `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells` and `checks`. `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- Routing, GDS, the full sign-off run, the hand-off views and the project's checks on a routed database (approved cells, bands, clock, scan shift) have not been run. `signoff/pending` lists every sign-off check that fails for that reason.
- Hold after the tree of run r05 is -61.03 ps at FF (TNS -497.8 ps), left by repair (RSZ-0064). The worst endpoint is the head of chain 14, whose `scan_in` budget counts from the mean clock arrival while the flop is clocked 80 ps later. Chain heads and tails must be picked among flops clocked near the mean, and the rest mended by an ECO.
- With global-route parasitics, setup on r04's database read -200.47 ps before repair (897 endpoints, TNS -42,921 ps), the worst at SRAM write-data pins, and repair brought it to +0.105 ps with 148 buffers and 436 resized cells. Hold at global route (2,345 endpoints, worst -100.19 ps) was still being repaired when this was written.
- The port registers of `bp_*` and `m_axi_*` are up to 61.3 ps from the mean clock arrival at SS after the tree of run r04, against 46.9 ps allowed.
- `prs_axi_mgr` holds a second spill slot (`spill_pending`) that the sequencer never lets fill, so four branches of it are dead logic. It stays until the RTL is next changed for a report.
- The interface note says `DONE_COUNT` counts since the last core reset, while its reset table clears it on `presetn`, as the RTL does. The bench does not check the value after `presetn` alone.
- CI takes about 38 minutes cold (37 min 48 s for `.ci/run` on a clean clone of `daa49a3`), over the 20-minute aim, because placement takes about 22 minutes.
