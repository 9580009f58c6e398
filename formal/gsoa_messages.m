const
  INVOCATIONS: 3;
  RING_SIZE: 3;
  TABLE_SIZE: 2;
  QUEUE_SIZE: 2;
  TOKEN_FIFO_SIZE: 2;
  MAX_DECLARED: 4;
  MAX_RECORDS: 3;

  -- revision and seeded fault, set by the make fragment
  ECO_B: false;
  TABLE_ONE_FREE: false;

type
  cluster_t: scalarset(2);
  tag_t: 0..INVOCATIONS-1;
  number_t: 0..INVOCATIONS;
  declared_t: 1..MAX_DECLARED;
  records_t: 0..MAX_RECORDS;
  strip_t: 0..2;
  ring_count_t: 0..RING_SIZE;
  table_count_t: 0..TABLE_SIZE;
  queue_count_t: 0..QUEUE_SIZE;
  fifo_count_t: 0..TOKEN_FIFO_SIZE;

  vertex_t: record
    tag: tag_t;
    cut: boolean;
  end;

  invocation_t: record
    tag: tag_t;
    count: records_t;
  end;

  open_t: record
    valid: boolean;
    tag: tag_t;
    declared: declared_t;
    count: records_t;
  end;

  -- seq is the number of triangles of the invocation before this entry
  entry_t: record
    marker: boolean;
    last: boolean;
    tag: tag_t;
    seq: records_t;
  end;

  token_t: record
    cluster: cluster_t;
    tag: tag_t;
  end;

  offer_t: record
    valid: boolean;
    empty: boolean;
    declared: declared_t;
    cut: boolean;
    last: boolean;
  end;

  source_t: record
    position: number_t;
    offer: offer_t;
    active: boolean;
    tag: tag_t;
    declared: declared_t;
    sent: records_t;
    strip: strip_t;
    lost: boolean;
  end;

  slice_t: record
    ring: array [0..RING_SIZE-1] of vertex_t;
    ring_count: ring_count_t;
    open: open_t;
    table: array [0..TABLE_SIZE-1] of invocation_t;
    table_count: table_count_t;
    read: records_t;
    strip: strip_t;
    formed: records_t;
    queue: array [0..QUEUE_SIZE-1] of entry_t;
    queue_count: queue_count_t;
    unclosed: boolean;
    stray: boolean;
  end;

var
  owner: array [tag_t] of cluster_t;
  dispatched: number_t;
  source: array [cluster_t] of source_t;
  stray_sent: boolean;
  expected: array [tag_t] of records_t;
  slice: array [cluster_t] of slice_t;
  tokens_sent: number_t;
  fifo: array [0..TOKEN_FIFO_SIZE-1] of token_t;
  fifo_count: fifo_count_t;
  current_valid: boolean;
  current: token_t;
  delivered: records_t;
  retired: number_t;

function Running(): boolean;
begin
  return dispatched = INVOCATIONS;
end;

function NextInvocation(c: cluster_t): number_t;
begin
  for k: tag_t do
    if k >= source[c].position & owner[k] = c then return k; end;
  end;
  return INVOCATIONS;
end;

function Capped(declared: declared_t; size: declared_t): declared_t;
begin
  if declared > size then return size; else return declared; end;
end;

-- source side

procedure SourceVertex(c: cluster_t; cut: boolean);
begin
  alias s: source[c] do
    if s.sent < s.declared then
      if s.strip = 2 then expected[s.tag] := expected[s.tag] + 1; end;
      if cut then s.strip := 0; elsif s.strip < 2 then s.strip := s.strip + 1; end;
    end;
    s.sent := s.sent + 1;
  end;
end;

procedure SourceEnd(c: cluster_t; lost: boolean);
begin
  alias s: source[c] do
    s.active := false;
    if lost then s.lost := true; end;
    undefine s.tag;
    undefine s.declared;
    undefine s.sent;
    undefine s.strip;
  end;
end;

-- intake

function Admits(c: cluster_t; empty: boolean; declared: declared_t): boolean;
var need: 1..2;
begin
  alias s: slice[c] do
    need := 1;
    if s.open.valid & !TABLE_ONE_FREE then need := 2; end;
    if TABLE_SIZE - s.table_count < need then return false; end;
    if !empty & s.ring_count = RING_SIZE then return false; end;
    if ECO_B & !empty & RING_SIZE - s.ring_count < Capped(declared, RING_SIZE) then return false; end;
    return true;
  end;
end;

procedure Close(c: cluster_t; tag: tag_t; count: records_t);
begin
  alias s: slice[c] do
    assert s.table_count < TABLE_SIZE "invocation table overflow";
    s.table[s.table_count].tag := tag;
    s.table[s.table_count].count := count;
    s.table_count := s.table_count + 1;
  end;
end;

procedure CloseOpen(c: cluster_t);
begin
  alias o: slice[c].open do
    Close(c, o.tag, o.count);
    undefine o;
    o.valid := false;
  end;
end;

procedure Append(c: cluster_t; cut: boolean; last: boolean);
begin
  alias s: slice[c] do
    assert s.open.valid "vertex with no invocation open";
    if s.open.count < s.open.declared then
      assert s.ring_count < RING_SIZE "ring overflow";
      s.ring[s.ring_count].tag := s.open.tag;
      s.ring[s.ring_count].cut := cut;
      s.ring_count := s.ring_count + 1;
      s.open.count := s.open.count + 1;
    end;
    if last then CloseOpen(c); end;
  end;
end;

-- converter

function ReadingTable(c: cluster_t): boolean;
begin
  return slice[c].table_count > 0;
end;

function ConverterTag(c: cluster_t): tag_t;
begin
  if ReadingTable(c) then return slice[c].table[0].tag; end;
  return slice[c].open.tag;
end;

function ConverterCount(c: cluster_t): records_t;
begin
  if ReadingTable(c) then return slice[c].table[0].count; end;
  return slice[c].open.count;
end;

function ConverterBusy(c: cluster_t): boolean;
begin
  return ReadingTable(c) | slice[c].open.valid;
end;

procedure Push(c: cluster_t; marker: boolean; last: boolean);
begin
  alias s: slice[c] do
    assert s.queue_count < QUEUE_SIZE "triangle queue overflow";
    s.queue[s.queue_count].marker := marker;
    s.queue[s.queue_count].last := last;
    s.queue[s.queue_count].tag := ConverterTag(c);
    s.queue[s.queue_count].seq := s.formed;
    s.queue_count := s.queue_count + 1;
  end;
end;

procedure Finish(c: cluster_t);
begin
  alias s: slice[c] do
    for i := 1 to TABLE_SIZE-1 do s.table[i-1] := s.table[i]; end;
    undefine s.table[TABLE_SIZE-1];
    s.table_count := s.table_count - 1;
    s.read := 0;
    s.strip := 0;
    s.formed := 0;
  end;
end;

-- merge

procedure TakeToken();
begin
  current := fifo[0];
  current_valid := true;
  for i := 1 to TOKEN_FIFO_SIZE-1 do fifo[i-1] := fifo[i]; end;
  undefine fifo[TOKEN_FIFO_SIZE-1];
  fifo_count := fifo_count - 1;
end;

procedure PopQueue(c: cluster_t);
begin
  alias s: slice[c] do
    for i := 1 to QUEUE_SIZE-1 do s.queue[i-1] := s.queue[i]; end;
    undefine s.queue[QUEUE_SIZE-1];
    s.queue_count := s.queue_count - 1;
  end;
end;

-- end state

function Finished(): boolean;
begin
  if retired < INVOCATIONS then return false; end;
  for c: cluster_t do
    if source[c].active | NextInvocation(c) < INVOCATIONS then return false; end;
  end;
  return true;
end;

startstate "reset"
begin
  undefine owner;
  dispatched := 0;
  undefine expected;
  for c: cluster_t do
    undefine source[c];
    source[c].position := 0;
    source[c].offer.valid := false;
    source[c].active := false;
    source[c].lost := false;

    undefine slice[c];
    slice[c].ring_count := 0;
    slice[c].open.valid := false;
    slice[c].table_count := 0;
    slice[c].read := 0;
    slice[c].strip := 0;
    slice[c].formed := 0;
    slice[c].queue_count := 0;
    slice[c].unclosed := false;
    slice[c].stray := false;
  end;
  stray_sent := false;
  tokens_sent := 0;
  undefine fifo;
  fifo_count := 0;
  current_valid := false;
  undefine current;
  delivered := 0;
  retired := 0;
end;

-- primitive order is fixed before any record or token moves
ruleset c: cluster_t do
  rule "dispatch"
    dispatched < INVOCATIONS
  ==>
  begin
    owner[dispatched] := c;
    dispatched := dispatched + 1;
  end;
end;

-- the cluster holds a first record on its port until the slice admits it
ruleset c: cluster_t; empty: boolean; declared: declared_t; cut: boolean; last: boolean do
  rule "first record offered"
    Running()
    & !source[c].active
    & !source[c].offer.valid
    & NextInvocation(c) < INVOCATIONS
    & (empty -> (declared = 1 & !cut & !last))
    & (last -> !cut)
  ==>
  begin
    source[c].offer.valid := true;
    source[c].offer.empty := empty;
    source[c].offer.declared := declared;
    source[c].offer.cut := cut;
    source[c].offer.last := last;
  end;
end;

-- a first record that meets an open invocation closes it with the error bit
ruleset c: cluster_t do
  rule "first record admitted"
    source[c].offer.valid
    & Admits(c, source[c].offer.empty, source[c].offer.declared)
  ==>
  var tag: tag_t;
      empty: boolean;
      declared: declared_t;
      cut: boolean;
      last: boolean;
  begin
    empty := source[c].offer.empty;
    declared := source[c].offer.declared;
    cut := source[c].offer.cut;
    last := source[c].offer.last;
    undefine source[c].offer;
    source[c].offer.valid := false;

    tag := NextInvocation(c);
    source[c].position := tag + 1;
    expected[tag] := 0;
    if slice[c].open.valid then
      CloseOpen(c);
      slice[c].unclosed := true;
    end;

    if empty then
      Close(c, tag, 0);
    else
      source[c].active := true;
      source[c].tag := tag;
      source[c].declared := Capped(declared, MAX_RECORDS);
      source[c].sent := 0;
      source[c].strip := 0;
      SourceVertex(c, cut);

      slice[c].open.valid := true;
      slice[c].open.tag := tag;
      slice[c].open.declared := Capped(declared, MAX_RECORDS);
      slice[c].open.count := 0;
      Append(c, cut, last);

      if last then SourceEnd(c, false); end;
    end;
  end;
end;

-- a vertex past the declared maximum is dropped and needs no ring entry
ruleset c: cluster_t; cut: boolean; last: boolean do
  rule "vertex record"
    Running()
    & source[c].active
    & source[c].sent < MAX_RECORDS
    & (source[c].sent = MAX_RECORDS - 1 -> last)
    & ((last | source[c].sent >= source[c].declared) -> !cut)
    & (slice[c].open.count < slice[c].open.declared -> slice[c].ring_count < RING_SIZE)
  ==>
  begin
    SourceVertex(c, cut);
    Append(c, cut, last);
    if last then SourceEnd(c, false); end;
  end;
end;

-- only where the cluster sends another invocation, whose first record closes this one
ruleset c: cluster_t do
  rule "last record lost"
    Running()
    & source[c].active
    & NextInvocation(c) < INVOCATIONS
  ==>
  begin
    SourceEnd(c, true);
  end;
end;

ruleset c: cluster_t do
  rule "stray record"
    Running()
    & !stray_sent
    & !source[c].active
    & !source[c].offer.valid
    & !slice[c].open.valid
  ==>
  begin
    stray_sent := true;
    slice[c].stray := true;
  end;
end;

-- a read that finishes the invocation always pushes, as a marker if it forms no triangle
ruleset c: cluster_t do
  rule "converter read"
    ConverterBusy(c)
    & slice[c].read < ConverterCount(c)
    & slice[c].queue_count < QUEUE_SIZE
  ==>
  var final: boolean;
      forms: boolean;
  begin
    alias s: slice[c] do
      assert s.ring_count > 0 "counted vertex missing from the ring";
      assert s.ring[0].tag = ConverterTag(c) "ring vertex of another invocation";
      final := ReadingTable(c) & s.read + 1 = s.table[0].count;
      forms := s.strip = 2;
      if forms | final then Push(c, !forms, final); end;
      if forms then s.formed := s.formed + 1; end;
      if s.ring[0].cut then s.strip := 0; elsif s.strip < 2 then s.strip := s.strip + 1; end;
      s.read := s.read + 1;

      for i := 1 to RING_SIZE-1 do s.ring[i-1] := s.ring[i]; end;
      undefine s.ring[RING_SIZE-1];
      s.ring_count := s.ring_count - 1;

      if final then Finish(c); end;
    end;
  end;
end;

-- closed with every vertex read and no last entry pushed
ruleset c: cluster_t do
  rule "converter marker"
    ReadingTable(c)
    & slice[c].read = slice[c].table[0].count
    & slice[c].queue_count < QUEUE_SIZE
  ==>
  begin
    Push(c, true, true);
    Finish(c);
  end;
end;

rule "token"
  Running() & tokens_sent < INVOCATIONS & fifo_count < TOKEN_FIFO_SIZE
==>
begin
  fifo[fifo_count].cluster := owner[tokens_sent];
  fifo[fifo_count].tag := tokens_sent;
  fifo_count := fifo_count + 1;
  tokens_sent := tokens_sent + 1;
end;

rule "merge takes token"
  !current_valid & fifo_count > 0
==>
begin
  TakeToken();
end;

rule "merge takes entry"
  current_valid & slice[current.cluster].queue_count > 0
==>
var entry: entry_t;
begin
  entry := slice[current.cluster].queue[0];
  PopQueue(current.cluster);
  assert entry.tag = current.tag "entry of another invocation at the selected slice";
  assert entry.seq = delivered "triangle lost or repeated";
  assert entry.marker -> entry.last "marker that closes nothing";

  if !entry.marker then delivered := delivered + 1; end;

  if entry.last then
    assert delivered = expected[entry.tag] "triangle count differs from the source";
    assert entry.tag = retired "invocation retired out of token order";
    retired := retired + 1;
    delivered := 0;
    current_valid := false;
    undefine current;
  end;
end;

-- Every other rule consumes a record, a token or an entry, so the state graph
-- has no cycle and a state without an enabled rule is a deadlock.
rule "idle after the last token"
  Finished()
==>
begin
end;

invariant "the last token leaves a clean block"
  Finished() ->
    (fifo_count = 0
     & forall c: cluster_t do
         slice[c].queue_count = 0 & slice[c].table_count = 0 & slice[c].ring_count = 0
         & !slice[c].open.valid & slice[c].unclosed = source[c].lost
       end);
