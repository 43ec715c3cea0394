# Basilisk-PRS

Basilisk-PRS is the partial-render color saver of a mobile GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, each 32x32 tile's unresolved 4x MSAA color and its pending blend state are compressed to memory over AXI4 and brought back before the next pass blends into the tile. Two tile buffers of five SRAM macros each ping-pong between the pixel backend's blend port and the spill and refill engines. The block is closed on ASAP7 under an approved cell list at 1.066 GHz.

![Routed layout, run r12](runs/r12_layout.png)

The picture is the routed design of run r12, drawn by `make picture` from the final database: the ten macros in pairs along the north edge, the four reserved M7 bands hatched, pins in red and the cells colored by unit (AXI manager green in the east, packer purple, unpacker brown, compressor blue, decompressor orange, bank arbiter and tile-buffer glue yellow and teal around the macros, sequencer light green and APB registers red in the south). Clock and repair buffers are grey.

## Status

The RTL is frozen at `65da2f6` and the outline is fixed. Run r12 took the routed database of run r11 (r08's router database after three ECO rounds) through a fourth ECO round (`eco4` stage of `93495fb`: the buffer behind r11's setup misses taken out, 31 repeaters on long nets, 2 clock pins moved to a nearer leaf, 6 hold buffers, then the router's steps), fill and GDS, and ran the full sign-off command, the project's checks and the hand-off views' check on it. Setup, hold, slew and capacitance now meet every corner in both modes. The block is **not signed off**: 2 clock pins are over the 60 ps slew limit at TT (66.1 ps), and the router left one spacing violation between the two mask SRAMs, which needs a floorplan change. The full run's verdict was FAIL, because the pending rows of slack and electrical, under which nothing failed any more, were still listed; they are removed, and a run of the sign-off command with `--only slack,electrical,clocks,routing` on the same database then passed slack (36 of 36 items) and electrical (13 of 13). All figures below are r12's unless a row says otherwise.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV | 937.5 ps | met: +6.80 ps at SS in func (`u_unpack/queue_out[1]` to `u_unpack/g_group[3].beat[1]`; r11: -24.72 ps, 45 endpoints), TT +126.1 ps, FF +183.0 ps | r12 sign-off |
| hold at FF | met | met in both modes: +5.20 ps at FF, +16.7 at TT, +26.2 at SS; pulse width and minimum period met | r12 sign-off |
| shift mode | met | setup +532.8 ps at SS, TT +654.6, FF +714.4; hold as in func (+5.20 ps at FF) | r12 sign-off |
| clock at the port registers | within 5% of the period of the mean | met: 43.3 ps at SS (`u_decomp/g_cycle[0].g_position[1].color[30]`, limit 46.9), 32.6 at TT, 28.4 at FF, 0 of 2,430 port registers over | r12 sign-off |
| clock-pin slew | at most 60 ps at TT | 66.1 ps at `u_bank_arb/gen_write_reg[7].color[13]`, 2 of 17,626 pins over (r11 the same; r09: 73.4 ps, 18 pins; r08: 432 ps, 157) | r12 sign-off |
| spill of a 2:1 tile | at most 300 cycles | 293 | bench `test=workload`, r12 sign-off |
| refill of a 2:1 tile | at most 300 cycles | 291 | bench `test=workload`, r12 sign-off |
| spill of a raw tile | at most 600 cycles | 557 | bench `test=workload`, r12 sign-off |
| refill of a raw tile | at most 600 cycles | 562 | bench `test=workload`, r12 sign-off |
| outline | 3:2 at 52% starting utilization | 263.25 x 175.5 um die (46,200 um2), 51.97% from the synthesized netlist, 59.07% routed (cells, taps and macros over the core) | fixed at `5650d93`; r12 |
| instances | about 50,000 | 78,077 cells at synthesis; 91,098 logic cells and 10 macros routed, 222,120 instances with taps and fill | r12 sign-off, `check_cells.py` |
| SLVT share | at most 28% | 15.2% of logic instances, none on the clock trees (4,595 cells, all LVT) or in flops | r12, `check_cells.py` |
| reserved M7 | a third of the tracks | 1,372 of 4,113 tracks in four bands, nothing routed in them | r12, `check_bands.py` |
| static IR drop | 2% per rail | VDD 1.11% (7.74 mV), VSS 1.07% (7.49 mV) | r12 sign-off |
| power | | 108.0 mW on `test=workload` at TT (internal 43.6, switching 10.9, leakage 1.5 mW; the rest the macros' analysis figures) | r12 sign-off |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | r12 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 caught | r12 sign-off |
| gate-level bench | every run on both netlists | 24 of 24: 12 runs on each netlist from three random starts and all ones | r12 sign-off |
| equivalence | final netlist equal to synthesized and RTL | proved for all 749 outputs and 17,626 registers; RTL: 17,679 of 17,691 register next states proved, the rest matched over 64 random runs of 20,000 cycles | r12 sign-off |
| routing | no violation, no open or short | 1 violation (M4 spacing between `u_mask_1`'s pin `rd_out[0]`, 48 nm above its lower edge, and the obstruction of `u_mask_0` below it), no open or short, nothing above M7 | r12 sign-off |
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

It runs `signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants`, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan check with its self-test.

Other targets: `make tech` (approved technology), `synth`, `floorplan`, `place`, `cts`, `grt` (global routing), `route_first` and `route` (detailed routing in two stages: the router's three full passes, then stepped repair passes), `eco` (one round on the routed database: clock sinks and drivers over their slew limits, setup, hold and antenna repair; extraction, edits and routing each in a session of its own), `eco2` (a second round on the first round's routed database), `eco3` (a third, which makes no new clock net), `eco4` (a fourth: named buffers out, repeaters on long nets, clock pins to a nearer leaf), `final`, `views` (hand-off views), `signoff` (every stage to GDS, the sign-off command and the project's own checks), `model` (Murphi models), `vectors` (bench vectors from the reference model), `check-cells`, `checks` and `check-views`. `build/` is a link to a folder under `/var/cache`, made by hand; each stage reruns only when its inputs' content changes.

## Contents

- `rtl/` the SystemVerilog, one module per file; `tb/` the top-level bench and unit benches
- `model/` the reference model, the vector generator and the Murphi models; `tests/cases/` generated vectors and test inputs
- `constraints/` the SDC for modes func and shift; `tech/` the approved-cell set-up; `flow/` the ORFS configuration, floorplan, power grid and scan scripts
- `scripts/` the project's own checks; `signoff/` the sign-off configuration and its locked limits
- `doc/` specification, interface, microarchitecture, sequencer model, verification and design review notes; `runs/` the run table and records

## Open items

- Four ECO rounds have run (r09 to r12). The fourth met setup, hold and slew at sign-off, with small margins: setup +6.80 ps at SS, hold +5.20 ps at FF, slew 319.7 ps against 320 at FF. Each round's edit session times new nets without wires (the third round's `repair_design` lost 29.7 ps that way on one path in r11), and the fourth skipped setup sizing because its session read no endpoint under 15 ps on such optimistic parasitics. A round takes about 1 h 30 min with the router (r12: 5,299 s), and final, sign-off and the checks another 50 minutes.
- `flow/eco2.tcl` repeats the legalization and wire removal of the first round's procedure in `flow/eco.tcl`, and `flow/eco_lib.tcl` holds them once more for the third round on, because `eco.tcl` and `eco2.tcl` stay as they ran the rounds of r09 and r10, so that those stages stay valid. They belong in one place when the first round next runs.
- The clock tree builder places leaf buffers of the gated write-register trees up to 45 um from part of their sinks (already in the clock tree database; average sink wire 90.4 um for `write_reg_clk[1]`), and hangs the `u_decomp/g_cycle[0]` clock gate on a leaf 86 um away. The ECO rounds repaired the sinks they found; 2 clock pins stay over the 60 ps slew limit at TT (66.1 ps in r11, after the third round gave their leaf a BUFx12f: the wire, not the driver, sets it). The rounds judge clock slew at the slow corner, while sign-off judges it at TT, which the ECO sessions do not load; `gen_write_reg[7].color[13]` read 56.7 ps at the slow corner in the flow's timing of r09 and 65.5 ps at TT in r10's sign-off. Fixing the tree builder's leaves needs the clock tree stage and everything after it rerun, about twelve hours of runs on this machine; not started.
- Slew: r11 had 52, 46 and 70 pins over 320 ps at SS, TT and FF, on long nets of one or two loads behind BUFx12 drivers along the macro row and on nets of 17 to 128 loads; the fourth round's 31 repeaters cleared them all. The worst pin left (`u_unpack/_26283_/A2`, 319.7 ps at FF) is on the net that got its 72 loads back when the round took out the third round's buffer.
- Each router step that visits every worker takes about 40 minutes at 10 threads and 40 to 45 GB on this design (peak 45.4 GB of 47 GB in r09, 43.0 GB in r10), also when it routes nothing; steps that visit only workers with a violation take seconds to minutes. The cause of the per-worker cost (the supply vias under the M2 rails and at the M5 straps are the likely share) was not measured. The first route part has not been rerun since the r07 diagnostic route wrote its database; it takes about three hours.
- The one routing violation, M4 spacing at (35.652, 130.584 um), has stayed through the repair steps of r08 to r12, also with the net routed again from scratch in r10. Its cause, read from the final database in r11: the two mask SRAMs abut in one column as planned, `u_mask_1`'s pin `rd_out[0]` is an M4 shape 48 to 72 nm above the macro's lower edge, and `u_mask_0`'s M4 obstruction covers its whole outline, so the wire on that pin stands 48 nm from it whichever way the net is routed. A gap between the two mask macros cures it; that is a floorplan change, which reruns every stage after the floorplan (about a day of runs), not tried.
- `make check-clock` read `6_final.odb` with the sign-off's SPEF up to r09. The tree builder's net names there escape their slashes and the SPEF's do not, so over a thousand clock nets were timed without parasitics and its arrivals came out low (r09: 464.5 ps against sign-off's 518.2 for `gen_write_reg[2].color[20]`). It now reads the sign-off's own copy of the final database, fails when a driver with loads has no parasitics, and gives the sign-off's port-skew figures at every corner (r10: 43.5, 32.7 and 28.2 ps). The 1,715 drivers without parasitics in r10 to r12 drive nothing: 1,710 dummy loads of the tree builder, two unread inputs and three clock buffers that the ECO rounds' moves left without loads, which still take area and leakage.
- The hand-off views are written by `make views` and read back by `make check-views` (both with `make signoff`). The timing models list the supply pins `VDD` and `VSS` as plain inputs without a `pg_pin` group, as `write_timing_model` writes them; the check only makes sure that they carry no timing arc. Nothing loads the views into a top-level run.
- `prs_axi_mgr` holds a second spill slot (`spill_pending`) that the sequencer never lets fill, so four branches of it are dead logic. The RTL is frozen, so it stays, listed here.
- The bench allows a core reset to drop responses sent up to 12 `pclk` and two `clk` cycles before it from `DONE_COUNT`, slightly more than the 12 `pclk` cycles of the status lag that the interface note gives.
- `DONE_COUNT` wrapping at 65,536 responses is not exercised.
- CI reuses the build folder's unchanged stages, since stage hashes no longer include the checkout's path: `.ci/run` on a clean clone of `5f9f2f4` took 7 min 11 s with synthesis, floorplan and placement taken from the build folder. From an empty build folder it takes about 38 minutes (37 min 48 s on a clean clone of `daa49a3`), over the 20-minute aim, because placement takes about 22 minutes.
