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
     - Spill and refill walk the quads in bit-reversed order. The 2:1 figures are the worse of a mixed tile and a half-uniform tile. The specification states the bound for adversarial tiles.
     - ``test=workload``, half tile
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
