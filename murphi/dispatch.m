-- Dispatcher pipeline and shared tables

const
  -- 1 progress pipeline, 2 fetch rule, 3 context row port
  PART: 1;

  -- cap counts only sent one-leg entries, and the row port has no lock
  FIRST_PLAN: false;
  -- progress accesses may start on any cycle
  ANY_CYCLE_START: false;
  -- progress pipeline without the same-context bypass (bad-input check)
  NO_BYPASS: false;
  -- fetch-ahead may skip past a chunk that is not yet fetched
  FETCH_ANY_ORDER: false;
  -- a leg counts as blocked only when its cap holds it, not a full staging
  RELEASE_ON_CAP_ONLY: false;

  -- progress pipeline
  CONTEXTS: 2;
  VALUES: 4;

  -- fetch rule
  WRITES: 2;
  CHUNKS: 2;
  STAGING: 2;
  CAP: 1;

  -- context row users, each owning one field of the run-time half
  MERGER: 0;
  SUPERVISOR: 1;
  DISPATCHER: 2;
  UNITS: 3;
  UPDATES: 2;

type
  context_t: 0..CONTEXTS - 1;
  value_t: 0..VALUES - 1;
  stage_t: 1..4;

  progress_stage_t: record
    valid: boolean;
    context: context_t;
    rdata: value_t;
    value: value_t;
    expect: value_t;
  end;

  leg_t: 0..1;
  write_t: 0..WRITES - 1;
  chunk_t: 0..CHUNKS - 1;
  slot_t: 0..STAGING - 1;

  staging_entry_t: record
    valid: boolean;
    write: write_t;
    chunk: chunk_t;
    owner: leg_t;
    age: slot_t;
    need: array [leg_t] of boolean;
  end;

  leg_progress_t: record
    order: array [write_t] of write_t;
    position: 0..WRITES;
    copied: 0..CHUNKS;
  end;

  unit_t: 0..UNITS - 1;
  phase_t: enum { U_IDLE, U_READ, U_DATA, U_WRITE };

  row_t: array [unit_t] of 0..UPDATES;

  row_unit_t: record
    phase: phase_t;
    left: 0..UPDATES;
    copy: row_t;
  end;

var
  -- progress pipeline
  pipe: array [stage_t] of progress_stage_t;
  progress: array [context_t] of value_t;
  started: array [context_t] of value_t;
  next_even: boolean;

  -- fetch rule
  staging: array [slot_t] of staging_entry_t;
  leg: array [leg_t] of leg_progress_t;
  fetched: array [write_t] of array [chunk_t] of boolean;
  released: array [write_t] of array [chunk_t] of boolean;
  refetched: boolean;

  -- context row
  row: row_t;
  unit: array [unit_t] of row_unit_t;
  locked: boolean;
  holder: unit_t;

------------------------------------------------------------------------------
-- progress table read-modify-write

procedure ClearStage(s: stage_t);
begin
  pipe[s].valid := false;
  undefine pipe[s].context;
  undefine pipe[s].rdata;
  undefine pipe[s].value;
  undefine pipe[s].expect;
end;

ruleset start: boolean; c: context_t do
  rule "progress cycle"
    PART = 1 & (start -> (next_even | ANY_CYCLE_START)) & (!start -> c = 0)
  ==>
  var base: value_t;
  begin
    -- check the single SRAM port
    assert !(pipe[1].valid & pipe[4].valid)
      "progress SRAM read and write in one cycle";

    -- read in stage one
    if pipe[1].valid then
      pipe[1].rdata := progress[pipe[1].context];
    endif;

    -- modify in stage two, taking the newest older value of the context
    if pipe[2].valid then
      base := pipe[2].rdata;
      if !NO_BYPASS then
        if pipe[4].valid & pipe[4].context = pipe[2].context then
          base := pipe[4].value;
        endif;
        if pipe[3].valid & pipe[3].context = pipe[2].context then
          base := pipe[3].value;
        endif;
      endif;
      pipe[2].value := (base + 1) % VALUES;
    endif;

    -- write back in stage four
    if pipe[4].valid then
      assert pipe[4].value = pipe[4].expect "progress update lost";
      progress[pipe[4].context] := pipe[4].value;
    endif;

    -- advance
    pipe[4] := pipe[3];
    pipe[3] := pipe[2];
    pipe[2] := pipe[1];
    if start then
      started[c] := (started[c] + 1) % VALUES;
      pipe[1].valid := true;
      pipe[1].context := c;
      undefine pipe[1].rdata;
      undefine pipe[1].value;
      pipe[1].expect := started[c];
    else
      ClearStage(1);
    endif;
    next_even := !next_even;
  end;
endruleset;

------------------------------------------------------------------------------
-- fetch rule

function Other(l: leg_t): leg_t;
begin
  return 1 - l;
end;

function CurrentWrite(l: leg_t): write_t;
begin
  return leg[l].order[leg[l].position];
end;

function HasCopied(l: leg_t; w: write_t; c: chunk_t): boolean;
begin
  for i: write_t do
    if leg[l].order[i] = w then
      return i < leg[l].position
        | (i = leg[l].position & c < leg[l].copied);
    endif;
  endfor;
  return false;
end;

function Holds(w: write_t; c: chunk_t): boolean;
begin
  for s: slot_t do
    if staging[s].valid & staging[s].write = w & staging[s].chunk = c then
      return true;
    endif;
  endfor;
  return false;
end;

function Occupied(): 0..STAGING;
var n: 0..STAGING;
begin
  n := 0;
  for s: slot_t do
    if staging[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- An entry counts against a leg while the other leg must still copy it. The
-- specification counts every entry fetched for the leg, the first plan only
-- those that the leg has already sent.
function Counts(s: slot_t; l: leg_t): boolean;
begin
  if !staging[s].valid then
    return false;
  endif;
  if FIRST_PLAN then
    return staging[s].need[Other(l)] & !staging[s].need[l];
  endif;
  return staging[s].need[Other(l)] & staging[s].owner = l;
end;

function CapCount(l: leg_t): 0..STAGING;
var n: 0..STAGING;
begin
  n := 0;
  for s: slot_t do
    if Counts(s, l) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Waiting(l: leg_t): boolean;
begin
  return leg[l].position < WRITES
    & !Holds(CurrentWrite(l), leg[l].copied);
end;

-- The first plan releases only when both legs are held by the cap.
function Blocked(l: leg_t): boolean;
begin
  return Waiting(l)
    & (CapCount(l) >= CAP
       | (!FIRST_PLAN & !RELEASE_ON_CAP_ONLY & Occupied() = STAGING));
end;

function Releasable(s: slot_t; l: leg_t): boolean;
begin
  return Counts(s, l) & !staging[s].need[l];
end;

function Oldest(s: slot_t; l: leg_t): boolean;
begin
  return Releasable(s, l)
    & !exists t: slot_t do
        Releasable(t, l) & staging[t].age < staging[s].age
      endexists;
end;

procedure FreeEntry(s: slot_t);
begin
  for t: slot_t do
    if staging[t].valid & staging[t].age > staging[s].age then
      staging[t].age := staging[t].age - 1;
    endif;
  endfor;
  staging[s].valid := false;
  undefine staging[s].write;
  undefine staging[s].chunk;
  undefine staging[s].owner;
  undefine staging[s].age;
  undefine staging[s].need;
end;

-- fetch ahead in offset order inside the leg's current XFER_RDY
ruleset l: leg_t; c: chunk_t; s: slot_t do
  rule "fetch a chunk"
    PART = 2 & leg[l].position < WRITES
    & c >= leg[l].copied & !Holds(CurrentWrite(l), c)
    & (FETCH_ANY_ORDER
       | forall b: chunk_t do
           (b >= leg[l].copied & b < c) -> Holds(CurrentWrite(l), b)
         endforall)
    & !staging[s].valid & CapCount(l) < CAP
  ==>
  var w: write_t;
  begin
    w := CurrentWrite(l);
    if fetched[w][c] then
      assert released[w][c] "chunk fetched twice without a release";
      refetched := true;
      released[w][c] := false;
    endif;
    fetched[w][c] := true;
    staging[s].valid := true;
    staging[s].write := w;
    staging[s].chunk := c;
    staging[s].owner := l;
    staging[s].age := Occupied() - 1;
    staging[s].need[l] := true;
    staging[s].need[Other(l)] := !HasCopied(Other(l), w, c);
  end;
endruleset;

-- copy the next chunk in offset order into a lane buffer
ruleset l: leg_t; s: slot_t do
  rule "leg copies a chunk"
    PART = 2 & leg[l].position < WRITES & staging[s].valid
    & staging[s].write = CurrentWrite(l) & staging[s].chunk = leg[l].copied
  ==>
  begin
    assert staging[s].need[l] "chunk copied twice by one leg";
    staging[s].need[l] := false;
    if !staging[s].need[Other(l)] then
      FreeEntry(s);
    endif;
    if leg[l].copied + 1 = CHUNKS then
      leg[l].copied := 0;
      leg[l].position := leg[l].position + 1;
    else
      leg[l].copied := leg[l].copied + 1;
    endif;
  end;
endruleset;

-- release each leg's oldest entry that it has copied and that counts against it
rule "release when both legs are blocked"
  PART = 2 & Blocked(0) & Blocked(1)
  & exists s: slot_t do Releasable(s, 0) | Releasable(s, 1) endexists
==>
var victim: array [leg_t] of 0..STAGING;
begin
  for l: leg_t do
    victim[l] := STAGING;
    for s: slot_t do
      if Oldest(s, l) then
        victim[l] := s;
      endif;
    endfor;
  endfor;

  for l: leg_t do
    if victim[l] < STAGING then
      released[staging[victim[l]].write][staging[victim[l]].chunk] := true;
      FreeEntry(victim[l]);
    endif;
  endfor;
end;

rule "all writes copied"
  PART = 2 & leg[0].position = WRITES & leg[1].position = WRITES
==>
begin
end;

------------------------------------------------------------------------------
-- context row port

function Granted(u: unit_t; write: boolean): boolean;
begin
  if write then
    return unit[u].phase = U_WRITE;
  else
    return unit[u].phase = U_READ & (FIRST_PLAN | !locked);
  endif;
end;

-- Each cycle the arbiter grants the port to at most one access. Any grant
-- order is explored, so the result holds for every fair arbiter.
ruleset g: unit_t; write: boolean do
  rule "row port cycle"
    PART = 3 & Granted(g, write)
  ==>
  begin
    -- read data returns one cycle after its grant
    for u: unit_t do
      if unit[u].phase = U_DATA then
        unit[u].copy[u] := unit[u].copy[u] + 1;
        unit[u].phase := U_WRITE;
      endif;
    endfor;

    if write then
      -- check that the write-back keeps every other unit's field
      for u: unit_t do
        if u != g then
          if u = MERGER then
            assert unit[g].copy[u] = row[u] "first RESPONSE status lost";
          elsif u = SUPERVISOR then
            assert unit[g].copy[u] = row[u] "leg state lost";
          elsif u = DISPATCHER then
            assert unit[g].copy[u] = row[u] "transfer tag lost";
          endif;
        endif;
      endfor;
      row := unit[g].copy;
      undefine unit[g].copy;
      unit[g].left := unit[g].left - 1;
      if unit[g].left > 0 then
        unit[g].phase := U_READ;
      else
        unit[g].phase := U_IDLE;
      endif;
      if !FIRST_PLAN then
        locked := false;
        undefine holder;
      endif;
    else
      unit[g].copy := row;
      unit[g].phase := U_DATA;
      if !FIRST_PLAN then
        locked := true;
        holder := g;
      endif;
    endif;
  end;
endruleset;

rule "row port idle cycle"
  PART = 3
  & exists u: unit_t do unit[u].phase = U_DATA endexists
  & !exists u: unit_t do Granted(u, false) | Granted(u, true) endexists
==>
begin
  for u: unit_t do
    if unit[u].phase = U_DATA then
      unit[u].copy[u] := unit[u].copy[u] + 1;
      unit[u].phase := U_WRITE;
    endif;
  endfor;
end;

rule "all row updates written"
  PART = 3 & forall u: unit_t do unit[u].phase = U_IDLE endforall
==>
begin
end;

------------------------------------------------------------------------------

ruleset swap_a: boolean; swap_b: boolean do
  startstate
  begin
    for s: stage_t do
      ClearStage(s);
    endfor;
    for c: context_t do
      progress[c] := 0;
      started[c] := 0;
    endfor;
    next_even := true;

    for s: slot_t do
      staging[s].valid := false;
      undefine staging[s].write;
      undefine staging[s].chunk;
      undefine staging[s].owner;
      undefine staging[s].age;
      undefine staging[s].need;
    endfor;
    for w: write_t do
      for c: chunk_t do
        fetched[w][c] := false;
        released[w][c] := false;
      endfor;
    endfor;
    refetched := false;
    for l: leg_t do
      for w: write_t do
        leg[l].order[w] := w;
      endfor;
      leg[l].position := 0;
      leg[l].copied := 0;
    endfor;

    -- each target asks for the writes in an order of its own
    if PART = 2 then
      if swap_a then
        for w: write_t do
          leg[0].order[w] := WRITES - 1 - w;
        endfor;
      endif;
      if swap_b then
        for w: write_t do
          leg[1].order[w] := WRITES - 1 - w;
        endfor;
      endif;
    endif;

    for u: unit_t do
      row[u] := 0;
      unit[u].phase := U_IDLE;
      unit[u].left := 0;
      undefine unit[u].copy;
      if PART = 3 then
        unit[u].phase := U_READ;
        unit[u].left := UPDATES;
      endif;
    endfor;
    locked := false;
    undefine holder;
  end;
endruleset;

-- Under the even-cycle rule no access is ever one stage behind another, so the
-- stage-three bypass never fires.
invariant "stage-three bypass unused"
  PART != 1 | ANY_CYCLE_START | !(pipe[2].valid & pipe[3].valid);

invariant "one row access between read and write-back"
  PART != 3 | FIRST_PLAN
  | (forall u: unit_t do
       forall v: unit_t do
         (u != v & (unit[u].phase = U_DATA | unit[u].phase = U_WRITE))
           -> !(unit[v].phase = U_DATA | unit[v].phase = U_WRITE)
       endforall
     endforall);

liveness "every write copied by both legs"
  PART != 2 | (leg[0].position = WRITES & leg[1].position = WRITES);

liveness "every row update written"
  PART != 3 | forall u: unit_t do unit[u].phase = U_IDLE endforall;

cover "bypass into a back-to-back access"
  PART != 1
  | (pipe[2].valid & pipe[4].valid & pipe[2].context = pipe[4].context);

cover "release under the cap"
  PART != 2
  | exists w: write_t do exists c: chunk_t do released[w][c] endexists endexists;

cover "refetch after a release"
  PART != 2 | refetched;

cover "row read held off by the lock"
  PART != 3 | FIRST_PLAN
  | (locked & exists u: unit_t do u != holder & unit[u].phase = U_READ endexists);
