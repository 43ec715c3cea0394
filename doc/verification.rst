Basilisk-PRS verification
=========================

The block is verified at its ports by one self-checking testbench, ``basilisk_prs_tb``, written from the Basilisk-PRS interface note and not from the RTL. It drives the blend port, the tiler link and the APB port, and plays the L2 on the AXI link. It never looks inside ``dut``. Every run ends with ``BENCH PASS`` only when every check passed, and with ``BENCH FAIL`` otherwise.

Testbench
---------

The bench is three files:

- ``tb/prs_tb_pkg.sv`` holds the event types and the bench's own record encoder, which builds a slot image from a tile.
- ``tb/prs_l2_model.sv`` is the L2. Its memory is filled with a pattern made from the address, and it applies write strobes. It has settings for ready probability, R gaps, read latency, B latency, extra B delay, a pause of AWREADY and error responses on chosen B and R addresses. It is reset with ``rst_n``, which is the ARESETn of the link, and then drops every transaction.
- ``tb/basilisk_prs_tb.sv`` holds the drivers, the scoreboard and the tests.

Everything in the ``clk`` domain happens at the falling edge. The block's outputs come from flip-flops, so at the falling edge before a rising edge the bench knows every transfer that the rising edge will make. It drives its inputs there, half a cycle away from the edge. The APB port is driven the same way on ``pclk``, by one process that takes queued accesses and checks each answer. ``clk`` takes its period from ``+period_ns``. ``pclk`` is 10 ns and its edges fall 3.17 ns away from the ``clk`` grid, so the two clocks drift against each other.

The same runs are built plain for the bench, with line coverage for the coverage check, and on the netlists for the gate runs. They must see the same stimulus in every build, so the bench follows two rules:

- Random values are drawn in every cycle and outside any branch or conditional operator (idle payloads, ready draws, the L2's gaps). Verilator merges an ``if``/``else`` that assigns one variable into a conditional operator and then evaluates both sides, so a draw inside a branch is taken a different number of times once coverage counters keep the branches apart.
- A part-select offset never contains a function call. With line coverage, Verilator 5.046 evaluates such a call after the select, which read the wrong pixel from the shadow.

With both rules every run gives the same cycle count and figures in the plain and the coverage build.

The scoreboard follows the block through its ports:

- **Buffers.** A shadow of each buffer is updated by every accepted blend write, set to zero by a ``CLEAR`` and to the source record by a ``REFILL``. Each buffer's owner is tracked from ``bp_buf_owned``: a fall hands the buffer to the oldest command queued on it, a rise hands it back. A spill takes its snapshot of the shadow when it takes the buffer.
- **Blend port.** Each accepted request gets its cycle count ``c`` from the interface formula and each read lane a window of edges in which its valid must come. Data, covered and pending bits are compared with the shadow as it was before the request's own writes. Responses must come in request order.
- **Arbiter state.** Write registers, mask lines, their dirty state and line order are modelled from reset. The bench keeps a lower and an upper bound instead of the exact state after two lines allocated by one request, a miss while the oldest line is one that the request uses, a hand-over (lines invalidated), or a dirty line that may have been written back in a free cycle. A quad not used since the reset always misses, and after enough free cycles no line is dirty, so the bounds stay tight.
- **AXI.** Each write burst is matched to the spill of its slot, each read burst to the refill of its slot. Burst lengths, 128-byte and 512-byte boundaries, burst order, header last, ``AxCACHE`` and ``AxPROT``, every W beat and strobe against the slot image, and every R beat against the record that the refill must return are checked. The ordering rules on one tile are checked at each address: no read of a slot before every B of an older spill of the tile, no write before the last read beat of an older refill, no write before the last B of an older spill. After a refill's first error beat the bench fails an ``ARVALID`` of that refill that rises after the edge of the beat. The interface note allows a rise up to the third edge after it, so this check is stricter than the note.
- **Configuration.** Every value the APB registers have held is kept with the time its write completed. A command may use any value from the last one that has surely crossed (12 ``pclk`` cycles and two ``clk`` cycles) to the newest, and must keep the one it took for every burst.
- **Status.** After the crossing time ``STATUS``, ``ERROR``, ``ERR_TILE`` and ``DONE_COUNT`` must equal the bench's values. Polled reads are also checked while events cross: ``ERR_TILE`` must hold the op and tile of one error response (or its reset value), never the tile of one and the op of another, and ``DONE_COUNT`` must lie between the responses sent a crossing time and two ``pclk`` cycles before the read and those sent by its end. The count starts at the last ``presetn``. A response sent within that window before ``presetn``, or while it is applied, may or may not be counted, so it only widens the bound. A core reset drops no count: a response transferred before ``rst_n`` falls, or at one of the first three edges of the reset, must be counted, and its error entered, by 30 ``pclk`` cycles after ``tl_cmd_ready`` rises again. A read with no response in flight settles the count. Every response after the release of ``rst_n`` must be counted.
- **Resets.** From the third edge of a reset to the third edge after it, every ready and valid of the domain must be low. ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` must also be low 0.05 of a ``clk`` cycle after each fall of ``rst_n`` and at every edge while it is low, and stay low after the release until a command is accepted. At the third edge of ``rst_n`` the bench drops its commands, reads and AXI bursts, frees both buffers and marks the slots of unfinished spills as unknown.
- **Commands.** Responses come in acceptance order with the expected op, tile, buffer, status and beats. No command is accepted while ``ENABLE`` is surely 0 at the core side, no fifth command while four are running, no fifth ``SPILL`` while four are in flight.

Each run has two watchdogs: a limit of 400 us of simulated time, and a stop after 30,000 cycles without a transfer while traffic is outstanding.

Reference model and vectors
---------------------------

``model/prs_ref.py`` is the reference of the memory format: class decision, record encoding and decoding, walk order, header, packing into beats and record length. ``model/gen_cases.py`` writes the vectors into ``tests/cases`` (``make vectors``). It checks that every image decodes to its own tile and that every boundary quad takes the class that it was built for, and prints nothing when it passes.

============ ======= ====================================================================================
case         beats   content
============ ======= ====================================================================================
``raw``      546     every quad raw
``mixed``    272     65 raw, 48 base-plus-delta, 96 sample-resolved and 47 uniform quads, mixed quad by quad
``half``     273     pixel rows 0 to 15 uniform, the lower half 110 raw and 18 uniform quads
``bounds``   337     deltas of -8 and 7 against -9 and 8 in every channel, wrap-around at 0 and 255, the signed midpoint, uniform and sample-resolved quads with one sample changed, masks of every kind, filled up with quads of all classes
============ ======= ====================================================================================

Each case has ``NAME_quads.hex`` (one 544-bit quad a line, mask word on top) and ``NAME_slot.hex`` (one beat a line, strobes on top), and ``lengths.hex`` holds the record lengths. When a run loads a case, the bench's own encoder must reproduce the model's image beat by beat, so the encoder can be trusted for the tiles that the runs build through the blend port.

Runs
----

All runs together take about 6.3 s on Verilator (measured by the sign-off's bench check).

The runs start the RTL from zeros, except ``test=blend``, which starts from all ones (``+verilator+rand+reset+1``). Every register, memory and variable without an initial value then holds 1 until reset or logic sets it, so a bit that no logic drives shows at the ports. The gate runs add their own starts after a run's plusargs, and Verilator takes the last one, so they still run the blend run from three random starts and from all ones.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - drives and checks
     - covers
   * - ``test=workload``
     - Refill, read back, spill and refill again the raw, mixed and half tiles, with blend traffic on the other buffer, then four ping-pong rounds of blended tiles. The 2:1 tiles also include two of 146 uniform and 110 raw quads (273 beats), with the raw quads at walk steps 146 to 255 (``raw_last``) and 0 to 109 (``raw_first``). Prints each tile's spill and refill time and the four figures, each 2:1 figure the worst of the mixed, half, ``raw_last`` and ``raw_first`` tiles. It fails on a raw figure over 600 cycles. The 2:1 goal is judged by the sign-off's goal check from the figure lines.
     - throughput, findings 1, 2, 13 and 18
   * - ``test=classes``
     - Each case refilled from its slot and read back, then spilled and checked beat by beat. The same cases written through the blend port, the 66-beat record of a cleared buffer, and tiles of one class each.
     - memory format, every class and boundary
   * - ``test=blend``, from all ones
     - A request held off a free buffer, exact latency at ``c = 1``, all 625 patterns of positions over the four lanes, a write parked behind a read with a request right behind it, one pixel twice in a request, dirty lines evicted by back-to-back misses, misses in two quads, a miss in a request that uses the three oldest lines, random conflicts, a quad-ordered stream with writes eight requests behind (one request a cycle), a hand-over right after reads of one position with a write parked, masks across a spill and refill of one buffer, and a request held while its buffer is away.
     - blend port, findings 8, 9, 10, 11 and 14
   * - ``test=axi``
     - Random ready, R gaps, B delays and response ready. Two spills back to back with W ready at 10%. SLVERR and DECERR on a data B, a header B and R beats, EXOKAY on B and R, with status, ``ERROR``, ``ERR_TILE``, the freed buffer and every requested beat taken.
     - AXI back-pressure and errors
   * - ``test=ordering``
     - A refill right behind its spill with no length and slow B, a spill while the reads of a refill of its tile are outstanding, two spills of one tile in flight, a spill waiting for its buffer with a refill behind it, a fifth spill held off, format errors and a reserved op.
     - commands on one tile, findings 6, 7, 15, 16 and 17
   * - ``test=apb``
     - Reset values, every field, read-only fields, unmapped addresses, ``STATUS`` with a command pending, a BASE change between commands and during a spill, ``ENABLE`` cleared during traffic, RW1C, ``ERR_TILE`` and ``DONE_COUNT``. Then a spill error and a reserved-op error released 1 to 91 cycles apart (16 steps of 6 cycles, longer than a status transfer) under polled ``ERR_TILE`` and ``DONE_COUNT`` reads, and 96 reserved ops back to back, so error events meet the cycle in which status is sent.
     - APB registers and the crossing
   * - ``test=reset``
     - ``rst_n`` alone in mid-burst on W, mid-refill and mid-blend, ``rst_n`` falling 0.1, 0.45 or 0.9 of a cycle after an edge while a spill's AW and W wait on a low ``m_axi_awready`` and while a refill's AR waits on a low ``m_axi_arready``, ``presetn`` alone with a spill running and an APB write started in the reset, and both together, each at 8 cycles of its clock, with an access on every port from the first cycle after. ``DONE_COUNT`` is read a crossing time after each ``presetn`` case and starts again from 0. A last ``rst_n`` alone follows a response at once, and the count must then hold every earlier response since ``presetn`` and every later one.
     - resets, finding 4
   * - ``test=reset_sweep``
     - A new ``BASE_LO``, then ``rst_n``, ``presetn`` or both after 0 to 127 ``clk`` cycles or 0 to 13 ``pclk`` cycles, then a refill that must use it. ``DONE_COUNT`` is polled after each refill, so a reset that meets a status transfer may lose only the responses that the status bound leaves open. A spill whose header B answers SLVERR follows, with ``rst_n`` first sampled low from 2 edges before to 80 edges after the transfer of its response. After each reset ``ERROR`` must read 1 and ``ERR_TILE`` the spill's op and tile, and ``DONE_COUNT`` must hold the response. A response dropped by the reset must enter nothing. Two loops follow: ``rst_n`` 0 to 127 cycles after a response, and a held response taken at each of the 64 ``clk`` edges of one handshake round with ``rst_n`` 74 or 69 cycles later. Every response must be counted.
     - resets in every cycle of a crossing
   * - ``test=sequencer``
     - The six bench cases of the sequencer model's counterexamples, including the sweeps over the header B of a spill and over the last R beat of a refill.
     - sequencer model
   * - ``test=random +seed=N``
     - 60 random steps of blend traffic, spills, refills and clears on tiles including ``0x8000`` and ``0xFFFF``, with random AXI and response back-pressure (seeds 1, 2 and 3).
     - all of the above under random timing

Figures
-------

The workload run's L2 has no wait states, returns the first read beat 8 cycles after its address and each B 4 cycles after the last beat of a burst. Both buffers are at the blend port when their commands are accepted, so every figure starts at the edge at which ``bp_buf_owned`` falls for the command, which is later than its acceptance.

============================= ======================================================== =====
figure                        ends                                                     goal
============================= ======================================================== =====
``spill_2to1_cycles``         last W beat of the spill (header beat 1), worse of the   300
                              mixed and half tiles
``refill_2to1_cycles``        ``bp_buf_owned`` rising for the refill, worse of the     300
                              two tiles
``spill_raw_cycles``          as above, raw tile                                       600
``refill_raw_cycles``         as above, raw tile                                       600
============================= ======================================================== =====

Readings of the interface
-------------------------

The bench takes the readings below, which the interface note now states, and keeps a bound where it cannot know more.

- Every lane of a request looks up the mask lines as they stand when the request starts, and the misses are allocated afterwards.
- After a conflicting request starts, one further request may be accepted in the next cycle. A request may be accepted while the one before it waits, but never while two wait.
- A freed buffer keeps its content, so a second spill of it writes the same record.
- Only the strobed words of a slot are defined. A refill's beats are compared on those words.

Coverage, mutants and gate runs
-------------------------------

The sign-off's coverage check runs all twelve runs with line coverage. The figures below and the mutant figures are from ``signoff run signoff/basilisk_prs.toml --only lock,design,bench,mutants,coverage`` on the RTL of run r13a. Run r12 had 1400 of 1408 lines and 546 of 551 branches, and its four dead branches in ``prs_axi_mgr`` went with the second spill slot.

========== ===================== =====
measure    covered               bar
========== ===================== =====
lines      1438 of 1438, 100 %   90 %
branches   563 of 564, 99.8 %    90 %
========== ===================== =====

The point left, the first arm of ``walk_pace_next`` in ``prs_seq``, is not reachable from the ports. At four lanes ``CYCLES - 1`` is 0, the arm folds into the constant of the other arm, and no point is recorded for it.

The mutant check catches 30 of 30 drawn mutants and 20 of 20 in control logic, with one more proved equivalent (run r13a, as in r12, and in the CI rehearsal of ``fdaeeb1``, whose blend run starts from all ones). The draw now includes two mutants in the select copies of the packer, ``g_beat[5].first`` inverted and the enable of ``g_row[0].offset`` stuck at 1, which the reset run catches. The status hold condition stuck at 1 for ``status_hold_op``, which survived before, is caught by the apb run's polled ``ERR_TILE`` reads, because the register then shows the tile of one error with the op of the next.

The blend run's start from all ones catches a fault that the runs from zeros do not show. With ``next_old`` of ``prs_bank_arb`` written one index high, bit 0 of the plan is never driven. The mutated RTL passes all twelve runs from zeros and fails the blend run from all ones with 14 errors, the first a read of pixel 96 (bench check on the mutated RTL of ``365ca70``). From zeros the fault moves each old write's strobe one slot later, and by our reading of the RTL no output changes, because a busy position writes its parked write from the register anyway and the strobe only clears a valid bit that the same or the next slot sets again. No proof of that was run.

The gate runs repeat every run on the synthesized netlist from three random starts and from all ones, and all 48 pass in run r12. They have not been repeated on the netlist of run r13a. The bench is written for them: its checks start only at the third edge of both resets, every bench variable that a check reads has an initial value, buffer content is compared only after a ``CLEAR``, a ``REFILL`` or blend writes have defined it, and no signal inside ``dut`` is referenced.

Select copies
-------------

The select copies that the Basilisk-PRS microarchitecture note describes (section Select copies) must not change behaviour. For ``prs_pack``, ``prs_unpack`` and ``prs_decomp``, Yosys' ``equiv_induct`` proved the RTL of run r13a equal to that of run r12, with clock gates modelled by ``clk2fflogic`` and each copy paired with its original. All 9,291, 19,824 and 5,654 equivalence points of the three modules were proved. The proof covers the induction step. The start is covered because each copy has the reset of its original, and the bench runs from reset. A planted copy that loads in an ``rf_abort`` cycle, and one that loads without ``accept``, each left points unproven. The synthesized netlist of run r13a holds every copy and every original under its own name, while a synthesis without the ``keep`` attributes merged them.

``make check-copies`` proves the copies on the current RTL alone, without an older RTL to compare with. It reads ``rtl/`` with the slang front end, keeps ``prs_pack``, ``prs_unpack`` and ``prs_decomp`` in ``basilisk_prs`` as the top connects them, deletes the other instances and flattens the rest. The outputs of the deleted instances are then free inputs, and the clock-gate cells stay black boxes. A register whose ``always_ff`` has the ``keep`` attribute is a copy when it is declared inside a generate block and an original when it is declared at module scope. Each copy is paired with the original that loads the same named signal (``input_offset_next`` for ``g_row[r].offset``). The copies of ``urec_class`` have no original left, so they are compared with ``g_position[0].class_code``. Two proofs are run on every pair:

- ``equiv_induct -seq 1`` proves that pairs which are all equal stay equal one clock later. Every flop is clocked in each step, which is sound for gated clocks only because both flops of a pair share one clock net, so the check fails on a pair that does not.
- ``equiv_simple`` proves the pair equal one clock after reset from any state, with ``reset`` tied high, and proves every clock gate in front of a copy open while ``reset`` is high.

The check fails on an unproven pair, a copy without an original or an original without a copy, a module that is missing or holds no copies, and decompressor lane selects that read no copy. It then fails on any kept register bit that is not a flop of its own under its name in the synthesized netlist (``COPIES_NETLIST``, by default ``1_2_yosys.v``).

Run r19 ran the check on the RTL of ``3ddb9d7`` and the synthesized netlist of run r17 in 6 to 7 s. Every copy was proved from the first clock with ``reset`` high on, and every kept register bit is a flop of its own:

============== ============= ============= ============= ==============
module         copies (bits) originals     proved (bits) netlist bits
============== ============= ============= ============= ==============
``prs_pack``   18 (52)       5 (14 bits)   18 (52)       66 of 66
``prs_unpack`` 8 (20)        2 (6 bits)    7 (18)        26 of 26
============== ============= ============= ============= ==============

The unpacker's reference copy ``g_position[0].class_code`` is counted but has nothing to be proved against. ``prs_decomp`` holds no copy, and its lane selects ``g_lane[l].class_code`` read ``g_position[l].class_code`` of the unpacker. The clock gates in front of the copies (``u_gate_control`` and ``u_gate_record``) were proved open in reset. ``make check-copies-selftest`` plants a ``prs_unpack.sv`` whose bank copies of ``queue_out`` and ``queue_count`` load in ``rf_abort`` cycles, a ``prs_pack.sv`` whose row copies of ``input_offset`` load without ``accept``, and a netlist without the flop of ``g_bank[1].queue_out_copy[2]``. In run r19 the check failed on each and named exactly the four bank copies, the two row copies and the missing flop.

The check has these limits:

- The copies of ``urec_class`` are proved equal to one another only, so a fault that all four share would pass.
- A copy must load the same named signal as its original. A copy written another way fails as unpaired even when it is equal.
- The proof is of the RTL. In the netlist a scan shift loads copies and originals with unrelated values, and only the next reset makes them equal again.
- The netlist count finds each flop by its name and does not look at its loads.

The removal of the second spill slot cannot be proved on ``prs_axi_mgr`` alone, because the slot stays empty only under the sequencer's order of spills. It rests on that order, on the coverage of run r12, in which the slot never filled, and on the bench runs of run r13a.

Project checks
--------------

Besides the sign-off command, ``make checks`` runs the project's own scripts on the latest database (``check-copies`` on the RTL and the synthesized netlist), and ``make check-cells``, ``make check-floorplan`` and ``make check-views`` (after ``make views``) run with ``make signoff``. Each has a self-test that plants one fault in a copy and passes only when the check fails on it.

=================== ============================================== =========================================== =========================
target              fails on                                       planted fault of its self-test              last result
=================== ============================================== =========================================== =========================
``check-cells``     a cell outside the approved list, an SLVT      cells of ``tests/cases/banned_cells.v``     pass on r12 (netlist and
                    flop or clock-tree cell, SLVT above 28%                                                    database)
``check-floorplan`` outline, utilization, macro row and channels,  a blend-port pin on the south edge, M8 as   pass on the floorplan
                    a macro pin closer to another macro than the   top routing layer, a scan flop with its SE  of ``18dc340`` (run
                    wide-metal spacing, pin sides, routing         and SI pins open, the upper mask macro      r15); r12's final
                    layers, M7 bands, scan chains                  moved onto the lower one                    database fails macro
                                                                                                               spacing (1,757 shapes)
``fourstate-sim``   a control output unknown after a reset, or a   no reset on the register behind             pass at ``65da2f6``, in r12 and
                    payload unknown while its valid is high        ``m_axi_awvalid``                           on the RTL of r13a
``unit-apb-regs``   ``DONE_COUNT`` not wrapping to 0 after 65,535  a 17-bit ``done_count``; pending error bits pass on the RTL of run
                    (the APB register unit bench), an event        cleared by the core reset again             r29
                    (count, error bits, tile or op) lost across
                    a core reset at any of 6,592 reset times
                    around its transfer
``scan-shift-sim``  a chain that drops or corrupts a bit           a cut scan input, an open scan enable       16 of 16 chains on r12
``check-bands``     a block shape on M7 inside a reserved band     an M7 wire and a supply strap in bands      clean on r12
``check-clock``     port registers (of the ``bp_``, ``tl_``,       an unparsed report line, a register moved   pass on r12 (``scan_*``
                    ``m_axi_``, ``apb_`` and ``scan_`` ports)      10 ns late, five loaded drivers without     registers 43.3 ps at SS,
                    farther from the mean clock arrival than 5%    parasitics                                  as in sign-off)
                    of the period; a loaded driver without
                    parasitics
``check-copies``    a select copy not proved equal to its          bank copies that load in ``rf_abort``       pass on the RTL of
                    original from reset on, a copy or original     cycles, row copies that load without        ``3ddb9d7`` and r17's
                    left unpaired, a kept register bit without     ``accept``, a netlist without one copy      netlist (run r19)
                    a flop of its own in the synthesized netlist   flop
``check-views``     hand-off views that disagree: the LEF, the     an M7 obstruction in a band, a missing      pass on r12's views
                    netlist and the SS, TT and FF models with      pin, the slow model as the fast one, a pin  (run r16) and on
                    other port bits, an M7 shape inside a band     without supplies, a func SDC without its    r26's (run r27)
                    of the floorplan, a signal pin without         case analysis, a setup 200 ps short
                    supplies, an SDC without its mode's budgets,
                    a model off the sign-off's port timing by
                    more than +20 or -100 ps
=================== ============================================== =========================================== =========================

The SDC sets no ``set_max_transition -clock_path``, so the clock-path slew script that such a limit calls for is not written. Clock slew is judged by the sign-off's electrical check against Liberty's limits.

Not covered
-----------

- Scan chains, which have their own simulation.
- The limit of four counted commands. The bench counts a command only until its work is seen to be done (its last B, or ``bp_buf_owned`` rising), so it would not catch a command accepted while four are counted and one of them only waits for its response to be taken.
- The write registers where the bench's model differs from the interface note. The bench takes a lone write to a free macro as written at once, and a parked write as written during any request of the other buffer. For a read and a write of a position right after a lone write to it, or after a request of the other buffer to that position while a write is parked, it gives ``c`` one cycle lower than the note.
- An L2 that commits writes of one ID out of order, because the bench L2 keeps AXI order; the rule that keeps two spills of one tile apart is checked directly at each write address instead.
