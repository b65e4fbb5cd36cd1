-- ============================================================================
-- session_pipeline.m: issue window to verdict link, cycle by cycle
-- ============================================================================

const
  -- 0 plan, 1 records by context number, 2 entry written at walk end,
  -- 3 window against context occupancy, 4 window ignores sessions in flight,
  -- 5 no forwarding from the write-back register
  VARIANT       : 0;

  SESSIONS      : 2;
  QUEUE         : 3;
  WINDOW        : 2;
  CONTEXTS      : 2;
  OUTPUT        : 2;
  STEPS         : 2;
  TXNS          : 1;
  COUNTS        : 2;
  MATCH         : 1;
  SESSION_LIMIT : 2;
  AGES          : SESSION_LIMIT;

type
  session_t : scalarset(SESSIONS);
  context_t : 0..CONTEXTS-1;
  queue_t   : 0..QUEUE;
  fifo_t    : 0..CONTEXTS;
  out_t     : 0..OUTPUT;
  depth_t   : 1..STEPS;
  timer_t   : 0..2*STEPS-1;
  txn_t     : 0..TXNS-1;
  count_t   : 0..COUNTS-1;
  age_t     : 0..AGES;

  -- a request drop is a value check failure, after a whole walk
  kind_t  : enum { REQ_PASS, REQ_DROP, RESPONSE };
  phase_t : enum { WALK, ASSEMBLE, FINISHED };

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

  context_rec_t : record
    busy    : boolean;
    pending : boolean;
    phase   : phase_t;
    timer   : timer_t;
    adu     : descriptor_t;
    entry   : entry_t;
    pass    : boolean;
  end;

  issue_rec_t : record
    valid   : boolean;
    context : context_t;
    adu     : descriptor_t;
    entry   : entry_t;
  end;

  write_rec_t : record
    valid   : boolean;
    session : session_t;
    entry   : entry_t;
  end;

  record_t : record
    session : session_t;
    age     : age_t;
    pass    : boolean;
    expect  : boolean;
  end;

var
  queue      : array [0..QUEUE-1] of descriptor_t;
  queue_fill : queue_t;
  issue      : issue_rec_t;
  contexts   : array [context_t] of context_rec_t;
  write_back : write_rec_t;
  table      : array [session_t] of entry_t;
  order      : array [0..CONTEXTS-1] of context_t;
  order_fill : fifo_t;
  output     : array [0..OUTPUT-1] of record_t;
  out_fill   : out_t;
  reference  : array [session_t] of entry_t;
  in_flight  : array [session_t] of age_t;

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

-- a finished record keeps only what the verdict link needs
procedure finish(var ctx : context_rec_t);
begin
  ctx.pass := ctx.adu.kind = REQ_PASS
              | (ctx.adu.kind = RESPONSE & matches(ctx.entry, ctx.adu));
  ctx.phase := FINISHED;
  undefine ctx.entry;
  undefine ctx.adu.kind;
  undefine ctx.adu.txn;
  undefine ctx.adu.depth;
end;

function walk_cycles(adu : descriptor_t) : timer_t;
begin
  if adu.kind = RESPONSE then
    return MATCH - 1;
  endif;
  return 2 * adu.depth - 1;
end;

-- ----------------------------------------------------------------------------
-- Issue conditions
-- ----------------------------------------------------------------------------

function in_flight_session(s : session_t) : boolean;
begin
  if VARIANT = 4 then
    return false;
  endif;
  if issue.valid & issue.adu.session = s then
    return true;
  endif;
  for c : context_t do
    if contexts[c].busy & contexts[c].adu.session = s then
      if VARIANT = 3 | contexts[c].pending then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function free_context(var c : context_t) : boolean;
begin
  for k : context_t do
    if !contexts[k].busy & !(issue.valid & issue.context = k) then
      c := k;
      return true;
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
    if contexts[c].busy & contexts[c].pending & contexts[c].adu.session = s then
      return false;
    endif;
  endfor;
  return !(write_back.valid & write_back.session = s);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Input 0 is an idle stream, 1 and 2 passing requests of depth 1 and 2,
-- 3 a request of depth 1 that fails the value check, 4 a response.
ruleset s : session_t; txn : txn_t; input : 0..4; ready : boolean do
  rule "cycle"
    input = 0 | (queue_fill < QUEUE & in_flight[s] < SESSION_LIMIT)
  ==>
  var next_contexts   : array [context_t] of context_rec_t;
      next_order      : array [0..CONTEXTS-1] of context_t;
      next_order_fill : fifo_t;
      next_write      : write_rec_t;
      head            : record_t;
      adu             : descriptor_t;
      chosen          : context_t;
      found           : boolean;
      assembled       : boolean;
      read_entry      : entry_t;
      picked          : 0..QUEUE;
      target          : context_t;
  begin
    next_contexts := contexts;
    next_order := order;
    next_order_fill := order_fill;
    undefine next_write;
    next_write.valid := false;

    -- verdict link; an age counts the older ADUs of its session not yet sent
    if out_fill > 0 & ready then
      head := output[0];
      if head.age != 0 then
        error "order: record out of acceptance order";
      endif;
      if head.pass != head.expect then
        error "data: verdict differs from the sequential result";
      endif;
      for j : 0..OUTPUT-1 do
        if j + 1 < OUTPUT then output[j] := output[j+1]; endif;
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
        if contexts[c].busy & contexts[c].adu.session = head.session then
          contexts[c].adu.age := contexts[c].adu.age - 1;
          next_contexts[c].adu.age := next_contexts[c].adu.age - 1;
        endif;
      endfor;
      for j : 0..OUTPUT-1 do
        if j < out_fill & output[j].session = head.session then
          output[j].age := output[j].age - 1;
        endif;
      endfor;
      in_flight[head.session] := in_flight[head.session] - 1;
    endif;

    -- record selection into the output buffer
    found := false;
    if out_fill < OUTPUT then
      if VARIANT = 1 then
        for c : context_t do
          if !found & contexts[c].busy & contexts[c].phase = FINISHED then
            chosen := c;
            found := true;
          endif;
        endfor;
      elsif order_fill > 0 then
        chosen := order[0];
        found := true;
      endif;
    endif;
    if found then
      alias done : contexts[chosen] do
        if done.phase != FINISHED then
          error "verdict unit: context chosen before its record";
        endif;
        output[out_fill].session := done.adu.session;
        output[out_fill].age := done.adu.age;
        output[out_fill].pass := done.pass;
        output[out_fill].expect := done.adu.expect;
        out_fill := out_fill + 1;
      end;
      undefine next_contexts[chosen];
      next_contexts[chosen].busy := false;
      next_order_fill := 0;
      undefine next_order;
      for j : 0..CONTEXTS-1 do
        if j < order_fill & order[j] != chosen then
          next_order[next_order_fill] := order[j];
          next_order_fill := next_order_fill + 1;
        endif;
      endfor;
    endif;

    -- walks and record assembly; the write-back register takes one write a
    -- cycle, so of two contexts assembling together the lower waits a cycle
    assembled := false;
    for c : context_t do
      alias ctx : contexts[c] do
        if ctx.busy then
          switch ctx.phase
          case WALK:
            if ctx.timer = 0 then
              if VARIANT = 2 & ctx.adu.kind != RESPONSE then
                if !assembled then
                  assembled := true;
                  next_write.valid := true;
                  next_write.session := ctx.adu.session;
                  next_write.entry := written_at_walk_end(ctx.entry, ctx.adu);
                  next_contexts[c].pending := false;
                  next_contexts[c].phase := ASSEMBLE;
                  undefine next_contexts[c].timer;
                endif;
              else
                next_contexts[c].phase := ASSEMBLE;
                undefine next_contexts[c].timer;
              endif;
            else
              next_contexts[c].timer := ctx.timer - 1;
            endif;
          case ASSEMBLE:
            if VARIANT = 2 & ctx.adu.kind != RESPONSE then
              finish(next_contexts[c]);
              next_order[next_order_fill] := c;
              next_order_fill := next_order_fill + 1;
            elsif !assembled then
              assembled := true;
              next_write.valid := true;
              next_write.session := ctx.adu.session;
              next_write.entry := updated(ctx.entry, ctx.adu);
              next_contexts[c].pending := false;
              finish(next_contexts[c]);
              next_order[next_order_fill] := c;
              next_order_fill := next_order_fill + 1;
            endif;
          case FINISHED:
          endswitch;
        endif;
      end;
    endfor;

    -- issue from the window, with the session read at issue; a read of
    -- another session waits while the write-back register holds the port
    picked := QUEUE;
    if free_context(target) then
      for i : 0..WINDOW-1 do
        if picked = QUEUE & i < queue_fill
           & !in_flight_session(queue[i].session)
           & forall j : 0..QUEUE-1 do
               j >= i | queue[j].session != queue[i].session
             end then
          picked := i;
        endif;
      endfor;
    endif;
    if picked < QUEUE & write_back.valid then
      if write_back.session != queue[picked].session then
        picked := QUEUE;
      endif;
    endif;

    -- issue register into its context
    if issue.valid then
      alias next : next_contexts[issue.context] do
        next.busy := true;
        next.pending := true;
        next.phase := WALK;
        next.timer := walk_cycles(issue.adu);
        next.adu := issue.adu;
        next.entry := issue.entry;
      end;
      undefine issue;
      issue.valid := false;
    endif;

    -- window pick loads the issue register
    if picked < QUEUE then
      adu := queue[picked];
      if write_back.valid & VARIANT != 5 then
        read_entry := write_back.entry;
      else
        read_entry := table[adu.session];
      endif;
      issue.valid := true;
      issue.context := target;
      issue.adu := adu;
      issue.entry := read_entry;
      for j : 0..QUEUE-1 do
        if j >= picked & j + 1 < QUEUE then queue[j] := queue[j+1]; endif;
      endfor;
      undefine queue[QUEUE-1];
      queue_fill := queue_fill - 1;
    endif;

    -- session table write
    if write_back.valid then
      table[write_back.session] := write_back.entry;
    endif;
    write_back := next_write;
    contexts := next_contexts;
    order := next_order;
    order_fill := next_order_fill;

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
  for c : context_t do
    undefine contexts[c];
    contexts[c].busy := false;
  endfor;
  undefine write_back;
  write_back.valid := false;
  undefine order;
  order_fill := 0;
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

function reads_in_flight(s : session_t) : age_t;
var count : age_t;
begin
  count := 0;
  if issue.valid & issue.adu.session = s then count := count + 1; endif;
  for c : context_t do
    if contexts[c].busy & contexts[c].pending & contexts[c].adu.session = s then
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
    & exists c : context_t do
        contexts[c].busy & contexts[c].pending
        & contexts[c].adu.session = queue[i].session
        & contexts[c].phase = WALK
        & contexts[c].timer > walk_cycles(queue[i])
      end
  end;
