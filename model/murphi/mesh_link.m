const
  DEPTH : 2;
  MESH_FLITS : 3;
  LOCAL_DEPTH : 2;
  FILL_FLITS : 2;
  WORDS_FLITS : 2;
  -- LOCAL_DEPTH must not exceed DEPTH, nor the local packets MESH_FLITS
  TOKENS : 2;

  -- 0 no token (the cluster holds back a fill header while its bank is busy)
  -- 1 token taken with the fill request, before the header enters the local input
  -- 2 token taken at the header grant, while the header waits in the local input
  FILL_RULE : 1;

  -- false leaves the neighbours silent, so a stuck fill stops the whole model
  NEIGHBOURS : true;

  -- false leaves the fill engine idle, so the cluster and encoder never start
  LOCAL_TRAFFIC : true;

  WEST : 0;
  EAST : 1;
  LOCAL : 2;

type
  Port : 0..2;
  Side : 0..1;
  Kind : enum { MESH_DATA, ACT_FILL, OUT_WORDS };
  Seq : 0..1;
  Index : 0..MESH_FLITS-1;

  Flit : record
    kind : Kind;
    source : Port;
    seq : Seq;
    index : Index;
    last : boolean;
  end;

  Buffer : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of Flit;
  end;

  BankState : enum { BANK_FREE, BANK_FILLING, BANK_FULL, BANK_READING };
  HalfState : enum { HALF_FREE, HALF_ACCUM, HALF_DRAIN, HALF_SENDING };
  Writer : enum { FILL_ENGINE, ENCODER };

  Packet : record
    seq : Seq;
    index : Index;
  end;

var
  -- upstream routers and the two links
  credits : array [Side] of 0..DEPTH;
  send : array [Side] of Packet;
  link : array [Side] of Buffer;
  credit_wire : array [Side] of 0..DEPTH;

  -- router R
  input : array [Port] of Buffer;
  gb_port_owner : Port;
  gb_port_last_grant : Port;
  passed_over : array [Port] of 0..2;
  cluster_owned : boolean;

  -- global buffer port
  open_packet : Flit;
  expect_seq : array [Port] of Seq;

  -- local input writers
  local_writer : Writer;
  fill_engine : Packet;
  next_fill_seq : Seq;
  encoder : Packet;
  tokens : 0..TOKENS;
  token_wire : 0..TOKENS;

  -- cluster 0
  bank : array [0..1] of BankState;
  half : array [0..1] of HalfState;
  fill_bank : 0..1;
  pass_bank : 0..1;
  drain_half : 0..1;

function packet_flits(kind : Kind) : Index;
begin
  switch kind
    case MESH_DATA: return MESH_FLITS - 1;
    case ACT_FILL: return FILL_FLITS - 1;
    case OUT_WORDS: return WORDS_FLITS - 1;
  endswitch;
end;

function to_gb_port(f : Flit) : boolean;
begin
  return f.kind != ACT_FILL;
end;

function header_for_gb_port(p : Port) : boolean;
begin
  return input[p].count > 0
       & input[p].entry[0].index = 0
       & to_gb_port(input[p].entry[0]);
end;

procedure push(var b : Buffer; f : Flit);
begin
  b.entry[b.count] := f;
  b.count := b.count + 1;
end;

procedure pop(var b : Buffer);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < b.count then
      b.entry[i] := b.entry[i + 1];
    endif;
  endfor;
  b.count := b.count - 1;
  undefine b.entry[b.count];
end;

procedure make_flit(var f : Flit; kind : Kind; source : Port; seq : Seq; index : Index);
begin
  f.kind := kind;
  f.source := source;
  f.seq := seq;
  f.index := index;
  f.last := index = packet_flits(kind);
end;

-- the global buffer port checks every packet that reaches it
procedure deliver_to_gb_port(f : Flit);
begin
  if f.index = 0 then
    assert isundefined(open_packet.kind) "header inside another packet at the global buffer port";
    assert f.seq = expect_seq[f.source] "packet out of order at the global buffer port";
    open_packet := f;
  else
    assert !isundefined(open_packet.kind) "data flit without a header at the global buffer port";
    assert f.source = open_packet.source & f.kind = open_packet.kind & f.seq = open_packet.seq
      "flits of two packets interleaved at the global buffer port";
    assert f.index = open_packet.index + 1 "flit lost or repeated at the global buffer port";
    open_packet.index := f.index;
  endif;

  if f.last then
    assert f.index = packet_flits(f.kind) "packet cut short at the global buffer port";
    expect_seq[f.source] := 1 - expect_seq[f.source];
    undefine open_packet;

    -- output words reaching the global buffer port complete the drain of their half
    if f.kind = OUT_WORDS then
      assert half[f.seq] = HALF_SENDING & f.seq = drain_half "output words for a half that is not draining";
      half[f.seq] := HALF_FREE;
      drain_half := 1 - drain_half;
    endif;
  endif;
end;

-- the cluster takes every fill flit that the router sends it
procedure deliver_to_cluster(f : Flit);
begin
  assert f.kind = ACT_FILL "cluster link carries a packet that is not a fill";
  if f.index = 0 then
    assert f.seq = fill_bank "fills out of order at the cluster";
    assert bank[fill_bank] = BANK_FREE "fill reaches a bank that a pass still holds";
    bank[fill_bank] := BANK_FILLING;
  else
    assert bank[fill_bank] = BANK_FILLING "fill data without its header at the cluster";
  endif;

  if f.last then
    bank[fill_bank] := BANK_FULL;
    fill_bank := 1 - fill_bank;
  endif;
end;

-- only with FILL_RULE 0 does the cluster hold a fill back
function cluster_ready() : boolean;
begin
  if FILL_RULE != 0 then
    return true;
  endif;
  if input[LOCAL].entry[0].index = 0 then
    return bank[fill_bank] = BANK_FREE;
  endif;
  return true;
end;

function fill_headers_queued() : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for i := 0 to DEPTH - 1 do
    if i < input[LOCAL].count & input[LOCAL].entry[i].kind = ACT_FILL & input[LOCAL].entry[i].index = 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fill_waits() : boolean;
begin
  if input[LOCAL].count = 0 | input[LOCAL].entry[0].kind != ACT_FILL then
    return false;
  endif;
  if cluster_owned then
    return !cluster_ready();
  endif;
  return FILL_RULE = 2 & tokens = 0;
end;

startstate
begin
  for s : Side do
    credits[s] := DEPTH;
    send[s].seq := 0;
    send[s].index := 0;
    link[s].count := 0;
    undefine link[s].entry;
    credit_wire[s] := 0;
  endfor;

  for p : Port do
    input[p].count := 0;
    undefine input[p].entry;
    passed_over[p] := 0;
    expect_seq[p] := 0;
  endfor;
  undefine gb_port_owner;
  gb_port_last_grant := LOCAL;
  cluster_owned := false;
  undefine open_packet;

  undefine local_writer;
  undefine fill_engine;
  next_fill_seq := 0;
  undefine encoder;
  tokens := TOKENS;
  token_wire := 0;

  for b := 0 to 1 do
    bank[b] := BANK_FREE;
    half[b] := HALF_FREE;
  endfor;
  fill_bank := 0;
  pass_bank := 0;
  drain_half := 0;
end;

-- neighbour links

ruleset s : Side do
  rule "neighbour sends a flit"
    NEIGHBOURS
    & credits[s] > 0
  ==>
  var f : Flit;
  begin
    make_flit(f, MESH_DATA, s, send[s].seq, send[s].index);
    push(link[s], f);
    credits[s] := credits[s] - 1;
    if f.last then
      send[s].index := 0;
      send[s].seq := 1 - send[s].seq;
    else
      send[s].index := send[s].index + 1;
    endif;
  end;

  rule "flit crosses the link"
    link[s].count > 0
  ==>
  begin
    assert input[s].count < DEPTH "input buffer overflow";
    push(input[s], link[s].entry[0]);
    pop(link[s]);
  end;

  rule "credit crosses the link"
    credit_wire[s] > 0
  ==>
  begin
    assert credits[s] < DEPTH "credit count above the buffer depth";
    credits[s] := credits[s] + 1;
    credit_wire[s] := credit_wire[s] - 1;
  end;
end;

-- global buffer port allocation, round robin from the last grant

rule "grant the global buffer port"
  isundefined(gb_port_owner)
  & exists p : Port do header_for_gb_port(p) endexists
==>
var winner : Port;
begin
  for step := 1 to 3 do
    if isundefined(gb_port_owner) & header_for_gb_port((gb_port_last_grant + step) % 3) then
      gb_port_owner := (gb_port_last_grant + step) % 3;
    endif;
  endfor;
  winner := gb_port_owner;

  for p : Port do
    if p != winner & header_for_gb_port(p) then
      assert passed_over[p] < 2 "round robin passes a waiting input over twice";
      passed_over[p] := passed_over[p] + 1;
    endif;
  endfor;
  passed_over[winner] := 0;
  gb_port_last_grant := winner;
end;

rule "global buffer port takes a flit"
  !isundefined(gb_port_owner)
  & input[gb_port_owner].count > 0
==>
var f : Flit;
var p : Port;
begin
  p := gb_port_owner;
  f := input[p].entry[0];
  assert to_gb_port(f) "fill flit switched to the global buffer port";
  pop(input[p]);
  if p != LOCAL then
    credit_wire[p] := credit_wire[p] + 1;
  endif;
  if f.last then
    undefine gb_port_owner;
  endif;
  deliver_to_gb_port(f);
end;

-- cluster output

rule "grant the cluster output"
  !cluster_owned
  & input[LOCAL].count > 0
  & input[LOCAL].entry[0].kind = ACT_FILL
  & input[LOCAL].entry[0].index = 0
  & (FILL_RULE != 2 | tokens > 0)
==>
begin
  cluster_owned := true;
  if FILL_RULE = 2 then
    tokens := tokens - 1;
  endif;
end;

rule "cluster takes a fill flit"
  cluster_owned
  & input[LOCAL].count > 0
  & cluster_ready()
==>
var f : Flit;
begin
  f := input[LOCAL].entry[0];
  pop(input[LOCAL]);
  if f.last then
    cluster_owned := false;
  endif;
  deliver_to_cluster(f);
end;

-- fill engine and encoder share the local input, one packet at a time

rule "fill engine takes a request"
  LOCAL_TRAFFIC
  & isundefined(fill_engine.seq)
  & (FILL_RULE != 1 | tokens > 0)
==>
begin
  fill_engine.seq := next_fill_seq;
  fill_engine.index := 0;
  next_fill_seq := 1 - next_fill_seq;
  if FILL_RULE = 1 then
    tokens := tokens - 1;
  endif;
end;

rule "fill engine sends a flit"
  !isundefined(fill_engine.seq)
  & (isundefined(local_writer) | local_writer = FILL_ENGINE)
  & input[LOCAL].count < LOCAL_DEPTH
==>
var f : Flit;
begin
  make_flit(f, ACT_FILL, LOCAL, fill_engine.seq, fill_engine.index);
  push(input[LOCAL], f);
  if f.last then
    undefine fill_engine;
    undefine local_writer;
  else
    local_writer := FILL_ENGINE;
    fill_engine.index := fill_engine.index + 1;
  endif;
end;

rule "encoder starts a drain"
  isundefined(encoder.seq)
  & half[drain_half] = HALF_DRAIN
==>
begin
  encoder.seq := drain_half;
  encoder.index := 0;
end;

rule "encoder sends output words"
  !isundefined(encoder.seq)
  & (isundefined(local_writer) | local_writer = ENCODER)
  & input[LOCAL].count < LOCAL_DEPTH
==>
var f : Flit;
begin
  make_flit(f, OUT_WORDS, LOCAL, encoder.seq, encoder.index);
  push(input[LOCAL], f);
  if f.last then
    half[encoder.seq] := HALF_SENDING;
    undefine encoder;
    undefine local_writer;
  else
    local_writer := ENCODER;
    encoder.index := encoder.index + 1;
  endif;
end;

-- cluster passes, one group of one pass each, so every pass needs a drain

rule "pass starts"
  bank[pass_bank] = BANK_FULL
  & half[pass_bank] = HALF_FREE
  & bank[1 - pass_bank] != BANK_READING
==>
begin
  bank[pass_bank] := BANK_READING;
  half[pass_bank] := HALF_ACCUM;
end;

rule "pass ends and frees its bank"
  bank[pass_bank] = BANK_READING
==>
begin
  bank[pass_bank] := BANK_FREE;
  half[pass_bank] := HALF_DRAIN;
  pass_bank := 1 - pass_bank;
  if FILL_RULE != 0 then
    token_wire := token_wire + 1;
  endif;
end;

rule "token returns to the router"
  token_wire > 0
==>
begin
  assert tokens < TOKENS "more fill tokens than banks";
  tokens := tokens + 1;
  token_wire := token_wire - 1;
end;

-- properties

invariant "credits, link, buffer and returns add up to the depth"
  forall s : Side do
    credits[s] + link[s].count + input[s].count + credit_wire[s] = DEPTH
  endforall;

invariant "tokens, requests, headers and held banks add up to two"
  FILL_RULE != 1
  | tokens + token_wire
    + (!isundefined(fill_engine.seq) & fill_engine.index = 0 ? 1 : 0)
    + fill_headers_queued()
    + (bank[0] != BANK_FREE ? 1 : 0)
    + (bank[1] != BANK_FREE ? 1 : 0)
    = TOKENS;

invariant "no fill waits at a router input"
  FILL_RULE != 1 | !fill_waits();

liveness "west packets keep arriving" !NEIGHBOURS | (!isundefined(gb_port_owner) & gb_port_owner = WEST);
liveness "east packets keep arriving" !NEIGHBOURS | (!isundefined(gb_port_owner) & gb_port_owner = EAST);
liveness "output words keep arriving" !LOCAL_TRAFFIC | (!isundefined(gb_port_owner) & gb_port_owner = LOCAL);
liveness "passes keep running" !LOCAL_TRAFFIC | bank[0] = BANK_READING;

cover "west and east headers compete for the global buffer port"
  header_for_gb_port(WEST) & header_for_gb_port(EAST);
cover "a packet is spread over the link and the input buffer"
  link[WEST].count > 0 & input[WEST].count > 0 & send[WEST].index > 0;
cover "an input buffer is full" input[WEST].count = DEPTH;
cover "fills hold both tokens while a drain waits"
  !LOCAL_TRAFFIC | (tokens = 0 & token_wire = 0 & half[drain_half] = HALF_DRAIN);
