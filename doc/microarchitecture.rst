Basilisk-PRS microarchitecture
==============================

The block is one level, ``basilisk_prs``, with the units below. This note fixes the boundaries between them: the signals, their timing and who owns each decision. Behaviour at the ports is in the Basilisk-PRS interface note, and sizes, floorplan and budgets in the Basilisk-PRS specification.

Units
-----

============== ===================================================================================
module         function
============== ===================================================================================
prs_bank_arb   blend port, conflicts, color write registers, mask-line buffer, buffer hand-over
prs_tile_buf   ten SRAM wrappers, per-macro input select, blend read select, spill read register
prs_comp       class decision and record encoding for one quad
prs_pack       record FIFO, word rotator into 256-bit beats, header, flow control of the spill walk
prs_unpack     header capture, beat queue, word rotator from beats back into records
prs_decomp     record expansion to a quad, refill writes into the tile buffer
prs_seq        command queue, ownership, spill walk, refill reads, clear, in-flight table, responses
prs_axi_mgr    AXI4 bursts, write beat FIFO, read beat buffer, port registers
prs_apb_regs   APB registers, configuration and status handshakes to and from the core side
prs_clock_gate ICG wrapper; enable is ORed with the domain's reset
prs_sync       two-flop synchronizer
prs_reset_sync reset input synchronizer, gives an active-high synchronous reset
prs_sram_*     SRAM wrappers around ``fakeram_256x128`` and ``fakeram7_256x32``
============== ===================================================================================

Every module has ``clk`` and an active-high synchronous ``reset`` from ``prs_reset_sync`` (``pclk`` and ``preset`` on the APB side). Modules with clock gates also take ``scan_en``. Buses of several lanes, positions or words are packed, element ``k`` in the ``k``-th slice. ``LANES`` (2 to 4, default 4) is a parameter of the top, ``prs_seq``, ``prs_comp`` and ``prs_decomp``. With fewer than four lanes a quad takes ``ceil(4/LANES)`` cycles in the compressor and in the decompressor.

The closing design review of run r12's records reopened the RTL, frozen at ``65da2f6``, for two changes. The AXI manager lost a second spill slot that could never fill, and the select registers with the largest loads in the packer and unpacker are now held once for each bank, row, position or ring beat that they select (section Select copies). Together the changes take the synthesized block from 78,077 cells in run r12 to 77,450 in run r13a.

Wrappers
--------

======================= ==================================================================
module                  ports
======================= ==================================================================
prs_sram_256x128        clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0]
prs_sram_256x32         clk, ce, we, addr[7:0], wdata[31:0], rdata[31:0]
prs_clock_gate          clk, enable, scan_en, reset, gclk
prs_sync #(WIDTH)       clk, d[WIDTH-1:0], q[WIDTH-1:0]
prs_reset_sync          clk, reset_n_in, reset
======================= ==================================================================

``rdata`` is valid in the cycle after a cycle with ``ce`` high and undefined otherwise. A write replaces the word. The kit's simulation model ORs written data into the old word, so no test or wrapper may depend on a write's old content. ``prs_clock_gate`` instantiates ``ICGx2_ASAP7_75t_L`` with ``SE`` on ``scan_en`` and ``ENA`` on ``enable | reset``. ``prs_reset_sync`` is two flops from ``reset_n_in``.

Tile buffer
-----------

``prs_tile_buf`` holds buffer ``b`` as color macros ``u_color_b_p`` (``p`` 0 to 3) and mask macro ``u_mask_b``. Each macro's inputs come from the one interface that addresses its buffer in that cycle. Ownership makes the interfaces exclusive, and the priority is spill read, refill write, clear write, blend.

======================================= ===== ===================================================================
signal                                  dir   meaning
======================================= ===== ===================================================================
bl_ce[3:0], bl_we[3:0], bl_buf[3:0]     in    blend access of position ``p``: enable, write, buffer
bl_addr[31:0], bl_wdata[511:0]          in    quad address and write color of position ``p``
bl_mce, bl_mwe, bl_mbuf, bl_maddr[7:0]  in    blend access of the mask macro
bl_mwdata[31:0]                         in    mask write word
bl_rdata[511:0], bl_mrdata[31:0]        out   read data of position ``p`` and the mask, from the buffer accessed in the previous cycle, not registered
sp_rd_valid, sp_rd_buf, sp_rd_addr[7:0] in    spill read of one quad from all five macros of a buffer
sp_rd_last                              in    last quad of the walk
sp_q_valid, sp_q_last                   out   the quad read two cycles earlier, registered in the macro channel
sp_q_color[511:0], sp_q_mask[31:0]      out   its four pixel colors (position ``p`` in slice ``p``) and mask word
rf_wr_valid, rf_wr_buf, rf_wr_addr[7:0] in    refill write of one quad into all five macros
rf_wr_color[511:0], rf_wr_mask[31:0]    in    its colors and mask word
cl_wr_valid, cl_wr_buf, cl_wr_addr[7:0] in    clear write of one quad (all zero)
======================================= ===== ===================================================================

The arbiter drives ``bl_*`` straight from its cycle-1 decision, so the macro captures them at edge 2, and takes ``bl_rdata`` into its output flops at edge 3. A spill read driven from a flop in cycle ``n`` appears on ``sp_q_*`` in cycle ``n+2``.

Bank arbiter
------------

``prs_bank_arb`` owns the ``bp_*`` ports and the ``bl_*`` side of the tile buffer. It takes from the sequencer:

================= ===== ==================================================================================
signal            dir   meaning
================= ===== ==================================================================================
own_blend[1:0]    in    buffer ``b`` is owned by the blend port
release_req[1:0]  in    the sequencer wants buffer ``b``; stop accepting requests to it and drain it
release_done[1:0] out   every accepted request to ``b`` is finished, its write registers are written and its mask lines written back and invalidated; held while ``release_req[b]`` is high
================= ===== ==================================================================================

``bp_req_ready[b]`` is registered and high only when ``own_blend[b]`` is high, ``release_req[b]`` is low and the arbiter can take a request. ``bp_buf_owned`` is ``own_blend`` registered.

Spill path
----------

The sequencer walks step ``i`` from 0 to 255 and reads quad ``bitrev8(i)``. It issues a read in a cycle only when ``pk_quad_ready`` is high, and at fewer than four lanes at most one every ``ceil(4/LANES)`` cycles.

====================================== ===== =====================================================================
signal                                 from  meaning
====================================== ===== =====================================================================
sp_issue                               seq   the sequencer's ``sp_rd_valid``, so the packer can count quads in flight
pk_quad_ready                          pack  registered; when high in cycle ``n``, a quad read issued in ``n`` is taken without loss, whatever the W channel does
rec_valid, rec_last                    comp  one record, and whether it is the last of the tile
rec_class[1:0], rec_nwords[4:0]        comp  class code and record length in words (2, 5, 10 or 17)
rec_words[543:0]                       comp  word 0 the mask word, then the color words; unused words are zero
rec_stall                              pack  registered; the record FIFO is full, so the comp's stages hold
wb_valid, wb_ready                     pack  write beat handshake to the AXI manager
wb_data[255:0], wb_strb[31:0]          pack  beat and byte strobes (low for unused words of the last data beat)
wb_header, wb_last                     pack  the beat is a header beat; the beat is the last of the tile (header beat 1)
====================================== ===== =====================================================================

``prs_comp`` takes ``sp_q_*`` through its own input registers. Its later stages stall while ``rec_stall`` (from the packer, registered) is high, and each stage's registers sit behind a clock gate whose enable is that stage's advance. The first input register takes every quad, since the tile buffer cannot stall. ``prs_pack`` counts the quads between issue and its three-entry record FIFO, so with the comp's stages it has room for every quad in flight, and collects the 256 class codes into the header, which it sends after the last data beat. The ``wb_*`` outputs come straight from the packer's word ring and hold until taken. The input offset, the FIFO head's count and read pointer, and the ring's base and shift are held once for each row or ring beat that they select.

AXI manager
-----------

The write side holds one spill slot. It takes the slot address when a spill starts and forms bursts from the beat stream: data bursts of up to four beats ending at 128-byte boundaries, issued when four beats are held or the data ends, at ``slot + 64 + 32*k``, then the header burst at ``slot``. The slot is freed when the header burst is formed. The sequencer starts the next spill only after the header AW has been reported, which is later, so ``wr_start`` always finds the slot free. A ``wr_start`` that arrives while the slot is held is ignored, so the sequencer must keep this order.

After it reports a header AW, the AXI manager waits two cycles before it forms the next spill's first burst, so that ``wr_aw_enable`` already belongs to the new spill.

The module also takes the raw ``rst_n`` as ``aresetn``. It masks the registers behind ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid``, and every internal use reads the registers, so that ``rst_n`` reaches no register but its synchronizer. In the two edges before the synchronized reset acts, the manager may take an AW, W or AR as transferred that the L2 did not see, which the reset then clears.

=============================== ==== ========================================================================
signal                          from meaning
=============================== ==== ========================================================================
wr_start, wr_slot[39:0]         seq  a spill starts, with its slot address
wr_attr[6:0]                    seq  ``{AWPROT, AWCACHE}`` for the spill
wr_aw_enable                    seq  the spill may issue write addresses (holds on one tile)
aw_fire, aw_header, aw_len[7:0] axi  a write address was sent, whether it was the header, its length less one
b_fire, b_err                   axi  a B response, and whether it was SLVERR or DECERR
rd_valid, rd_ready              seq  a read burst request
rd_addr[39:0], rd_len[7:0]      seq  its byte address and beats less one
rd_attr[6:0]                    seq  ``{ARPROT, ARCACHE}``
rb_valid, rb_ready, rb_data     axi  R beats in order to the unpacker
r_fire, r_err                   axi  an R beat was taken, and whether it carried an error
=============================== ==== ========================================================================

Refill path
-----------

================================== ====== ===========================================================================
signal                             from   meaning
================================== ====== ===========================================================================
rf_start, rf_buf                   seq    a refill starts, into buffer ``rf_buf``
rf_abort                           seq    the refill ended in an error: discard every further beat until ``rf_start``
hdr_valid, hdr_beats[9:0]          unpack the header has arrived and gives this record length in beats
urec_valid, urec_ready             unpack one record to the decompressor
urec_class[7:0], urec_words[543:0] unpack class, one copy for each position ``p`` in slice ``p``, and words, word 0 the mask word
urec_last                          unpack last record of the tile
rf_done                            decomp the last quad has been written
================================== ====== ===========================================================================

The decompressor counts steps from ``rf_start`` and writes record ``i`` to quad ``bitrev8(i)`` through ``rf_wr_*``. ``hdr_valid`` is a level from the length sum until the next ``rf_start`` or ``rf_abort``. The decompressor does not see ``rf_abort``, so a record handed over in the abort cycle can still be written up to two cycles later, and the sequencer frees the buffer no earlier than eight cycles after ``rf_abort``.

Lane ``l`` of the decompressor expands with the class copy of position ``l``. In the unpacker, the beat queue's read entry and count are held once for each of the two banks, and each copy selects its bank's beat for the word buffer.

Select copies
-------------

A select register that drives hundreds of multiplexer inputs is held as several copies, one for each bank, row, position or ring beat that it selects, so that each copy carries a part of the load and can be placed next to it. Every copy is written by the same code as its original, with the same reset and clock, and the original keeps driving the control logic. Synthesis merges identical flops, so every copy and every original has an ``always_ff`` of its own with a ``keep`` attribute, which the slang front end passes to the flops. On a declaration the attribute is dropped and the copies are merged.

The loads below are counted in the synthesized netlists of runs r12 and r13a, as the logic inputs that one bit reaches through buffers and inverters, and through one more gate, which includes the decoders in front of one-hot selects. For the copies the worst copy and bit is given. The worst path of run r12 (func, SS) starts at ``u_unpack/queue_out[1]``.

================= ================================= ========================================== ============ ==============
register          copies                            each copy selects                          buffers only one more gate
================= ================================= ========================================== ============ ==============
``queue_out``     ``g_bank[b].queue_out_copy``, 2   unpacker, bank ``b``'s beat for the buffer 494 to 143   1,045 to 769
``queue_count``   ``g_bank[b].queue_count_copy``, 2 as above                                   15 to 3      795 to 514
``urec_class``    ``g_position[p].class_code``, 4   decompressor, expansion of position ``p``  1,038 to 316 1,740 to 434
``input_offset``  ``g_row[r].offset``, 2            packer, rotation of record row ``r``       12 to 9      4,100 to 2,049
``fifo_count``    ``g_head_row[r].count``, 2        packer, FIFO head or bypass for row ``r``  43 to 4      2,171 to 1,024
``fifo_read_ptr`` ``g_head_row[r].read_ptr``, 2     as above                                   10 to 1      557 to 256
``ring_base``     ``g_beat[k].base``, 6             packer, word inputs of ring beat ``k``     112 to 74    596 to 350
``ring_shift``    ``g_beat[k].shift``, 6            as above                                   44 to 20     520 to 235
================= ================================= ========================================== ============ ==============

``urec_class`` has no original left, because the decompressor is its only reader. The unpacker's queue select is copied per bank and not per beat group, because each bank's multiplexer feeds two groups. A multiplexer and a copy for each group cost 1,881 more cells in a trial synthesis next to run r13a and would raise the utilization of the fixed outline to 52.47%, at the edge of the floorplan check's 0.5% band.

Some wide selects were left as they were:

- The word rotator's pointer was already held four times (``read_pointer`` and ``record_pointer`` in both polarities, each on a quarter of every level), at up to 514 inputs a copy through buffers only.
- The header select ``select_index`` is a multiplexer of two counters and has no beat group.
- The packer's ``state`` selects the one output beat, at 271 inputs through one more gate.
- The AXI manager's read buffer pointer ``rb_rd_ptr`` reaches 1,029 inputs (bit 1) and is not copied.

Sequencer
---------

``prs_seq`` takes the ``tl_*`` ports, the configuration (``cfg_loaded``, ``cfg_enable``, ``cfg_base[39:12]``, ``cfg_attr[14:0]`` in the layout of ``AXI_ATTR``), and drives the clear writes ``cl_wr_*`` itself. It holds the command queue (four entries), the in-flight spill table (four entries), the ownership of both buffers and the response order. It reports to the APB side:

================================= =====================================================================
signal                            meaning
================================= =====================================================================
st_own_blend[1:0]                 ``STATUS`` bits 1:0
st_own_engine[1:0]                ``STATUS`` bits 3:2
st_pending                        ``STATUS`` bit 4
ev_err_valid, ev_err_bits[3:0]    an error event, with the ``ERROR`` bits that it sets
ev_err_tile[15:0], ev_err_op[1:0] its command
ev_done                           a response was sent
================================= =====================================================================

Table rules: an entry is written when a ``SPILL`` is accepted and freed by the B that brings its burst count to zero after its header burst was sent. A ``REFILL`` records the valid entries at its acceptance as older, and its read requests wait while any older entry has its tile. A freed entry's older bit is cleared in every refill. A spill's first write address waits while an older entry has its tile or an older refill of its tile has reads outstanding.

APB registers
-------------

``prs_apb_regs`` owns the ``apb_*`` ports and both handshakes, and has ``pclk``, ``preset``, ``clk``, ``reset`` and ``preset_core`` (``presetn`` synchronized to ``clk``). Its core-side status send is cleared only while ``reset`` and ``preset_core`` are both high. Its core-side outputs are ``cfg_loaded``, ``cfg_enable``, ``cfg_base`` and ``cfg_attr``. ``cfg_loaded`` falls with ``reset`` and rises when the first configuration after it has been taken. Its core-side inputs are the ``st_*`` and ``ev_*`` signals above.
