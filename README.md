# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Placed layout, run r02](runs/r02_placed.png)

The picture is the placed design of run r02: the ten macros along the north edge, the four reserved M7 bands hatched, the cells colored by unit.

## Status

The trial netlist is placed at the real clock. The clock tree, routing, GDS and the full sign-off have not been run yet, so the block is **not signed off**.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | +43.26 ps setup slack at placement, ideal clocks | r02, `eebc591` |
| hold at FF | met | not run (no clock tree) | |
| spill of a 2:1 tile | at most 300 cycles | 293 | bench `test=workload`, `eebc591` |
| refill of a 2:1 tile | at most 300 cycles | 291 | bench `test=workload`, `eebc591` |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, `eebc591` |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, `eebc591` |
| outline | 3:2 at 52% starting utilization | 262.845 x 175.23 um die, 52.04% | r02 |
| instances | about 50,000 | 77,671 cells at synthesis, 81,792 placed instances | r02 |
| SLVT share | at most 28% | 26.2% at synthesis | r02 |
| reserved M7 | a third of the tracks | 1,372 of 4,107 tracks in four bands | r02 |
| static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The planned 50,000 instances were an estimate; the specification now carries the synthesized size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and the installed ASAP7 kit. `make model` also needs `rumur` (Debian package).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants`, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan check with its self-test.

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells` and `checks`. `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- The project's four-state simulation (`make fourstate-sim`) fails: the payloads of `tl_rsp_*`, the AXI addresses, lengths and attributes and `m_axi_wlast` are unknown from power-on until their first transfer, because those flops have no reset. Every valid and ready output is known throughout.
- The clock tree has not been closed: a first trial had 494 ps of insertion and 306 ps of skew between gated and free branches, and hold repair was stopped past 8,000 buffers. Routing, GDS, the full sign-off, the clock and band checks on a routed database and the hand-off views are not run yet.
- One mutant survives (`prs_apb_regs` line 284, the status-send condition stuck at 1); the bars are met.
