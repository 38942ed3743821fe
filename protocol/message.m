-- ----------------------------------------------------------------------
-- message.m
-- Bias flip, snoop and write-back messages
-- ----------------------------------------------------------------------

-- The decisions in force are the true values below. Setting one to false
-- restores the behaviour that the decision replaced, and the checker then
-- finds the counterexample that led to it.

const
  PAGES   : 2;
  LINES   : 2;
  ENTRIES : 2;
  SLOTS   : 2;
  WRITES  : 2;

  RETURN_FILL_TRIES : 2;

  SNOOP_RETURNS_PAGE : true;
  FREE_AFTER_ALL_GO  : true;
  ONE_WRITE_BACK     : true;
  OWNED_MAP          : true;
  PRIVATE_TABLE      : true;
  PIN_UNTIL_ACK      : true;
  GO_ERROR_ABORTS    : true;
  FILL_ERROR_NO_ROW  : true;
  SLOT_WAITS_ALL     : true;
  SNOOP_WAITS_LOCAL  : true;
  RETURN_FILL_LIMIT  : true;
  FAILED_TABLE       : true;
  FLIP_DROP_FAILED   : true;

type
  Page  : 0..PAGES-1;
  Line  : 0..LINES-1;
  Entry : scalarset(ENTRIES);
  Slot  : scalarset(SLOTS);
  Write : 0..WRITES-1;
  Depth : 0..1;
  Tries : 0..RETURN_FILL_TRIES;

  CoreState  : enum { CoreI, CoreM };
  DevState   : enum { DevI, DevE };
  SnoopKind  : enum { SnpNone, SnpInv };
  GoState    : enum { GoNone, GoS, GoE, GoError };
  EntryState : enum { Free, Active, Done, Aborted };
  SlotState  : enum { Idle, WaitFill, WaitFlip, WaitHost, WaitMemory };
  FillState  : enum { FillIdle, FillData, FillError };
  WriteState : enum { WriteIdle, WriteSent };

  BiasVector : array [Page] of boolean;

  FlipEntry : record
    state    : EntryState;
    page     : Page;
    owned    : array [Line] of boolean;
    asked    : array [Line] of boolean;
    returned : boolean;
  end;

  ReadSlot : record
    state    : SlotState;
    page     : Page;
    line     : Line;
    hint     : boolean;
    entry    : Entry;
    got_data : boolean;
    got_go   : boolean;
  end;

  -- page is the address that the host granted, kept for its own ordering
  OwnGo : record
    state : GoState;
    page  : Page;
  end;

  WriteBack : record
    state   : WriteState;
    data    : BiasVector;
    cleared : boolean;
  end;

  HostLine : record
    core     : CoreState;
    device   : DevState;
    fresh    : boolean;
    snoop    : SnoopKind;
  end;

var
  -- requester
  slot      : array [Slot] of ReadSlot;
  flip      : array [Entry] of FlipEntry;
  row_valid : boolean;
  row       : BiasVector;
  dirty     : boolean;
  cleared   : boolean;

  -- return in progress and the failed-vector table (one vector)
  return_tries  : Tries;
  vector_failed : boolean;

  -- device memory
  table     : BiasVector;
  fill      : FillState;
  fill_data : BiasVector;
  write     : array [Write] of WriteBack;

  -- host and link
  host      : array [Page] of array [Line] of HostLine;
  own_req   : array [Entry] of array [Page] of array [Line] of boolean;
  own_go    : array [Entry] of array [Line] of array [Depth] of OwnGo;
  read_req  : array [Slot] of boolean;
  read_data : array [Slot] of boolean;
  read_go   : array [Slot] of GoState;

  -- second block on the same table
  other_holds : boolean;
  other_data  : BiasVector;

  -- a write-back dropped that the failed table does not hold
  stale : boolean;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

-- page 1 has one line
function line_used(p : Page; l : Line) : boolean;
begin
  return p = 0 | l = 0;
end;

-- host cores write page 0 only
function host_writes(p : Page; l : Line) : boolean;
begin
  return p = 0;
end;

function active_entry(p : Page) : boolean;
begin
  return exists e : Entry do flip[e].state = Active & flip[e].page = p endexists;
end;

function entry_holds(p : Page) : boolean;
begin
  return exists e : Entry do flip[e].state != Free & flip[e].page = p endexists;
end;

function writes_outstanding() : boolean;
begin
  return exists w : Write do write[w].state != WriteIdle endexists;
end;

function go_in_flight(p : Page; l : Line) : boolean;
begin
  return exists e : Entry do exists d : Depth do
    own_go[e][l][d].state != GoNone & own_go[e][l][d].page = p
  endexists endexists;
end;

function pinned() : boolean;
begin
  if exists e : Entry do flip[e].state = Active endexists then
    return true;
  endif;
  if dirty then
    return true;
  endif;
  return PIN_UNTIL_ACK & writes_outstanding();
end;

function slot_refers(e : Entry) : boolean;
begin
  return exists s : Slot do slot[s].state = WaitFlip & slot[s].entry = e endexists;
end;

-- lines of the page sent local but not yet at the memory port
function local_pending(p : Page) : boolean;
begin
  return exists s : Slot do
    slot[s].state = WaitMemory & slot[s].page = p |
    slot[s].state = WaitFlip & slot[s].page = p & flip[slot[s].entry].state = Done
  endexists;
end;

function snoop_waits_row() : boolean;
begin
  return SNOOP_RETURNS_PAGE & exists p : Page do exists l : Line do
    host[p][l].snoop != SnpNone & !active_entry(p)
  endexists endexists;
end;

function return_fills() : boolean;
begin
  return snoop_waits_row() & (!RETURN_FILL_LIMIT | return_tries < RETURN_FILL_TRIES);
end;

function idle() : boolean;
begin
  return forall s : Slot do slot[s].state = Idle endforall &
         forall e : Entry do flip[e].state = Free endforall &
         forall p : Page do forall l : Line do host[p][l].snoop = SnpNone endforall endforall &
         !dirty & !writes_outstanding() & fill = FillIdle;
end;

-- completed entries of a returned page send later lines to the host
procedure mark_returned(p : Page);
begin
  for e : Entry do
    if flip[e].state = Done & flip[e].page = p then
      flip[e].returned := true;
    endif;
  endfor;
end;

-- response taken by the host at once
procedure host_takes(p : Page; l : Line);
begin
  host[p][l].snoop := SnpNone;
  host[p][l].device := DevI;
  host[p][l].core := CoreM;
  host[p][l].fresh := false;
end;

procedure release_slot(s : Slot);
begin
  slot[s].state := Idle;
  undefine slot[s].page;
  undefine slot[s].line;
  undefine slot[s].hint;
  undefine slot[s].entry;
  undefine slot[s].got_data;
  undefine slot[s].got_go;
end;

procedure free_entry(e : Entry);
begin
  flip[e].state := Free;
  undefine flip[e].page;
  undefine flip[e].owned;
  undefine flip[e].asked;
  undefine flip[e].returned;
end;

procedure local_read(s : Slot);
begin
  slot[s].state := WaitMemory;
  undefine slot[s].hint;
  undefine slot[s].entry;
end;

procedure host_read(s : Slot);
begin
  read_req[s] := true;
  slot[s].state := WaitHost;
  undefine slot[s].hint;
  undefine slot[s].entry;
  slot[s].got_data := false;
  slot[s].got_go := false;
end;

procedure lookup(s : Slot);
var p : Page;
begin
  p := slot[s].page;

  -- page compare, where a failed vector still waits on a flip in flight
  for e : Entry do
    if flip[e].state = Active & flip[e].page = p then
      slot[s].state := WaitFlip;
      slot[s].entry := e;
      undefine slot[s].hint;
      return;
    endif;
  endfor;
  for e : Entry do
    if flip[e].state = Done & flip[e].page = p then
      if flip[e].returned | vector_failed then
        host_read(s);
      else
        local_read(s);
      endif;
      return;
    endif;
  endfor;

  if vector_failed then
    host_read(s);
    return;
  endif;
  if !row_valid then
    slot[s].state := WaitFill;
    return;
  endif;

  if row[p] then
    local_read(s);
    return;
  endif;

  -- flip allocation
  if slot[s].hint & !entry_holds(p) then
    for e : Entry do
      if flip[e].state = Free then
        flip[e].state := Active;
        flip[e].page := p;
        flip[e].returned := false;
        for l : Line do
          flip[e].owned[l] := !line_used(p, l);
          flip[e].asked[l] := false;
        endfor;
        slot[s].state := WaitFlip;
        slot[s].entry := e;
        undefine slot[s].hint;
        return;
      endif;
    endfor;
  endif;

  host_read(s);
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for s : Slot do
    release_slot(s);
    read_req[s] := false;
    read_data[s] := false;
    read_go[s] := GoNone;
  endfor;
  for e : Entry do
    free_entry(e);
    for p : Page do
      for l : Line do
        own_req[e][p][l] := false;
      endfor;
    endfor;
    for l : Line do
      for d : Depth do
        own_go[e][l][d].state := GoNone;
        undefine own_go[e][l][d].page;
      endfor;
    endfor;
  endfor;
  row_valid := false;
  undefine row;
  dirty := false;
  cleared := false;
  return_tries := 0;
  vector_failed := false;
  stale := false;
  for p : Page do
    table[p] := false;
    for l : Line do
      host[p][l].core := CoreI;
      host[p][l].device := DevI;
      host[p][l].fresh := true;
      host[p][l].snoop := SnpNone;
    endfor;
  endfor;
  fill := FillIdle;
  undefine fill_data;
  for w : Write do
    write[w].state := WriteIdle;
    undefine write[w].data;
    undefine write[w].cleared;
  endfor;
  other_holds := false;
  undefine other_data;
end;

-- ----------------------------------------------------------------------
-- Requester: reads
-- ----------------------------------------------------------------------

ruleset s : Slot; p : Page; l : Line; hint : boolean do
  rule "read request"
    slot[s].state = Idle & line_used(p, l)
  ==>
  begin
    slot[s].page := p;
    slot[s].line := l;
    slot[s].hint := hint;
    lookup(s);
  end;
end;

ruleset s : Slot do
  rule "replay after fill"
    slot[s].state = WaitFill & row_valid
  ==>
  begin
    lookup(s);
  end;

  rule "flip released"
    slot[s].state = WaitFlip & (flip[slot[s].entry].state = Done | flip[slot[s].entry].state = Aborted)
  ==>
  begin
    if flip[slot[s].entry].state = Done & !vector_failed then
      local_read(s);
    else
      host_read(s);
    endif;
  end;

  -- data sampled at the memory request
  rule "local memory read"
    slot[s].state = WaitMemory
  ==>
  begin
    alias h : host[slot[s].page][slot[s].line] do
      assert h.core != CoreM "local read of a line the host holds modified";
      assert h.fresh "local read returned old data";
    end;
    release_slot(s);
  end;

  rule "read data"
    read_data[s]
  ==>
  begin
    read_data[s] := false;
    assert slot[s].state = WaitHost & !slot[s].got_data "read data for a slot that expects none";
    slot[s].got_data := true;
    if slot[s].got_go | !SLOT_WAITS_ALL then
      release_slot(s);
    endif;
  end;

  rule "read GO"
    read_go[s] != GoNone
  ==>
  begin
    read_go[s] := GoNone;
    assert slot[s].state = WaitHost & !slot[s].got_go "read GO for a slot that expects none";
    slot[s].got_go := true;
    if slot[s].got_data | !SLOT_WAITS_ALL then
      release_slot(s);
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- Requester: flips
-- ----------------------------------------------------------------------

ruleset e : Entry; l : Line do
  rule "ownership request"
    flip[e].state = Active & !flip[e].owned[l] & !flip[e].asked[l]
  ==>
  begin
    assert !own_req[e][flip[e].page][l] "second ownership request in flight";
    flip[e].asked[l] := true;
    own_req[e][flip[e].page][l] := true;
  end;

  rule "ownership GO"
    own_go[e][l][0].state != GoNone
  ==>
  var go : GoState;
  begin
    go := own_go[e][l][0].state;
    own_go[e][l][0] := own_go[e][l][1];
    own_go[e][l][1].state := GoNone;
    undefine own_go[e][l][1].page;

    switch flip[e].state
    case Active:
      assert flip[e].asked[l] "ownership GO for a line not asked";
      flip[e].asked[l] := false;
      if go = GoE | !GO_ERROR_ABORTS then
        flip[e].owned[l] := true;
      else
        flip[e].state := Aborted;
      endif;
    case Aborted:
      assert flip[e].asked[l] "ownership GO for a line not asked";
      flip[e].asked[l] := false;
    else
      error "ownership GO for an entry with nothing outstanding";
    endswitch;
  end;
end;

ruleset e : Entry do
  rule "flip complete"
    flip[e].state = Active & forall l : Line do flip[e].owned[l] endforall
  ==>
  begin
    for l : Line do
      if line_used(flip[e].page, l) then
        assert host[flip[e].page][l].device = DevE "flip completes without ownership of every line";
      endif;
    endfor;
    assert row_valid "row of a flip in flight was evicted";
    row[flip[e].page] := true;
    dirty := true;
    flip[e].state := Done;
  end;

  rule "free entry"
    !slot_refers(e) &
    ((flip[e].state = Done & !dirty & (!PIN_UNTIL_ACK | !writes_outstanding())) |
     (flip[e].state = Aborted &
      (!FREE_AFTER_ALL_GO | forall l : Line do !flip[e].asked[l] endforall)))
  ==>
  begin
    free_entry(e);
  end;
end;

-- ----------------------------------------------------------------------
-- Requester: snoops
-- ----------------------------------------------------------------------

ruleset p : Page; l : Line do
  rule "snoop"
    host[p][l].snoop != SnpNone &
    (active_entry(p) | !SNOOP_RETURNS_PAGE | row_valid & (!SNOOP_WAITS_LOCAL | !local_pending(p)))
  ==>
  begin
    if active_entry(p) then
      for e : Entry do
        if flip[e].state = Active & flip[e].page = p & OWNED_MAP then
          flip[e].owned[l] := false;
        endif;
      endfor;
    elsif SNOOP_RETURNS_PAGE then
      if row[p] then
        row[p] := false;
        dirty := true;
        cleared := true;
        mark_returned(p);
      endif;
      return_tries := 0;
    endif;
    host_takes(p, l);
    if !snoop_waits_row() then
      return_tries := 0;
    endif;
  end;

  -- The page's bias is unknown, so the return drains as a clearing one
  -- and answers RspIHitSE.
  rule "return ends failed"
    RETURN_FILL_LIMIT & host[p][l].snoop != SnpNone & SNOOP_RETURNS_PAGE & !active_entry(p) &
    !row_valid & return_tries = RETURN_FILL_TRIES & (!SNOOP_WAITS_LOCAL | !local_pending(p))
  ==>
  begin
    mark_returned(p);
    vector_failed := FAILED_TABLE;
    return_tries := 0;
    host_takes(p, l);
  end;
end;

-- ----------------------------------------------------------------------
-- Requester: bias row, fill and write-back
-- ----------------------------------------------------------------------

rule "fill request"
  !row_valid & fill = FillIdle &
  ((exists s : Slot do slot[s].state = WaitFill endexists) | return_fills())
==>
begin
  fill := FillData;
  fill_data := table;
end;

rule "fill request fails"
  !row_valid & fill = FillIdle &
  ((exists s : Slot do slot[s].state = WaitFill endexists) | return_fills())
==>
begin
  fill := FillError;
end;

rule "fill data"
  fill = FillData
==>
begin
  assert !row_valid "fill for a row already present";
  row_valid := true;
  row := fill_data;
  dirty := false;
  fill := FillIdle;
  undefine fill_data;
end;

rule "fill error"
  fill = FillError
==>
begin
  fill := FillIdle;
  if snoop_waits_row() then
    assert return_tries < RETURN_FILL_TRIES | RETURN_FILL_LIMIT
      "return waits on more failed fills than the limit";
    if return_tries < RETURN_FILL_TRIES then
      return_tries := return_tries + 1;
    endif;
  endif;
  if FILL_ERROR_NO_ROW then
    for s : Slot do
      if slot[s].state = WaitFill then
        release_slot(s);
      endif;
    endfor;
  else
    row_valid := true;
    for p : Page do
      row[p] := true;
    endfor;
    dirty := false;
  endif;
end;

rule "evict row"
  row_valid & !pinned()
==>
begin
  row_valid := false;
  undefine row;
end;

ruleset w : Write do
  rule "write-back"
    row_valid & dirty & write[w].state = WriteIdle &
    (!ONE_WRITE_BACK | (w = 0 & !writes_outstanding()))
  ==>
  begin
    write[w].state := WriteSent;
    write[w].data := row;
    write[w].cleared := cleared;
    dirty := false;
    cleared := false;
  end;
end;

-- ----------------------------------------------------------------------
-- Device memory: writes in any order, acknowledged when done
-- ----------------------------------------------------------------------

ruleset w : Write do
  rule "memory writes vector"
    write[w].state = WriteSent
  ==>
  begin
    table := write[w].data;
    write[w].state := WriteIdle;
    undefine write[w].data;
    undefine write[w].cleared;
  end;

  -- A write that fails and is sent again is the same as a later write, so
  -- only the drop after the last try is modelled. The table keeps its old
  -- vector. A flip's drop enters the failed table one or two cycles later
  -- in the RTL, taken here as one step because an eviction, refill and
  -- snoop cannot fit in between.
  rule "write-back dropped"
    write[w].state = WriteSent
  ==>
  begin
    if (write[w].cleared & FAILED_TABLE) | (!write[w].cleared & FLIP_DROP_FAILED) then
      vector_failed := true;
    else
      stale := true;
    endif;
    write[w].state := WriteIdle;
    undefine write[w].data;
    undefine write[w].cleared;
  end;
end;

-- Software writes the vector as the host directory has it while the block
-- is disabled, and the enable rise clears the cache.
rule "vector rewritten"
  (vector_failed | stale) & idle()
==>
begin
  for p : Page do
    table[p] := forall l : Line do !line_used(p, l) | host[p][l].device = DevE endforall;
  endfor;
  row_valid := false;
  undefine row;
  vector_failed := false;
  stale := false;
end;

rule "other block copies vector"
  !PRIVATE_TABLE & !other_holds
==>
begin
  other_holds := true;
  other_data := table;
end;

rule "other block writes vector"
  !PRIVATE_TABLE & other_holds
==>
begin
  table := other_data;
  other_holds := false;
  undefine other_data;
end;

-- ----------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------

-- A snoop is sent only after the ownership GO of its line has been seen
-- (snoops push GOs to the same address on H2D).
ruleset p : Page; l : Line do
  rule "core writes"
    host_writes(p, l) & host[p][l].snoop = SnpNone & host[p][l].core != CoreM &
    (host[p][l].device = DevI | !go_in_flight(p, l))
  ==>
  begin
    if host[p][l].device = DevI then
      host[p][l].core := CoreM;
      host[p][l].fresh := false;
    else
      host[p][l].snoop := SnpInv;
    endif;
  end;

  rule "core evicts"
    host[p][l].snoop = SnpNone & host[p][l].core != CoreI
  ==>
  begin
    if host[p][l].core = CoreM then
      host[p][l].fresh := true;
    endif;
    host[p][l].core := CoreI;
  end;
end;

ruleset e : Entry; p : Page; l : Line; failed : boolean do
  rule "host grants ownership"
    own_req[e][p][l] & host[p][l].snoop = SnpNone & own_go[e][l][1].state = GoNone
  ==>
  var d : Depth;
  begin
    own_req[e][p][l] := false;
    if failed then
      d := (own_go[e][l][0].state = GoNone) ? 0 : 1;
      own_go[e][l][d].state := GoError;
      own_go[e][l][d].page := p;
    else
      if host[p][l].core = CoreM then
        host[p][l].fresh := true;
      endif;
      host[p][l].core := CoreI;
      host[p][l].device := DevE;
      d := (own_go[e][l][0].state = GoNone) ? 0 : 1;
      own_go[e][l][d].state := GoE;
      own_go[e][l][d].page := p;
    endif;
  end;
end;

ruleset s : Slot do
  rule "host serves read"
    read_req[s]
  ==>
  begin
    read_req[s] := false;
    alias h : host[slot[s].page][slot[s].line] do
      if h.core = CoreM then
        h.fresh := true;
        h.core := CoreI;
      endif;
    end;
    read_data[s] := true;
    read_go[s] := GoS;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "table holds the row once written back"
  (row_valid & !dirty & !writes_outstanding() & !vector_failed & !stale) ->
  forall p : Page do table[p] = row[p] endforall;

invariant "one entry per page"
  forall e : Entry do forall f : Entry do
    (e != f & flip[e].state != Free & flip[f].state != Free) -> flip[e].page != flip[f].page
  endforall endforall;

liveness "every read completes and every flip entry is freed"
  forall s : Slot do slot[s].state = Idle endforall &
  forall e : Entry do flip[e].state = Free endforall;
