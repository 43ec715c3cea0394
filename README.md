# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Layout after the clock tree, run r04](runs/r04_clock_tree.png)

The picture is the design of run r04 after the clock tree, drawn by `make picture`: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker brown, compressor blue, decompressor orange, bank arbiter and tile-buffer glue yellow and teal around the macros, sequencer light green and APB registers red in the south). Clock and repair buffers are grey.

## Status

The RTL is frozen at `65da2f6` and the outline is fixed. Run r06 (`416e7b8`) went through the clock tree and global routing with setup met and no overflow. Run r07 (`ecd6e8b`) took that database into detailed routing with the repair ahead of it, and was stopped in the router's second pass, since each of the first passes takes about an hour. A diagnostic route of the same database brought the router's violations from 48,548 to 9,679 in two passes. GDS, the full sign-off run and the project's checks on a routed database have not been run yet, so the block is **not signed off**.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | +0.345 ps setup slack after repair at global route (global-route parasitics) | r06, `416e7b8` |
| hold at FF | met | -38.47 ps, TNS -77.66 ps after repair at global route (RSZ-0064); +10.01 ps after the repair ahead of detailed routing, global-route parasitics | r06, `416e7b8`; r07, `ecd6e8b` |
| clock at the port registers | within 5% of the period of the mean | up to 48.7 ps (`bp_*`) and 47.3 ps (`m_axi_*`) off at SS after the tree, placement parasitics (limit 46.9 ps) | r06, `make check-clock` |
| spill of a 2:1 tile | at most 300 cycles | 293 | bench `test=workload`, `64d63fb` |
| refill of a 2:1 tile | at most 300 cycles | 291 | bench `test=workload`, `64d63fb` |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, `64d63fb` |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, `64d63fb` |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die, 51.97% from the synthesized netlist, 57.51% after the tree | fixed at `5650d93`, r06 |
| instances | about 50,000 | 78,087 cells at synthesis, 90,243 cells in the detailed placement after global route | r04, r06 |
| SLVT share | at most 28% | 15.7% of logic instances after the tree, no SLVT on the clock trees | r04, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,113 tracks in four bands | r06 plan |
| coverage | 90% of lines and branches | 99.4% of lines (1,400 of 1,408), 99.1% of branches (546 of 551) | `signoff --only coverage`, `64d63fb` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | `signoff --only mutants`, `64d63fb` |
| gate-level bench | every run on both netlists | synthesized netlist: 12 runs from three random starts and all ones pass; final netlist not built | `signoff --only gatesim` |
| static IR drop | 2% per rail | not run | |
| global route | no overflow | 0 overflow, 33.02% of derated resources, 1,146,175 um | r06, `416e7b8` |
| DRC, LVS, antennas | clean | not run (detailed routing not finished); the router had 9,679 violations after its second pass | r07 diagnostic route |

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants`, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan check with its self-test.

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts`, `grt` (global routing), `route`, `eco` (hold repair on the routed database), `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells` and `checks`. `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- Detailed routing converges (48,548 violations after the first pass, 9,679 after the second) but each of the first two passes takes about an hour at 10 threads and 43 GB, so a route does not fit in one session after the earlier stages. The violations are spread over the logic, densest along the south edge of the macro row (`runs/r07_detailed_route.rst`). The cause of the pass time was not isolated.
- GDS, the full sign-off run, the hand-off views and the project's checks on a routed database (approved cells, bands, clock, scan shift) have not been run. `signoff/pending` lists every sign-off check that fails for that reason.
- The ECO stage (`make eco`, `flow/eco.tcl`) is written but has not run on a routed database. It extracts the router's database with OpenRCX, puts BUFx2 strings on hold endpoints under 5 ps with the routed cells locked and reroutes the touched nets. Setup misses after routing are listed by it but not repaired.
- The port registers of `bp_*` and `m_axi_*` are up to 48.7 and 47.3 ps from the mean clock arrival at SS after the tree of run r06, against 46.9 ps allowed. The late ones are clocked through the macro channels.
- `prs_axi_mgr` holds a second spill slot (`spill_pending`) that the sequencer never lets fill, so four branches of it are dead logic. The RTL is frozen, so it stays, listed here.
- The bench allows a core reset to drop responses sent up to 12 `pclk` and two `clk` cycles before it from `DONE_COUNT`, slightly more than the 12 `pclk` cycles of the status lag that the interface note gives.
- `DONE_COUNT` wrapping at 65,536 responses is not exercised.
- CI reuses the build folder's unchanged stages, since stage hashes no longer include the checkout's path: `.ci/run` on a clean clone of `b584cac` took 11 min 34 s with synthesis, floorplan and placement taken from the build folder. From an empty build folder it takes about 38 minutes (37 min 48 s on a clean clone of `daa49a3`), over the 20-minute aim, because placement takes about 22 minutes.
