const
  CLUSTERS: 2;
  INVOCATIONS: 3;
  MAX_TRIANGLES: 3;
  BUFFER_SIZE: 2;
  QUEUE_SIZE: 4;
  TOKEN_FIFO_SIZE: 2;

  -- revision, queue folds, switch rule, slice timing and seeded faults, set by the make fragment
  ECO_A: false;
  CLOSE_FOLD: true;
  TRAILING_FOLD: true;
  FIRST_TRIANGLE_SPACING: true;
  WAITING_TOKEN_OWES: false;
  MARKER_LOAD_SLOT: false;
  MARKER_OWN_SLOT: false;
  HEAD_POP_READY: true;
  HEAD_POP_ANY_TOKEN: false;

type
  cluster_t: 0..CLUSTERS-1;
  tag_t: 0..INVOCATIONS-1;
  number_t: 0..INVOCATIONS;
  seq_t: 0..MAX_TRIANGLES;
  buffer_count_t: 0..BUFFER_SIZE;
  queue_count_t: 0..QUEUE_SIZE;
  fifo_count_t: 0..TOKEN_FIFO_SIZE;
  offer_t: enum { NOTHING, TRIANGLE, LAST_TRIANGLE, MARKER };
  gap_t: 1..2;

  -- seq is the number of triangles of the invocation before this entry
  entry_t: record
    marker: boolean;
    last: boolean;
    tag: tag_t;
    seq: seq_t;
    trailing: boolean;
    trailing_tag: tag_t;
  end;

  token_t: record
    valid: boolean;
    cluster: cluster_t;
    tag: tag_t;
  end;

  -- waiting is set once a token has spent a whole cycle in the FIFO
  waiting_t: record
    cluster: cluster_t;
    tag: tag_t;
    waiting: boolean;
  end;

  -- gap: cycles left before the next first triangle, undefined when none
  producer_t: record
    position: number_t;
    active: boolean;
    tag: tag_t;
    formed: seq_t;
    gap: gap_t;
  end;

  buffer_t: record
    entries: array [0..BUFFER_SIZE-1] of entry_t;
    count: buffer_count_t;
    ready: boolean;
  end;

  -- waiting is set once an entry has spent a whole cycle at the queue's head,
  -- due on a first triangle that was queued before a cycle in which the last
  -- triangle of an earlier invocation loaded
  queue_t: record
    entries: array [0..QUEUE_SIZE-1] of entry_t;
    waiting: array [0..QUEUE_SIZE-1] of boolean;
    due: array [0..QUEUE_SIZE-1] of boolean;
    count: queue_count_t;
  end;


var
  owner: array [tag_t] of cluster_t;
  dispatched: number_t;
  producer: array [cluster_t] of producer_t;
  queue: array [cluster_t] of queue_t;
  buffer: array [cluster_t] of buffer_t;
  tokens_sent: number_t;
  fifo: array [0..TOKEN_FIFO_SIZE-1] of waiting_t;
  fifo_count: fifo_count_t;
  current: token_t;
  next: token_t;
  setup_valid: boolean;
  so_valid: boolean;
  delivered: seq_t;
  retired: number_t;
  done: boolean;

function Running(): boolean;
begin
  return dispatched = INVOCATIONS;
end;

function NextInvocation(c: cluster_t): number_t;
begin
  for k: tag_t do
    if k >= producer[c].position & owner[k] = c then return k; end;
  end;
  return INVOCATIONS;
end;

function CanOffer(c: cluster_t; offer: offer_t): boolean;
begin
  if offer = NOTHING then return true; end;
  if queue[c].count = QUEUE_SIZE then return false; end;
  if !producer[c].active & NextInvocation(c) = INVOCATIONS then return false; end;
  if offer = MARKER then return true; end;
  if !producer[c].active & !isundefined(producer[c].gap) then return false; end;
  if !producer[c].active then return offer = LAST_TRIANGLE | MAX_TRIANGLES > 1; end;
  if offer = TRIANGLE then return producer[c].formed + 1 < MAX_TRIANGLES; end;
  return producer[c].formed < MAX_TRIANGLES;
end;

-- selector

function HeadValid(): boolean;
begin
  return current.valid & buffer[current.cluster].count > 0;
end;

function LookThrough(): boolean;
begin
  return HeadValid() & buffer[current.cluster].entries[0].marker & !MARKER_LOAD_SLOT;
end;

-- entry index of the next token's invocation, past the marker
function BehindIndex(token: token_t): buffer_count_t;
begin
  if token.cluster = current.cluster then return 1; else return 0; end;
end;

function BehindValid(token: token_t): boolean;
begin
  return token.valid & buffer[token.cluster].count > BehindIndex(token);
end;

function CandidateValid(): boolean;
var behind: entry_t;
begin
  if !HeadValid() then return false; end;
  if !LookThrough() then return true; end;
  if !BehindValid(next) then return false; end;
  behind := buffer[next.cluster].entries[BehindIndex(next)];
  return !behind.marker;
end;

function CandidateCluster(): cluster_t;
begin
  if LookThrough() then return next.cluster; else return current.cluster; end;
end;

function CandidateIndex(): buffer_count_t;
begin
  if LookThrough() then return BehindIndex(next); else return 0; end;
end;

function CandidateTriangle(): boolean;
begin
  return CandidateValid() & !buffer[CandidateCluster()].entries[CandidateIndex()].marker;
end;

function Allowed(setup_ready: boolean; so_ready: boolean; bound_setup: boolean; bound_so: boolean): boolean;
begin
  if !ECO_A then return setup_ready & so_ready; end;
  return (bound_setup -> !setup_valid | setup_ready) & (bound_so -> !so_valid | so_ready);
end;

-- WAITING_TOKEN_OWES also counts a token that has spent a cycle in the FIFO,
-- the first wording of the switch rule, which the design does not meet.
function Lookahead(): token_t;
var lookahead: token_t;
begin
  lookahead := next;
  if WAITING_TOKEN_OWES & !next.valid & fifo_count > 0 then
    if fifo[0].waiting then
      lookahead.valid := true;
      lookahead.cluster := fifo[0].cluster;
      lookahead.tag := fifo[0].tag;
    end;
  end;
  return lookahead;
end;

function QueueWaits(c: cluster_t): boolean;
begin
  alias q: queue[c] do
    return q.count > 0 & (q.waiting[0] | q.due[0]) & !q.entries[0].marker;
  end;
end;

-- A cycle owes a load for a triangle at the current head, and for a triangle
-- behind a single marker there when the token that follows the marker is in
-- the registers. A triangle that is missing from the buffer is owed when it
-- has spent a whole cycle at its slice's head, since the buffer could have
-- taken it in that cycle, or when it is a first triangle that is due. A marker
-- that follows another marker costs a cycle.
function Owed(): boolean;
var lookahead: token_t;
begin
  if !current.valid then return false; end;
  if buffer[current.cluster].count = 0 then return QueueWaits(current.cluster); end;
  if !buffer[current.cluster].entries[0].marker then return true; end;
  lookahead := Lookahead();
  if !lookahead.valid then return false; end;
  if !BehindValid(lookahead) then return QueueWaits(lookahead.cluster); end;
  return !buffer[lookahead.cluster].entries[BehindIndex(lookahead)].marker;
end;

-- the slice has formed the entry that closes the invocation
function Closed(c: cluster_t; tag: tag_t): boolean;
begin
  alias p: producer[c] do
    if p.active then return p.tag > tag; end;
    return p.position > tag;
  end;
end;

-- A triangle without its last bit is the last of its invocation once the
-- slice has closed the invocation behind it and no triangle of it is left.
function LastTriangle(c: cluster_t; index: buffer_count_t): boolean;
var entry: entry_t;
begin
  entry := buffer[c].entries[index];
  if entry.marker then return false; end;
  if entry.last then return true; end;
  if !Closed(c, entry.tag) then return false; end;
  for i := 0 to BUFFER_SIZE-1 do
    if i > index & i < buffer[c].count then
      if !buffer[c].entries[i].marker & buffer[c].entries[i].tag = entry.tag then return false; end;
    end;
  end;
  for i := 0 to QUEUE_SIZE-1 do
    if i < queue[c].count then
      if !queue[c].entries[i].marker & queue[c].entries[i].tag = entry.tag then return false; end;
    end;
  end;
  return true;
end;

function TailOpen(c: cluster_t): boolean;
begin
  alias b: buffer[c] do
    if MARKER_OWN_SLOT | b.count = 0 then return false; end;
    return !b.entries[b.count-1].marker & !b.entries[b.count-1].trailing;
  end;
end;

-- updates

procedure Pop(var b: buffer_t; index: buffer_count_t);
begin
  assert index < b.count "pop of an empty buffer entry";
  for i := 0 to BUFFER_SIZE-2 do
    if i >= index & i + 1 < b.count then b.entries[i] := b.entries[i+1]; end;
  end;
  undefine b.entries[b.count-1];
  b.count := b.count - 1;
end;

-- a loaded triangle with a trailing marker stays as that marker
procedure Unload(var b: buffer_t; index: buffer_count_t);
begin
  alias s: b.entries[index] do
    if s.trailing then
      if s.trailing_tag = s.tag then s.seq := s.seq + 1; else s.seq := 0; end;
      s.marker := true;
      s.last := true;
      s.tag := s.trailing_tag;
      s.trailing := false;
      undefine s.trailing_tag;
    else
      Pop(b, index);
    end;
  end;
end;

-- a triangle may arrive with the trailing marker that its slice folded into it
procedure Append(var b: buffer_t; entry: entry_t);
begin
  assert b.count < BUFFER_SIZE "input buffer overflow";
  b.entries[b.count] := entry;
  b.count := b.count + 1;
end;

-- The buffer state of the next cycle, with or without the candidate's load.
-- A write into a full buffer goes into the slot of the marker that pops at
-- its head, which is the pop followed by the append in this ordered form.
procedure Advance(var b: buffer_t; unload: boolean; index: buffer_count_t; pop: boolean; write: boolean; entry: entry_t);
begin
  if unload then Unload(b, index); end;
  if pop then Pop(b, 0); end;
  if write then Append(b, entry); end;
end;

-- the current token of the next cycle names the slice
function Served(c: cluster_t; retires: 0..2): boolean;
var first: token_t;
begin
  first := current;
  if retires = 1 then first := next; end;
  if retires = 2 then first.valid := false; end;
  if first.valid then return first.cluster = c; end;
  return fifo_count > 0 & fifo[0].cluster = c;
end;

-- A full buffer is ready when its head will be a marker that the next cycle's
-- current token pops, because that pop does not wait for the readies. The
-- selector without look-through pops a marker only at a load.
function Ready(b: buffer_t; grant: boolean; served: boolean): boolean;
begin
  if b.count < BUFFER_SIZE | grant then return true; end;
  return HEAD_POP_READY & !MARKER_LOAD_SLOT & (served | HEAD_POP_ANY_TOKEN) & b.entries[0].marker;
end;

procedure PopQueue(c: cluster_t);
begin
  alias q: queue[c] do
    for i := 0 to QUEUE_SIZE-2 do
      if i + 1 < q.count then
        q.entries[i] := q.entries[i+1];
        q.waiting[i] := q.waiting[i+1];
        q.due[i] := q.due[i+1];
      end;
    end;
    undefine q.entries[q.count-1];
    undefine q.waiting[q.count-1];
    undefine q.due[q.count-1];
    q.count := q.count - 1;
  end;
end;

procedure Produce(c: cluster_t; offer: offer_t);
var folded: boolean;
begin
  alias p: producer[c] do
    -- gap before a first triangle
    if !isundefined(p.gap) then
      if p.gap = 1 then undefine p.gap; else p.gap := p.gap - 1; end;
    end;

    if offer != NOTHING then
      if !p.active then
        p.tag := NextInvocation(c);
        p.position := p.tag + 1;
        p.formed := 0;
        p.active := true;
      end;

      alias q: queue[c] do
        assert q.count < QUEUE_SIZE "slice queue overflow";
        folded := false;

        -- marker folded into the newest entry that stays
        if offer = MARKER & q.count > 0 then
          alias newest: q.entries[q.count-1] do
            if CLOSE_FOLD & !newest.marker & !newest.last then
              assert newest.tag = p.tag "closing marker folded into another invocation";
              newest.last := true;
              folded := true;
            elsif TRAILING_FOLD & !newest.marker & newest.last & !newest.trailing then
              newest.trailing := true;
              newest.trailing_tag := p.tag;
              folded := true;
            end;
          end;
        end;

        if !folded then
          q.entries[q.count].marker := offer = MARKER;
          q.entries[q.count].last := offer != TRIANGLE;
          q.entries[q.count].tag := p.tag;
          q.entries[q.count].seq := p.formed;
          q.entries[q.count].trailing := false;
          undefine q.entries[q.count].trailing_tag;
          q.waiting[q.count] := false;
          q.due[q.count] := false;
          q.count := q.count + 1;
        end;
      end;

      if offer != MARKER then p.formed := p.formed + 1; end;

      -- The strip converter reads one record a cycle and forms a first triangle
      -- only from the third vertex, so the next invocation's first triangle comes
      -- in the third cycle after this closing entry at the earliest.
      if offer != TRIANGLE then
        p.active := false;
        undefine p.tag;
        undefine p.formed;
        if FIRST_TRIANGLE_SPACING & NextInvocation(c) < INVOCATIONS then p.gap := 2; end;
      end;
    end;
  end;
end;

-- a port register is loaded only when empty or taken in the same cycle
procedure Load(var valid: boolean; bound: boolean);
begin
  assert !valid "pending triangle overwritten";
  valid := bound;
end;

procedure RetireToken();
begin
  assert current.tag = retired "token retired out of order";
  retired := retired + 1;
  current := next;
  undefine next;
  next.valid := false;
end;

function Finished(): boolean;
begin
  return retired = INVOCATIONS & !setup_valid & !so_valid;
end;

startstate "reset"
begin
  undefine owner;
  dispatched := 0;
  for c: cluster_t do
    undefine producer[c];
    producer[c].position := 0;
    producer[c].active := false;
    undefine queue[c];
    queue[c].count := 0;
    undefine buffer[c];
    buffer[c].count := 0;
    buffer[c].ready := true;
  end;
  tokens_sent := 0;
  undefine fifo;
  fifo_count := 0;
  undefine current;
  current.valid := false;
  undefine next;
  next.valid := false;
  setup_valid := false;
  so_valid := false;
  delivered := 0;
  retired := 0;
  done := false;
end;

ruleset c: cluster_t do
  rule "dispatch"
    dispatched < INVOCATIONS
  ==>
  begin
    owner[dispatched] := c;
    dispatched := dispatched + 1;
  end;
end;

-- one core cycle with every input of the merge
ruleset setup_ready: boolean; so_ready: boolean; bound_setup: boolean; bound_so: boolean;
        offer0: offer_t; offer1: offer_t; token: boolean do
  rule "cycle"
    Running()
    & ((bound_setup | bound_so) -> CandidateTriangle())
    & CanOffer(0, offer0)
    & CanOffer(1, offer1)
    & (token -> tokens_sent < INVOCATIONS & fifo_count < TOKEN_FIFO_SIZE)
  ==>
  var look_through: boolean;
      candidate_valid: boolean;
      candidate: entry_t;
      candidate_cluster: cluster_t;
      candidate_index: buffer_count_t;
      head: entry_t;
      lookahead: token_t;
      load: boolean;
      finishing: boolean;
      owed: boolean;
      retires: 0..2;
      retires_hold: 0..1;
      retires_load: 0..2;
      transfer: array [cluster_t] of boolean;
      join: array [cluster_t] of boolean;
      grant: array [cluster_t] of boolean;
      popped: array [cluster_t] of boolean;
      arriving: array [cluster_t] of entry_t;
      held: buffer_t;
      unloaded: buffer_t;
      ready: boolean;
  begin
    -- selection from the registers
    look_through := LookThrough();
    candidate_valid := CandidateValid();
    owed := Owed();
    undefine head;
    undefine candidate;
    undefine candidate_cluster;
    undefine candidate_index;
    if HeadValid() then
      head := buffer[current.cluster].entries[0];
      assert head.tag = current.tag "head entry of another invocation";
    end;
    if look_through & BehindValid(next) then
      assert buffer[next.cluster].entries[BehindIndex(next)].tag = next.tag "entry behind the marker of another invocation";
    end;
    if current.valid & buffer[current.cluster].count = 0 & QueueWaits(current.cluster) then
      assert queue[current.cluster].entries[0].tag = current.tag "slice head of another invocation";
    end;
    lookahead := Lookahead();
    if look_through & lookahead.valid & !BehindValid(lookahead) & QueueWaits(lookahead.cluster) then
      assert queue[lookahead.cluster].entries[0].tag = lookahead.tag "slice head of another invocation";
    end;
    if candidate_valid then
      candidate_cluster := CandidateCluster();
      candidate_index := CandidateIndex();
      candidate := buffer[candidate_cluster].entries[candidate_index];
    end;

    -- load rule
    load := candidate_valid & Allowed(setup_ready, so_ready, bound_setup, bound_so);
    finishing := false;
    if load then finishing := LastTriangle(candidate_cluster, candidate_index); end;

    assert owed & Allowed(setup_ready, so_ready, bound_setup, bound_so) -> load & !candidate.marker
      "cycle lost at the output";
    assert ECO_A & CandidateTriangle() & bound_setup & !bound_so & (!setup_valid | setup_ready) -> load
      "setup held back by stream-out";

    -- slice heads against the registered readies
    for c: cluster_t do
      undefine arriving[c];
      popped[c] := look_through & current.cluster = c;
      transfer[c] := queue[c].count > 0 & buffer[c].ready;
      join[c] := transfer[c] & queue[c].entries[0].marker & TailOpen(c);
      grant[c] := queue[c].count > 0 & !buffer[c].ready & queue[c].entries[0].marker & TailOpen(c);
      if transfer[c] then
        arriving[c] := queue[c].entries[0];
        PopQueue(c);
      end;
      if transfer[c] & !join[c] & buffer[c].count = BUFFER_SIZE then
        assert popped[c] & buffer[c].entries[0].marker "input buffer overflow";
      end;
      if join[c] then
        alias tail: buffer[c].entries[buffer[c].count-1] do
          tail.trailing := true;
          tail.trailing_tag := arriving[c].tag;
        end;
      end;
    end;

    -- next buffer states and readies, without and with the load
    retires_hold := look_through ? 1 : 0;
    retires_load := retires_hold + (candidate_valid & candidate.last ? 1 : 0);
    for c: cluster_t do
      held := buffer[c];
      Advance(held, false, 0, popped[c], transfer[c] & !join[c], arriving[c]);
      unloaded := buffer[c];
      if candidate_valid & candidate_cluster = c then
        Advance(unloaded, true, candidate_index, popped[c], transfer[c] & !join[c], arriving[c]);
      else
        Advance(unloaded, false, 0, popped[c], transfer[c] & !join[c], arriving[c]);
      end;
      ready := Ready(held, grant[c], Served(c, retires_hold))
               | Allowed(setup_ready, so_ready, bound_setup, bound_so) & Ready(unloaded, grant[c], Served(c, retires_load));
      if load then buffer[c] := unloaded; else buffer[c] := held; end;
      buffer[c].ready := ready;
    end;

    -- output registers
    if setup_ready then setup_valid := false; end;
    if so_ready then so_valid := false; end;
    if load & !candidate.marker then
      if !ECO_A | bound_setup then Load(setup_valid, bound_setup); end;
      if !ECO_A | bound_so then Load(so_valid, bound_so); end;
    end;

    -- pops and order within the invocation
    retires := 0;
    if look_through then
      assert head.seq = delivered "triangle lost before the marker";
      delivered := 0;
      retires := 1;
    end;
    if load then
      assert candidate.seq = delivered "triangle out of order or repeated";
      if candidate.last then
        delivered := 0;
        retires := retires + 1;
      elsif !candidate.marker then
        delivered := delivered + 1;
      end;
    end;
    if retires > 0 then RetireToken(); end;
    if retires > 1 then RetireToken(); end;

    -- one token a cycle from the FIFO into the two token registers
    if fifo_count > 0 & !next.valid then
      if current.valid then
        next.valid := true;
        next.cluster := fifo[0].cluster;
        next.tag := fifo[0].tag;
      else
        current.valid := true;
        current.cluster := fifo[0].cluster;
        current.tag := fifo[0].tag;
      end;
      for i := 1 to TOKEN_FIFO_SIZE-1 do
        if i < fifo_count then fifo[i-1] := fifo[i]; end;
      end;
      undefine fifo[fifo_count-1];
      fifo_count := fifo_count - 1;
    end;
    for i := 0 to TOKEN_FIFO_SIZE-1 do
      if i < fifo_count then fifo[i].waiting := true; end;
    end;
    if token then
      fifo[fifo_count].waiting := false;
      fifo[fifo_count].cluster := owner[tokens_sent];
      fifo[fifo_count].tag := tokens_sent;
      fifo_count := fifo_count + 1;
      tokens_sent := tokens_sent + 1;
    end;

    -- slice queue heads that wait, and first triangles formed before the last load
    for c: cluster_t do
      for i := 0 to QUEUE_SIZE-1 do
        if i < queue[c].count then
          queue[c].waiting[i] := i = 0 & !transfer[c];
          if finishing & !queue[c].entries[i].marker & queue[c].entries[i].seq = 0 then
            queue[c].due[i] := true;
          end;
        end;
      end;
    end;

    -- slices form entries behind their queue space
    Produce(0, offer0);
    Produce(1, offer1);
  end;
end;

-- Every cycle that changes the state moves an entry, a token or a triangle
-- forward, so a state whose every cycle leads back to itself is a deadlock.
-- The end of the stream toggles a flag to keep it apart from that case.
rule "end of stream"
  Finished()
==>
begin
  done := !done;
end;

invariant "the last token leaves the merge empty"
  retired = INVOCATIONS ->
    (fifo_count = 0 & !next.valid & !current.valid
     & forall c: cluster_t do
         buffer[c].count = 0 & queue[c].count = 0 & !producer[c].active & NextInvocation(c) = INVOCATIONS
       end);
