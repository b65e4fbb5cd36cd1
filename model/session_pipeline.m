-- ============================================================================
-- session_pipeline.m: issue window to verdict link, cycle by cycle, as the RTL
-- ============================================================================
-- One rule firing is one clock cycle. Every register below is one of the RTL
-- (issue_window, session_tracker, rule_walker, verdict_unit), and each cycle
-- computes its signals from the registers as they stand before the edge.

const
  -- 0 the RTL; 1 records by context number; 2 entry written at walk end,
  -- before the value check; 3 window against context occupancy; 4 window
  -- ignores sessions in flight; 5 no forwarding from the write-back
  -- register; 6 forward of the written word alone, not the merged entry
  VARIANT       : 0;

  SESSIONS      : 2;
  QUEUE         : 2;
  WINDOW        : 2;
  CONTEXTS      : 2;
  OUTPUT        : 2;
  STEPS         : 1;
  TXNS          : 1;
  COUNTS        : 2;
  SESSION_LIMIT : 2;
  -- AHB session accesses that take the bank from the write-back register
  AHB_HOLD      : true;
  AGES          : SESSION_LIMIT;

type
  session_t : scalarset(SESSIONS);
  context_t : 0..CONTEXTS-1;
  queue_t   : 0..QUEUE;
  fifo_t    : 0..CONTEXTS;
  out_t     : 0..OUTPUT;
  depth_t   : 1..STEPS;
  txn_t     : 0..TXNS-1;
  count_t   : 0..COUNTS-1;
  age_t     : 0..AGES;

  -- a request drop is a value check failure, at the end of its walk
  kind_t : enum { REQ_PASS, REQ_DROP, RESPONSE };

  entry_t : record
    txn         : txn_t;
    outstanding : boolean;
    requests    : count_t;
    drops       : count_t;
  end;

  descriptor_t : record
    session : session_t;
    kind    : kind_t;
    txn     : txn_t;
    depth   : depth_t;
    age     : age_t;
    expect  : boolean;
  end;

  -- write_pending and record_pending of rule_walker, the context fields,
  -- the tracker's per-context entry capture (entry_count, entry_low) and
  -- the completion result
  context_rec_t : record
    write_pending  : boolean;
    record_pending : boolean;
    read           : boolean;
    done           : boolean;
    adu            : descriptor_t;
    entry          : entry_t;
    pass           : boolean;
  end;

  issue_rec_t : record
    valid   : boolean;
    context : context_t;
    adu     : descriptor_t;
  end;

  -- flight and check stages of the session read; entry is the forwarded
  -- entry when forward is set, else the macro capture
  read_rec_t : record
    valid   : boolean;
    context : context_t;
    forward : boolean;
    held    : boolean;
    entry   : entry_t;
  end;

  slot_rec_t : record
    valid   : boolean;
    context : context_t;
  end;

  write_rec_t : record
    valid   : boolean;
    session : session_t;
    entry   : entry_t;
    word    : entry_t;
  end;

  record_t : record
    session : session_t;
    age     : age_t;
    pass    : boolean;
    expect  : boolean;
  end;

var
  queue        : array [0..QUEUE-1] of descriptor_t;
  queue_fill   : queue_t;
  issue        : issue_rec_t;
  flight       : read_rec_t;
  check        : read_rec_t;
  contexts     : array [context_t] of context_rec_t;
  next_walk    : slot_rec_t;
  read_slot    : slot_rec_t;
  compare_slot : slot_rec_t;
  verdict_fifo : array [0..CONTEXTS-1] of context_t;
  verdict_fill : fifo_t;
  write_fifo   : array [0..CONTEXTS-1] of context_t;
  write_fill   : fifo_t;
  write_back   : write_rec_t;
  table        : array [session_t] of entry_t;
  output       : array [0..OUTPUT-1] of record_t;
  out_fill     : out_t;
  reference    : array [session_t] of entry_t;
  in_flight    : array [session_t] of age_t;

-- ----------------------------------------------------------------------------
-- Entry update, shared by the pipeline and the sequential reference
-- ----------------------------------------------------------------------------

function count_up(count : count_t) : count_t;
begin
  return (count + 1) % COUNTS;
end;

function matches(entry : entry_t; adu : descriptor_t) : boolean;
begin
  return entry.outstanding & entry.txn = adu.txn;
end;

function updated(entry : entry_t; adu : descriptor_t) : entry_t;
var next : entry_t;
begin
  next := entry;
  switch adu.kind
  case REQ_PASS:
    next.txn := adu.txn;
    next.outstanding := true;
    next.requests := count_up(next.requests);
  case REQ_DROP:
    next.drops := count_up(next.drops);
  case RESPONSE:
    if matches(entry, adu) then
      next.outstanding := false;
    else
      next.drops := count_up(next.drops);
    endif;
  endswitch;
  if !next.outstanding then
    undefine next.txn;
  endif;
  return next;
end;

-- unsafe variant 2: a walk that matched is written as a pass
function written_at_walk_end(entry : entry_t; adu : descriptor_t) : entry_t;
var next : entry_t;
begin
  next := entry;
  next.txn := adu.txn;
  next.outstanding := true;
  next.requests := count_up(next.requests);
  return next;
end;

-- unsafe variant 6: the earlier RTL's write-back data, where only the
-- written word was right (a passing response wrote the low word with the
-- request count raised in the unwritten high word, and a drop wrote the
-- high word with the ADU's own fields in the unwritten low word)
function written_word(entry : entry_t; adu : descriptor_t; pass : boolean) : entry_t;
var next : entry_t;
begin
  next := updated(entry, adu);
  if pass & adu.kind = RESPONSE then
    next.requests := count_up(next.requests);
  elsif !pass then
    next.outstanding := adu.kind != RESPONSE;
    next.txn := adu.txn;
  endif;
  if !next.outstanding then
    undefine next.txn;
  endif;
  return next;
end;

-- ----------------------------------------------------------------------------
-- Issue conditions
-- ----------------------------------------------------------------------------

-- context_pending of rule_walker: the write-pending flag, seen clear in the
-- cycle that loads the write-back register
function in_flight_session(s : session_t; clearing : context_t; clears : boolean) : boolean;
begin
  if VARIANT = 4 then
    return false;
  endif;
  for c : context_t do
    if contexts[c].write_pending | contexts[c].record_pending then
      if contexts[c].adu.session = s then
        if VARIANT = 3 & contexts[c].record_pending then
          return true;
        endif;
        if contexts[c].write_pending & !(clears & clearing = c) then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function settled(s : session_t) : boolean;
begin
  for i : 0..QUEUE-1 do
    if i < queue_fill & queue[i].session = s then return false; endif;
  endfor;
  if issue.valid & issue.adu.session = s then return false; endif;
  for c : context_t do
    if contexts[c].write_pending & contexts[c].adu.session = s then
      return false;
    endif;
  endfor;
  return !(write_back.valid & write_back.session = s);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Input 0 is an idle stream, 1 and 2 passing requests of depth 1 and 2,
-- 3 a request of depth 1 that fails the value check, 4 a response. hold is
-- an AHB session access that has waited too long and takes the bank in
-- this cycle: the write-back register keeps its write and a read that is
-- not forwarded waits. It is chosen only while the write-back register is
-- full and a descriptor waits in the issue register, where it decides
-- between a forwarded read and a delayed write.
ruleset s : session_t; txn : txn_t; input : 0..4; ready : boolean; hold : boolean do
  rule "cycle"
    (input = 0 | (queue_fill < QUEUE & in_flight[s] < SESSION_LIMIT))
    & (input != 2 | STEPS >= 2)
    & (!hold | (AHB_HOLD & write_back.valid & issue.valid))
  ==>
  var going           : boolean;
      pop             : boolean;
      pop_context     : context_t;
      leaving         : boolean;
      record_pop      : boolean;
      record_context  : context_t;
      ending          : boolean;
      continuing      : boolean;
      offer           : boolean;
      start_new       : boolean;
      forward         : boolean;
      consume         : boolean;
      found           : boolean;
      removed         : boolean;
      free            : context_t;
      picked          : 0..QUEUE;
      head            : record_t;
      adu             : descriptor_t;
      read_entry      : entry_t;
      walk_push       : boolean;
      walk_context    : context_t;
      check_push      : boolean;
      check_context   : context_t;
      next_contexts   : array [context_t] of context_rec_t;
      next_write      : write_rec_t;
      next_flight     : read_rec_t;
      next_read_slot  : slot_rec_t;
      next_next_walk  : slot_rec_t;
  begin
    -- ------------------------------------------------------------------
    -- Signals, from the registers before the edge
    -- ------------------------------------------------------------------
    going := write_back.valid & !hold;
    pop := write_fill > 0 & (!write_back.valid | going);
    if pop then
      pop_context := write_fifo[0];
    else
      pop_context := 0;
    endif;

    leaving := out_fill > 0 & ready;
    -- verdict_pop: a record enters the link while the skid buffer is empty
    record_pop := false;
    record_context := 0;
    if out_fill < OUTPUT then
      if VARIANT = 1 then
        for c : context_t do
          if !record_pop & contexts[c].record_pending & contexts[c].done then
            record_pop := true;
            record_context := c;
          endif;
        endfor;
      elsif verdict_fill > 0 then
        record_pop := true;
        record_context := verdict_fifo[0];
      endif;
    endif;

    -- lane ring: the compare register ends or continues its walk
    ending := false;
    continuing := false;
    if compare_slot.valid then
      if contexts[compare_slot.context].adu.depth = 1 then
        ending := true;
      else
        continuing := true;
      endif;
    endif;

    -- issue register: a read of the session in the write-back register is
    -- forwarded and needs no macro cycle, other reads wait behind a write
    -- or an AHB access
    forward := false;
    consume := false;
    offer := false;
    if issue.valid then
      forward := write_back.valid & write_back.session = issue.adu.session;
      consume := (forward | (!going & !hold))
                 & (issue.adu.kind = RESPONSE | !next_walk.valid);
      offer := consume & issue.adu.kind != RESPONSE;
      -- the macro read sees the table as it stands before this edge
      if forward & VARIANT = 6 then
        read_entry := write_back.word;
      elsif forward & VARIANT != 5 then
        read_entry := write_back.entry;
      else
        read_entry := table[issue.adu.session];
      endif;
    endif;
    start_new := (!compare_slot.valid | ending) & (next_walk.valid | offer);

    -- window pick, with the lowest free context
    found := false;
    free := 0;
    for c : context_t do
      if !found & !contexts[c].write_pending & !contexts[c].record_pending then
        found := true;
        free := c;
      endif;
    endfor;
    picked := QUEUE;
    if found & (!issue.valid | consume) then
      for i : 0..WINDOW-1 do
        if picked = QUEUE & i < queue_fill
           & !in_flight_session(queue[i].session, pop_context, pop)
           & forall j : 0..QUEUE-1 do
               j >= i | queue[j].session != queue[i].session
             end then
          picked := i;
        endif;
      endfor;
    endif;

    -- completions: the walk's result first, then the session check's
    walk_push := ending;
    walk_context := 0;
    if ending then
      walk_context := compare_slot.context;
    endif;
    check_push := false;
    check_context := 0;
    if check.valid then
      if contexts[check.context].adu.kind = RESPONSE then
        check_push := true;
        check_context := check.context;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Edge
    -- ------------------------------------------------------------------
    next_contexts := contexts;

    -- verdict link; an age counts the older ADUs of its session not yet sent
    if leaving then
      head := output[0];
      if head.age != 0 then
        error "order: record out of acceptance order";
      endif;
      if head.pass != head.expect then
        error "data: verdict differs from the sequential result";
      endif;
      for j : 0..OUTPUT-2 do
        output[j] := output[j+1];
      endfor;
      undefine output[OUTPUT-1];
      out_fill := out_fill - 1;
      for j : 0..QUEUE-1 do
        if j < queue_fill & queue[j].session = head.session then
          queue[j].age := queue[j].age - 1;
        endif;
      endfor;
      if issue.valid & issue.adu.session = head.session then
        issue.adu.age := issue.adu.age - 1;
      endif;
      for c : context_t do
        if contexts[c].record_pending & contexts[c].adu.session = head.session then
          next_contexts[c].adu.age := contexts[c].adu.age - 1;
        endif;
      endfor;
      for j : 0..OUTPUT-1 do
        if j < out_fill & output[j].session = head.session then
          output[j].age := output[j].age - 1;
        endif;
      endfor;
      in_flight[head.session] := in_flight[head.session] - 1;
    endif;

    -- record into the link register or the skid buffer
    if record_pop then
      alias done : contexts[record_context] do
        if !done.done then
          error "verdict unit: context sent before its record";
        endif;
        output[out_fill].session := done.adu.session;
        output[out_fill].age := next_contexts[record_context].adu.age;
        output[out_fill].pass := done.pass;
        output[out_fill].expect := done.adu.expect;
        out_fill := out_fill + 1;
      end;
      next_contexts[record_context].record_pending := false;
      -- the sent context leaves the completion order (the head, but for
      -- variant 1)
      removed := false;
      for j : 0..CONTEXTS-1 do
        if j < verdict_fill then
          if verdict_fifo[j] = record_context then
            removed := true;
          endif;
          if removed then
            if j + 1 < verdict_fill then
              verdict_fifo[j] := verdict_fifo[j+1];
            else
              undefine verdict_fifo[j];
            endif;
          endif;
        endif;
      endfor;
      verdict_fill := verdict_fill - 1;
    endif;

    -- session table write and the write-back register
    if going then
      table[write_back.session] := write_back.entry;
    endif;
    next_write := write_back;
    if pop then
      alias ctx : contexts[pop_context] do
        if !ctx.read then
          error "tracker: write-back before the session read";
        endif;
        next_write.valid := true;
        next_write.session := ctx.adu.session;
        if VARIANT = 2 & ctx.adu.kind != RESPONSE then
          next_write.entry := written_at_walk_end(ctx.entry, ctx.adu);
        else
          next_write.entry := updated(ctx.entry, ctx.adu);
        endif;
        if VARIANT = 6 then
          next_write.word := written_word(ctx.entry, ctx.adu, ctx.pass);
        endif;
      end;
      next_contexts[pop_context].write_pending := false;
      for j : 0..CONTEXTS-1 do
        if j + 1 < write_fill then
          write_fifo[j] := write_fifo[j+1];
        else
          undefine write_fifo[j];
        endif;
      endfor;
      write_fill := write_fill - 1;
    elsif going then
      undefine next_write;
      next_write.valid := false;
    endif;

    -- check stage: the context captures the entry, a response is matched
    if check.valid then
      next_contexts[check.context].entry := check.entry;
      next_contexts[check.context].read := true;
      if check_push then
        next_contexts[check.context].pass :=
          matches(check.entry, contexts[check.context].adu);
      endif;
    endif;
    if walk_push then
      next_contexts[walk_context].pass :=
        contexts[walk_context].adu.kind = REQ_PASS;
    endif;
    if walk_push then
      next_contexts[walk_context].done := true;
      verdict_fifo[verdict_fill] := walk_context;
      verdict_fill := verdict_fill + 1;
      write_fifo[write_fill] := walk_context;
      write_fill := write_fill + 1;
    endif;
    if check_push then
      next_contexts[check_context].done := true;
      verdict_fifo[verdict_fill] := check_context;
      verdict_fill := verdict_fill + 1;
      write_fifo[write_fill] := check_context;
      write_fill := write_fill + 1;
    endif;
    check := flight;

    -- flight stage: the forwarded entry or the macro read at this edge
    undefine next_flight;
    next_flight.valid := false;
    if consume then
      next_flight.valid := true;
      next_flight.context := issue.context;
      next_flight.forward := forward;
      next_flight.held := forward & hold;
      next_flight.entry := read_entry;
    endif;
    flight := next_flight;

    -- lane ring and next walk register
    undefine next_read_slot;
    next_read_slot.valid := false;
    if continuing then
      next_read_slot.valid := true;
      next_read_slot.context := compare_slot.context;
      next_contexts[compare_slot.context].adu.depth :=
        contexts[compare_slot.context].adu.depth - 1;
    elsif start_new then
      next_read_slot.valid := true;
      if next_walk.valid then
        next_read_slot.context := next_walk.context;
      else
        next_read_slot.context := issue.context;
      endif;
    endif;
    next_next_walk := next_walk;
    if next_walk.valid then
      if start_new then
        undefine next_next_walk;
        next_next_walk.valid := false;
      endif;
    elsif offer & !start_new then
      next_next_walk.valid := true;
      next_next_walk.context := issue.context;
    endif;
    compare_slot := read_slot;
    read_slot := next_read_slot;
    next_walk := next_next_walk;
    if ending then
      undefine next_contexts[walk_context].adu.depth;
    endif;

    -- issue register and context allocation
    if consume then
      undefine issue;
      issue.valid := false;
    endif;
    if picked < QUEUE then
      adu := queue[picked];
      issue.valid := true;
      issue.context := free;
      issue.adu := adu;
      undefine next_contexts[free];
      next_contexts[free].write_pending := true;
      next_contexts[free].record_pending := true;
      next_contexts[free].read := false;
      next_contexts[free].done := false;
      next_contexts[free].adu := adu;
      for j : 0..QUEUE-2 do
        if j >= picked then queue[j] := queue[j+1]; endif;
      endfor;
      undefine queue[QUEUE-1];
      queue_fill := queue_fill - 1;
    endif;

    -- a context whose record and write-back are both done keeps nothing
    for c : context_t do
      if !next_contexts[c].write_pending & !next_contexts[c].record_pending then
        undefine next_contexts[c];
        next_contexts[c].write_pending := false;
        next_contexts[c].record_pending := false;
      endif;
    endfor;
    if next_write.valid & VARIANT != 6 then
      undefine next_write.word;
    endif;
    if next_write.valid then
      if next_write.entry.outstanding = false then
        undefine next_write.entry.txn;
      endif;
    endif;
    contexts := next_contexts;
    write_back := next_write;

    -- accepted ADU, with its sequential result as a ghost
    if input > 0 then
      adu.session := s;
      adu.txn := txn;
      switch input
      case 1, 2:
        adu.kind := REQ_PASS;
        adu.depth := input;
        adu.expect := true;
      case 3:
        adu.kind := REQ_DROP;
        adu.depth := 1;
        adu.expect := false;
      else
        adu.kind := RESPONSE;
        undefine adu.depth;
        adu.expect := matches(reference[s], adu);
      endswitch;
      adu.age := in_flight[s];
      in_flight[s] := in_flight[s] + 1;
      reference[s] := updated(reference[s], adu);
      if queue_fill >= QUEUE then
        error "queue: accepted while full";
      endif;
      queue[queue_fill] := adu;
      queue_fill := queue_fill + 1;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "cleared table"
begin
  undefine queue;
  queue_fill := 0;
  undefine issue;
  issue.valid := false;
  undefine flight;
  flight.valid := false;
  undefine check;
  check.valid := false;
  for c : context_t do
    undefine contexts[c];
    contexts[c].write_pending := false;
    contexts[c].record_pending := false;
  endfor;
  undefine next_walk;
  next_walk.valid := false;
  undefine read_slot;
  read_slot.valid := false;
  undefine compare_slot;
  compare_slot.valid := false;
  undefine verdict_fifo;
  verdict_fill := 0;
  undefine write_fifo;
  write_fill := 0;
  undefine write_back;
  write_back.valid := false;
  undefine output;
  out_fill := 0;
  for s : session_t do
    undefine table[s].txn;
    table[s].outstanding := false;
    table[s].requests := 0;
    table[s].drops := 0;
    reference[s] := table[s];
    in_flight[s] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- ADUs of a session that have read their entry and not yet loaded the
-- write-back register
function reads_in_flight(s : session_t) : age_t;
var count : age_t;
begin
  count := 0;
  for c : context_t do
    if contexts[c].write_pending & contexts[c].adu.session = s
       & !(issue.valid & issue.context = c) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  return a.outstanding = b.outstanding
         & a.requests = b.requests
         & a.drops = b.drops
         & (!a.outstanding | a.txn = b.txn);
end;

-- variant 4 drops this check to expose what the window guards against
invariant "ownership: one ADU of a session between read and write-back"
  VARIANT = 4
  | forall s : session_t do reads_in_flight(s) <= 1 end;

invariant "data: settled entry equals the sequential result"
  forall s : session_t do
    !settled(s) | same_entry(table[s], reference[s])
  end;

-- a younger ADU of a busy session, held in the window, would finish first
cover "younger ADU held back"
  exists i : 0..WINDOW-1 do
    i < queue_fill
    & queue[i].kind = RESPONSE
    & exists c : context_t do
        contexts[c].write_pending
        & contexts[c].adu.session = queue[i].session
        & contexts[c].adu.kind != RESPONSE
        & !contexts[c].done
      end
  end;

-- variant 3 waits for the record to leave, and then has nothing to forward
cover "read forwarded from the write-back register"
  VARIANT = 3 | (flight.valid & flight.forward);

cover "read forwarded while an AHB access holds the write back"
  VARIANT = 3 | (flight.valid & flight.held);
