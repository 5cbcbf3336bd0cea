-- ============================================================================
-- bank_pipeline.m : bank read-modify-write with same-object forwarding
-- ============================================================================

-- The two objects share one SRAM word (one lane each) and values are 2 bits,
-- so every collision of the 16-bit, four-lane bank is present at its smallest.

const
  VALUES       : 4;
  FORWARD      : 1;   -- 0 removes the forward mux
  READ_OLD     : 1;   -- 0 makes a same-edge read return the newly written word
  WRITE_MASKED : 1;   -- 0 ORs the write data into the lane
  CHOICES      : 3 * VALUES + 1;

type
  port_t   : 0..1;
  object_t : 0..1;
  value_t  : 0..VALUES-1;
  op_t     : enum { ADD, SET, BOUNDED_ADD, READ };

  stage_t : record
    valid   : boolean;
    port    : port_t;
    object  : object_t;
    op      : op_t;
    operand : value_t;
  end;

  read_stage_t : record
    valid   : boolean;
    object  : object_t;
    op      : op_t;
    operand : value_t;
    data    : value_t;
    forward : boolean;
  end;

  result_t : record
    valid  : boolean;
    object : object_t;
    value  : value_t;
  end;

var
  waiting   : stage_t;
  request   : stage_t;
  read      : read_stage_t;
  result    : result_t;
  sram      : array [object_t] of value_t;
  reference : array [object_t] of value_t;
  last      : port_t;

-- ============================================================================
-- Operations
-- ============================================================================

function signed(operand : value_t) : -VALUES..VALUES;
begin
  if operand >= VALUES / 2 then
    return operand - VALUES;
  end;
  return operand;
end;

function apply(op : op_t; prior : value_t; operand : value_t) : value_t;
var
  sum : -VALUES..2*VALUES;
begin
  switch op
  case ADD:
    return (prior + operand) % VALUES;
  case SET:
    return operand;
  case BOUNDED_ADD:
    sum := prior + signed(operand);
    if sum < 0 | sum >= VALUES then
      return prior;
    end;
    return sum;
  else
    return prior;
  end;
end;

-- The kit's macro model ORs new data into the old word.
function merge(old : value_t; new : value_t) : value_t;
var
  bits   : 0..VALUES-1;
  weight : 1..VALUES;
begin
  bits := 0;
  weight := 1;
  while weight < VALUES do
    if (old / weight) % 2 = 1 | (new / weight) % 2 = 1 then
      bits := bits + weight;
    end;
    weight := weight * 2;
  end;
  return bits;
end;

-- ============================================================================
-- Idle stages
-- ============================================================================

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_read(var stage : read_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_result(var stage : result_t);
begin
  undefine stage;
  stage.valid := false;
end;

function decode(port : port_t; offer : 1..2*CHOICES) : stage_t;
var
  head : stage_t;
  code : 0..CHOICES-1;
begin
  code := (offer - 1) % CHOICES;
  head.valid := true;
  head.port := port;
  head.object := (offer - 1) / CHOICES;
  if code = 3 * VALUES then
    head.op := READ;
    head.operand := 0;
  else
    switch code / VALUES
    case 0:
      head.op := ADD;
    case 1:
      head.op := SET;
    else
      head.op := BOUNDED_ADD;
    end;
    head.operand := code % VALUES;
  end;
  return head;
end;

startstate "reset"
begin
  clear_stage(waiting);
  clear_stage(request);
  clear_read(read);
  clear_result(result);
  for object : object_t do
    sram[object] := 0;
    reference[object] := 0;
  end;
  last := 1;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- A port that has no waiting head may offer a new one at each edge. It is
-- chosen here, in the cycle it is first arbitrated, which is the same as
-- choosing it one cycle earlier because the requester is unconstrained.
-- Offer 0 is none, and offers 1 to 2*CHOICES name object, operation and
-- operand (a read takes operand 0 only).

ruleset offer0 : 0..2*CHOICES; offer1 : 0..2*CHOICES do
  rule "edge"
    !(offer0 != 0 & waiting.valid & waiting.port = 0) &
    !(offer1 != 0 & waiting.valid & waiting.port = 1)
  ==>
  var
    heads        : array [port_t] of stage_t;
    winner       : port_t;
    prior        : value_t;
    value        : value_t;
    written      : array [object_t] of value_t;
    next_request : stage_t;
    next_read    : read_stage_t;
    next_result  : result_t;
  begin

    -- port heads
    for port : port_t do
      clear_stage(heads[port]);
    end;
    if waiting.valid then
      heads[waiting.port] := waiting;
    end;
    if offer0 != 0 then
      heads[0] := decode(0, offer0);
    end;
    if offer1 != 0 then
      heads[1] := decode(1, offer1);
    end;

    -- execute and write the lane
    written := sram;
    clear_result(next_result);
    if read.valid then
      if FORWARD = 1 & read.forward then
        prior := result.value;
      else
        prior := read.data;
      end;
      assert prior = reference[read.object] "response differs from the serialized order";
      value := apply(read.op, prior, read.operand);
      assert value = apply(read.op, reference[read.object], read.operand) "update lane differs from the serialized order";
      reference[read.object] := value;
      if WRITE_MASKED = 1 then
        written[read.object] := value;
      else
        written[read.object] := merge(sram[read.object], value);
      end;
      next_result.valid := true;
      next_result.object := read.object;
      next_result.value := value;
    end;

    -- read the word, register the forward select
    clear_read(next_read);
    if request.valid then
      next_read.valid := true;
      next_read.object := request.object;
      next_read.op := request.op;
      next_read.operand := request.operand;
      if READ_OLD = 1 then
        next_read.data := sram[request.object];
      else
        next_read.data := written[request.object];
      end;
      next_read.forward := read.valid & read.object = request.object;
    end;

    -- round-robin into the request register
    clear_stage(next_request);
    if heads[0].valid & heads[1].valid then
      winner := 1 - last;
    elsif heads[0].valid then
      winner := 0;
    else
      winner := 1;
    end;
    if waiting.valid then
      assert winner = waiting.port "a waiting head lost twice";
    end;
    clear_stage(waiting);
    if heads[winner].valid then
      next_request := heads[winner];
      last := winner;
      if heads[1 - winner].valid then
        waiting := heads[1 - winner];
      end;
    end;

    -- dead values
    -- The result register is read only through the forward mux, and the SRAM
    -- data is not read when the forward select is set. Both are undefined
    -- when unused so that dead values do not multiply the states.
    if FORWARD = 1 & next_read.valid & next_read.forward then
      undefine next_read.data;
    else
      clear_result(next_result);
    end;

    sram := written;
    request := next_request;
    read := next_read;
    result := next_result;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "SRAM holds the serialized values"
  forall object : object_t do sram[object] = reference[object] end;
