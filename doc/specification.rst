Basilisk-PRS specification
==========================

Basilisk-PRS is the partial-render color saver of the GPU's tile backend. When the tiler's parameter buffer overflows in mid-frame, the GPU renders what it has, and each 32x32 tile's unresolved 4x MSAA color and its pending blend state are saved to memory and brought back before the next pass blends into that tile. The GPU has ten of these blocks, one per shader core, and this one is the instance that the others copy.

Two tile buffers ping-pong. The pixel backend blends into one through the blend port, while the other is compressed to memory over AXI and refilled with the next tile. The block is closed on ASAP7 under the approved cell list at 1.066 GHz, with about 50,000 instances and ten SRAM macros.

The ports and registers are specified in the Basilisk-PRS interface note, and the module boundaries in the Basilisk-PRS microarchitecture note. This document holds the sizes, pipelines, clocking, floorplan and budgets, and the choices behind them.

Targets
-------

========================= ================================================================
item                      target
========================= ================================================================
core clock ``clk``        937.5 ps (1.066 GHz, the LPDDR5X-8533 command clock), SS 0.63 V 100 C with 5% OCV; hold also at FF
APB clock ``pclk``        10 ns, asynchronous to ``clk``
scan shift                10 ns on both clocks
uncertainty               30 ps setup, 8 ps hold
port delays outside       ``bp_*`` 375 ps, ``tl_*`` 420 ps, ``m_axi_*`` 470 ps, ``apb_*`` 5 ns
outline                   rectangle, 3:2 wide, 52% starting utilization
edges                     ``bp_*`` west, ``m_axi_*`` east, ``tl_*``, ``apb_*`` and scan south
layers                    signals on M1 to M7, a third of M7 reserved for the top's L2 request bus, M8 and M9 power only
static IR drop            2% per rail, with 6 mW per 256x128 macro and 2 mW per 256x32 macro
cells                     approved list only, SLVT at most 28% of instances
throughput (four lanes)   a 2:1 tile spills or refills within 300 cycles, a raw tile within 600
========================= ================================================================

Tile buffers
------------

A tile is 256 quads. Quad ``q = 16*(y/2) + x/2`` is the SRAM address, and the position ``p = 2*(y%2) + x%2`` selects the macro. Each buffer has five macros:

============================= ======================= ============== =================================
macro                         kit cell                size (um)      word
============================= ======================= ============== =================================
color, positions 0 to 3       ``fakeram_256x128``     16.72 x 84.0   one pixel, four RGBA8 samples
mask                          ``fakeram7_256x32``     8.36 x 42.0    covered and pending bits of the quad
============================= ======================= ============== =================================

The ten macros hold 8 x 128 + 2 x 32 = 1,088 read bits and cover 11,938 um2. They have a typical Liberty view only (clock to output 218 ps, setup and hold 50 ps), which is derated by 10% in timing. Each is instantiated through ``prs_sram_256x128`` or ``prs_sram_256x32``.

A buffer has one owner at a time: the blend port, the spill engine, the refill engine or the clear engine, or none (free). The sequencer moves ownership only between commands, and the arbiter grants a buffer only to its owner.

Units and size
--------------

============== ========= =========== ===================================================================
module         planned   synthesis   contents
============== ========= =========== ===================================================================
prs_bank_arb   7,000     14,026      blend port registers, conflict count, write registers, mask-line buffer
prs_tile_buf   5,000     5,199       macro input select, blend read select, 544-bit spill read register
prs_comp       10,000    9,894       60 channel delta checks, equality trees, class decision, record encoder
prs_pack       7,000     13,837      record FIFO, 32-bit word rotator into beats, 512-bit header
prs_unpack     7,000     16,559      header, length sum, six-beat queue, word rotator back into records
prs_decomp     7,000     5,132       record expansion, refill write register
prs_seq        2,000     3,702       command queue, in-flight table, walk and burst counters, responses
prs_axi_mgr    5,000     7,418       burst former, write beat FIFO, read beat buffer, port registers
prs_apb_regs   2,000     1,438       registers, two handshakes
total          about     77,450      with the wrappers and reset synchronizers
               50,000
============== ========= =========== ===================================================================

The synthesis column is the synthesis of the RTL of ``3ddb9d7`` (runs r13a and r17), and the total leaves out the ten macros. The block is about 78,000 cells rather than 50,000, and this count replaces the planned size. Most of the difference is in the arbiter, the packer and the unpacker. The kit has no multiplexer cell, so every wide select is built from AND-OR cells, and the rotators and FIFOs that the throughput needs are wider than the plan allowed for.

``LANES`` sets the compressor and decompressor width, from two to four pixels a cycle. The throughput targets hold only at four, so the block is built with ``LANES = 4``. Two lanes would save about 2,000 cells in the compressor and decompressor, which does not bring the block near 50,000 either.

Blend port pipeline
-------------------

The backend's scoreboard needs read data four edges after the request when there is no bank conflict.

===== ==================================================================================
edge  registered
===== ==================================================================================
1     the request, in the input flops at the west edge
2     address, chip enable and write enable at the macro, decided in cycle 1
3     read data, in the output flops at the west edge
4     the backend samples ``bp_rsp_*``
===== ==================================================================================

Cycle 2 holds the macro's clock to output, the buffer select in the macro channel, the position select of each lane, the write-register bypass and the wire to the west edge. Cycle 1 holds the conflict count, the mask-line lookup and the wire from the west edge to the macro pins. The arbiter keeps a one-entry skid register behind the input flops, because ready is registered and one request can arrive after a conflicting one.

A request is held for ``c`` cycles, the accesses of its busiest macro, as the interface note gives. Each color macro has a write register of one entry, so quad-ordered traffic with a read-to-write lag still runs at two pixels a cycle, because a request's newest write of each position waits in its register while the reads use the macros.

The mask macro would need four accesses a cycle at the full blend rate. The arbiter therefore keeps eight mask lines (buffer, quad, 32-bit mask word, dirty bit). Eight lines cover the two quads of a request and the lag between a quad's read and its write in quad-ordered traffic. Dirty lines are written back in idle cycles of the mask macro or on eviction. Before a buffer leaves the blend port, its accepted requests are finished, its color write registers are written and its mask lines are written back and invalidated.

Spill path
----------

The spill engine walks steps ``i`` from 0 to 255 and reads quad ``bitrev8(i)`` from all five macros of its buffer, one quad a cycle at four lanes. The bit-reversed order places consecutive quads in different quarters of the tile, so a uniform region ahead of a detailed one does not starve the AXI port. The quad (544 bits) is registered in the macro channels and carried east through two pipeline stages to the compressor.

The compressor takes the first class that applies: uniform, sample-resolved, base-plus-delta or raw. Records are 2, 5, 10 or 17 words. The base-plus-delta record holds a base sample and 4-bit signed deltas for the 60 other channels, so it is 1 + 1 + 8 words, with 16 bits unused. Four-bit deltas were chosen because the record must stay under half the raw size for a quad to count toward 2:1, and a fifth bit would make it 1 + 1 + 10 words.

The packer takes a whole record a cycle into a word buffer of at least 24 words and sends a beat whenever eight words are held, so records share beats and the W channel can carry a beat each cycle. The compressor's stages can stall, so quads in flight wait in its own registers, and the packer's record FIFO needs only three entries. The packer counts quads in flight from the walk's issue strobe and holds the walk through ``pk_quad_ready`` when the comp's stages and the FIFO together could overflow. The 256 class codes form the 512-bit header, which is sent last, as the first two beats of the slot.

Refill path
-----------

A refill first reads beats 0 to 65 of the slot, because every record is at least 66 beats long (256 records of at least 2 words, plus the header). The unpacker sums the header's record lengths while the data beats arrive and reports the length. The sequencer then requests the rest. The header is back about 10 cycles after the first address, well before beat 66, so the R channel stays busy.

The length does not have to come with the command, so a ``REFILL`` can follow its ``SPILL`` at once and wait in the block. A tiler that knows the length can pass it, and a mismatch with the header ends the refill with a format error. The unpacker streams beats back into records by their class codes, and the decompressor writes one quad a cycle in the same bit-reversed order. A run of short records leaves the unpacker's 32-word buffer full while the R channel keeps delivering, and a following run of raw records needs more than eight words a cycle. A six-beat queue in front of the word buffer, which moves up to two beats a cycle into it, absorbs that difference. Without it the R channel lost 20 to 31 cycles on the 2:1 tiles.

Sequencer and ordering
----------------------

Commands are accepted into a four-entry queue, start in order and complete in order. A command starts when its engine is free and its buffer is owned by the blend port or free. A spill frees its buffer when its last quad has been read, so the refill of the next tile into that buffer can start while the spill's writes are still in flight.

The in-flight spill table has four entries: tile, bursts without a B response, and a bit set when the header burst has been issued. An entry is written when the ``SPILL`` is accepted, so a refill accepted after it always sees it as older, even while the spill still waits for its buffer. No ``SPILL`` is accepted while the table is full. An entry is freed only by the B that brings its count to zero after its header burst, so a B that arrives during a uniform stretch cannot free it early.

Each refill records at acceptance which entries are older. Its read requests wait while an older entry holds its tile. An entry that is freed clears its bit in every refill, so a reused entry is never taken as older. A younger spill is never compared, which avoids the deadlock of a refill waiting for a spill that waits for it. A spill's first write address waits while an older refill of its tile has reads outstanding, and while an older table entry holds its tile, so two spills of one tile reach the L2 in order. All writes use one AXI ID, so B responses return in burst order and each credits the oldest entry with bursts outstanding.

Two same-cycle cases need a mask. Older marks taken in the cycle in which a B frees an entry leave that entry out, or a refill would wait on a younger spill that reuses it. A spill that starts in the cycle of an older refill's last R beat does not set its wait, or it would wait forever. The compare reads the registered table with no bypass: an entry written in the compare cycle always belongs to a younger spill, and an entry freed in that cycle holds the read for one more cycle.

The wait between two spills of one tile is not needed with an L2 that keeps writes of one ID to one address in order, as AXI requires. It is kept because it reuses the refill's compare and leaves the slot's content independent of that property of the L2.

These rules were model-checked before the sequencer was written, as the Basilisk-PRS sequencer model note describes.

Clocks, resets and test
-----------------------

``clk`` is 937.5 ps in mode func and 10 ns in mode shift. ``pclk`` is 10 ns in both and asynchronous to ``clk``. Every flip-flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each reset input enters a two-flop synchronizer in its own domain, and every clock gate ORs its domain's synchronized reset into its enable, so gated flops are clocked while their reset is asserted.

The minimum reset length is 8 cycles of the reset's own clock: two for the synchronizer, one for the synchronous reset to act, and margin for a clock gate that must open first. Neither reset needs the other clock, because the handshakes between the domains are four-phase and return to idle from either side.

Configuration passes from ``pclk`` to ``clk`` and status back by four-phase request and acknowledge handshakes through two-flop synchronizers, with the data held stable while the request is up. The APB side repeats the configuration transfer continuously, so the core side fetches it again after its own reset with no extra state. The core side takes ``BASE`` and ``AXI_ATTR`` at the start of each command. Error events and the response count accumulate on the core side until a status transfer carries them. That side, and a transfer in flight, are cleared only while both resets are applied together, so a core reset alone loses no event. The core side sees ``presetn`` through a synchronizer of its own for this clear.

``rst_n`` is also ARESETn of the AXI link. The integration must reset the L2 port with it, since no transaction survives a core reset. The AXI reset rule wants the manager's valids low from the assertion of ARESETn, so each of ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` is its register ANDed with the raw ``rst_n``. The register is cleared by the synchronized reset two edges later, well before the release.

Clock gates (``prs_clock_gate``, an ``ICGx2_ASAP7_75t_L`` with ``SE`` on ``scan_en``) sit on the compressor, packer, unpacker, decompressor, the AXI data buffers and the mask-line buffer. Full scan uses 16 chains, 15 on ``clk`` and one on ``pclk``, so no chain crosses a clock and no lockup latch is needed. The flops are swapped for ``SDFHx*`` by an OpenDB script after the floorplan and stitched by location after global placement, because the kit's ``scan_replace`` crashes. No chain ends on a synchronizer's first stage. The layout flow reads the SDC with ``scan_en`` free, so that the port gets an input buffer and a buffer tree and the shift paths get hold repair. The sign-off modes hold it by case analysis, at 0 in func and 1 in shift.

A clock-gate enable that depends combinationally on an input port has little time, because the tree places each gate about 270 ps ahead of its registers at SS (run r03). The AXI write-data register's gate therefore opens on any waiting beat, and ``m_axi_wready`` selects at the D pins whether the register takes it. ``bp_req_valid`` still reaches the enable of ``u_bank_arb/u_gate_current``, which was not among the 30 worst setup endpoints before repair in run r03.

Clock tree
----------

One tree carries ``clk`` from its port in the middle of the south edge to every register, clock gate and SRAM. ``pclk`` has a tree of its own for its 172 registers, built by the tree builder alone. Scan shift uses the same two ports at 10 ns, with no clock multiplexer, so the same trees serve both modes. Its shape follows from two findings of run r12. First, the tree builder weighed the insertion delay of the 103 clock gates, built one tree for the gates and another for the free registers, and joined them only at the port, so that launch and capture of r12's worst path shared nothing but the port. With 5% early and late derates, the uncommon 800 ps of that path cost about 40 ps. Second, gates with up to 856 registers spread over 157 um got subtrees of their own, three levels deep, whose leaf buffers stood up to 45 um from their sinks, which gave the 66.1 ps clock-pin slew at TT.

- Before the tree is built, each clock gate is copied until every copy drives at most 24 registers within 15 um, and each copy stands at the middle of its registers (1,439 copies of 103 gates in run r15, 1,319 in run r17). A copy has the enable and ``SE`` nets of its original and the same LVT master. The tree builder then gives each copy one leaf level of its own, one or two buffers of at most 12 sinks.
- The tree builder treats the gates as plain sinks (``-no_insertion_delay``), so gates and free registers hang on one trunk.
- A leaf drives at most 12 sinks within 12 um. A gate's clock pin loads a leaf 4.6 times as much as a register's (2.13 against 0.46 fF), and in the trials of run r15 leaves of 24 sinks reached 99.8 ps at SS (trials v4 and v5) where leaves of 12 stayed at 56.2 ps (v6). The limit counts sinks, not load.
- The free registers then sit one gate and one buffer level nearer the root. Their groups get BUFx4 stages, one at a time while the two means differ by more than half a stage (17.5 ps at SS).
- Port registers are then brought within 30 ps of the clk mean at SS, against the sign-off's 46.9 ps at every corner. An early one gets a BUFx4 ahead of its clock pin, shared by the early port registers of its net, and a late one moves from its buffer's output to that buffer's input. On r15's tree 501 port registers were early and 352 late at first, and after four rounds 416 buffers left 12 registers up to a few picoseconds outside 30 ps.
- The SRAMs keep a small tree of their own, a BUFx12 at the middle of each half of the macro row and one at each clock pin. It is hung on the trunk net nearest to them that arrives 80 ps ahead of the registers' mean, the delay of its two stages, so that the SRAM clock pins arrive about at the mean.
- Every buffer that the scripts add is an LVT BUFx4 or BUFx12, and the tree's cells are swapped to LVT after the builder (``flow/lvt_tree.tcl``), which the approved-list check confirms on the routed netlist. The macro gaps lie inside the 2 um placement halos of the macros, so no cell or filler goes into them.
- The SDC is read again on the built tree, so that each port delay counts from the mean clock arrival at its registers, and the hold and setup repair of the stage then runs on that.

The insertion delay is set by the trunk. The farthest leaf regions lie about 130 um east or west of the port and up to 150 um north of it. A BUFx12 with its fanout drives about 50 um of M5 clock wire in 35 to 45 ps at SS, so the trunk needs five to six stages, 175 to 270 ps after the port's own 45 ps ramp. The leaf adds about 55 ps, the gate 25 ps and its buffer level 30 ps, so we plan 330 to 425 ps at SS for a gated register, and the free registers' stages bring them to the same mean. Paths between registers of one unit share the trunk down to the level at which their leaf regions part, about a third of the insertion delay, which leaves about 24 ps of derate on the rest of a typical path (5% of twice 240 ps) against 40 ps on r12's worst path. Skew across the whole block is no target in itself: the sign-off bounds only the port registers, within 5% of the period of their mean, and setup and hold repair absorb the rest. Clock-pin slew must stay under 60 ps at TT, and the tree is built for under 60 ps at SS.

The clock tree stage reports these figures at SS and at TT (``flow/clock_report.tcl``, logs ``4_2_clock_slow`` and ``4_2_clock_typical``), and ``make clock-figures`` reports them at SS, TT and FF on the final database with the sign-off's parasitics:

=========================================== ============== ================ ================ ================ ===========================
figure                                      planned        run r15          run r17          run r32, final   run r12 at sign-off
=========================================== ============== ================ ================ ================ ===========================
mean insertion delay, clk registers, SS     330 to 425 ps  394.9 ps         394.2 ps         382.5 ps         423 and 379 ps (worst path)
skew over the clk registers, SS                            146.2 ps         58.7 ps          68.4 ps
gated and free means, SS                    equal          394.2, 399.5 ps  393.3, 401.1 ps  not read         426.5 and 447.5 ps (r08)
common share of the worst 300 paths, SS     about 1/3      median 0.24      not read         median 0.24      0 (port only)
clock-pin slew, SS, worst                   under 60 ps    56.7 ps, none    64.6 ps, 28 pins 66.0 ps, 12 pins 71.2 ps
                                                           over 60          over 60          over 60
clock-pin slew, TT, worst                   under 60 ps    43.8 ps, none    47.0 ps, none    47.8 ps, none    66.1 ps
                                                           over 60          over 60          over 60
hold buffers of the stage                                  9,163            5,682            not applicable   5,259 (r08)
=========================================== ============== ================ ================ ================ ===========================

Run r15 is r12's netlist on the new floorplan, and run r17 the rebuild with the RTL of ``3ddb9d7``, the port-register step and the move of sinks off trunk nets. The figures of runs r15 and r17 are from placement parasitics with the clock wires at M5's values, at the clock tree stage, while r12's are from its routed sign-off, and the r12 means are those of r08's tree. The routed tree will read somewhat slower. The r32 column was read in run r32 (``make clock-figures``) on the final database of r32 with the sign-off's parasitics of each corner. There the insertion delay is the late arrival with the derates (the sign-off's mean of early and late is 356.6 ps), and at FF the mean is 225.4 ps and the worst clock pin 39.5 ps. In r32, 12 clock-gate pins on one leaf net read over 60 ps at SS (worst 66.0 ps at a gate copy of the bank arbiter's write register 4), so the tree is still not built to 60 ps at SS, while every pin is under 60 ps at TT. In r17, 28 clock pins read over 60 ps at SS (worst 64.6 ps at a gate copy of ``u_pack``), so the tree is not yet built to 60 ps at SS; the sign-off judges 60 ps at TT, where r17 reads 47.0 ps. In r17 the worst 300 register paths of the report are clock-gating checks, whose capture pin is the gate's own clock pin ahead of its subtree, and the share read from them is 0, so the common share of data paths was not read. The common share falls short of the plan: the median path of the worst 300 shares 24% of its clock, and the derate on the rest is 24.2 ps at the median and 37.8 ps at worst, about what r12 lost on its worst path. The tree builder splits the trunk geometrically, so registers of one unit that straddle a split share little. The hold repair of the stage inserted 9,163 buffers in run r15 (5,259 in r08), and the worst endpoint of 789 of its 790 logged iterations was a scan input (SI), so the scan chains, stitched by location before the tree, are where the hold repair goes. A chain order that follows the leaves was not tried.

Technology
----------

The approved technology is built from the installed ASAP7 platform into run-time copies by the set-up script in ``tech/``. It removes every cell below x1 drive (every ``xp`` size, the ``HB*xp67`` hold cells among them), ``FAx1``, ``HAxp5`` and the ``MAJ*`` cells, and every cell with two or more AND or OR legs of three inputs. In this kit every AOI and OAI of that shape is already below x1, so the rule is applied to the AO and OA cells of the same shape as well (``AO33``, ``AO331``, ``AO332``, ``AO333``, ``OA33``, ``OA331``, ``OA332``, ``OA333``). Tap, filler and decap cells have no drive and stay. SLVT flops, latches and clock gates are removed, and the clock tree uses LVT cells only. The LVT, RVT and SLVT libraries are all loaded, and SLVT may be used in data logic up to 28% of instances. ``scripts/check_cells.py`` reads the routed netlist and fails on any instance outside the list, any SLVT flop or clock-tree cell, or an SLVT share above 28%.

Floorplan
---------

The outline is a 3:2 rectangle whose core gives 52% utilization, counted as the standard-cell area of the synthesized netlist plus the macro area, over the core area. The outline was fixed with the RTL at commit ``65da2f6``, from the cells of that synthesis (11,096.8 um2, 51.97%). The closing review reopened the RTL for two changes (``3ddb9d7``, run r13a), which left the outline as it was:

========================  ==========================================
die                       263.25 x 175.5 um, 46,200 um2
core                      258.93 x 171.18 um (634 rows), 44,324 um2
synthesized cells         11,087.1 um2 (``3ddb9d7``)
macros                    11,938.1 um2
utilization               51.95%
========================  ==========================================

Later RTL changes need a reason from a report, a review finding or a failing test, and they leave the outline as it is.

- The ten macros stand in one row along the north edge, where there are no ports, unrotated.
- They are grouped by position. The color macro of buffer 0 (mirrored, pins east) and that of buffer 1 (pins west) face one shared channel, for each position. The two mask macros are stacked in one column with their pins on one channel. Pairs stand back to back.
- No two macros abut. Each obstruction covers its macro's whole outline, and a pin shape next to it must keep the spacing of wide M4, 72 nm. The mask macro has M4 pin shapes 0 nm from its lower edge (``VSS``) and 48 nm from it (``rd_out[0]``), and every macro has supply pins 48 nm from its back edge. The floorplan script derives each gap from the pin shapes of the facing edges and rounds it up to the site width, or for the mask stack to the row and M4 grid: the mask macros stand 2.16 um apart and the backs 0.054 um apart. Run r08 to r12 kept one M4 spacing violation at the abutting mask macros.
- Each channel holds the buffer select of its position, the spill read register and room for about five hold buffers on every macro input. A channel serves about 530 signal pins, and its width is set from that count and the free vertical tracks.
- The hold need of a macro input at FF is the macro's hold time (50 ps in its typical view) and the 8 ps hold uncertainty, plus the lead of the macro's clock pin over the launching register's, less the register's clock to output. With the macro pins 8 to 22 ps after the register mean (run r24) and a clock to output of about 27 ps at FF (an ``SDFHx1``, run r26), a register at the mean needs about 53 ps between its output and the macro pin. A ``BUFx2`` adds 11 to 15 ps at FF, so an input without other logic needs about four, which the room for five covers.
- Below the row, the arbiter and the blend-port flops sit at the west end, the sequencer and APB registers toward the south middle, and the compressor, packer, unpacker, decompressor and AXI manager toward the east, in the order of the data flow.
- ``bp_*`` pins are on the west edge, ``m_axi_*`` on the east, and ``tl_*``, ``apb_*``, clocks, resets and scan on the south. Side edges use M4 and M6, the south edge M5.
- A third of the M7 tracks is reserved for the top's L2 request bus, as four vertical bands of equal width (21.952 um, 343 tracks each) over the full height. No band touches the west or east edge, M7 power straps run between and beside them, and the bands lie over macro bodies where the row allows. No block wire, via or strap is placed on M7 inside a band.

The floorplan, the pins and the bands are written by ``flow/floorplan.py``, which finds the macros, ports and rows by query.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, M7 straps outside the reserved bands, and M8 and M9 straps carrying power only, with the block's supply pins on M9. Each macro has a grid from its M4 pins to M5 and M6. For analysis the macros draw 6 mW (256x128) and 2 mW (256x32), 52 mW in all. Run r26's sign-off reads 114.6 mW at TT on the bench's workload, 32.3 mW of it in the logic (14.4 mW in the clock trees) and 82.3 mW in the macros with their Liberty power, on a die of 0.046 mm2. The static drop limit of 2% is 14 mV at the typical 0.7 V, where the sign-off judges it, which needs a dense M8 and M9 mesh and straps over the macros. Inside a band, current reaches M6 only from the band's two edges, which is why no band is wider than 22 um or touches the west or east edge.

The grid is also the largest load on the detailed router, because every router worker loads each supply shape of its area with a 2 um halo and keeps it until its batch of 726 workers ends (run r14). The kit's M1 to M2 ties put a cut every 36 nm along every rail, 3.1 million cuts that made two thirds of a worker's supply shapes. The rails carry little current between straps, so we tie them every 0.54 um, which cuts the V1 count to about 210,000 and, by r14's estimate, a worker's memory by about a third. The M2 to M5 stacks at the crossings of the rails and the M5 straps (41,318 of them) were arrays whose 90 nm M3 bars stood within 0.3 um of 56% of the router's violations outside the macros, on 31% of the area (run r14, from r07's reports after the router's second pass), so each crossing now has one cut a layer. Both changes raise the static drop a little, and the sign-off's IR check judges them. The M5 pitch stays at 2.7 um.

Timing budgets
--------------

At the slow corner the blend read cycle has 937.5 ps, less 30 ps of uncertainty and about 20 ps of setup. The macro takes 240 ps after its 10% derate, the two selects and the write-register bypass about 90 ps and the 200 um wire about 100 ps, which leaves about 450 ps. Ports keep 937.5 ps less the outside delay: 562.5 ps for ``bp_*``, 517.5 ps for ``tl_*`` and 467.5 ps for ``m_axi_*``. Every interface is registered at its edge. The AXI ready inputs only select whether an output register loads its next entry. The rotators, the delta checks and the class decision are pipelined until placed slack at the slow corner, with scan flops, clock gates, OCV and uncertainty in, is within 5% of the period.

Placement and global route time the block on estimated wires and the routed block on OpenRCX extraction. Run r13 fitted the unit values of the estimates to the extraction of r12's routed netlist: layer capacitance fitted to the routed wires, layer and via resistance kept at the platform's values, which the global-route estimate needs for its Elmore delays, and placement wires at a fitted value per micron of Steiner length (``flow/layer_rc.tcl``). The estimate still differs from extraction endpoint by endpoint, mostly through the clock, so setup at global route is to be closed with a margin, the 99th percentile of the estimated less the extracted slack over the 1,000 worst endpoints at SS, 92 ps in r13 (37 ps at the 95th percentile). The same rule gives 73 ps for hold at FF, which would put repair on 87% of the hold endpoints, so hold is closed to 10 ps at global route and finished on extracted parasitics after routing. ``repair_design`` is to work with a slew margin of 38%, the smallest at which the global-route estimate sees every pin over 320 ps on nets of 17 to 128 loads. Long nets of one or two loads are left to the repeaters of the ECO stage, because their estimate can read under a fifth of the extracted slew. The flow uses these values and margins from ``837d6bb``. In run r21 repair at global route reached the 92 ps margin at all but 64 endpoints for 1.1% more cell area, and its worst endpoint (-64.2 ps) was such a long net. Global route weighs layer resistance from ``8f8df17``, and with it the repair of run r23 started from -3.3 ps and reached the margin at every endpoint (+91.4 ps on the written database).

Throughput
----------

A raw tile is 256 records of 17 words, 544 beats, plus the 2-beat header. A tile that compresses 2:1 has at most 273 beats. AXI moves one beat a cycle and the walk one quad a cycle, so a spill or refill takes at least the larger of 256 cycles and its beat count, and the pipeline adds about 20 cycles. Where long records come together in walk order, the walk cannot run ahead of the packer by more than its FIFO, and the time grows toward 256 cycles plus the data beats plus that latency. The interface note gives this sum as the bound for any order of record lengths.

The bench's workload run measures four figures with an L2 model that has no wait states, returns the first read beat 8 cycles after its address and each B 4 cycles after a burst's last beat. Each figure starts when the command is accepted or gets its buffer, whichever is later.

============================ ================================================== =======
figure                       ends                                               goal
============================ ================================================== =======
``spill_2to1_cycles``        last W beat of the spill accepted                  300
``refill_2to1_cycles``       last quad of the refill written                    300
``spill_raw_cycles``         as above, raw tile                                 600
``refill_raw_cycles``        as above, raw tile                                 600
============================ ================================================== =======

The 2:1 figures are the worst of four tiles: one with classes mixed quad by quad, one whose upper half is uniform while the lower half has 110 raw and 18 uniform quads, and two of 146 uniform and 110 raw quads whose raw quads come last (walk steps 146 to 255) or first (steps 0 to 109) in walk order. Each is 273 beats. With all 128 lower quads raw it would be 306 beats, which no design at one beat a cycle can move in 300 cycles, and it would not be a 2:1 tile.

The 2:1 goal of 300 cycles is missed. Run r29 measured:

============ ====================== ======================
tile         spill (cycles)         refill (cycles)
============ ====================== ======================
mixed        293                    290
half         287                    291
raw last     394                    391
raw first    388                    398
============ ====================== ======================

With the raw quads last, their 234 beats cannot start before walk step 146. With them first, the spill's walk waits behind the packer's three-record FIFO while the raw beats leave, and the refill's R channel delivers the raw records before the 146 uniform quads, which then take a write cycle each. Any fixed walk order has such tiles. Meeting 300 cycles for every 2:1 tile needs the long records early. The spill would have to know each quad's class before reading it, which nothing in the block records, since the macros give one quad a cycle and the class is found from the samples. The refill could take it from the header, but only with a second read stream into the unpacker. Neither is in this design.

Choices
-------

================================== ======================================================================
choice                             reason
================================== ======================================================================
4-bit deltas, record of 10 words   keeps base-plus-delta under half of raw
mask-line buffer of 8 lines        two quads a request plus the read-to-write lag of quad-ordered traffic
write bursts of 4 beats            the AXI manager issues a burst once its beats are held, so its FIFO stays at about six beats
read bursts of 16 beats            fewer addresses; reads need no data before the address
in-flight table of 4 entries       the compare sits in one cycle with the read-address decision
command queue of 4 entries         a spill, a refill and a clear of the two buffers can wait behind a running command
slot stride 20 KiB                 a raw record is 17,472 bytes, and 4 KiB alignment keeps bursts inside pages
single AXI ID each way             B responses in order, so each credits the oldest table entry
================================== ======================================================================
