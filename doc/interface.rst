Basilisk-PRS interface
======================

This note specifies what is seen at the ports and registers of ``basilisk_prs``. It is written so that the block can be verified from it alone. The plan, the floorplan and the clocking are in the Basilisk-PRS specification, and the module boundaries inside the block in the Basilisk-PRS microarchitecture note.

Conventions
-----------

Every port except the clocks, resets and scan belongs to one interface, named by its prefix. ``bp_*``, ``tl_*`` and ``m_axi_*`` are timed by ``clk``, ``apb_*`` by ``pclk``. A cycle below is a cycle of the interface's clock. Buses are little-endian: element ``k`` of width ``w`` occupies bits ``[w*k+w-1 : w*k]``.

A transfer on a valid/ready pair takes place at a rising edge at which both are high. Once valid is high it stays high, with its payload unchanged, until the transfer. Every output of the block comes from a flip-flop, except ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid``, each of which is its register ANDed with ``rst_n``. Each ready output is also masked by its domain's synchronized reset, so that no transfer is accepted in the first cycle of a reset. Every input goes to a flip-flop before it reaches other logic, with three exceptions: the AXI ``*ready`` inputs and ``tl_rsp_ready`` select whether the output registers load their next entry, and the APB address and controls select what ``apb_prdata`` and ``apb_pslverr`` load for the access phase.

Pixels, quads and samples
~~~~~~~~~~~~~~~~~~~~~~~~~

A tile is 32 x 32 pixels with four samples a pixel. A pixel address is 10 bits, ``{y[4:0], x[4:0]}``. The quad of a pixel is ``q = 16*(y/2) + x/2`` (0 to 255) and its position in the quad is ``p = 2*(y%2) + x%2`` (0 to 3).

A sample is one RGBA8 word, with R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24. A pixel's color is 128 bits, sample ``s`` in bits ``[32s+31:32s]``. A pixel has four covered bits and four blend-pending bits, bit ``s`` for sample ``s``.

The mask word of a quad is 32 bits: covered bits in 15:0 and pending bits in 31:16, with bit ``4p+s`` (and ``16+4p+s``) for sample ``s`` of position ``p``.

Clocks, resets and scan
-----------------------

=========== ===== ===== ===========================================================
port        dir   width description
=========== ===== ===== ===========================================================
clk         in    1     core clock, 937.5 ps (1.066 GHz) in mode func
rst_n       in    1     core reset, active low, asynchronous assertion; also ARESETn of the ``m_axi_*`` link
pclk        in    1     APB clock, 10 ns, asynchronous to ``clk``
presetn     in    1     APB reset, active low, asynchronous assertion
scan_en     in    1     scan shift enable; 0 in functional operation
scan_in     in    16    scan chain inputs; chain 15 is the ``pclk`` chain
scan_out    out   16    scan chain outputs
=========== ===== ===== ===========================================================

``scan_en`` must be 0 in functional operation. Chains are stitched in the layout, so in the RTL ``scan_out`` is 0 and ``scan_in`` is not read.

Blend port
----------

The pixel backend reads and writes the tile buffer that it owns through the blend port: up to two pixel reads and two pixel writes a request, and one request a cycle.

==================== ===== ===== ===============================================================
port                 dir   width description
==================== ===== ===== ===============================================================
bp_req_valid         in    1     request valid
bp_req_ready         out   2     bit ``b``: a request to buffer ``b`` can be accepted this cycle
bp_req_buf           in    1     buffer of the request
bp_req_rd_en         in    2     read lane enables
bp_req_rd_addr       in    20    read pixel address of each lane
bp_req_wr_en         in    2     write lane enables
bp_req_wr_addr       in    20    write pixel address of each lane
bp_req_wr_color      in    256   color of each write lane
bp_req_wr_cov        in    8     covered bits of each write lane
bp_req_wr_pend       in    8     pending bits of each write lane
bp_rsp_valid         out   2     read data valid, one bit a lane
bp_rsp_color         out   256   color of each read lane
bp_rsp_cov           out   8     covered bits of each read lane
bp_rsp_pend          out   8     pending bits of each read lane
bp_buf_owned         out   2     bit ``b``: buffer ``b`` is owned by the blend port
==================== ===== ===== ===============================================================

A request is accepted at an edge where ``bp_req_valid`` and ``bp_req_ready[bp_req_buf]`` are high. A request with no lane enabled is accepted and ignored. A write replaces the pixel's color, covered bits and pending bits.

Read latency
~~~~~~~~~~~~

A read accepted at the end of cycle ``n`` returns in cycle ``n+3+s``, where the backend samples it at the end of that cycle, four edges after the request. ``s`` is the access slot of the read lane, 0 when the request has no bank conflict. Responses come in request order, and each read lane has its own valid bit, so the two lanes of one request can arrive in different cycles.

Bank conflicts
~~~~~~~~~~~~~~

Each buffer holds each pixel position in its own single-ported color macro, and all mask words in one mask macro. Each color macro has a write register of one entry. A request is held in the arbiter for ``c`` cycles, with

- ``c = max(1, c_0, c_1, c_2, c_3, c_m)``,
- ``c_p = R_p + max(0, W_p + H_p - 1)`` for position ``p``, where ``R_p`` and ``W_p`` count the request's reads and writes of position ``p``, and ``H_p`` is 1 when the write register of that position in the request's buffer holds a write as the request starts,
- ``c_m`` the number of mask-macro accesses that the request needs, one for each distinct quad of its lanes that misses the mask-line buffer, plus one for each dirty line that it evicts.

Reads are served first. A request's newest write of each position goes into the write register of that position, and its other write of the position and the write parked there before are written in its cycles after the reads. A parked write is otherwise written in the next cycle in which the blend port accesses its position in neither buffer. When both buffers' registers of one position hold a write, which is written first is free. A read of a pixel that sits in a write register is answered from the register.

The mask-line buffer holds eight quads' mask words. A line is allocated by the first read or write of its quad, replacing the oldest line that the request does not use. The lines passed over then count as younger than every line but the new one. Lines invalidated at a hand-over keep their place in this order, and the misses of one request take lines in lane order (read lane 0, read lane 1, write lane 0, write lane 1). A dirty line is written back to the mask macro when it is evicted. In each cycle in which no request accesses a mask macro, one dirty line is written back, at the earliest in the second cycle after its last write. Which dirty line is taken is free. A request with ``c = 1`` has no bank conflict and all its reads have ``s = 0``. For a request with ``c > 1`` every lane has ``0 <= s <= c - 1``.

While a request is held, one further request can be accepted into a skid register, because ready is registered. It waits there until the first is finished, and ``bp_req_ready`` is low while the skid register is full. Every lane of a request looks up the mask lines as they stand when the request starts (for a request from the skid register, once the request before it has finished), and its misses are allocated afterwards.

Ordering on one pixel
~~~~~~~~~~~~~~~~~~~~~

=================================================== =======================================================
case                                                outcome
=================================================== =======================================================
read of a pixel in a later request than a write     the read returns the written color and mask bits
read and write of one pixel in one request          the read returns the old data
two writes of one pixel in one request              lane 1 is applied after lane 0, so lane 1's data remain
two reads of one pixel in one request               both return the same data, as two accesses of one macro
two lanes on one macro                              a bank conflict, ``c`` as above
two lanes missing the mask-line buffer in two quads a bank conflict, ``c_m = 2`` or more
=================================================== =======================================================

Ownership
~~~~~~~~~

``bp_req_ready[b]`` is low whenever buffer ``b`` is not owned by the blend port, and from the cycle after the sequencer starts to take ``b`` away. Before ``b`` leaves the blend port, every accepted request is finished, the four color write registers of ``b`` are written to their macros, and every mask line of ``b`` is written back and invalidated. ``bp_buf_owned[b]`` falls when that is done. A request to a buffer that is not owned is held off, not accepted.

Tiler link
----------

==================== ===== ===== ===============================================================
port                 dir   width description
==================== ===== ===== ===============================================================
tl_cmd_valid         in    1     command valid
tl_cmd_ready         out   1     command can be accepted
tl_cmd_op            in    2     0 ``CLEAR``, 1 ``SPILL``, 2 ``REFILL``, 3 reserved
tl_cmd_tile          in    16    tile index
tl_cmd_buf           in    1     tile buffer
tl_cmd_beats         in    10    ``REFILL`` only: expected record length in beats, 0 if unknown
tl_rsp_valid         out   1     response valid
tl_rsp_ready         in    1     response can be taken
tl_rsp_op            out   2     op of the command
tl_rsp_tile          out   16    tile of the command
tl_rsp_buf           out   1     buffer of the command
tl_rsp_status        out   2     0 OKAY, 1 AXI error, 2 format error, 3 bad command
tl_rsp_beats         out   10    record length in beats, header included, 0 for ``CLEAR`` and a reserved op, the header's length for a ``REFILL`` with a format error, free after a read error
==================== ===== ===== ===============================================================

Commands
~~~~~~~~

``SPILL t`` compresses the content of buffer ``b`` into the slot of tile ``t``. ``REFILL t`` reads the slot of tile ``t`` and writes it into buffer ``b``. ``CLEAR`` writes zero color and a zero mask word into every quad of buffer ``b``. A reserved op is answered with status 3 and does nothing.

Commands are accepted in order, start in order and complete in order: every command gets exactly one response, in the order of acceptance. A command starts once every older command has started and its buffer is available:

- ``SPILL`` needs a buffer that is owned by the blend port or free. It owns the buffer until its last quad has been read, then frees it. Its response is sent once every write burst has its B response, and carries their worst status.
- ``REFILL`` and ``CLEAR`` need a buffer that is owned by the blend port or free. They hand it to the blend port when the last quad is written. A refill that ends in an error frees the buffer instead, and its content is then undefined.
- A buffer taken from the blend port is drained first, as described under Ownership.

After a reset both buffers are free, so the first command on each is usually a ``CLEAR`` or a ``REFILL``.

A command counts from its acceptance until its response is presented on ``tl_rsp_*``, so at most five commands are unanswered. A freed buffer keeps its content. ``tl_cmd_ready`` is low while a core reset is applied, until the configuration has been fetched after it, while ``CTRL.ENABLE`` is 0 at the core side, while four commands are counted, and while the command at the input is a ``SPILL`` and four spills are in flight. A spill is in flight from its acceptance until its last B response.

Commands on one tile
~~~~~~~~~~~~~~~~~~~~

========================================================= =============================================================================================================================================================================
case                                                      outcome
========================================================= =============================================================================================================================================================================
``REFILL t`` accepted after ``SPILL t``                   the refill reads no part of the slot before every write of the spill has its B response, so it returns exactly what that spill wrote, even if the spill waited for its buffer
``SPILL t`` accepted after ``REFILL t``                   the spill writes no part of the slot before the refill's last read beat has arrived
two ``SPILL t`` in flight                                 the younger writes nothing before the older has all its B responses, so the slot ends with the younger spill's record
``REFILL t`` behind ``SPILL t`` with ``tl_cmd_beats = 0`` the refill waits in the block, no length is needed
two commands on one buffer                                they run in acceptance order
========================================================= =============================================================================================================================================================================

Throughput
~~~~~~~~~~

A spill reads one quad a cycle and the AXI write channel carries one beat a cycle, so a spill that is not stalled by the L2 finishes its last W beat within ``256 + D + 20`` cycles of its start, where ``D`` is the number of data beats. A refill is bound the same way by the R channel. At two lanes the walk reads a quad every two cycles, and a spill or refill takes at most ``512 + D + 20`` cycles. At four lanes a raw tile spills or refills within 600 cycles. A tile of 2:1 (at most 273 beats) is held only to the bound above, 549 cycles. It takes under 300 cycles where its long records are spread along the walk, and close to 400 where they come together in walk order (run r29).

Memory format
-------------

Each tile has a slot at ``BASE + t * 0x5000`` (20 KiB, enough for a raw record of 546 beats of 32 bytes). The slot address and every address within the slot are taken modulo 2^40. Within the slot, beats 0 and 1 are the header and data start at beat 2 (byte 64). The header is written last.

Quads are visited in walk order: step ``i`` (0 to 255) holds quad ``q = bitrev8(i)``, the eight bits of ``i`` in reverse order. The data is a stream of 32-bit words, word ``k`` of the stream in bits ``[32*(k%8)+31 : 32*(k%8)]`` of data beat ``k/8``. The stream holds the records of steps 0 to 255 in order, with no gap. Unused words of the last data beat are written as zero with their byte strobes low.

Record of a quad
~~~~~~~~~~~~~~~~

A record is the quad's mask word followed by its color words. The class decision is made in the order below, and the first that applies is taken.

===== ================= ===== ====================================================================
code  class             words color words after the mask word
===== ================= ===== ====================================================================
0     uniform           2     all 16 samples are equal: sample 0 of position 0
1     sample-resolved   5     every pixel's four samples are equal: sample 0 of positions 0 to 3
2     base-plus-delta   10    see below
3     raw               17    sample ``s`` of position ``p`` as color word ``4p+s``
===== ================= ===== ====================================================================

Base-plus-delta applies when every channel of every sample differs from the same channel of the base sample (sample 0 of position 0) by a signed delta ``d`` in the range -8 to 7, where ``d`` is the 8-bit difference ``(c - base) mod 256`` read as a two's complement number. Color word 0 is the base. Words 1 to 8 hold a 256-bit field of 4-bit two's complement deltas: channel ``ch`` (0 R, 1 G, 2 B, 3 A) of sample ``k = 4p+s`` (``k`` from 1 to 15) at bit ``16*(k-1) + 4*ch``. Field bits 255:240 are zero. The mask word does not take part in the class decision.

Header
~~~~~~

The header is 512 bits, beat 0 then beat 1, with the 2-bit class code of step ``i`` in bits ``[2i+1:2i]``. The record length in beats is ``2 + ceil(W / 8)`` with ``W`` the sum of the record words, at least 66 and at most 546.

AXI bursts
~~~~~~~~~~

The block uses a single AXI ID for writes and a single one for reads, INCR bursts of full 32-byte beats, and no locked or exclusive access, so ID, size, burst and lock ports are left out. Write bursts are at most 4 beats and never cross a 128-byte boundary. A spill writes its data bursts in rising address order, then the header as one burst of two beats. Read bursts are at most 16 beats and never cross a 512-byte boundary, so no burst crosses a 4 KiB boundary. A refill first reads beats 0 to 65 of the slot (header and the first 64 data beats, which every record has), then the rest of the record as the header gives it. A refill reads the beats of its slot in rising order. After a format error it reads nothing beyond beat 65, and reads of beats 0 to 65 not yet issued may still be issued. ``m_axi_rready`` and ``m_axi_bready`` can be low while the block is not able to take data.

AXI manager
-----------

=================== ===== ===== ===============================================
port                dir   width description
=================== ===== ===== ===============================================
m_axi_awvalid       out   1     write address valid
m_axi_awready       in    1
m_axi_awaddr        out   40    byte address
m_axi_awlen         out   8     beats less one
m_axi_awcache       out   4     from ``AXI_ATTR``
m_axi_awprot        out   3     from ``AXI_ATTR``
m_axi_wvalid        out   1
m_axi_wready        in    1
m_axi_wdata         out   256
m_axi_wstrb         out   32
m_axi_wlast         out   1
m_axi_bvalid        in    1
m_axi_bready        out   1
m_axi_bresp         in    2     OKAY 0, EXOKAY 1, SLVERR 2, DECERR 3
m_axi_arvalid       out   1
m_axi_arready       in    1
m_axi_araddr        out   40
m_axi_arlen         out   8
m_axi_arcache       out   4
m_axi_arprot        out   3
m_axi_rvalid        in    1
m_axi_rready        out   1
m_axi_rdata         in    256
m_axi_rresp         in    2
m_axi_rlast         in    1
=================== ===== ===== ===============================================

SLVERR or DECERR on any B response of a spill, or on any R beat of a refill, gives that command status 1 and sets the matching ``ERROR`` bit. A refill with a read error still takes every beat that it has requested, and raises ``m_axi_arvalid`` for no read address later than the third edge after the transfer of the error beat. A refill with both a read error and a format error answers status 1 and sets ``ERROR`` bit 1 only. EXOKAY is taken as OKAY.

APB registers
-------------

================ ===== ===== ====================================
port             dir   width description
================ ===== ===== ====================================
apb_psel         in    1
apb_penable      in    1
apb_pwrite       in    1
apb_paddr        in    12    byte address, word aligned
apb_pwdata       in    32
apb_prdata       out   32
apb_pready       out   1
apb_pslverr      out   1
================ ===== ===== ====================================

Accesses take two cycles, with ``apb_pready`` high in the access phase, except while the APB logic is held in reset, when it is low. An address outside the map answers with ``apb_pslverr`` high, reads 0 and changes nothing. Writes to read-only fields are ignored. Bits that the table does not list read 0, and writes to them are ignored. An error is entered in ``ERROR`` and ``ERR_TILE`` when its command's response is transferred on the tiler link, and a command dropped by a core reset enters none. A core reset alone clears none of these registers, and the responses transferred before it are counted in ``DONE_COUNT`` and their errors entered, as given under Configuration and status crossing.

======= ============ ====== ======================================================== ===========
offset  register     access fields                                                   reset
======= ============ ====== ======================================================== ===========
0x000   ID           RO     31:0 block identifier                                    0x5052_5301
0x004   CTRL         RW     0 ENABLE: the core side accepts commands                 0
0x008   BASE_LO      RW     31:12 slot region base, address bits 31:12; 11:0 read 0  0
0x00C   BASE_HI      RW     7:0 address bits 39:32                                   0
0x010   AXI_ATTR     RW     3:0 AWCACHE, 6:4 AWPROT, 11:8 ARCACHE, 14:12 ARPROT      0x0000_0303
0x020   STATUS       RO     1:0 owned by the blend port, 3:2 owned by an engine,     0
                            4 a command accepted and its response not
                            yet transferred, 5 configuration loaded
0x024   ERROR        RW1C   0 AXI write error, 1 AXI read error, 2 format error,     0
                            3 bad command
0x028   ERR_TILE     RO     15:0 tile of the latest error, 17:16 its op              0
0x02C   DONE_COUNT   RO     15:0 responses sent since the last APB reset,            0
                            wrapping at 65,536
======= ============ ====== ======================================================== ===========

Configuration and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side keeps a copy of ``CTRL``, ``BASE_LO``, ``BASE_HI`` and ``AXI_ATTR``. The APB side sends the whole set again and again by a four-phase request and acknowledge handshake, so a write reaches the core side within 12 ``pclk`` cycles after its access phase, and after any reset of either side. A command takes ``BASE`` and ``AXI_ATTR`` when it starts and keeps them to its end. Clearing ``ENABLE`` stops acceptance of new commands, and commands already accepted are finished. ``STATUS``, ``ERR_TILE`` and ``DONE_COUNT`` come back by the same kind of handshake and lag the core by up to 12 ``pclk`` cycles. No error event and no response count is lost in the crossing.

A core reset alone does not reach the core side of the status crossing. The events that no transfer has carried yet (error bits, tile and op, and the response count) and a transfer in flight are kept, and are delivered after the reset. That side is cleared only while both resets are applied together.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. All flip-flops reset synchronously, and clock gates are open while their domain's reset is asserted. After power-up both resets must be applied together, overlapping by at least 8 ``clk`` cycles, before the first command.

=========== ============================ =========================================================================
reset       minimum length               effect of this reset alone
=========== ============================ =========================================================================
rst_n       8 ``clk`` cycles             Every ``clk`` flip-flop returns to its reset value, except the core side of the status crossing, which keeps its values. Commands, responses and in-flight spills are dropped, both buffers become free with undefined content, mask lines are dropped. ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` are low while ``rst_n`` is low. ``bp_req_ready``, ``tl_cmd_ready``, ``m_axi_bready`` and ``m_axi_rready`` are low from the second ``clk`` edge of the reset until at least the second edge after its release, and ``tl_rsp_valid`` and ``bp_rsp_valid`` from the third edge, and ``tl_cmd_ready`` stays low until the configuration has been fetched. A response transferred up to the third edge is counted and its error entered. The APB registers keep their values. The L2 port of the ``m_axi_*`` link must be reset with it, since no transaction survives.
presetn     8 ``pclk`` cycles            Every ``pclk`` flip-flop returns to its reset value, so the registers take their reset values, ``ENABLE`` included, and these reach the core side after the reset. ``apb_pready`` is low from the second ``pclk`` edge of the reset until the third edge after its release, so an access started then is stretched, not lost. Commands already accepted finish with the configuration that they took.
both        8 cycles of each clock       Both of the above, and the core side of the status crossing is cleared. The two must overlap by at least 8 ``clk`` cycles.
=========== ============================ =========================================================================

Either reset may be applied at any time, in mid-transfer on any interface and in any cycle of a crossing handshake. No port accepts a transfer while the logic behind it is in reset.
