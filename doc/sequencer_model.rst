Basilisk-PRS sequencer model
============================

The sequencer (``prs_seq``) alone decides when a spill may write a tile's slot and when a refill may read it. The L2 gives it little help. All writes share one AXI ID and all reads another, so B responses return in burst order and R data in address order, but a read is not ordered against a write whose B has not yet returned. The ordering therefore rests on the in-flight spill table, the older marks taken by each command at acceptance, and the two waits in front of a spill's first write address, as set out in the sequencer and ordering section of the Basilisk-PRS specification.

We checked these rules with two Murphi models before the RTL was written. Both are in ``model/murphi/`` and are checked with rumur by ``model/murphi/run.sh``, which ``make model`` calls. They do not run in CI.

Message model
-------------

``prs_messages.m`` follows the commands and the AXI messages of the block with no notion of a clock. Each rule is one message or one step of one engine, and rumur tries every interleaving. The model contains:

- the tiler, which sends any sequence of ``SPILL``, ``REFILL`` and ``CLEAR`` commands on any tile and buffer;
- the sequencer, with acceptance, in-order start, the spill, refill and clear engines, the table, the older marks, both spill waits and the in-order response stage;
- the two tile buffers, each with its owner (blend port, spill engine, refill engine or clear engine) and its contents;
- the AXI channels, with AW and W merged into one burst message, and B, AR and R;
- the L2, holding one slot per tile, a queue of write bursts and a queue of read addresses.

The L2 commits a write burst at any time before that burst's B, returns B responses in burst order, and answers each read from memory as it stands at that moment. A read can therefore see a write whose B has not returned, or miss it. Writes to one address are committed in issue order, which is what the AXI ordering model requires of one ID. The constant ``L2_SAME_ADDRESS_ORDER`` removes that order for the two-spill study below.

A spill's data is its own sequence number. It is placed in the buffer when the spill starts, standing for the tile as the blend port left it, and every data burst and the header carry it. The reference keeps the number of the newest accepted spill of each tile, and a refill takes that number at acceptance as the value it must return.

A message that the receiving state does not expect is an assertion. This covers a B for an entry that is free or has no burst in flight, an R with no read in flight, and a burst from a spill whose entry has been freed.

Issue model
-----------

``prs_issue.m`` is the sequencer's issue pipeline, cycle by cycle. One firing of the ``cycle`` rule is one clock edge. Its parameters are the inputs of that cycle (AW accepted, ``m_axi_arready``, B valid, R valid), and a separate rule puts a command on the link, where it stays until it is accepted. Every decision reads the registers as they were at the clock edge, as the RTL will.

The model holds the command link, a command queue, the table with counts and last bits, the older marks in the queue and in both engines, the spill engine with its wait bit, the refill engine with its AR register, the clear engine, a busy bit per buffer, and the list of bursts awaiting B. The L2 carries no data. It answers the oldest burst with a B and the oldest read with an R in any later cycle.

The only stalls are those of the specification: the AR compare, the two waits before a spill's first AW, a full table or queue at acceptance, and the engine and buffer conditions at start. There is no bypass. The compare reads the registered table, so a command accepted in the compare cycle is not seen, and a B that frees an entry in the compare cycle holds the AR for one more cycle.

Sizes
-----

============================ ========================= =========================
item                         message model             issue model
============================ ========================= =========================
commands per run             4                         4
tiles                        2                         2
tile buffers                 2                         2
table entries                2                         2
command queue                4, so it never fills      2
bursts per spill             2 data, then the header   2 data, then the header
reads per refill             header and first data     header and first data
                             burst, then the second    burst, then the second
============================ ========================= =========================

Two entries is the smallest table at which two spills of one tile are in flight together, a refill compares against two entries, and an entry is freed and reused while a refill still holds marks. The fourth command is needed for reuse (three spills through two entries) and for a refill between two spills of one tile. Tiles and buffers are scalarsets, so rumur's symmetry reduction merges states that differ only in tile or buffer names.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Beats. A burst is one message, W travels with its AW, and a read burst returns as one R. Burst lengths, the 128-byte and 512-byte boundaries and strobes are not modeled.
- Record length. Every record has two data bursts. ``tl_cmd_beats``, format errors and AXI error responses are not modeled.
- The compressor, decompressor, quad order and mask-line buffer. The blend port appears only as the owner of a buffer between commands.
- Resets, the APB configuration and response back-pressure. The tiler takes every response at once.
- Data and responses in the issue model. The message model covers both.
- The RTL sizes. The RTL has four table entries and a queue of four. We expect a larger table to add more collisions of the kinds above and no new kind, but it was not run.

Properties
----------

============================== ========= ==========================================================================
property                       model     how it is checked
============================== ========= ==========================================================================
data                           message   every R, header included, returns the newest spill of the tile accepted before the refill, so a mix or a younger spill's data fails
data at the end                message   once every command is answered, every slot holds the newest spill of its tile
order                          message   responses leave in acceptance order, and a spill is not answered before its last B
B pairing                      both      each B belongs to the oldest entry with bursts in flight
ownership                      both      the invariant ``one owner per buffer``, and in the message model an engine touches a buffer only while it owns it and a spill reads only its own data
AR hold                        issue     no AR is loaded while a spill of the tile older than the refill has a burst without its B, checked against a reference that does not use the table
no wait on a younger spill     issue     whenever the refill's AR is held, every matching entry belongs to a spill older than the refill
no write under a refill        issue     no spill AW while an older refill of its tile is still reading
deadlock                       both      from every state, a state in which every command is answered (message) or completed (issue) can be reached, and the message model also fails on a state with no enabled rule
============================== ========= ==========================================================================

Responses in the message model leave through a stage that sends only the oldest command, so their order holds by construction. What the model checks is that each answer waits for its own command's end, and that every command is answered.

Each model also carries cover statements for the collisions that the rules exist for. rumur reports a cover that is never hit as an error, so a collision that the model stops reaching fails the run.

============================================================ ========= ===========
cover                                                        model     hits
============================================================ ========= ===========
buffer refilled while its spill still writes                 message   95,712
write committed ahead of an older write                      message   1,261,006
count reaches zero before the header burst                   message   89,584
read answered with a write uncommitted                       message   292,040
refill held by an older entry                                message   145,190
spill waits for an older refill                              message   20,522
spill waits for an older spill of its tile                   message   52,822
``SPILL`` refused by a full table                            message   31,114
``SPILL`` accepted in a compare cycle                        issue     46,976
entry freed in a cycle in which it holds the AR              issue     3,312
entry reused while a refill is queued or running             issue     22,528
B and header AW of one entry in one cycle                    issue     95,120
last R in the start cycle of a spill of the tile             issue     1,568
spill waits for an older refill                              issue     43,416
spill waits for an older entry of its tile                   issue     34,968
``SPILL`` held on the link by a full table                   issue     56,496
============================================================ ========= ===========

Results
-------

Both models pass. The figures below are from ``model/murphi/run.sh``, with rumur 2025.02.02 from Debian, four verifier threads and ``cc -O2 -mcx16``.

============== ========= =========== ======= ===========================
model          states    rules fired time    deadlock detection
============== ========= =========== ======= ===========================
prs_messages   2,144,139 8,659,191   84 s    stuck states and liveness
prs_issue      146,473   1,442,956   36 s    liveness
============== ========= =========== ======= ===========================

Most of the time goes to the liveness pass. Both runs are well inside the 300 s limit that ``run.sh`` applies to each model. ``run.sh`` fails on a missing tool, a verifier that does not build, any error, a cover not hit, a time-out or a summary line it cannot find. We saw it fail with ``OLDER_MARKS`` set false in a copy of both models.

Decisions
---------

The specification's rules leave the cycle-level details open. We took these choices, and the issue model checks them.

- The table entry of a ``SPILL`` and the older marks of every ``SPILL`` and ``REFILL`` are written in the cycle of acceptance. A refill accepted behind a spill that still waits for its engine or buffer sees that spill.
- The AR compare reads the registered table, with no bypass. An entry written in the compare cycle belongs to a spill accepted in that cycle, which is younger than every refill already accepted, so it must not be seen anyway. An entry freed in the compare cycle holds the AR for one more cycle.
- Marks written in a cycle in which a B frees an entry leave that entry out. This applies to the command accepted in that cycle and to the marks copied from the queue into an engine at start. Without it the stale mark survives, the entry is reused by a younger spill of the tile, and the refill waits on it.
- A spill takes a wait bit at start when the refill engine holds a refill of its tile. With one refill engine and in-order start, that refill is the only older one that can still be reading. The bit is cleared by that refill's last R, and a spill that starts in the cycle of the last R does not set it. If it did, nothing would clear the bit and the spill would wait forever.
- An entry is freed when a B brings its next count to zero and its last bit is already set. A header AW and a B on one entry in one cycle keep it valid.
- The AR register is loaded only when the compare passes, and holds its address until accepted. Marks are only ever cleared after acceptance, so a refill's hold can fall but never rise, and AR valid is not withdrawn.
- The spill engine is free once its header AW is issued. The next spill can start while the B responses of the previous one are outstanding.
- A spill's buffer is released with its last data burst, which stands for its last quad read, ahead of the header and the B responses.
- A ``SPILL`` at the link while the table is full is not accepted and holds the link, so the commands behind it wait.
- B responses are paired with bursts through a list in burst order in the models. This gives the same entry as crediting the oldest entry with bursts outstanding, because one spill engine issues every burst of a spill before the next spill's first. Both models assert it.

The wait behind an older spill of the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one write ID, the AXI ordering model requires writes to the same address to reach memory in issue order. Two spills of one tile write the same slot, so an L2 that follows it cannot leave a mixed slot. The message model confirms this. With ``SAME_TILE_SPILL_WAIT`` false and the ordered L2, no property fails in 2,745,839 states, and the only error is the cover of the wait itself, which can no longer be hit. With an L2 that commits writes of one ID in any order before their B, the wait is needed, as the counterexample below shows.

We keep the wait. It uses the compare that a refill already needs, and it costs nothing when a tile is spilled once between refills. It also means that the slot's content does not depend on the L2 keeping same-address order for one ID. The interface note states the outcome for two spills of one tile.

Counterexamples
---------------

Each rule is a constant in the models, true in the design, and each one set false gives a counterexample. A run for one of them looks like this (``--deadlock-detection stuck`` for the message model):

.. code-block:: sh

   sed 's/^  LAST_BIT : true;/  LAST_BIT : false;/' model/murphi/prs_issue.m > build/murphi/cex.m
   rumur --threads 1 --deadlock-detection off --output build/murphi/cex.c build/murphi/cex.m
   cc -O2 -mcx16 -o build/murphi/cex build/murphi/cex.c -lpthread
   build/murphi/cex

One thread keeps the search breadth first, so the trace is a shortest one. In the traces, tiles and buffers are named by their model values, and cycle 1 is the first clock edge after the first command is on the link. Each trace becomes a case of the bench's ordering run, written below as commands and L2 events.

======================================================== ========= ================================================ =========
rule set false                                           model     result                                           states
======================================================== ========= ================================================ =========
``OLDER_MARKS``                                          issue     refill waits on a younger spill                  311
``OLDER_MARKS``                                          message   deadlock                                         13,031
``SPILL_WAITS_FOR_REFILL``                               issue     spill writes the slot under an older refill      1,267
``SPILL_WAITS_FOR_REFILL``                               message   refill does not return the newest older spill    98,651
``LAST_BIT``                                             issue     spill burst for a freed entry                    538
``LAST_BIT``                                             message   spill answered before its last B                 13,035
``ENTRY_AT_ACCEPT``                                      issue     AR while an older spill of the tile is writing   1,076
``ENTRY_AT_ACCEPT``                                      message   refill does not return the newest older spill    18,652
``SAME_TILE_SPILL_WAIT``                                 message   no failure with the ordered L2                   2,745,839
``SAME_TILE_SPILL_WAIT`` and ``L2_SAME_ADDRESS_ORDER``   message   refill does not return the newest older spill    2,876,970
``FREE_MASKS_NEW_MARKS``                                 issue     refill waits on a younger spill                  86,375
``LAST_R_MASKS_SPILL_WAIT``                              issue     liveness violated                                147,304
======================================================== ========= ================================================ =========

Younger spill against an older refill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``OLDER_MARKS`` false a refill compares with every valid entry. In the issue model, ``REFILL 1`` on buffer 1 is accepted in cycle 1. In cycle 2 ``SPILL 1`` on buffer 1 is accepted and writes entry 0 while the refill starts. In cycle 3 the refill's header AR matches entry 0 and is held, though entry 0 belongs to the younger spill. The message model ends in a deadlock after ``REFILL 1``, ``SPILL 1``, ``SPILL 1`` and ``REFILL 1``, all on buffer 1. The refill's first read waits on the younger spills' entries, and they cannot start before the refill hands buffer 1 back.

With ``SPILL_WAITS_FOR_REFILL`` false the other half of the rule fails. ``REFILL 1`` on buffer 1 and ``SPILL 1`` on buffer 0 both start, the spill issues its three bursts, and the L2 commits the spill's header before it answers the refill's header read. The refill returns the younger spill's header. The issue model reports the spill's first AW in the cycle after the refill loaded its first AR.

Bench case: ``REFILL t`` on buffer 0 and ``SPILL t`` on buffer 1 on consecutive cycles, with the L2 returning R data 40 cycles late. The refill's reads must go on, no AW of slot ``t`` may precede the refill's last R beat, both commands are answered, and the refill returns the slot as it was before the spill.

In-flight entry cleared in mid-spill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``LAST_BIT`` false an entry is freed whenever its count reaches zero. In the message model, ``SPILL 1`` issues its first data burst, the L2 commits it and returns its B, and the entry is freed with two bursts still to come. The spill is then answered before its last B. In the issue model, the spill's first AW is in cycle 3, its B in cycle 4 frees the entry, and the second AW in cycle 5 finds the entry freed.

The waiting refill is the harmful case, and the issue model reports it when run with ``--max-errors 3000``. ``SPILL 1`` on buffer 1 starts in cycle 2. ``REFILL 1`` on buffer 0 is accepted in cycle 3, with the spill's first AW, and marks entry 0. The B in cycle 4 frees the entry while the refill starts, and in cycle 5 the refill loads its header AR with two of the spill's bursts unwritten.

Bench case: ``SPILL t`` on buffer 0 with ``m_axi_awready`` held low for 40 cycles after its first burst, and ``REFILL t`` on buffer 1 right behind it, with each B returned 4 cycles after its burst. No AR of slot ``t`` may precede the B of the header burst, and the refill must return the spill's record.

Entry written at acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ENTRY_AT_ACCEPT`` false the entry is written when the spill starts, while the refill's marks are still taken at its acceptance. ``SPILL 1`` on buffer 1 and ``REFILL 1`` on buffer 0 are both accepted before the spill writes its entry, so the refill does not mark it. The refill reads the slot before the spill's first burst and returns the slot's old contents. The issue model gives the same two commands, with the refill accepted in the spill's start cycle and its header AR loaded two cycles later.

Bench case: ``SPILL u`` on buffer 0, ``SPILL t`` on buffer 1 and ``REFILL t`` on buffer 0 on consecutive cycles, so that ``SPILL t`` still waits for the spill engine when the refill is accepted. The refill's first AR must follow the last B of ``SPILL t``, and the refill must return that spill's record.

Two spills of one tile
~~~~~~~~~~~~~~~~~~~~~~

With ``SAME_TILE_SPILL_WAIT`` and ``L2_SAME_ADDRESS_ORDER`` both false, ``SPILL 1``, ``SPILL 1`` and ``REFILL 1`` are sent on buffer 1. Both spills issue their bursts, and the L2 commits the older spill's header after the younger spill's. The refill waits until both entries are free, then reads the older header with the younger data, a mixed record.

Bench case: ``SPILL t`` on buffer 0, ``SPILL t`` on buffer 1 and ``REFILL t`` on buffer 0 on consecutive cycles, with B responses held back 40 cycles. A bench L2 that keeps same-address order cannot show the mix, so the bench checks the rule itself: the younger spill's first AW must follow the B of the older spill's header burst, and the refill must return the younger spill's record.

Same-cycle masks
~~~~~~~~~~~~~~~~

With ``FREE_MASKS_NEW_MARKS`` false, ``SPILL 1`` on buffer 1 issues its three bursts. ``REFILL 1`` on buffer 0 is accepted in the cycle in which the header's B frees entry 0, and marks it. ``SPILL 1`` on buffer 0 is accepted in the next cycle and reuses entry 0. The refill's first AR then waits on the younger spill, which in turn waits for the refill.

With ``LAST_R_MASKS_SPILL_WAIT`` false, ``REFILL 1`` on buffer 1 has two of its three R responses when ``SPILL 1`` on buffer 0 is accepted. The spill starts in the cycle of the refill's last R, sets its wait bit, and nothing clears it.

Bench cases: the acceptance of ``REFILL t`` is swept over the cycles around the header B of an older ``SPILL t``, with another ``SPILL t`` right behind the refill. The start of ``SPILL t`` is swept over the cycles around the last R beat of an older ``REFILL t``. Every command must be answered, and each refill must return the newest older spill's record.
