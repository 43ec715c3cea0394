-- SIZES

const
  COMMANDS : 4;                 -- commands sent by the tiler
  QUEUE : 2;                    -- command queue
  ENTRIES : 2;                  -- in-flight spill table
  DATA_BURSTS : 2;              -- data bursts of a record, not counting the header
  WRITE_SLOTS : ENTRIES * (DATA_BURSTS + 1);

-- RULES OF THE DESIGN
-- Every rule is on in the design. Each one turned off gives a
-- counterexample.

  ENTRY_AT_ACCEPT : true;       -- entry written when the SPILL is accepted
  OLDER_MARKS : true;           -- a refill compares only with entries older than itself
  LAST_BIT : true;              -- an entry is freed only after its header burst
  SPILL_WAITS_FOR_REFILL : true;
  SAME_TILE_SPILL_WAIT : true;

-- SAME-CYCLE MASKS

  FREE_MASKS_NEW_MARKS : true;  -- marks written in a freeing cycle leave out the freed entry
  LAST_R_MASKS_SPILL_WAIT : true;

type
  Tile : scalarset(2);
  Buffer : scalarset(2);
  Seq : 0..COMMANDS - 1;
  Count : 0..COMMANDS;
  Slot : 0..QUEUE - 1;
  QueueCount : 0..QUEUE;
  Entry : 0..ENTRIES - 1;
  Bursts : 0..DATA_BURSTS + 1;
  WriteSlot : 0..WRITE_SLOTS - 1;
  WriteCount : 0..WRITE_SLOTS;
  Marks : array [Entry] of boolean;

  Kind : enum { SPILL, REFILL, CLEAR_TILE };

  Command : record
    kind : Kind;
    tile : Tile;
    buffer : Buffer;
    older : Marks;
    entry : Entry;              -- spill
    seq : Seq;
  end;

  TableEntry : record
    valid : boolean;
    tile : Tile;
    count : Bursts;
    last : boolean;
    owner : Seq;
  end;

  Write : record
    entry : Entry;
    owner : Seq;
  end;

var
  -- TILER LINK
  link : record
    valid : boolean;
    kind : Kind;
    tile : Tile;
    buffer : Buffer;
  end;

  -- SEQUENCER
  accepted : Count;
  queue : array [Slot] of Command;
  queue_count : QueueCount;
  table : array [Entry] of TableEntry;

  spill : record
    busy : boolean;
    command : Command;
    issued : Bursts;
    older_refill : boolean;     -- older refill of the tile still reading
  end;

  refill : record
    busy : boolean;
    command : Command;
    loaded : Bursts;            -- addresses loaded into the AR register
    received : Bursts;
  end;

  clearing : record
    busy : boolean;
    buffer : Buffer;
  end;

  buffer_busy : array [Buffer] of boolean;

  -- AXI
  ar_valid : boolean;
  reads : Bursts;               -- AR accepted, R not yet returned
  writes : array [WriteSlot] of Write;
  write_count : WriteCount;

  -- REFERENCE
  spill_tile : array [Seq] of Tile;
  unanswered : array [Seq] of Bursts;
  completed : Count;
  used : Marks;                 -- entries written at least once

-- HELPERS

function first_free(valid : Marks) : Entry;
begin
  for e : Entry do
    if !valid[e] then
      return e;
    end;
  end;
  error "no free entry";
end;

function older_spill_writing(c : Command) : boolean;
begin
  return exists s : Seq do
    s < c.seq
    & unanswered[s] > 0
    & spill_tile[s] = c.tile
  endexists;
end;

-- THE CLOCK
-- One rule firing is one cycle. The rule parameters are the inputs of
-- the cycle, and every decision reads the registers as they were at
-- the clock edge.

ruleset aw_ready : boolean; ar_ready : boolean; b_valid : boolean; r_valid : boolean do
  rule "cycle"
    (b_valid -> write_count > 0) & (r_valid -> reads > 0)
  ==>
  var valid : Marks;
  var freed : Marks;
  var count : array [Entry] of Bursts;
  var b_entry : Entry;
  var b_owner : Seq;
  var spill_hold : boolean;
  var aw_fire : boolean;
  var aw_header : boolean;
  var release_spill : boolean;
  var ar_want : boolean;
  var ar_hold : boolean;
  var ar_load : boolean;
  var r_last : boolean;
  var accept : boolean;
  var start : boolean;
  var head : Command;
  var new_command : Command;
  var new_entry : Entry;
  var older_refill : boolean;
  begin
    -- REGISTERED STATE
    for e : Entry do
      valid[e] := table[e].valid;
      freed[e] := false;
    end;

    -- B RESPONSE
    if b_valid then
      b_entry := writes[0].entry;
      b_owner := writes[0].owner;
      assert table[b_entry].valid & table[b_entry].owner = b_owner "B for a freed entry";
      assert forall other : Entry do
               !valid[other] | table[other].count = 0 | table[other].owner >= b_owner
             endforall
        "B does not belong to the oldest entry with bursts in flight";
    end;

    -- SPILL BURST
    spill_hold := false;
    if spill.busy & spill.issued = 0 then
      spill_hold := spill.older_refill
        | (SAME_TILE_SPILL_WAIT
           & exists e : Entry do
               spill.command.older[e] & valid[e] & table[e].tile = spill.command.tile
             endexists);
    end;
    aw_fire := spill.busy & aw_ready & !spill_hold;
    if aw_fire then
      assert !(refill.busy
               & refill.command.seq < spill.command.seq
               & refill.command.tile = spill.command.tile)
        "spill writes the slot under an older refill";
    end;
    aw_header := aw_fire & spill.issued = DATA_BURSTS;
    release_spill := aw_fire & spill.issued = DATA_BURSTS - 1;

    -- REFILL ADDRESS
    -- The compare reads the registered table, so an entry written in
    -- this cycle is never seen and an entry freed in this cycle still
    -- holds the AR for one more cycle.
    ar_want := refill.busy
      & refill.loaded <= DATA_BURSTS
      & (refill.loaded < 2 | refill.received > 0);
    ar_hold := false;
    if ar_want then
      ar_hold := exists e : Entry do
        valid[e]
        & table[e].tile = refill.command.tile
        & (refill.command.older[e] | !OLDER_MARKS)
      endexists;
    end;
    ar_load := ar_want & !ar_hold & (!ar_valid | ar_ready);

    if ar_want & ar_hold then
      for e : Entry do
        if valid[e] & table[e].tile = refill.command.tile & (refill.command.older[e] | !OLDER_MARKS) then
          assert table[e].owner < refill.command.seq "refill waits on a younger spill";
        end;
      end;
    end;
    if ar_load then
      assert !older_spill_writing(refill.command) "AR while an older spill of the tile is writing";
    end;

    r_last := r_valid & refill.received = DATA_BURSTS;

    -- TABLE COUNTS
    for e : Entry do
      if valid[e] then
        count[e] := table[e].count;
        if aw_fire & spill.command.entry = e then
          count[e] := count[e] + 1;
        end;
        if b_valid & b_entry = e then
          count[e] := count[e] - 1;
          freed[e] := count[e] = 0 & (table[e].last | !LAST_BIT);
        end;
      end;
    end;
    if aw_fire then
      assert valid[spill.command.entry] & table[spill.command.entry].owner = spill.command.seq
        "spill burst for a freed entry";
    end;

    -- ACCEPT
    accept := link.valid
      & queue_count < QUEUE
      & (link.kind != SPILL | !ENTRY_AT_ACCEPT | exists e : Entry do !valid[e] endexists);
    if accept then
      new_command.kind := link.kind;
      new_command.tile := link.tile;
      new_command.buffer := link.buffer;
      new_command.seq := accepted;
      undefine new_command.older;
      undefine new_command.entry;
      if link.kind != CLEAR_TILE then
        for e : Entry do
          new_command.older[e] := valid[e] & !(freed[e] & FREE_MASKS_NEW_MARKS);
        end;
      end;
      if link.kind = SPILL & ENTRY_AT_ACCEPT then
        new_entry := first_free(valid);
        new_command.entry := new_entry;
      end;
    end;

    -- START
    start := false;
    if queue_count > 0 then
      head := queue[0];
      switch head.kind
        case SPILL:
          start := !spill.busy
            & (ENTRY_AT_ACCEPT | exists e : Entry do !valid[e] endexists);
        case REFILL:
          start := !refill.busy;
        case CLEAR_TILE:
          start := !clearing.busy;
      endswitch;
      start := start & !buffer_busy[head.buffer];
    end;
    if start & head.kind = SPILL & !ENTRY_AT_ACCEPT then
      head.entry := first_free(valid);
    end;
    older_refill := false;
    if start & head.kind = SPILL then
      older_refill := SPILL_WAITS_FOR_REFILL
        & refill.busy
        & refill.command.tile = head.tile
        & !(r_last & LAST_R_MASKS_SPILL_WAIT);
    end;

    -- COLLISIONS
    cover "SPILL accepted in a compare cycle"
      accept & link.kind = SPILL & ar_want;
    cover "entry freed in a cycle in which it holds the AR"
      ar_hold & exists e : Entry do freed[e] & refill.command.older[e] endexists;
    cover "entry reused while a refill is queued or running"
      accept & link.kind = SPILL & ENTRY_AT_ACCEPT & used[new_entry]
      & (refill.busy | exists i : Slot do i < queue_count & queue[i].kind = REFILL endexists);
    cover "B and header AW of one entry in one cycle"
      b_valid & aw_header & b_entry = spill.command.entry;
    cover "last R in the start cycle of a spill of the tile"
      start & head.kind = SPILL & r_last & refill.command.tile = head.tile;
    cover "spill waits for an older refill"
      spill_hold & spill.older_refill;
    cover "spill waits for an older entry of its tile"
      spill_hold & !spill.older_refill;
    cover "SPILL held on the link by a full table"
      link.valid & link.kind = SPILL & !accept & queue_count < QUEUE;

    -- UPDATE TABLE
    for e : Entry do
      if valid[e] then
        table[e].count := count[e];
        if aw_header & spill.command.entry = e & LAST_BIT then
          table[e].last := true;
        end;
        if freed[e] then
          undefine table[e];
          table[e].valid := false;
        end;
      end;
    end;
    if accept & link.kind = SPILL & ENTRY_AT_ACCEPT then
      table[new_entry].valid := true;
      table[new_entry].tile := link.tile;
      table[new_entry].count := 0;
      table[new_entry].last := false;
      table[new_entry].owner := accepted;
      used[new_entry] := true;
    end;
    if start & head.kind = SPILL & !ENTRY_AT_ACCEPT then
      table[head.entry].valid := true;
      table[head.entry].tile := head.tile;
      table[head.entry].count := 0;
      table[head.entry].last := false;
      table[head.entry].owner := head.seq;
      used[head.entry] := true;
    end;

    -- CLEAR OLDER MARKS
    for e : Entry do
      if freed[e] then
        for i : Slot do
          if i < queue_count & queue[i].kind != CLEAR_TILE then
            queue[i].older[e] := false;
          end;
        end;
        if spill.busy then
          spill.command.older[e] := false;
        end;
        if refill.busy then
          refill.command.older[e] := false;
        end;
        if start & head.kind != CLEAR_TILE & FREE_MASKS_NEW_MARKS then
          head.older[e] := false;
        end;
      end;
    end;

    -- WRITE RESPONSES
    if b_valid then
      unanswered[b_owner] := unanswered[b_owner] - 1;
      if unanswered[b_owner] = 0 then
        undefine spill_tile[b_owner];
        completed := completed + 1;
      end;
      for i : WriteSlot do
        if i + 1 < write_count then
          writes[i] := writes[i + 1];
        end;
      end;
      write_count := write_count - 1;
      undefine writes[write_count];
    end;

    -- SPILL ENGINE
    if aw_fire then
      assert write_count < WRITE_SLOTS "write queue overflow";
      writes[write_count].entry := spill.command.entry;
      writes[write_count].owner := spill.command.seq;
      write_count := write_count + 1;
      if release_spill then
        buffer_busy[spill.command.buffer] := false;
      end;
      if aw_header then
        undefine spill;
        spill.busy := false;
      else
        spill.issued := spill.issued + 1;
      end;
    end;
    if spill.busy & r_last then
      spill.older_refill := false;
    end;

    -- REFILL ENGINE
    if ar_valid & ar_ready then
      reads := reads + 1;
    end;
    ar_valid := ar_load | (ar_valid & !ar_ready);
    if ar_load then
      refill.loaded := refill.loaded + 1;
    end;
    if r_valid then
      reads := reads - 1;
      refill.received := refill.received + 1;
      if r_last then
        buffer_busy[refill.command.buffer] := false;
        undefine refill;
        refill.busy := false;
        completed := completed + 1;
      end;
    end;

    -- CLEAR ENGINE
    if clearing.busy then
      buffer_busy[clearing.buffer] := false;
      undefine clearing;
      clearing.busy := false;
      completed := completed + 1;
    end;

    -- COMMAND QUEUE
    if start then
      for i : Slot do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
    if accept then
      queue[queue_count] := new_command;
      queue_count := queue_count + 1;
      if link.kind = SPILL then
        spill_tile[accepted] := link.tile;
        unanswered[accepted] := DATA_BURSTS + 1;
      else
        unanswered[accepted] := 0;
      end;
      accepted := accepted + 1;
      undefine link;
      link.valid := false;
    end;

    -- ENGINE START
    if start then
      buffer_busy[head.buffer] := true;
      switch head.kind
        case SPILL:
          spill.busy := true;
          spill.command := head;
          spill.issued := 0;
          spill.older_refill := older_refill;
        case REFILL:
          refill.busy := true;
          refill.command := head;
          refill.loaded := 0;
          refill.received := 0;
        case CLEAR_TILE:
          clearing.busy := true;
          clearing.buffer := head.buffer;
      endswitch;
    end;
  end;
end;

-- TILER
-- A command stays on the link until it is accepted.

ruleset k : Kind; t : Tile; b : Buffer do
  rule "present"
    !link.valid & accepted < COMMANDS
  ==>
  begin
    link.valid := true;
    link.kind := k;
    link.tile := t;
    link.buffer := b;
  end;
end;

-- RESET

startstate "reset"
begin
  undefine link;
  link.valid := false;
  accepted := 0;
  undefine queue;
  queue_count := 0;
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
    buffer_busy[b] := false;
  end;

  ar_valid := false;
  reads := 0;
  undefine writes;
  write_count := 0;

  undefine spill_tile;
  undefine unanswered;
  completed := 0;
  for e : Entry do
    used[e] := false;
  end;
end;

-- PROPERTIES

invariant "one owner per buffer"
  forall b : Buffer do
    buffer_busy[b]
    = ((spill.busy & spill.issued < DATA_BURSTS & spill.command.buffer = b)
       | (refill.busy & refill.command.buffer = b)
       | (clearing.busy & clearing.buffer = b))
    & !(spill.busy & spill.issued < DATA_BURSTS & spill.command.buffer = b
        & refill.busy & refill.command.buffer = b)
  endforall;

invariant "AR register holds only when a refill runs"
  ar_valid -> refill.busy;

liveness "every command completes"
  completed = COMMANDS;
