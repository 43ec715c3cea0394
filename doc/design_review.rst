Basilisk-PRS design review
==========================

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each row below is a fault that was shown with its failing case, the fix taken into the specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument. Rows 14 to 18 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The packer and unpacker took one record at a time. A raw quad of 17 words took three cycles, so a raw tile took 768 cycles against 600, and a 2:1 tile of 74 raw and 182 sample-resolved quads took 404 against 300.
     - blocks throughput
     - A whole record a cycle enters a word buffer of at least 24 words, and a beat leaves whenever eight words are held. The unpacker mirrors it. Record FIFOs on both sides.
     - ``test=workload`` figures for the raw and the 2:1 tiles
   * - 2
     - In address order, a tile of 146 uniform quads followed by 110 raw quads could not start its raw beats before cycle 146, so the spill took about 390 cycles.
     - blocks the 2:1 goals
     - Spill and refill walk the quads in bit-reversed order. The 2:1 figures are the worst of four tiles, two of them with the raw quads last or first in walk order. The specification states the bound for such tiles, which miss the goal.
     - ``test=workload``, half, raw-last and raw-first tiles; run r29 measured up to 398 cycles, a listed miss
   * - 3
     - With the reserved M7 band at the west die edge, current for three macros and the arbiter entered M6 only from x = 79 um, a drop of 18 to 30 mV against 14 mV.
     - blocks the IR-drop limit
     - Four bands of equal width, none at a die edge, with M7 straps between and beside them, over macro bodies where possible.
     - sign-off ``ir``; ``scripts/check_floorplan.py`` band checks
   * - 4
     - ``rst_n`` alone fell with 6 of 16 W beats sent. The L2, not reset, took the next spill's beats as the rest of the old burst, stale B responses released a refill hold, and the core copy of the configuration was lost.
     - breaks function
     - ``rst_n`` is ARESETn of the AXI link, so the L2 port is reset with it. The core side fetches the configuration again before ``tl_cmd_ready`` rises.
     - ``test=reset``, core reset in mid-burst and a command in the first cycle after it
   * - 5
     - The unpacker's clock gate opened only on refill activity, which the reset clears, so its word count kept its power-up value and the first refill after reset was misaligned.
     - breaks function
     - ``prs_clock_gate`` ORs the domain's synchronized reset into the enable.
     - gate-level runs from all ones and random starts; the four-state reset simulation
   * - 6
     - In a uniform stretch a burst's B returned before the next burst's address, the count reached zero, and a waiting refill read a mix of old and new beats.
     - breaks the refill hold
     - Each entry has a bit set when its header burst is issued, and only the B that brings the count to zero with that bit set frees it.
     - Murphi issue model; ``test=ordering``, slow spill with a waiting refill
   * - 7
     - ``REFILL(7)`` issued one read, then ``SPILL(7)`` wrote its entry. The refill's next read waited for the younger entry while the spill waited for the refill, a deadlock.
     - breaks function
     - A refill compares only with entries older than itself, recorded at acceptance. A spill of a tile waits for an older refill's last R beat.
     - Murphi message model; ``test=ordering``, spill after refill of one tile
   * - 8
     - Buffer B's mask lines stayed valid after its spill. After ``REFILL Q(B)`` a blend read of Q hit tile P's line and later wrote P's bits over Q's mask.
     - breaks function
     - Lines are tagged with their buffer, and every line of a buffer is written back and invalidated when the buffer leaves the blend port.
     - ``test=blend``, blend, spill, refill and read back one buffer
   * - 9
     - Reads of (0,0) and (2,0) with writes of (0,2) and (2,2) need the position 0 macro four times, but the plan allowed two cycles.
     - breaks function
     - A request takes as many cycles as its busiest macro needs, up to four, reads first.
     - ``test=blend``, all four pixels on one position
   * - 10
     - With quad-ordered traffic and a read-to-write lag, every request's writes needed the macros of its reads, so every request took two cycles.
     - costs the blend rate
     - Each color macro has a one-entry write register, and a read of that pixel is answered from it.
     - ``test=blend``, sustained quad-ordered stream
   * - 11
     - Two lanes missing the mask-line buffer in two quads need the mask macro twice, so one lane arrives at edge 5, which the backend cannot predict from positions alone.
     - breaks function if unstated
     - Such a request is a bank conflict, stated in the interface note, and each lane has its own valid.
     - ``test=blend``, two misses in one request
   * - 12
     - The LPDDR5X-8533 command clock is 937.5 ps, while the plan used 938 ps.
     - 0.5 ps of margin
     - ``clk`` is 937.5 ps in func.
     - sign-off ``sdc`` check in every run
   * - 13
     - ``REFILL Y(B)`` accepted one cycle after ``SPILL X(B)`` waits about 260 cycles for B, so a figure from acceptance read about 550.
     - blocks the refill goals as first defined
     - Each figure starts when the command is accepted or gets its buffer, whichever is later.
     - ``test=workload`` figures
   * - 14
     - A write to quad 5, position 0 was parked in the write register by back-to-back reads of position 0. ``SPILL`` found every mask line clean and moved ownership, so the spill saved quad 5 without its last blend, and the register later wrote the old pixel into the next tile.
     - breaks function
     - Before a buffer leaves the blend port, its accepted requests are finished and its four color write registers are written, as well as its mask lines.
     - ``test=blend``, hand-over right after back-to-back reads of one position
   * - 15
     - ``SPILL t`` waited for its buffer's drain, and ``REFILL t`` accepted one cycle later found no table entry, so it read the previous record of t with a matching length and no error.
     - breaks function
     - The table entry is written when the ``SPILL`` is accepted, and no ``SPILL`` is accepted while the table is full. A freed entry clears its older bit in every refill.
     - Murphi message model; ``test=ordering``, spill waiting for its buffer with a refill of its tile behind it
   * - 16
     - A refill needed the record length, which the tiler learns only from the spill's response, after the last B, so the hold could never act and each refill paid a round trip.
     - makes the required hold unusable
     - The length left the command. A refill reads the header and the first 64 data beats, which every record has, then the rest as the header gives it. A length passed by the tiler is checked, and 0 means unknown.
     - ``test=ordering``, refill right behind its spill with no length; format error cases
   * - 17
     - Two spills of one tile, both in flight, had no write order. With bursts committed in either order, the slot could end with a mixture of both records.
     - breaks function
     - A spill's first write address waits while an older table entry has its tile.
     - Murphi message model; ``test=ordering``, two spills of one tile with slow B responses
   * - 18
     - The half-uniform, half-raw test tile of the plan needs 306 beats, so no design at one beat a cycle could meet 300 cycles, and it is not a 2:1 tile.
     - wrong test case
     - The lower half of the half tile is 110 raw and 18 uniform quads, 273 beats with the header.
     - ``test=workload``, half tile

Closing review of the clock tree and floorplan
----------------------------------------------

The sections Clock tree, Floorplan and Power grid of the specification were changed for the closing rebuild and read by one reviewer, who had only the requirements and those sections. Each finding is a row below. Where the fix is a change of text, the specification now has it. A row whose fix is a run or a figure stays open until that run has been made, and the open rows are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The clock tree section named only ``clk``. The ``pclk`` tree, the scan shift clock and the test inputs of the gate copies were not stated.
     - unclear
     - Stated: ``pclk`` has its own tree, shift uses the same ports with no multiplexer, each copy takes its original's enable and ``SE`` nets.
     - text; ``scan-shift-sim`` on the rebuilt database (open)
   * - 20
     - A gate copy of 24 registers against a leaf limit of 12 sinks, and a 99.8 ps figure beside a table worst of 56.7 ps, read as one tree.
     - unclear
     - Stated that a copy gets one leaf level of one or two buffers, and that 99.8 ps came from trials v4 and v5 with leaves of 24.
     - text; ``runs/r15_floorplan_clock_tree.rst``
   * - 21
     - The leaf limit counts sinks. Twelve gate pins load a leaf with 25.6 fF, as much as a leaf of 8 gates and 16 registers.
     - costs margin
     - Bound leaves by load, a gate counting as 4.6 registers.
     - open: the worst leaf read 56.7 ps at SS in r15, and the worst clock pin 61.4 ps at SS in r21 (22 pins over 60 ps) and 65.8 ps at SS on r26's final database (12 gate pins over 60 ps on the leaf that also drives the east SRAM subtree's root, run r27), and 66.0 ps at SS on r32's (12 gate pins over 60 ps, at gate copies of the bank arbiter's write register 4)
   * - 22
     - Clock-pin slew is reported at SS and TT at the clock tree stage only, with placement parasitics, and 56.7 ps leaves 3.3 ps at SS before routing.
     - may block sign-off
     - Build to about 50 ps at SS on placement parasitics, and report every tree pin at every corner on the routed database.
     - open: sign-off of the rebuild; TT read 43.8 ps in r15 and 44.4 ps in r21. On r23's routed database with extraction (``make clock-figures``, run r24) every tree pin reads at most 67.2 ps at SS (25 over 60), 51.3 ps at TT and 44.9 ps at FF; on r26's final database with the sign-off's parasitics (run r27) at most 65.8 ps at SS (12 over 60), 49.7 ps at TT and 42.9 ps at FF; on r32's final database (run r32) at most 66.0 ps at SS (12 over 60), 47.8 ps at TT and 39.5 ps at FF
   * - 23
     - The SRAM subtree's target was written as 80 ps ahead of the mean, and no SRAM arrival, slew or hold at FF is reported.
     - unclear
     - Stated that the tap is 80 ps ahead, so that the pins arrive about at the mean. SRAM pin figures to be added to the clock report.
     - text; run r24 reports them on r23's routed database: the SRAM clock pins arrive 18 to 32 ps after the register mean at SS, not at it, with slew up to 29.1 ps; on r26's final database (run r27) 17 to 31 ps after it, and on r32's 1 to 52 ps after it at SS, with slew up to 29.3 ps
   * - 24
     - Room for five hold buffers on every macro input is planned in each channel, while the macros are clocked at the mean, and the channel width is not given in the section.
     - unclear
     - Derive the hold need of the macro inputs at FF from the SRAM hold time and the clock offset.
     - text: the specification, section Floorplan, derives about four ``BUFx2`` for an input without other logic; run r24 read the worst SRAM input hold slack at FF as +2.0 ps on r23's routed database, and run r26's sign-off reads +10.0 ps at FF at ``u_tile_buf/u_color_1_3/u_ram/wd_in[102]``, at the ECO stage's margin, with a hold buffer and the write-data select on the path; on r32's final database ``make clock-figures`` reads +10.1 ps at FF at ``u_tile_buf/u_color_1_3/u_ram/wd_in[122]``
   * - 25
     - The planned derate on the uncommon clock path was about 20 ps, where one third shared of 360 ps gives 24 ps, and r15's worst 37.8 ps is near r12's 40 ps.
     - costs margin
     - Planned figures corrected (330 to 425 ps, about 24 ps). A trunk clustered by unit, with a target for the common share.
     - open: median share 0.24 in r15, 0.25 in r21 and 0.23 on r26's final database (run r27) and 0.24 on r32's, at SS
   * - 26
     - 9,163 hold buffers at the clock tree stage, nearly all on scan inputs of chains stitched before the tree.
     - costs area and routing
     - Restitch the chains after the tree in leaf order.
     - open (5,682 in r17, 6,055 in r21)
   * - 27
     - Copying a gate of 856 registers into 36 copies spreads one enable net over 157 um, with each copy clocked about 55 ps ahead of its registers.
     - costs margin
     - Report the worst clock-gating setup slack at SS, and copy the enable register per cluster where it is short.
     - ``make clock-figures``; runs r24 and r27 read +74.3 ps at SS on r23's routed database and r26's final database, and run r32 +96.2 ps on r32's, so no copy was made
   * - 28
     - The section did not say whether port delays count from the ideal clock or from the tree.
     - unclear
     - Stated: the SDC is read again on the built tree, and each port delay counts from the mean arrival at its registers.
     - text; sign-off ``sdc`` and ``slack``
   * - 29
     - No FF figure is reported at the clock tree stage, while hold and the port-register bound apply at FF.
     - unclear
     - Add FF to the clock report.
     - ``make clock-figures`` on the routed database (run r24) and on the final database with the sign-off's parasitics (run r27); the clock tree stage still reports SS and TT only
   * - 30
     - The comparison table mixed a worst path with means, r08 with r12, and the clock tree stage with sign-off.
     - unclear
     - Labels and a note on the stages added, planned figure given as a range.
     - text
   * - 31
     - The masters and threshold voltage of the buffers and gate copies added by scripts were not named.
     - unclear
     - Stated: LVT BUFx4, BUFx12 and the originals' gate master, swapped to LVT after the builder.
     - ``check-cells`` on the routed netlist
   * - 32
     - The 0.054 um and 2.16 um macro gaps could take rail stubs or fillers.
     - needs a check
     - Stated that the gaps lie inside the 2 um macro halos, where no cell is placed.
     - ``check-floorplan`` keep-outs; sign-off ``drc`` of the rebuild passes (runs r26 and r32)
   * - 33
     - The power paragraph's area (0.038 mm2) and logic power (40 mW) match no run, and the drop limit is given at TT only.
     - unclear
     - Area and power replaced by run r26's sign-off figures, and the drop limit stated as judged at TT.
     - text; sign-off ``power`` and ``ir`` (run r26)
   * - 34
     - The bands lie over the macros, the densest load (4.4 against 1.2 uW/um2), fed from their edges only.
     - costs IR margin
     - Report the worst drop under a band.
     - run r26: the worst drop is under band 0, at ``u_color_0_0``, 7.70 mV on ``VDD`` and 7.40 mV on ``VSS`` (1.10% and 1.06%), against 4.23 and 5.79 mV outside the bands, from the sign-off's voltage maps; run r32 reads the same worst drops at the same place
   * - 35
     - The router figures in the power grid paragraph named no run, and the single-cut stacks and sparse ties have no DRC or drop figure yet.
     - unclear, possible DRC
     - Runs named (r14). Drop and DRC read at the rebuild's sign-off.
     - runs r26 and r32: drop 1.10% on ``VDD`` and 1.06% on ``VSS``, DRC passes on the deck's sampled windows
   * - 36
     - The band width was given as about 20 um, and "no band touches a die edge" reads against bands over the full height.
     - minor
     - Stated: each band is 21.952 um wide with 343 tracks, and no band touches the west or east edge.
     - text; ``check-floorplan`` M7 bands, which prints each band's edges and tracks
   * - 37
     - A spill waits on a low ``m_axi_awready`` when ``rst_n`` falls between two edges. ``m_axi_awvalid`` and ``m_axi_wvalid`` stay high for two more ``clk`` edges, because only the synchronized reset cleared them, where the AXI reset rule wants every manager valid low while ARESETn is low.
     - breaks the AXI protocol
     - Each of the three valids is its register ANDed with the raw ``rst_n``. Nothing inside reads the masked valids, so ``rst_n`` reaches no register but its synchronizer.
     - ``test=reset``, directed spill and refill cases and the check after every fall of ``rst_n``; sign-off ``crossings``
   * - 38
     - An SLVERR spill's response is transferred, and ``rst_n`` falls 1 to 66 cycles later. The core reset cleared the error events and response counts that no status transfer had yet carried, so ``ERROR``, ``ERR_TILE`` and ``DONE_COUNT`` missed them.
     - loses error reports
     - The core side of the status crossing is cleared only while both resets are applied together, so after power-up both must overlap. The event copies of the response transfer have no reset.
     - ``test=reset_sweep`` (offsets -2 to 80), ``unit-apb-regs`` no-loss sweep and its self-test
   * - 39
     - The SDC derated the SRAM macros' delay arcs only, so their 50 ps setup and hold checks had no derate for the typical-only view.
     - optimistic timing
     - ``-cell_check`` derates of 1.10 on both macros, early and late, since a hold check takes the early factor.
     - sign-off ``slack`` of the rebuild
   * - 40
     - ``flow/lvt_tree.tcl`` was not among the clock tree stage's inputs, nor ``flow/layer_rc.tcl`` among the floorplan stage's, so an edit of either left the stage's stamp as it was.
     - stale results
     - Both added to their stages' input lists.
     - the stages' hash commands in run r29 read both files; no edit was made to see a rerun

