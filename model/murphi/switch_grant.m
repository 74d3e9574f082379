const
  QUEUE_WORDS : 5;

  -- credits a queue needs before a grant, 2 in the base revision and 1 in B1
  GRANT_CREDITS : 2;

  -- cycle in which a grant reaches its credit counter
  -- 0 the arbiter output, at the edge that loads the grant register
  -- 1 the grant register, one edge later
  COUNT_FROM : 1;

  -- true makes the compare subtract a grant still held in the grant register
  COMPARE_LESS_GRANT : false;

  -- false lets a count below zero run on until the queue overflows
  CHECK_CREDIT_RANGE : true;

  -- sequence numbers wrap above the six words that an overdrawn queue can hold
  SEQ_MOD : 8;

type
  Queue : 0..1;
  Seq : 0..SEQ_MOD-1;
  Credit : -2..QUEUE_WORDS+1;

  Word : record
    queue : Queue;
    seq : Seq;
  end;

  WordQueue : record
    count : 0..QUEUE_WORDS+1;
    entry : array [0..QUEUE_WORDS] of Seq;
  end;

var
  -- switch
  credit : array [Queue] of Credit;
  last_grant : Queue;
  next_seq : array [Queue] of Seq;

  -- grant register, SRAM output and decoder register
  grant_reg : Word;
  sram_reg : Word;
  decode_reg : Word;

  -- PE side
  queue : array [Queue] of WordQueue;
  expect_seq : array [Queue] of Seq;

  -- credit return
  return_first : array [Queue] of boolean;
  return_second : array [Queue] of boolean;

function in_flight(w : Word; q : Queue) : 0..1;
begin
  if !isundefined(w.queue) & w.queue = q then
    return 1;
  endif;
  return 0;
end;

function outstanding(q : Queue) : 0..QUEUE_WORDS+1;
begin
  return in_flight(grant_reg, q) + in_flight(sram_reg, q) + in_flight(decode_reg, q) + queue[q].count;
end;

function pending_credit(q : Queue) : 0..2;
begin
  return (return_first[q] ? 1 : 0) + (return_second[q] ? 1 : 0);
end;

startstate
begin
  for q : Queue do
    credit[q] := QUEUE_WORDS;
    next_seq[q] := 0;
    queue[q].count := 0;
    undefine queue[q].entry;
    expect_seq[q] := 0;
    return_first[q] := false;
    return_second[q] := false;
  endfor;
  last_grant := 1;
  undefine grant_reg;
  undefine sram_reg;
  undefine decode_reg;
end;

ruleset list_0 : boolean; list_1 : boolean; take_0 : boolean; take_1 : boolean do
  rule "clock edge"
    true
  ==>
  var list_left : array [Queue] of boolean;
  var take : array [Queue] of boolean;
  var eligible : array [Queue] of boolean;
  var granted : boolean;
  var winner : Queue;
  var taken : array [Queue] of boolean;
  var counted : Queue;
  var count_valid : boolean;
  var head : Seq;
  begin
    list_left[0] := list_0;
    list_left[1] := list_1;
    take[0] := take_0;
    take[1] := take_1;

    -- arbitration, round robin from the queue after the last grant
    for q : Queue do
      eligible[q] := list_left[q]
                   & credit[q] - (COMPARE_LESS_GRANT ? in_flight(grant_reg, q) : 0) >= GRANT_CREDITS;
    endfor;
    granted := true;
    if eligible[1 - last_grant] then
      winner := 1 - last_grant;
    elsif eligible[last_grant] then
      winner := last_grant;
    else
      granted := false;
    endif;

    -- PE reads, from words written in an earlier cycle only
    for q : Queue do
      taken[q] := take[q] & queue[q].count > 0;
      if taken[q] then
        head := queue[q].entry[0];
        assert head = expect_seq[q] "word lost, repeated or out of order at the PE";
        expect_seq[q] := (expect_seq[q] + 1) % SEQ_MOD;
        for i := 0 to QUEUE_WORDS - 1 do
          if i + 1 < queue[q].count then
            queue[q].entry[i] := queue[q].entry[i + 1];
          endif;
        endfor;
        queue[q].count := queue[q].count - 1;
        undefine queue[q].entry[queue[q].count];
      endif;
    endfor;

    -- queue write from the decoder register
    if !isundefined(decode_reg.queue) then
      assert queue[decode_reg.queue].count < QUEUE_WORDS "weight queue overflow";
      queue[decode_reg.queue].entry[queue[decode_reg.queue].count] := decode_reg.seq;
      queue[decode_reg.queue].count := queue[decode_reg.queue].count + 1;
    endif;

    -- credit counters
    count_valid := false;
    if COUNT_FROM = 0 & granted then
      count_valid := true;
      counted := winner;
    elsif COUNT_FROM = 1 & !isundefined(grant_reg.queue) then
      count_valid := true;
      counted := grant_reg.queue;
    endif;
    for q : Queue do
      if return_second[q] then
        credit[q] := credit[q] + 1;
      endif;
      if count_valid & counted = q then
        credit[q] := credit[q] - 1;
      endif;
    endfor;

    -- credit return pipeline
    for q : Queue do
      return_second[q] := return_first[q];
      return_first[q] := taken[q];
    endfor;

    -- grant pipeline
    decode_reg := sram_reg;
    sram_reg := grant_reg;
    if granted then
      grant_reg.queue := winner;
      grant_reg.seq := next_seq[winner];
      next_seq[winner] := (next_seq[winner] + 1) % SEQ_MOD;
      last_grant := winner;
    else
      undefine grant_reg;
    endif;
  end;
end;

invariant "credit count within 0 and the queue depth"
  !CHECK_CREDIT_RANGE
  | forall q : Queue do credit[q] >= 0 & credit[q] <= QUEUE_WORDS endforall;

invariant "credits, words and returns add up to the queue depth"
  forall q : Queue do
    credit[q]
    + (COUNT_FROM = 0 ? in_flight(grant_reg, q) : 0)
    + in_flight(sram_reg, q)
    + in_flight(decode_reg, q)
    + queue[q].count
    + pending_credit(q)
    = QUEUE_WORDS
  endforall;

invariant "the base rule with the count at the arbiter leaves one entry unused"
  !(GRANT_CREDITS = 2 & COUNT_FROM = 0)
  | forall q : Queue do outstanding(q) < QUEUE_WORDS endforall;

liveness "queue 0 keeps receiving words" in_flight(decode_reg, 0) = 1;
liveness "queue 1 keeps receiving words" in_flight(decode_reg, 1) = 1;

cover "a queue holds five words"
  (GRANT_CREDITS = 2 & COUNT_FROM = 0)
  | exists q : Queue do queue[q].count = QUEUE_WORDS endexists;
cover "two grants in a row to one queue"
  in_flight(grant_reg, 0) = 1 & in_flight(sram_reg, 0) = 1;
cover "grants alternate between the queues"
  in_flight(grant_reg, 0) = 1 & in_flight(sram_reg, 1) = 1;
