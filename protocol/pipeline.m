-- ----------------------------------------------------------------------
-- pipeline.m
-- Lookup pipeline, flips, replay and update port
-- ----------------------------------------------------------------------

-- One rule is one clock edge. The decisions in force are the true values
-- below. Setting one to false restores the behaviour that it replaced, and
-- the checker then finds the counterexample that led to it.

-- The wide run sets WAYS 2, VECTORS 3, DEPTH 2, ERRORS false and PROGRESS
-- false, which keeps it within five minutes. With VECTORS 3 at WAYS 1 a fill
-- waits for a victim while the lines in L2 and L3 that hit the only way sit
-- behind a held L4, and the pipeline deadlocks. The way exclusion therefore
-- needs more ways than L2 and L3 hold lines, which four ways meet.

const
  DEPTH    : 3;
  ENTRIES  : 2;
  FILLS    : 1;
  WAYS     : 1;
  VECTORS  : 2;
  LATENCY  : 7;
  FAILED   : 1;
  ERRORS   : true;
  PROGRESS : true;

  RESERVE_AT_L1    : true;
  VICTIM_AT_WRITE  : true;
  RELEASE_TO_L4    : true;
  RELEASE_OUTCOME  : true;
  L3_SEES_NEW_FLIP : true;
  PIN_UNTIL_ACK    : true;
  UPDATE_SPACING   : true;
  MISS_PARKS       : true;
  FAILED_TABLE     : true;
  FULL_FALLBACK    : true;

type
  Depth  : 0..DEPTH-1;
  Entry  : 0..ENTRIES-1;
  Fill   : 0..FILLS-1;
  Way    : 0..WAYS-1;
  Vector : 0..VECTORS-1;
  Stage  : 1..4;
  Age    : 0..LATENCY+2;
  Count  : 0..DEPTH+1;
  Gap    : 0..5;
  Held   : 0..FAILED-1;

  Result     : enum { Miss, HitHost, HitDevice };
  Outcome    : enum { Pending, GoLocal, GoHost };
  EntryState : enum { Free, Active, Done, Aborted };
  FillState  : enum { FillIdle, FillWait, FillData };
  ReplayState: enum { Empty, Reserved, WaitFlip, WaitFill, Ready, ToLocal };
  Event      : enum { NoEvent, FillReturns, FillFails, FlipCompletes, FlipAborts, WriteAck,
                      ReturnFails, CacheClear };

  LookupLine : record
    valid   : boolean;
    vector  : Vector;
    hint    : boolean;
    slot    : Depth;
    result  : Result;
    way     : Way;
    flip    : Entry;
    outcome : Outcome;
    probe   : boolean;
  end;

  Row : record
    valid  : boolean;
    vector : Vector;
    device : boolean;
  end;

  FlipEntry : record
    state   : EntryState;
    vector  : Vector;
    way     : Way;
    updated : boolean;
    written : boolean;
    acked   : boolean;
  end;

  FillBuffer : record
    state  : FillState;
    vector : Vector;
    victim : Way;
    data   : boolean;
  end;

  ReplayEntry : record
    state  : ReplayState;
    vector : Vector;
    hint   : boolean;
    flip   : Entry;
    fill   : Fill;
  end;

var
  stage      : array [Stage] of LookupLine;
  row        : array [Way] of Row;
  flip       : array [Entry] of FlipEntry;
  fill       : array [Fill] of FillBuffer;
  replay     : array [Depth] of ReplayEntry;

  -- update port
  hold       : 0..2;
  gap        : Gap;

  -- memory request register and local queue
  out_valid  : boolean;
  out_probe  : boolean;
  queue      : Count;
  queue_probe: array [Count] of boolean;

  -- bias table and the bias that ownership allows
  table      : array [Vector] of boolean;
  owned      : array [Vector] of boolean;

  -- failed-vector table
  failed_valid  : array [Held] of boolean;
  failed_vector : array [Held] of Vector;
  fallback      : boolean;

  -- latency probe; excused by a full set of fill buffers, or by released
  -- flip waiters that take the memory port ahead of it
  probe_on      : boolean;
  probe_age     : Age;
  probe_excused : boolean;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

procedure clear_line(s : Stage);
begin
  stage[s].valid := false;
  undefine stage[s].vector;
  undefine stage[s].hint;
  undefine stage[s].slot;
  undefine stage[s].result;
  undefine stage[s].way;
  undefine stage[s].flip;
  undefine stage[s].outcome;
  undefine stage[s].probe;
end;

procedure clear_replay(d : Depth);
begin
  replay[d].state := Empty;
  undefine replay[d].vector;
  undefine replay[d].hint;
  undefine replay[d].flip;
  undefine replay[d].fill;
end;

procedure clear_fill(f : Fill);
begin
  fill[f].state := FillIdle;
  undefine fill[f].vector;
  undefine fill[f].victim;
  undefine fill[f].data;
end;

procedure clear_flip(e : Entry);
begin
  flip[e].state := Free;
  undefine flip[e].vector;
  undefine flip[e].way;
  undefine flip[e].updated;
  undefine flip[e].written;
  undefine flip[e].acked;
end;

function pinned(w : Way) : boolean;
begin
  return exists e : Entry do
    (flip[e].state = Active | flip[e].state = Done) & flip[e].way = w &
    (PIN_UNTIL_ACK & !flip[e].acked | !PIN_UNTIL_ACK & !flip[e].written)
  endexists;
end;

-- ways hit by lines in L2 to L4, a held L4 included
function in_use(w : Way) : boolean;
begin
  return exists s : Stage do
    s >= 2 & stage[s].valid & stage[s].result != Miss & stage[s].way = w
  endexists;
end;

function victim_ok(w : Way) : boolean;
begin
  return !pinned(w) & !in_use(w);
end;

function line_refers(e : Entry) : boolean;
begin
  return (exists s : Stage do
            s >= 3 & stage[s].valid & !isundefined(stage[s].flip) & stage[s].flip = e
          endexists) |
         (exists d : Depth do replay[d].state = WaitFlip & replay[d].flip = e endexists);
end;

function held(v : Vector) : boolean;
begin
  return fallback | exists h : Held do failed_valid[h] & failed_vector[h] = v endexists;
end;

procedure enter_failed(v : Vector);
var took : boolean;
begin
  if FAILED_TABLE & !held(v) then
    took := false;
    for h : Held do
      if !took & !failed_valid[h] then
        failed_valid[h] := true;
        failed_vector[h] := v;
        took := true;
      endif;
    endfor;
    if !took & FULL_FALLBACK then
      fallback := true;
    endif;
  endif;
end;

function vector_idle(v : Vector) : boolean;
begin
  return !(exists s : Stage do stage[s].valid & stage[s].vector = v endexists) &
         !(exists d : Depth do !isundefined(replay[d].vector) & replay[d].vector = v endexists) &
         !(exists e : Entry do flip[e].state != Free & flip[e].vector = v endexists);
end;

function pipeline_idle() : boolean;
begin
  return !(exists s : Stage do stage[s].valid endexists) &
         (forall d : Depth do replay[d].state = Empty endforall) &
         (forall f : Fill do fill[f].state = FillIdle endforall) &
         (forall e : Entry do flip[e].state = Free endforall) &
         !out_valid & queue = 0;
end;

function free_replay() : boolean;
begin
  return exists d : Depth do replay[d].state = Empty endexists;
end;

function lookup(v : Vector; var w : Way) : Result;
begin
  for x : Way do
    if row[x].valid & row[x].vector = v then
      w := x;
      return row[x].device ? HitDevice : HitHost;
    endif;
  endfor;
  return Miss;
end;

-- a row write reaches the lines that already read the set
procedure bypass(w : Way);
begin
  for s : Stage do
    if s >= 2 & stage[s].valid then
      if row[w].vector = stage[s].vector then
        stage[s].way := w;
        stage[s].result := row[w].device ? HitDevice : HitHost;
      endif;
    endif;
  endfor;
end;

-- a stated L4 stall excuses a probe behind it
procedure excuse_probe();
begin
  if exists s : Stage do stage[s].valid & stage[s].probe endexists then
    probe_excused := true;
  endif;
end;

procedure to_local(probe : boolean);
begin
  if !out_valid & queue = 0 then
    out_valid := true;
    out_probe := probe;
  else
    queue_probe[queue] := probe;
    queue := queue + 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start: any bias in the table, empty cache
-- ----------------------------------------------------------------------

ruleset bias : 0..(1 << VECTORS) - 1 do
  startstate "reset"
  var bits : 0..(1 << VECTORS) - 1;
  begin
    for s : Stage do
      clear_line(s);
    endfor;
    for w : Way do
      row[w].valid := false;
      undefine row[w].vector;
      undefine row[w].device;
    endfor;
    for e : Entry do
      clear_flip(e);
    endfor;
    for f : Fill do
      clear_fill(f);
    endfor;
    for d : Depth do
      clear_replay(d);
    endfor;
    hold := 0;
    gap := 0;
    out_valid := false;
    out_probe := false;
    queue := 0;
    for c : Count do
      queue_probe[c] := false;
    endfor;
    bits := bias;
    for v : Vector do
      table[v] := bits % 2 = 1;
      bits := bits / 2;
    endfor;
    owned := table;
    for h : Held do
      failed_valid[h] := false;
      undefine failed_vector[h];
    endfor;
    fallback := false;
    probe_on := false;
    probe_age := 0;
    probe_excused := false;
  end;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- arrive: a new AR line (arrive_vector, arrive_hint) if L1 takes it
-- event, unit: one message from outside (fill data, ownership outcome,
-- write-back acknowledgement, failed end of a return, cache clear)
ruleset arrive : boolean; arrive_vector : Vector; arrive_hint : boolean;
        event : Event; unit : 0..VECTORS-1 do
  rule "clock"
    (arrive | arrive_vector = 0 & !arrive_hint) &
    (event = NoEvent & unit = 0 |
     (event = FillReturns | event = FillFails) & unit < FILLS & fill[unit].state = FillWait |
     (event = FlipCompletes | event = FlipAborts) & unit < ENTRIES & flip[unit].state = Active |
     event = WriteAck & unit < ENTRIES & flip[unit].state = Done & flip[unit].written &
       !flip[unit].acked |
     event = ReturnFails & ERRORS & unit < VECTORS & owned[unit] & table[unit] & vector_idle(unit) |
     event = CacheClear & unit = 0 & !arrive &
       (fallback | exists h : Held do failed_valid[h] endexists) & pipeline_idle())
  ==>
  var
    w       : Way;
    r       : Result;
    moved   : boolean;
    took    : boolean;
    release : boolean;
    rel_e   : Entry;
    rel_ok  : boolean;
    new_flip  : boolean;
    new_entry : Entry;
  begin
    release := false;
    new_flip := false;

    -- outside events
    switch event
    case FillReturns:
      fill[unit].state := FillData;
      fill[unit].data := table[fill[unit].vector];
    case FillFails:
      for d : Depth do
        if replay[d].state = WaitFill & replay[d].fill = unit then
          clear_replay(d);
        endif;
      endfor;
      if !MISS_PARKS & stage[4].valid then
        if stage[4].result = Miss & stage[4].vector = fill[unit].vector then
          if RESERVE_AT_L1 then
            clear_replay(stage[4].slot);
          endif;
          clear_line(4);
        endif;
      endif;
      clear_fill(unit);
    case FlipCompletes:
      for x : Entry do
        if x = unit then
          flip[x].state := Done;
          owned[flip[x].vector] := true;
          release := true;
          rel_e := x;
          rel_ok := true;
        endif;
      endfor;
    case FlipAborts:
      for x : Entry do
        if x = unit then
          flip[x].state := Aborted;
          release := true;
          rel_e := x;
          rel_ok := !RELEASE_OUTCOME;
        endif;
      endfor;
    case WriteAck:
      for x : Entry do
        if x = unit then
          flip[x].acked := true;
          table[flip[x].vector] := true;
        endif;
      endfor;
    -- A return of the vector ended after its fill tries or dropped its
    -- write-back. The host takes the vector and the table keeps its bit.
    case ReturnFails:
      for v : Vector do
        if v = unit then
          owned[v] := false;
          for x : Way do
            if row[x].valid & row[x].vector = v then
              row[x].device := false;
            endif;
          endfor;
          enter_failed(v);
        endif;
      endfor;
    case CacheClear:
      for x : Way do
        row[x].valid := false;
        undefine row[x].vector;
        undefine row[x].device;
      endfor;
      table := owned;
      for h : Held do
        failed_valid[h] := false;
        undefine failed_vector[h];
      endfor;
      fallback := false;
    endswitch;

    -- release: replay entries, and lines from L3 until queued
    if release then
      for d : Depth do
        if replay[d].state = WaitFlip & replay[d].flip = rel_e then
          if rel_ok then
            replay[d].state := ToLocal;
          else
            clear_replay(d);
          endif;
        endif;
      endfor;
      if RELEASE_TO_L4 then
        for s : Stage do
          if s >= 3 & stage[s].valid & !isundefined(stage[s].flip) then
            if stage[s].flip = rel_e & stage[s].outcome = Pending then
              stage[s].outcome := (rel_ok & !held(stage[s].vector)) ? GoLocal : GoHost;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- memory request handshake, ready held high
    if out_valid then
      if out_probe & probe_on then
        assert probe_excused | probe_age <= LATENCY "hit later than the latency limit";
        probe_on := false;
        probe_excused := false;
        probe_age := 0;
      endif;
      out_valid := false;
      out_probe := false;
    endif;
    if queue > 0 then
      out_valid := true;
      out_probe := queue_probe[0];
      for c : Count do
        if c + 1 <= DEPTH + 1 then
          queue_probe[c] := queue_probe[c + 1];
        else
          queue_probe[c] := false;
        endif;
      endfor;
      queue := queue - 1;
    endif;

    -- update port: flip updates ahead of fills, writes spaced
    if gap = 0 then
      took := false;
      for e : Entry do
        if !took & flip[e].state = Done & !flip[e].updated then
          assert row[flip[e].way].valid & row[flip[e].way].vector = flip[e].vector
            "flip update to a way that holds another vector";
          row[flip[e].way].device := true;
          flip[e].updated := true;
          bypass(flip[e].way);
          took := true;
        endif;
      endfor;
      for f : Fill do
        if !took & fill[f].state = FillData then
          if VICTIM_AT_WRITE then
            for x : Way do
              if !took & victim_ok(x) & !row[x].valid then
                fill[f].victim := x;
                took := true;
              endif;
            endfor;
            for x : Way do
              if !took & victim_ok(x) then
                fill[f].victim := x;
                took := true;
              endif;
            endfor;
          else
            took := true;
          endif;
          if took then
            w := fill[f].victim;
            assert !pinned(w) "fill overwrote a pinned way";
            assert !in_use(w) "fill overwrote a way in use by L2 to L4";
            assert fill[f].data = owned[fill[f].vector] | held(fill[f].vector)
              "refill read an old bias bit";
            row[w].valid := true;
            row[w].vector := fill[f].vector;
            row[w].device := fill[f].data;
            bypass(w);
            for d : Depth do
              if replay[d].state = WaitFill & replay[d].fill = f then
                replay[d].state := Ready;
                undefine replay[d].fill;
              endif;
            endfor;
            clear_fill(f);
          endif;
        endif;
      endfor;
      if took then
        hold := 2;
        gap := UPDATE_SPACING ? 5 : 2;
      endif;
    endif;

    -- write-back of completed flips
    for e : Entry do
      if flip[e].state = Done & flip[e].updated & !flip[e].written then
        flip[e].written := true;
      endif;
    endfor;

    -- released flip waiters to the local queue
    for d : Depth do
      if replay[d].state = ToLocal then
        if !held(replay[d].vector) then
          assert owned[replay[d].vector] "local read of a host-bias page";
          to_local(false);
          if probe_on then
            probe_excused := true;
          endif;
        endif;
        clear_replay(d);
      endif;
    endfor;

    -- L4 dispatch
    if stage[4].valid then
      alias l : stage[4] do
        moved := true;
        if l.outcome = GoLocal then
          assert owned[l.vector] "local read of a host-bias page";
          to_local(l.probe);
        elsif l.outcome = GoHost then
          if l.probe then
            probe_on := false;
            probe_excused := false;
            probe_age := 0;
          endif;
          l.probe := false;
        elsif !isundefined(l.flip) then
          assert flip[l.flip].state = Active "line queued on a released flip";
          if RESERVE_AT_L1 then
            replay[l.slot].state := WaitFlip;
            replay[l.slot].vector := l.vector;
            replay[l.slot].hint := l.hint;
            replay[l.slot].flip := l.flip;
          elsif free_replay() then
            for d : Depth do
              if moved & replay[d].state = Empty then
                replay[d].state := WaitFlip;
                replay[d].vector := l.vector;
                replay[d].hint := l.hint;
                replay[d].flip := l.flip;
                moved := false;
              endif;
            endfor;
            moved := true;
          else
            moved := false;
            excuse_probe();
          endif;
        elsif l.result = Miss then
          -- join or start a fill
          took := false;
          for f : Fill do
            if !took & fill[f].state != FillIdle & fill[f].vector = l.vector then
              took := true;
            endif;
          endfor;
          for f : Fill do
            if !took & fill[f].state = FillIdle then
              fill[f].state := FillWait;
              fill[f].vector := l.vector;
              if !VICTIM_AT_WRITE then
                for x : Way do
                  if isundefined(fill[f].victim) & !pinned(x) then
                    fill[f].victim := x;
                  endif;
                endfor;
                if isundefined(fill[f].victim) then
                  fill[f].victim := 0;
                endif;
              endif;
              took := true;
            endif;
          endfor;
          if !took then
            moved := false;
            excuse_probe();
          elsif !MISS_PARKS then
            moved := false;
          else
            for f : Fill do
              if fill[f].state != FillIdle & fill[f].vector = l.vector then
                if RESERVE_AT_L1 then
                  replay[l.slot].state := WaitFill;
                  replay[l.slot].vector := l.vector;
                  replay[l.slot].hint := l.hint;
                  replay[l.slot].fill := f;
                elsif free_replay() then
                  for d : Depth do
                    if moved & replay[d].state = Empty then
                      replay[d].state := WaitFill;
                      replay[d].vector := l.vector;
                      replay[d].hint := l.hint;
                      replay[d].fill := f;
                      moved := false;
                    endif;
                  endfor;
                  moved := true;
                else
                  moved := false;
                  excuse_probe();
                endif;
              endif;
            endfor;
          endif;
        elsif l.result = HitDevice then
          assert owned[l.vector] "local read of a host-bias page";
          to_local(l.probe);
        else
          -- host bias: flip allocation or host read
          assert !exists e : Entry do flip[e].state = Active & flip[e].vector = l.vector endexists
            "line passed a starting flip";
          took := false;
          if l.hint & !held(l.vector) &
             !exists e : Entry do flip[e].state != Free & flip[e].vector = l.vector endexists then
            if !RESERVE_AT_L1 & !free_replay() then
              moved := false;
              excuse_probe();
              took := true;
            endif;
            for e : Entry do
              if !took & flip[e].state = Free then
                flip[e].state := Active;
                flip[e].vector := l.vector;
                flip[e].way := l.way;
                flip[e].updated := false;
                flip[e].written := false;
                flip[e].acked := false;
                new_flip := true;
                new_entry := e;
                took := true;
                if RESERVE_AT_L1 then
                  replay[l.slot].state := WaitFlip;
                  replay[l.slot].vector := l.vector;
                  replay[l.slot].hint := l.hint;
                  replay[l.slot].flip := e;
                else
                  for d : Depth do
                    if took & replay[d].state = Empty then
                      replay[d].state := WaitFlip;
                      replay[d].vector := l.vector;
                      replay[d].hint := l.hint;
                      replay[d].flip := e;
                      took := false;
                    endif;
                  endfor;
                  took := true;
                endif;
              endif;
            endfor;
          endif;
        endif;

        if moved then
          if l.probe & l.outcome != GoLocal & l.result != HitDevice then
            probe_on := false;
            probe_excused := false;
            probe_age := 0;
          endif;
          if RESERVE_AT_L1 & replay[l.slot].state = Reserved then
            clear_replay(l.slot);
          endif;
          clear_line(4);
        endif;
      end;
    endif;

    -- L3 to L4: page compare
    if stage[3].valid & !stage[4].valid then
      stage[4] := stage[3];
      clear_line(3);
      alias l : stage[4] do
        if held(l.vector) & l.outcome = GoLocal then
          l.outcome := GoHost;
        endif;
        if (l.result = HitHost | held(l.vector)) & l.outcome = Pending & isundefined(l.flip) then
          for e : Entry do
            if flip[e].state != Free & flip[e].vector = l.vector &
               (L3_SEES_NEW_FLIP | !(new_flip & e = new_entry)) then
              switch flip[e].state
              case Active:
                l.flip := e;
              case Done:
                l.outcome := held(l.vector) ? GoHost : GoLocal;
              case Aborted:
                l.outcome := GoHost;
              endswitch;
            endif;
          endfor;
          if held(l.vector) & isundefined(l.flip) & l.outcome = Pending then
            l.outcome := GoHost;
          endif;
        endif;
      end;
    endif;

    -- L2 to L3
    if stage[2].valid & !stage[3].valid then
      stage[3] := stage[2];
      clear_line(2);
    endif;

    -- L1 to L2: tag and bias read, not during an update hold
    if stage[1].valid & !stage[2].valid & hold = 0 then
      stage[2] := stage[1];
      clear_line(1);
      r := lookup(stage[2].vector, w);
      stage[2].result := r;
      if r != Miss then
        stage[2].way := w;
      endif;

      -- the probe is a device-bias hit at its read
      if stage[2].probe & r != HitDevice then
        stage[2].probe := false;
        probe_on := false;
        probe_excused := false;
        probe_age := 0;
      endif;
    endif;

    -- L1: parked lines first, then a new line with a reserved entry
    if !stage[1].valid then
      took := false;
      for d : Depth do
        if !took & replay[d].state = Ready then
          stage[1].valid := true;
          stage[1].vector := replay[d].vector;
          stage[1].hint := replay[d].hint;
          stage[1].outcome := Pending;
          stage[1].probe := false;
          if RESERVE_AT_L1 then
            stage[1].slot := d;
            replay[d].state := Reserved;
            undefine replay[d].vector;
            undefine replay[d].hint;
          else
            clear_replay(d);
          endif;
          took := true;
        endif;
      endfor;
      if !took & arrive & (!RESERVE_AT_L1 | free_replay()) then
        stage[1].valid := true;
        stage[1].vector := arrive_vector;
        stage[1].hint := arrive_hint;
        stage[1].outcome := Pending;
        stage[1].probe := false;
        if RESERVE_AT_L1 then
          took := false;
          for d : Depth do
            if !took & replay[d].state = Empty then
              replay[d].state := Reserved;
              stage[1].slot := d;
              took := true;
            endif;
          endfor;
        endif;
        if !probe_on then
          stage[1].probe := true;
          probe_on := true;
          probe_age := 0;
          probe_excused := false;
        endif;
      endif;
    endif;

    -- entries done with
    for e : Entry do
      if flip[e].state = Done & flip[e].acked & !line_refers(e) |
         flip[e].state = Aborted & !line_refers(e) then
        clear_flip(e);
      endif;
    endfor;

    -- counters
    if hold > 0 then
      hold := hold - 1;
    endif;
    if gap > 0 then
      gap := gap - 1;
    endif;
    if probe_on then
      if probe_age < LATENCY + 2 then
        probe_age := probe_age + 1;
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "one entry per vector"
  forall e : Entry do forall f : Entry do
    (e != f & flip[e].state != Free & flip[f].state != Free) -> flip[e].vector != flip[f].vector
  endforall endforall;

invariant "one way per vector"
  forall x : Way do forall y : Way do
    (x != y & row[x].valid & row[y].valid) -> row[x].vector != row[y].vector
  endforall endforall;

liveness "every line leaves the lookup"
  !PROGRESS |
  (forall s : Stage do !stage[s].valid endforall) &
  (forall d : Depth do replay[d].state = Empty endforall);
