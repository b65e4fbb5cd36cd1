-- ============================================================================
-- session_messages.m: session entry protocol of two sessions
-- ============================================================================

const
  -- 0 as specified, 1 a dropped request also clears the outstanding request
  VARIANT  : 0;

  SESSIONS : 2;
  STREAM   : 3;
  LINK     : 1;
  TXNS     : 2;
  COUNTS   : 3;

type
  session_t : scalarset(SESSIONS);
  -- unit and function code are compared like txn, so txn stands for all three
  txn_t     : 0..TXNS-1;
  count_t   : 0..COUNTS-1;
  age_t     : 0..STREAM+LINK;
  fill_t    : 0..STREAM;
  link_t    : 0..LINK;

  kind_t    : enum { REQ_PASS, REQ_DROP, RSP_WELLFORMED, RSP_MALFORMED };
  reason_t  : enum { PASS, MALFORMED, RULE_DROP, UNMATCHED };

  entry_t : record
    txn         : txn_t;
    outstanding : boolean;
    requests    : count_t;
    drops       : count_t;
  end;

  adu_t : record
    session : session_t;
    kind    : kind_t;
    txn     : txn_t;
    age     : age_t;
    expect  : reason_t;
  end;

  verdict_t : record
    session : session_t;
    kind    : kind_t;
    txn     : txn_t;
    age     : age_t;
    expect  : reason_t;
    reason  : reason_t;
  end;

  -- history of one session as seen at acceptance
  history_t : record
    open     : boolean;
    open_txn : txn_t;
    passes   : count_t;
    drops    : count_t;
  end;

  -- client view: the request it waits on, if any
  client_t : record
    waiting : boolean;
    txn     : txn_t;
  end;

var
  stream      : array [0..STREAM-1] of adu_t;
  stream_fill : fill_t;
  link        : array [0..LINK-1] of verdict_t;
  link_fill   : link_t;
  table       : array [session_t] of entry_t;
  history     : array [session_t] of history_t;
  in_flight   : array [session_t] of age_t;
  client      : array [session_t] of client_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function count_up(count : count_t) : count_t;
begin
  return (count + 1) % COUNTS;
end;

function pending(s : session_t) : boolean;
begin
  return in_flight[s] > 0;
end;

-- sequential result, applied in acceptance order
procedure record_history(var h : history_t; kind : kind_t; txn : txn_t;
                         var expect : reason_t);
begin
  switch kind
  case REQ_PASS:
    h.open := true;
    h.open_txn := txn;
    h.passes := count_up(h.passes);
    expect := PASS;
  case REQ_DROP:
    h.drops := count_up(h.drops);
    expect := RULE_DROP;
  case RSP_WELLFORMED:
    if h.open & h.open_txn = txn then
      h.open := false;
      expect := PASS;
    else
      h.drops := count_up(h.drops);
      expect := UNMATCHED;
    endif;
  case RSP_MALFORMED:
    h.drops := count_up(h.drops);
    expect := MALFORMED;
  endswitch;
  if !h.open then
    undefine h.open_txn;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Accepted ADUs
-- ----------------------------------------------------------------------------

-- Only passing requests and well-formed responses carry a txn, so the
-- other kinds are generated once, with the field left undefined.
ruleset s : session_t; kind : kind_t; txn : txn_t do
  rule "accept ADU"
    stream_fill < STREAM
    & (kind = REQ_PASS | kind = RSP_WELLFORMED
       | txn = 0)
  ==>
  var adu : adu_t;
  begin
    adu.session := s;
    adu.kind := kind;
    adu.age := in_flight[s];
    if kind = REQ_DROP | kind = RSP_MALFORMED then
      undefine adu.txn;
    else
      adu.txn := txn;
    endif;
    record_history(history[s], kind, txn, adu.expect);
    stream[stream_fill] := adu;
    stream_fill := stream_fill + 1;
    in_flight[s] := in_flight[s] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tracker: oldest ADU of either session, table rules of the entry update
-- ----------------------------------------------------------------------------

ruleset i : 0..STREAM-1 do
  rule "tracker update"
    i < stream_fill & link_fill < LINK
    & forall j : 0..STREAM-1 do
        j >= i | stream[j].session != stream[i].session
      end
  ==>
  var adu : adu_t;
      entry : entry_t;
      verdict : verdict_t;
  begin
    adu := stream[i];
    entry := table[adu.session];

    switch adu.kind
    case REQ_PASS:
      entry.txn := adu.txn;
      entry.outstanding := true;
      entry.requests := count_up(entry.requests);
      verdict.reason := PASS;
    case REQ_DROP:
      entry.drops := count_up(entry.drops);
      if VARIANT = 1 then
        entry.outstanding := false;
      endif;
      verdict.reason := RULE_DROP;
    case RSP_WELLFORMED:
      if !entry.outstanding then
        entry.drops := count_up(entry.drops);
        verdict.reason := UNMATCHED;
      elsif entry.txn = adu.txn then
        entry.outstanding := false;
        verdict.reason := PASS;
      else
        entry.drops := count_up(entry.drops);
        verdict.reason := UNMATCHED;
      endif;
    case RSP_MALFORMED:
      entry.drops := count_up(entry.drops);
      verdict.reason := MALFORMED;
    else
      error "tracker: ADU kind not handled";
    endswitch;

    -- a cleared entry keeps no stale request fields
    if !entry.outstanding then
      undefine entry.txn;
    endif;
    table[adu.session] := entry;

    verdict.session := adu.session;
    verdict.kind := adu.kind;
    if isundefined(adu.txn) then
      undefine verdict.txn;
    else
      verdict.txn := adu.txn;
    endif;
    verdict.age := adu.age;
    verdict.expect := adu.expect;
    link[link_fill] := verdict;
    link_fill := link_fill + 1;

    for j : 0..STREAM-2 do
      if j >= i then stream[j] := stream[j+1]; endif;
    endfor;
    undefine stream[STREAM-1];
    stream_fill := stream_fill - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Client: takes the record at the head of the verdict link
-- ----------------------------------------------------------------------------

rule "client takes verdict"
  link_fill > 0
==>
var verdict : verdict_t;
begin
  verdict := link[0];
  alias c : client[verdict.session] do

    if verdict.age != 0 then
      error "order: verdict out of acceptance order";
    endif;

    if verdict.reason != verdict.expect then
      error "data: verdict differs from the sequential result";
    endif;

    switch verdict.kind
    case REQ_PASS:
      if verdict.reason != PASS then
        error "client: passing request dropped";
      endif;
      -- a second passing request replaces the one waited on
      c.waiting := true;
      c.txn := verdict.txn;
    case REQ_DROP:
      if verdict.reason = PASS then
        error "client: dropped request passed";
      endif;
    case RSP_WELLFORMED:
      if verdict.reason = PASS then
        if !c.waiting then
          error "ownership: response passed with no outstanding request";
        elsif c.txn != verdict.txn then
          error "ownership: response passed for another request";
        endif;
        c.waiting := false;
        undefine c.txn;
      endif;
    case RSP_MALFORMED:
      if verdict.reason != MALFORMED then
        error "client: malformed response not dropped as malformed";
      endif;
    else
      error "client: verdict kind not expected";
    endswitch;

  end;

  for j : 0..LINK-1 do
    if j + 1 < LINK then link[j] := link[j+1]; endif;
  endfor;
  undefine link[LINK-1];
  link_fill := link_fill - 1;

  -- ages count the older ADUs of the session still awaiting the client
  for j : 0..STREAM-1 do
    if j < stream_fill & stream[j].session = verdict.session then
      stream[j].age := stream[j].age - 1;
    endif;
  endfor;
  for j : 0..LINK-1 do
    if j < link_fill & link[j].session = verdict.session then
      link[j].age := link[j].age - 1;
    endif;
  endfor;
  in_flight[verdict.session] := in_flight[verdict.session] - 1;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "cleared table"
begin
  undefine stream;
  undefine link;
  stream_fill := 0;
  link_fill := 0;
  for s : session_t do
    table[s].outstanding := false;
    undefine table[s].txn;
    table[s].requests := 0;
    table[s].drops := 0;
    history[s].open := false;
    undefine history[s].open_txn;
    history[s].passes := 0;
    history[s].drops := 0;
    in_flight[s] := 0;
    client[s].waiting := false;
    undefine client[s].txn;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "data: settled entry equals the history"
  forall s : session_t do
    pending(s)
    | (table[s].outstanding = history[s].open
       & table[s].requests = history[s].passes
       & table[s].drops = history[s].drops
       & (!history[s].open
          | table[s].txn = history[s].open_txn))
  end;

invariant "ownership: settled entry owns the request the client waits on"
  forall s : session_t do
    pending(s)
    | (table[s].outstanding = client[s].waiting
       & (!client[s].waiting
          | table[s].txn = client[s].txn))
  end;
