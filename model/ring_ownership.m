-- Ring ownership protocol

const
  GRID_ROWS: 8;
  RING_ROWS: 4;
  BANKS: 2;
  REACH: 1;
  LAST_CENTER: 14;
  SHORT_CENTER: 6;
  QUEUE_DEPTH: 1;
  GROUPS_IN_FLIGHT: 2;
  FIFO_DEPTH: 1;
  MAX_AHEAD: 7;

  -- Fault switches, flipped by the faults target
  RELEASE_AT_ISSUE: false;
  FRAME_WINDOW: true;

type
  Row: 0..GRID_ROWS-1;
  RingRow: 0..RING_ROWS-1;
  Half: 0..1;
  Bank: 0..BANKS-1;
  Center: 0..LAST_CENTER+1;
  Age: -1..MAX_AHEAD;
  Kind: enum { VOTE, ROW_MARKER, END_MARKER };

  -- Frames are named by their distance from the frame that the peak stage
  -- is passing (age 0). The hardware sees only the parity of a frame.
  Msg: record
    kind: Kind;
    age: Age;
    row: Center;
    bank: Bank;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Msg;
  end;

  Word: record
    used: boolean;
    age: Age;
    half: Half;
  end;

  Owner: record
    age: Age;
    half: Half;
  end;

  Group: record
    age: Age;
    pass: Row;
  end;

  Channel: record
    count: 0..GROUPS_IN_FLIGHT;
    entry: array [0..GROUPS_IN_FLIGHT-1] of Group;
  end;

  RecordKind: enum { DISK, FRAME_END };
  DiskRecord: record
    kind: RecordKind;
    parity: 0..1;
    row: Row;
  end;

var
  -- vote generator
  source_age: Age;
  source_center: Center;
  source_voted: boolean;

  -- crossbar input
  gate_full: boolean;
  gate: Msg;
  xbar_frames: 0..MAX_AHEAD;

  -- banks
  queue: array [Bank] of Queue;
  departed_full: array [Bank] of boolean;
  departed: array [Bank] of Msg;
  store: array [RingRow] of array [Bank] of Word;
  channel: array [Bank] of Channel;

  -- peak stage
  owner: array [RingRow] of Owner;
  clear_pending: array [RingRow] of array [Bank] of boolean;
  cur_parity: 0..1;
  cur_marker: 0..LAST_CENTER;
  cur_end: boolean;
  next_marker: 0..LAST_CENTER;
  next_end: boolean;
  pass_row: 0..GRID_ROWS;
  in_flight: 0..GROUPS_IN_FLIGHT;
  fifo_count: 0..FIFO_DEPTH;
  fifo: array [0..FIFO_DEPTH-1] of DiskRecord;

  -- record sink
  sink_parity: 0..1;

function parity(age: Age): 0..1;
begin
  return (cur_parity + age + 2) % 2;
end;

function last_center(g: Row): Center;
begin
  if 2 * g + 1 + REACH < LAST_CENTER then
    return 2 * g + 1 + REACH;
  end;
  return LAST_CENTER;
end;

function row_complete(marker: Center; ended: boolean; g: Row): boolean;
begin
  return ended | marker >= last_center(g);
end;

function pass_ready(g: Row): boolean;
begin
  for h := g - 1 to g + 1 do
    if h >= 0 & h < GRID_ROWS then
      if !row_complete(cur_marker, cur_end, h) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- True while a vote of frame age to grid row h can still reach a bank
function votes_pending(age: Age; h: Row): boolean;
var first: Center;
begin
  if gate_full then
    if gate.kind = VOTE then
      if gate.age = age & gate.row = h then
        return true;
      end;
    end;
  end;

  for b: Bank do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[b].count then
        if queue[b].entry[i].kind = VOTE then
          if queue[b].entry[i].age = age & queue[b].entry[i].row = h then
            return true;
          end;
        end;
      end;
    end;
  end;

  if source_age = age & source_center <= LAST_CENTER then
    first := source_voted ? source_center + 1 : source_center;
    if first <= LAST_CENTER & (first - 1) / 2 <= h then
      return true;
    end;
  end;
  return false;
end;

procedure step_owner(r: RingRow; age: Age; half: Half);
begin
  assert owner[r].age = age & owner[r].half = half "ring row released by a frame that does not own it";
  if owner[r].half = 0 then
    owner[r].half := 1;
  else
    owner[r].half := 0;
    owner[r].age := owner[r].age + 1;
  end;
end;

procedure push_queue(b: Bank; m: Msg);
begin
  queue[b].entry[queue[b].count] := m;
  undefine queue[b].entry[queue[b].count].bank;
  queue[b].count := queue[b].count + 1;
end;

procedure pop_queue(b: Bank);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      queue[b].entry[i] := queue[b].entry[i + 1];
    end;
  end;
  undefine queue[b].entry[QUEUE_DEPTH - 1];
  queue[b].count := queue[b].count - 1;
end;

procedure push_fifo(k: RecordKind; row: Row);
begin
  assert fifo_count < FIFO_DEPTH "record lost, FIFO full";
  if k = DISK & fifo_count > 0 then
    if fifo[fifo_count - 1].kind = DISK then
      assert fifo[fifo_count - 1].row < row "records out of order";
    end;
  end;
  fifo[fifo_count].kind := k;
  fifo[fifo_count].parity := cur_parity;
  if k = DISK then
    fifo[fifo_count].row := row;
  end;
  fifo_count := fifo_count + 1;
end;

procedure age_message(var m: Msg);
begin
  assert m.age > 0 "message of a finished frame";
  m.age := m.age - 1;
end;

-- Move every frame one step closer once the peak stage finishes a frame
procedure finish_frame();
begin
  source_age := source_age - 1;
  assert source_age >= 0 "vote side behind the peak stage";
  if gate_full then
    age_message(gate);
  end;
  for b: Bank do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[b].count then
        age_message(queue[b].entry[i]);
      end;
    end;
    if departed_full[b] then
      age_message(departed[b]);
    end;
    for i := 0 to GROUPS_IN_FLIGHT - 1 do
      if i < channel[b].count then
        channel[b].entry[i].age := channel[b].entry[i].age - 1;
      end;
    end;
  end;
  for r: RingRow do
    for b: Bank do
      if store[r][b].used then
        store[r][b].age := store[r][b].age - 1;
      end;
    end;
    owner[r].age := owner[r].age - 1;
  end;

  assert xbar_frames > 0 "frame finished before its end marker passed";
  xbar_frames := xbar_frames - 1;
  cur_parity := 1 - cur_parity;
  cur_marker := next_marker;
  cur_end := next_end;
  next_marker := 0;
  next_end := false;
  pass_row := 0;
end;

startstate "reset"
begin
  source_age := 0;
  source_center := 1;
  source_voted := false;
  gate_full := false;
  undefine gate;
  xbar_frames := 0;
  for b: Bank do
    queue[b].count := 0;
    undefine queue[b].entry;
    departed_full[b] := false;
    undefine departed[b];
    channel[b].count := 0;
    undefine channel[b].entry;
  end;
  for r: RingRow do
    for b: Bank do
      store[r][b].used := false;
      undefine store[r][b].age;
      undefine store[r][b].half;
      clear_pending[r][b] := false;
    end;
    owner[r].age := 0;
    owner[r].half := 0;
  end;
  cur_parity := 0;
  cur_marker := 0;
  cur_end := false;
  next_marker := 0;
  next_end := false;
  pass_row := 0;
  in_flight := 0;
  fifo_count := 0;
  undefine fifo;
  sink_parity := 0;
end;

-- Vote generator: at most one vote for each center row, then its row marker

-- The bank alternates with the center row so that both banks see every row
ruleset up: 0..1 do
  rule "send vote"
    !gate_full & source_center <= LAST_CENTER & !source_voted
    & source_center - REACH + 2 * up * REACH >= 0
    & (source_center - REACH + 2 * up * REACH) / 2 < GRID_ROWS
  ==>
  begin
    gate.kind := VOTE;
    gate.age := source_age;
    gate.row := (source_center - REACH + 2 * up * REACH) / 2;
    gate.bank := source_center % BANKS;
    gate_full := true;
    source_voted := true;
  end;
endruleset;

rule "send row marker"
  !gate_full & source_center <= LAST_CENTER
==>
begin
  gate.kind := ROW_MARKER;
  gate.age := source_age;
  gate.row := source_center;
  undefine gate.bank;
  gate_full := true;
  source_center := source_center + 1;
  source_voted := false;
end;

-- End a frame after its last center row, or cut it after the marker of
-- center row SHORT_CENTER - 1
rule "send end marker"
  !gate_full
  & (source_center = LAST_CENTER + 1 | (source_center = SHORT_CENTER & !source_voted))
==>
begin
  gate.kind := END_MARKER;
  gate.age := source_age;
  undefine gate.row;
  undefine gate.bank;
  gate_full := true;
  assert source_age < MAX_AHEAD "vote side too far ahead";
  source_age := source_age + 1;
  source_center := 1;
  source_voted := false;
end;

-- Crossbar: a vote waits for ring ownership, a marker goes to every bank.
-- Nothing enters while two frames that have ended on the vote side are
-- still unfinished at the peak stage, because a frame two ahead has the
-- same parity as the one being passed and would pass its ownership check.

rule "enter vote"
  gate_full & gate.kind = VOTE
  & parity(owner[gate.row % RING_ROWS].age) = parity(gate.age)
  & owner[gate.row % RING_ROWS].half = gate.row / RING_ROWS
  & (!FRAME_WINDOW | xbar_frames <= 1)
  & queue[gate.bank].count < QUEUE_DEPTH
==>
begin
  push_queue(gate.bank, gate);
  gate_full := false;
  undefine gate;
end;

rule "enter marker"
  gate_full & gate.kind != VOTE
  & xbar_frames <= 1
  & forall b: Bank do queue[b].count < QUEUE_DEPTH endforall
==>
begin
  for b: Bank do
    push_queue(b, gate);
  end;
  if gate.kind = END_MARKER then
    xbar_frames := xbar_frames + 1;
  end;
  gate_full := false;
  undefine gate;
end;

-- Banks: votes are counted, markers leave toward the peak stage

ruleset b: Bank do
  rule "count vote"
    queue[b].count > 0 & queue[b].entry[0].kind = VOTE
  ==>
  var r: RingRow; m: Msg;
  begin
    m := queue[b].entry[0];
    r := m.row % RING_ROWS;
    assert owner[r].age = m.age & owner[r].half = m.row / RING_ROWS "vote counted into a ring row its frame does not own";
    if store[r][b].used then
      assert store[r][b].age = m.age & store[r][b].half = m.row / RING_ROWS "vote added to counts of another row";
    end;
    store[r][b].used := true;
    store[r][b].age := m.age;
    store[r][b].half := m.row / RING_ROWS;
    pop_queue(b);
  end;

  rule "marker leaves bank"
    queue[b].count > 0 & queue[b].entry[0].kind != VOTE & !departed_full[b]
  ==>
  begin
    departed[b] := queue[b].entry[0];
    departed_full[b] := true;
    pop_queue(b);
  end;

  -- A peak operation reaches the bank some time after it is issued
  rule "peak group at bank"
    channel[b].count > 0
  ==>
  var g: Group; r: RingRow;
  begin
    g := channel[b].entry[0];

    -- read rows g-1, g, g+1
    for h := g.pass - 1 to g.pass + 1 do
      if h >= 0 & h < GRID_ROWS then
        assert !votes_pending(g.age, h) "row read before its votes are in";
        r := h % RING_ROWS;
        if store[r][b].used then
          assert store[r][b].age = g.age & store[r][b].half = h / RING_ROWS "pass reads counts of another row";
        end;
      end;
    end;

    -- clear row g-1, and the last row in the last pass
    for h := g.pass - 1 to g.pass do
      if h >= 0 & (h < g.pass | g.pass = GRID_ROWS - 1) then
        r := h % RING_ROWS;
        store[r][b].used := false;
        undefine store[r][b].age;
        undefine store[r][b].half;
        clear_pending[r][b] := false;
        if !RELEASE_AT_ISSUE & forall c: Bank do !clear_pending[r][c] endforall then
          step_owner(r, g.age, h / RING_ROWS);
        end;
      end;
    end;

    for i := 0 to GROUPS_IN_FLIGHT - 1 do
      if i + 1 < GROUPS_IN_FLIGHT then
        channel[b].entry[i] := channel[b].entry[i + 1];
      end;
    end;
    undefine channel[b].entry[GROUPS_IN_FLIGHT - 1];
    channel[b].count := channel[b].count - 1;

    -- give the group's record once every bank has served it
    if forall c: Bank do channel[c].count < in_flight endforall then
      push_fifo(DISK, pass_row - in_flight);
      in_flight := in_flight - 1;
    end;
  end;
endruleset;

-- Peak stage: row completion from markers that have left every bank

rule "markers complete rows"
  forall b: Bank do departed_full[b] endforall
==>
var m: Msg;
begin
  if cur_end & next_end then
    error "marker of a third frame at the peak stage";
  end;
  m := departed[0];
  for b: Bank do
    assert departed[b].kind = m.kind & departed[b].age = m.age "banks disagree on marker order";
    if m.kind = ROW_MARKER then
      assert departed[b].row = m.row "banks disagree on marker order";
    end;
  end;

  if !cur_end then
    if parity(m.age) != cur_parity then
      error "marker of an unexpected frame";
    end;
    assert m.age = 0 "marker of an unexpected frame";
    if m.kind = ROW_MARKER then
      assert m.row = cur_marker + 1 "row markers out of order";
      cur_marker := m.row;
    else
      cur_end := true;
    end;
  else
    if parity(m.age) = cur_parity then
      error "marker of an unexpected frame";
    end;
    assert m.age = 1 "marker of an unexpected frame";
    if m.kind = ROW_MARKER then
      assert m.row = next_marker + 1 "row markers out of order";
      next_marker := m.row;
    else
      next_end := true;
    end;
  end;

  for b: Bank do
    departed_full[b] := false;
    undefine departed[b];
  end;
end;

-- Issue one pass while the record FIFO has room for every group in flight
rule "issue pass"
  pass_row < GRID_ROWS
  & pass_ready(pass_row)
  & in_flight < GROUPS_IN_FLIGHT
  & fifo_count + in_flight + 1 <= FIFO_DEPTH
==>
var g: Group; r: RingRow;
begin
  g.age := 0;
  g.pass := pass_row;
  for b: Bank do
    channel[b].entry[channel[b].count] := g;
    channel[b].count := channel[b].count + 1;
  end;
  for h := pass_row - 1 to pass_row do
    if h >= 0 & (h < pass_row | pass_row = GRID_ROWS - 1) then
      r := h % RING_ROWS;
      for b: Bank do
        clear_pending[r][b] := true;
      end;
      if RELEASE_AT_ISSUE then
        step_owner(r, 0, h / RING_ROWS);
      end;
    end;
  end;
  in_flight := in_flight + 1;
  pass_row := pass_row + 1;
end;

rule "frame end record"
  pass_row = GRID_ROWS & in_flight = 0 & fifo_count < FIFO_DEPTH & cur_end
==>
begin
  push_fifo(FRAME_END, 0);
  finish_frame();
end;

-- Record sink, disk_ready high

rule "accept record"
  fifo_count > 0
==>
begin
  if fifo[0].parity != sink_parity then
    error "record of an unexpected frame";
  end;
  if fifo[0].kind = FRAME_END then
    sink_parity := 1 - sink_parity;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < FIFO_DEPTH then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

invariant "finished frame left counts behind"
  forall r: RingRow do forall b: Bank do
    store[r][b].used -> (store[r][b].age >= 0 | clear_pending[r][b])
  endforall endforall;

-- Check progress from one parity only. Every rule treats both parities
-- alike, so the same holds from the other.
liveness "every frame ends" sink_parity = 1;
