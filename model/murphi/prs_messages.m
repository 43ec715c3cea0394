-- SIZES

const
  COMMANDS : 4;                 -- commands sent by the tiler
  ENTRIES : 2;                  -- in-flight spill table
  DATA_BURSTS : 2;              -- data bursts of a record, not counting the header
  WRITE_SLOTS : COMMANDS * (DATA_BURSTS + 1);
  INITIAL : COMMANDS;           -- slot contents before any spill
  CLEARED : COMMANDS + 1;

-- RULES OF THE DESIGN
-- Every rule is on in the design. Each one turned off gives a
-- counterexample.

  ENTRY_AT_ACCEPT : true;       -- entry written when the SPILL is accepted
  OLDER_MARKS : true;           -- a refill compares only with entries older than itself
  LAST_BIT : true;              -- an entry is freed only after its header burst
  SPILL_WAITS_FOR_REFILL : true;
  SAME_TILE_SPILL_WAIT : true;

-- L2 MODEL
-- The AXI ordering model keeps writes of one ID to one address in order.
-- False lets the L2 commit any write before its B.

  L2_SAME_ADDRESS_ORDER : true;

type
  Tile : scalarset(2);
  Buffer : scalarset(2);
  Seq : 0..COMMANDS - 1;
  Count : 0..COMMANDS;
  Entry : 0..ENTRIES - 1;
  Part : 0..DATA_BURSTS;        -- 0 is the header
  DataPart : 1..DATA_BURSTS;
  Bursts : 0..DATA_BURSTS + 1;
  Value : 0..CLEARED;           -- sequence number of the spill that wrote it
  WriteSlot : 0..WRITE_SLOTS - 1;
  WriteCount : 0..WRITE_SLOTS;
  ReadCount : 0..DATA_BURSTS + 1;

  Marks : array [Entry] of boolean;

  Kind : enum { SPILL, REFILL, CLEAR_TILE };
  Owner : enum { BLEND, SPILL_ENGINE, REFILL_ENGINE, CLEAR_ENGINE };

  Command : record
    kind : Kind;
    tile : Tile;
    buffer : Buffer;
    older : Marks;
    entry : Entry;              -- spill
    expected : Value;           -- refill, newest older spill of the tile
    unanswered : Bursts;        -- spill, bursts without a B
    done : boolean;
  end;

  TableEntry : record
    valid : boolean;
    tile : Tile;
    count : Bursts;
    last : boolean;
    owner : Seq;
  end;

  Write : record
    tile : Tile;
    part : Part;
    value : Value;
    committed : boolean;
    entry : Entry;
    owner : Seq;
  end;

var
  -- SEQUENCER
  accepted : Count;
  started : Count;
  responded : Count;
  commands : array [Seq] of Command;
  table : array [Entry] of TableEntry;

  spill : record
    busy : boolean;
    seq : Seq;
    issued : Bursts;
    older_refill : boolean;     -- older refill of the tile still reading
  end;

  refill : record
    busy : boolean;
    seq : Seq;
    issued : Bursts;
    received : Bursts;
  end;

  clearing : record
    busy : boolean;
    seq : Seq;
  end;

  -- TILE BUFFERS
  owner : array [Buffer] of Owner;
  contents : array [Buffer] of array [DataPart] of Value;

  -- L2
  memory : array [Tile] of array [Part] of Value;
  writes : array [WriteSlot] of Write;
  write_count : WriteCount;
  reads : array [0..DATA_BURSTS] of Part;
  read_count : ReadCount;

  -- REFERENCE
  newest : array [Tile] of Value;

-- HELPERS

function free_entry_exists() : boolean;
begin
  return exists e : Entry do !table[e].valid endexists;
end;

function first_free_entry() : Entry;
begin
  for e : Entry do
    if !table[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function valid_entries() : Marks;
var marks : Marks;
begin
  for e : Entry do
    marks[e] := table[e].valid;
  end;
  return marks;
end;

procedure allocate(seq : Seq);
var e : Entry;
begin
  e := first_free_entry();
  table[e].valid := true;
  table[e].tile := commands[seq].tile;
  table[e].count := 0;
  table[e].last := false;
  table[e].owner := seq;
  commands[seq].entry := e;
end;

procedure free(e : Entry);
begin
  commands[table[e].owner].done := true;
  undefine table[e];
  table[e].valid := false;

  -- clear older marks
  for s : Seq do
    if s >= responded & s < accepted then
      if commands[s].kind != CLEAR_TILE then
        commands[s].older[e] := false;
      end;
    end;
  end;
end;

procedure release(b : Buffer);
begin
  owner[b] := BLEND;
  undefine contents[b];
end;

function engine_busy(k : Kind) : boolean;
begin
  switch k
    case SPILL: return spill.busy;
    case REFILL: return refill.busy;
    case CLEAR_TILE: return clearing.busy;
  endswitch;
end;

-- a matching entry that holds the refill's AR
function refill_hold() : boolean;
var s : Seq;
begin
  s := refill.seq;
  return exists e : Entry do
    table[e].valid
    & table[e].tile = commands[s].tile
    & (commands[s].older[e] | !OLDER_MARKS)
  endexists;
end;

-- checks before a spill's first AW
function spill_hold() : boolean;
var s : Seq;
begin
  s := spill.seq;
  if spill.older_refill then
    return true;
  end;
  return SAME_TILE_SPILL_WAIT
    & exists e : Entry do
        table[e].valid
        & table[e].tile = commands[s].tile
        & commands[s].older[e]
      endexists;
end;

-- TILER LINK

ruleset k : Kind; t : Tile; b : Buffer do
  rule "accept"
    accepted < COMMANDS
    & (k != SPILL | free_entry_exists() | !ENTRY_AT_ACCEPT)
  ==>
  var s : Seq;
  begin
    s := accepted;
    commands[s].kind := k;
    commands[s].tile := t;
    commands[s].buffer := b;
    commands[s].done := false;

    if k != CLEAR_TILE then
      commands[s].older := valid_entries();
    end;

    if k = SPILL then
      commands[s].unanswered := DATA_BURSTS + 1;
      if ENTRY_AT_ACCEPT then
        allocate(s);
      end;
      newest[t] := s;
    end;

    if k = REFILL then
      commands[s].expected := newest[t];
    end;

    accepted := accepted + 1;
  end;
end;

rule "respond"
  responded < accepted & commands[responded].done
==>
begin
  if commands[responded].kind = SPILL then
    assert commands[responded].unanswered = 0 "spill answered before its last B";
  end;
  undefine commands[responded];
  responded := responded + 1;
end;

rule "finished"
  responded = COMMANDS
==>
begin
end;

-- COMMAND START
-- Commands start in order, once the engine is free and the buffer is
-- with the blend port.

rule "start"
  started < accepted
  & !engine_busy(commands[started].kind)
  & owner[commands[started].buffer] = BLEND
  & (commands[started].kind != SPILL | ENTRY_AT_ACCEPT | free_entry_exists())
==>
var s : Seq;
var b : Buffer;
begin
  s := started;
  b := commands[s].buffer;

  switch commands[s].kind
    case SPILL:
      if !ENTRY_AT_ACCEPT then
        allocate(s);
      end;
      spill.busy := true;
      spill.seq := s;
      spill.issued := 0;
      spill.older_refill := SPILL_WAITS_FOR_REFILL
        & refill.busy
        & commands[refill.seq].tile = commands[s].tile;
      owner[b] := SPILL_ENGINE;

      -- the tile as the blend port left it
      for p : DataPart do
        contents[b][p] := s;
      end;

    case REFILL:
      cover "buffer refilled while its spill still writes"
        exists r : Seq do
          r >= responded & r < s
          & commands[r].kind = SPILL
          & commands[r].buffer = b
          & commands[r].unanswered > 0
        endexists;
      refill.busy := true;
      refill.seq := s;
      refill.issued := 0;
      refill.received := 0;
      owner[b] := REFILL_ENGINE;

    case CLEAR_TILE:
      clearing.busy := true;
      clearing.seq := s;
      owner[b] := CLEAR_ENGINE;
  endswitch;

  started := started + 1;
end;

-- SPILL ENGINE
-- Data bursts go first, the header last.

rule "spill burst"
  spill.busy & (spill.issued > 0 | !spill_hold())
==>
var s : Seq;
var b : Buffer;
var e : Entry;
var p : Part;
var v : Value;
begin
  s := spill.seq;
  b := commands[s].buffer;
  e := commands[s].entry;
  assert table[e].valid & table[e].owner = s "spill entry freed before the header burst";

  if spill.issued < DATA_BURSTS then
    p := spill.issued + 1;
    assert owner[b] = SPILL_ENGINE "spill reads a buffer it does not own";
    v := contents[b][p];
    assert v = s "spill reads data of another command";
    if p = DATA_BURSTS then
      release(b);
    end;
  else
    p := 0;
    v := s;
  end;

  assert write_count < WRITE_SLOTS "write queue overflow";
  writes[write_count].tile := commands[s].tile;
  writes[write_count].part := p;
  writes[write_count].value := v;
  writes[write_count].committed := false;
  writes[write_count].entry := e;
  writes[write_count].owner := s;
  write_count := write_count + 1;

  table[e].count := table[e].count + 1;
  if p = 0 & LAST_BIT then
    table[e].last := true;
  end;

  if p = 0 then
    undefine spill;
    spill.busy := false;
  else
    spill.issued := spill.issued + 1;
  end;
end;

-- REFILL ENGINE
-- The header and the first data burst are read together, the rest once
-- the header is back.

rule "refill address"
  refill.busy
  & refill.issued <= DATA_BURSTS
  & (refill.issued < 2 | refill.received > 0)
  & !refill_hold()
==>
begin
  reads[read_count] := refill.issued;
  read_count := read_count + 1;
  refill.issued := refill.issued + 1;
end;

-- CLEAR ENGINE

rule "clear buffer"
  clearing.busy
==>
var b : Buffer;
begin
  b := commands[clearing.seq].buffer;
  assert owner[b] = CLEAR_ENGINE "clear writes a buffer it does not own";
  for p : DataPart do
    contents[b][p] := CLEARED;
  end;
  release(b);
  commands[clearing.seq].done := true;
  undefine clearing;
  clearing.busy := false;
end;

-- L2 WRITES
-- A burst is committed at any time before its B, and the B responses
-- return in burst order.

ruleset i : WriteSlot do
  rule "l2 commit"
    i < write_count
    & !writes[i].committed
    & (!L2_SAME_ADDRESS_ORDER
       | forall j : WriteSlot do
           j >= i
           | writes[j].committed
           | writes[j].tile != writes[i].tile
           | writes[j].part != writes[i].part
         endforall)
  ==>
  begin
    cover "write committed ahead of an older write"
      exists j : WriteSlot do j < i & !writes[j].committed endexists;
    memory[writes[i].tile][writes[i].part] := writes[i].value;
    writes[i].committed := true;
  end;
end;

rule "l2 write response"
  write_count > 0 & writes[0].committed
==>
var e : Entry;
var s : Seq;
begin
  e := writes[0].entry;
  s := writes[0].owner;
  assert table[e].valid & table[e].owner = s & table[e].count > 0 "B without a burst in flight";
  assert forall other : Entry do
           !table[other].valid | table[other].count = 0 | table[other].owner >= s
         endforall
    "B does not belong to the oldest entry with bursts in flight";

  table[e].count := table[e].count - 1;
  commands[s].unanswered := commands[s].unanswered - 1;
  cover "count reaches zero before the header burst"
    table[e].count = 0 & !table[e].last;
  if table[e].count = 0 & (table[e].last | !LAST_BIT) then
    free(e);
  end;

  for i : WriteSlot do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- L2 READS
-- A read returns memory as it is now, so it may see a write whose B has
-- not yet returned, or miss it.

rule "l2 read response"
  read_count > 0
==>
var s : Seq;
var b : Buffer;
var p : Part;
var v : Value;
begin
  assert refill.busy & refill.received < refill.issued "R without a read in flight";
  s := refill.seq;
  b := commands[s].buffer;
  p := reads[0];
  v := memory[commands[s].tile][p];
  cover "read answered with a write uncommitted"
    exists i : WriteSlot do i < write_count & !writes[i].committed endexists;
  assert v = commands[s].expected "refill does not return the newest older spill";

  if p > 0 then
    assert owner[b] = REFILL_ENGINE "refill writes a buffer it does not own";
    contents[b][p] := v;
  end;

  for i : 0..DATA_BURSTS - 1 do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];

  refill.received := refill.received + 1;
  if refill.received = DATA_BURSTS + 1 then
    release(b);
    commands[s].done := true;
    if spill.busy then
      spill.older_refill := false;
    end;
    undefine refill;
    refill.busy := false;
  end;
end;

-- RESET

startstate "reset"
begin
  accepted := 0;
  started := 0;
  responded := 0;
  undefine commands;
  for e : Entry do
    undefine table[e];
    table[e].valid := false;
  end;

  undefine spill;
  spill.busy := false;
  undefine refill;
  refill.busy := false;
  undefine clearing;
  clearing.busy := false;

  for b : Buffer do
    owner[b] := BLEND;
  end;
  undefine contents;

  for t : Tile do
    for p : Part do
      memory[t][p] := INITIAL;
    end;
    newest[t] := INITIAL;
  end;
  undefine writes;
  write_count := 0;
  undefine reads;
  read_count := 0;
end;

-- PROPERTIES

invariant "one owner per buffer"
  forall b : Buffer do
    (owner[b] = SPILL_ENGINE -> spill.busy & commands[spill.seq].buffer = b)
    & (owner[b] = REFILL_ENGINE -> refill.busy & commands[refill.seq].buffer = b)
    & (owner[b] = CLEAR_ENGINE -> clearing.busy & commands[clearing.seq].buffer = b)
  endforall;

invariant "slot holds the newest spill"
  responded = COMMANDS
  -> forall t : Tile do
       forall p : Part do
         memory[t][p] = newest[t]
       endforall
     endforall;

cover "refill held by an older entry"
  refill.busy & refill.issued <= DATA_BURSTS & refill_hold();

cover "spill waits for an older refill"
  spill.busy & spill.issued = 0 & spill.older_refill;

cover "spill waits for an older spill of its tile"
  spill.busy & spill.issued = 0 & !spill.older_refill & spill_hold();

cover "SPILL refused by a full table"
  accepted < COMMANDS & !free_entry_exists();

liveness "every command is answered"
  responded = COMMANDS;
