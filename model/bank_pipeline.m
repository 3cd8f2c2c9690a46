-- Accumulator bank pipeline

const
  ADDRESSES: 2;
  SATURATION: 3;
  MAX_INCREMENT: 1;
  QUEUE_DEPTH: 2;

  -- Fault switch, flipped by the faults target
  FORWARD_DEPTH: 3;

type
  Address: 0..ADDRESSES-1;
  Count: 0..SATURATION;
  Increment: 1..MAX_INCREMENT;
  OpKind: enum { VOTE, READ, READ_CLEAR };

  Update: record
    address: Address;
    increment: Increment;
  end;

  -- expect is the value the operation must see, taken in issue order
  Stage: record
    valid: boolean;
    kind: OpKind;
    address: Address;
    increment: Increment;
    expect: Count;
    data: Count;
    known: boolean;
    result: Count;
  end;

  Write: record
    valid: boolean;
    address: Address;
    value: Count;
  end;

var
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of Update;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  history: array [1..2] of Write;
  memory: array [Address] of Count;
  saturated: boolean;

  -- reference contents in issue order
  reference: array [Address] of Count;
  reference_saturated: boolean;

procedure idle(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure idle_write(var w: Write);
begin
  undefine w;
  w.valid := false;
end;

function pipeline_empty(): boolean;
begin
  return queue_count = 0 & !s1.valid & !s2.valid & !s3.valid & !s4.valid;
end;

startstate "after sweep"
begin
  queue_count := 0;
  undefine queue;
  idle(s1);
  idle(s2);
  idle(s3);
  idle(s4);
  idle_write(history[1]);
  idle_write(history[2]);
  for a: Address do
    memory[a] := 0;
    reference[a] := 0;
  end;
  saturated := false;
  reference_saturated := false;
end;

-- One clock cycle. The crossbar offers none, one or two updates (to
-- different words, in either order), and the peak stage can issue a read or
-- a read-and-clear of either word.
ruleset offer: 0..4; peak: 0..4 do
  rule "clock"
    queue_count + (offer = 0 ? 0 : (offer <= 2 ? 1 : 2))
      - ((peak = 0 & queue_count > 0) ? 1 : 0) <= QUEUE_DEPTH
  ==>
  var
    writes: boolean;
    collide: boolean;
    old: Count;
    hit: boolean;
    next3: Stage;
    next1: Stage;
    take: Update;
    dead: boolean;
  begin
    -- stage 4 writes port B at the end of the cycle
    writes := s4.valid & s4.kind != READ;
    collide := writes & s1.valid & s1.address = s4.address;

    -- stage 3 takes the newest value of the word, then adds
    next3 := s3;
    if s3.valid then
      hit := false;
      if writes & s4.address = s3.address then
        old := s4.result;
        hit := true;
      elsif history[1].valid & history[1].address = s3.address then
        old := history[1].value;
        hit := true;
      elsif FORWARD_DEPTH >= 3 & history[2].valid & history[2].address = s3.address then
        old := history[2].value;
        hit := true;
      end;
      if !hit then
        assert s3.known "read data of a word written in the same cycle used without forward";
        old := s3.data;
      end;
      assert old = s3.expect "operation sees a wrong count";

      switch s3.kind
      case VOTE:
        if old + s3.increment > SATURATION then
          next3.result := SATURATION;
          saturated := true;
        else
          next3.result := old + s3.increment;
        end;
      case READ:
        next3.result := old;
      case READ_CLEAR:
        next3.result := 0;
      end;
      undefine next3.data;
      undefine next3.known;
    end;

    -- stage 1 issues: peak operations first, then the queue head
    idle(next1);
    if peak != 0 then
      next1.valid := true;
      next1.kind := peak <= 2 ? READ : READ_CLEAR;
      next1.address := peak % 2;
    elsif queue_count > 0 then
      take := queue[0];
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      next1.valid := true;
      next1.kind := VOTE;
      next1.address := take.address;
      next1.increment := take.increment;
    end;
    if next1.valid then
      next1.expect := reference[next1.address];
      switch next1.kind
      case VOTE:
        if reference[next1.address] + next1.increment > SATURATION then
          reference[next1.address] := SATURATION;
          reference_saturated := true;
        else
          reference[next1.address] := reference[next1.address] + next1.increment;
        end;
      case READ_CLEAR:
        reference[next1.address] := 0;
      end;
    end;

    -- crossbar updates enter the queue
    if offer != 0 then
      queue[queue_count].address := offer = 2 | offer = 4 ? 1 : 0;
      queue[queue_count].increment := MAX_INCREMENT;
      queue_count := queue_count + 1;
    end;
    if offer >= 3 then
      queue[queue_count].address := offer = 3 ? 1 : 0;
      queue[queue_count].increment := MAX_INCREMENT;
      queue_count := queue_count + 1;
    end;

    -- shift the forward history and write port B
    history[2] := history[1];
    if writes then
      history[1].valid := true;
      history[1].address := s4.address;
      history[1].value := s4.result;
      memory[s4.address] := s4.result;
    else
      idle_write(history[1]);
    end;

    -- Forget history entries that no operation behind can still match, so
    -- that equal pipelines give equal states.
    if history[2].valid then
      if !(FORWARD_DEPTH >= 3 & s2.valid & s2.address = history[2].address) then
        idle_write(history[2]);
      end;
    end;
    if history[1].valid then
      if !((s2.valid & s2.address = history[1].address)
           | (FORWARD_DEPTH >= 3 & s1.valid & s1.address = history[1].address)) then
        idle_write(history[1]);
      end;
    end;

    -- advance the stages, stage 2 registers the macro read data
    s4 := next3;
    if s4.valid & s4.kind = READ then
      undefine s4.result;
    end;
    -- Drop the read data when an update ahead will be forwarded over it,
    -- because it is never used then.
    dead := false;
    if s1.valid then
      dead := (s2.valid & s2.kind != READ & s2.address = s1.address)
            | (s3.valid & s3.kind != READ & s3.address = s1.address)
            | (FORWARD_DEPTH >= 3 & collide);
    end;
    s3 := s2;
    s2 := s1;
    if s1.valid & !dead then
      s2.known := !collide;
      if !collide then
        s2.data := memory[s1.address];
      end;
    end;
    s1 := next1;
  end;
endruleset;

invariant "contents equal the votes minus the clears"
  pipeline_empty() ->
    (forall a: Address do memory[a] = reference[a] endforall
     & saturated = reference_saturated);
