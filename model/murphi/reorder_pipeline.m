-- Reorder pipeline model

const
  STREAM_COUNT: 2;
  WINDOW: 2;
  SEQ_SPAN: 8;
  HALF_SPAN: 4;
  RECORD_COUNT: 3;
  NUMBER_COUNT: 4;

  -- Pick no op for a stream that is in the read or decide stage. Set it
  -- false to reproduce the stale-table counterexamples.
  STALL: true;

type
  stream_t: 0..STREAM_COUNT-1;
  seq_t: 0..SEQ_SPAN-1;
  slot_t: 0..WINDOW-1;
  serial_t: 0..RECORD_COUNT-1;
  sent_t: 0..RECORD_COUNT;
  number_t: 0..NUMBER_COUNT-1;
  mark_t: 0..NUMBER_COUNT;

  op_kind_t: enum { COMMIT, LOST, RELEASE };
  slot_state_t: enum { EMPTY, HOLE, COMMITTED };
  record_state_t: enum { OFFERED, STORED, READING, RELEASED, DROPPED };

  entry_t: record
    based: boolean;
    base: seq_t;
    expired: boolean;
    state: array [slot_t] of slot_state_t;
  end;

  descriptor_t: record
    seq: seq_t;
    serial: serial_t;
  end;

  offer_t: record
    valid: boolean;
    kind: op_kind_t;
    seq: seq_t;
    serial: serial_t;
  end;

  read_stage_t: record
    valid: boolean;
    kind: op_kind_t;
    stream: stream_t;
    seq: seq_t;
    serial: serial_t;
  end;

  decide_stage_t: record
    valid: boolean;
    kind: op_kind_t;
    stream: stream_t;
    seq: seq_t;
    serial: serial_t;
    table: entry_t;
  end;

  capture_stage_t: record
    valid: boolean;
    stream: stream_t;
    seq: seq_t;
  end;

var
  -- per-stream flops
  table: array [stream_t] of entry_t;

  -- descriptor SRAM, one word a slot
  sram: array [stream_t] of array [slot_t] of descriptor_t;
  sram_out: descriptor_t;

  -- ingress report registers, stream s on port s
  offer: array [stream_t] of offer_t;

  -- pipeline registers
  reading: read_stage_t;
  deciding: decide_stage_t;
  capture: capture_stage_t;

  -- ghost state for the checks
  sent: array [stream_t] of sent_t;
  number: array [stream_t] of array [serial_t] of number_t;
  status: array [stream_t] of array [serial_t] of record_state_t;
  next_mark: array [stream_t] of mark_t;

-- Start every talker at 6, so that its numbers wrap through 0.
function field(n: number_t): seq_t;
begin
  return (n + 6) % SEQ_SPAN;
end;

function distance(e: entry_t; seq: seq_t): seq_t;
begin
  return (seq + SEQ_SPAN - e.base) % SEQ_SPAN;
end;

function window_empty(e: entry_t): boolean;
begin
  return forall i: slot_t do e.state[i] != COMMITTED end;
end;

function head(e: entry_t): slot_t;
begin
  return e.base % WINDOW;
end;

function next_slot(e: entry_t): slot_t;
begin
  return (e.base + 1) % WINDOW;
end;

function releasable(e: entry_t): boolean;
begin
  return e.based
    & (e.state[head(e)] != EMPTY
       | (e.expired & e.state[next_slot(e)] = COMMITTED));
end;

-- Decide stage work

procedure pass_head(s: stream_t; var e: entry_t);
var
  i: slot_t;
  d: descriptor_t;
begin
  i := head(e);
  if e.state[i] = COMMITTED then
    assert !isundefined(sram[s][i].seq) "release of an unwritten slot";
    d := sram[s][i];
    assert d.seq = e.base "slot holds another number";
    assert status[s][d.serial] = STORED "record released twice";
    status[s][d.serial] := READING;
    sram_out := d;
    capture.valid := true;
    capture.stream := s;
    capture.seq := e.base;
  end;
  e.state[i] := EMPTY;
  e.base := (e.base + 1) % SEQ_SPAN;
  e.expired := false;
end;

procedure store(s: stream_t; var e: entry_t; seq: seq_t; serial: serial_t);
var
  i: slot_t;
begin
  i := seq % WINDOW;
  if !isundefined(sram[s][i].serial) then
    assert status[s][sram[s][i].serial] != STORED & status[s][sram[s][i].serial] != READING
      "committed record overwritten";
  end;
  sram[s][i].seq := seq;
  sram[s][i].serial := serial;
  e.state[i] := COMMITTED;
  status[s][serial] := STORED;
end;

-- Set hold while an ahead commit still needs the decide stage.
procedure execute_commit(s: stream_t; var e: entry_t; seq: seq_t; serial: serial_t; var hold: boolean);
var
  d: seq_t;
  i: slot_t;
begin
  if !e.based | (window_empty(e) & e.expired) then
    e.based := true;
    e.base := seq;
    e.expired := false;
    for j: slot_t do
      e.state[j] := EMPTY;
    end;
    next_mark[s] := 0;
  end;

  d := distance(e, seq);
  i := seq % WINDOW;
  if d < WINDOW then
    if e.state[i] != EMPTY then
      status[s][serial] := DROPPED;
    else
      store(s, e, seq, serial);
    end;
    hold := false;
  elsif d < HALF_SPAN then
    pass_head(s, e);
    hold := true;
  else
    status[s][serial] := DROPPED;
    hold := false;
  end;
end;

procedure execute_lost(var e: entry_t; seq: seq_t);
var
  i: slot_t;
begin
  i := seq % WINDOW;
  if e.based & distance(e, seq) < WINDOW & e.state[i] = EMPTY then
    e.state[i] := HOLE;
  end;
end;

procedure execute_release(s: stream_t; var e: entry_t);
begin
  if releasable(e) then
    pass_head(s, e);
  end;
end;

-- Checks

function drained(): boolean;
begin
  if reading.valid | deciding.valid | capture.valid then
    return false;
  end;
  for s: stream_t do
    if sent[s] < RECORD_COUNT | offer[s].valid then
      return false;
    end;
    for i: slot_t do
      if table[s].state[i] = COMMITTED then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "committed bit names a stored record"
  forall s: stream_t do
    forall i: slot_t do
      table[s].state[i] = COMMITTED ->
        (!isundefined(sram[s][i].serial)
         & status[s][sram[s][i].serial] = STORED
         & sram[s][i].seq % WINDOW = i)
    end
  end;

invariant "no record left behind"
  drained() ->
    forall s: stream_t do
      forall k: serial_t do
        status[s][k] = RELEASED | status[s][k] = DROPPED
      end
    end;

invariant "no stream in two stages"
  STALL -> !(reading.valid & deciding.valid & reading.stream = deciding.stream);

cover "commit behind a release of its stream"
  deciding.valid & deciding.kind = RELEASE
  & exists s: stream_t do offer[s].valid & offer[s].kind = COMMIT & s = deciding.stream end;

cover "read behind an ahead commit"
  reading.valid & deciding.valid & deciding.kind = COMMIT & deciding.table.based
  & distance(deciding.table, deciding.seq) >= WINDOW
  & distance(deciding.table, deciding.seq) < HALF_SPAN;

-- Ingress

ruleset s: stream_t do
  ruleset n: number_t do
    ruleset good: boolean do
      rule "ingress offers a report"
        !offer[s].valid & sent[s] < RECORD_COUNT & (sent[s] > 0 | n = 0)
      ==>
      begin
        number[s][sent[s]] := n;
        offer[s].valid := true;
        offer[s].kind := good ? COMMIT : LOST;
        offer[s].seq := field(n);
        offer[s].serial := sent[s];
        status[s][sent[s]] := good ? OFFERED : DROPPED;
        sent[s] := sent[s] + 1;
      end;
    endruleset;
  endruleset;

  rule "age runs out"
    table[s].based & !table[s].expired
  ==>
  begin
    table[s].expired := true;
  end;
endruleset;

-- Clock edge

function idle(s: stream_t): boolean;
begin
  return !STALL
    | ((!reading.valid | reading.stream != s) & (!deciding.valid | deciding.stream != s));
end;

-- Pick the op that enters the read stage this cycle: none, a report of
-- port p, or a release of stream p.
ruleset p: stream_t do
  ruleset pick: 0..2 do
    rule "clock"
      (pick = 0 & p = 0 & (reading.valid | deciding.valid | capture.valid))
      | (pick = 1 & offer[p].valid & idle(p))
      | (pick = 2 & releasable(table[p]) & idle(p))
    ==>
    var
      before: array [stream_t] of entry_t;
      written: entry_t;
      hold: boolean;
      d: descriptor_t;
      n: number_t;
    begin
      before := table;
      hold := false;
      undefine written;

      -- Capture SRAM data
      if capture.valid then
        d := sram_out;
        assert d.seq = capture.seq "released record carries another slot's data";
        assert status[capture.stream][d.serial] = READING "released record was not read";
        status[capture.stream][d.serial] := RELEASED;
        n := number[capture.stream][d.serial];
        assert n + 1 > next_mark[capture.stream] "stream released out of order";
        next_mark[capture.stream] := n + 1;
        undefine sram_out;
        capture.valid := false;
        undefine capture.stream;
        undefine capture.seq;
      end;

      -- Decide and write back
      if deciding.valid then
        written := deciding.table;
        switch deciding.kind
        case COMMIT:
          execute_commit(deciding.stream, written, deciding.seq, deciding.serial, hold);
        case LOST:
          execute_lost(written, deciding.seq);
        case RELEASE:
          execute_release(deciding.stream, written);
        else
          error "unexpected op";
        end;
        table[deciding.stream] := written;

        -- Keep an ahead commit in the decide stage until its number is in the window.
        if hold then
          deciding.table := written;
        else
          undefine deciding;
          deciding.valid := false;
        end;
      end;

      -- Stall the read and pick stages while the decide stage holds
      if !hold then
        -- Read the table as it was at the clock edge
        if reading.valid then
          deciding.valid := true;
          deciding.kind := reading.kind;
          deciding.stream := reading.stream;
          if reading.kind != RELEASE then
            deciding.seq := reading.seq;
            deciding.serial := reading.serial;
          end;
          deciding.table := before[reading.stream];
        end;

        -- Register the pick
        undefine reading;
        reading.valid := false;
        if pick != 0 then
          reading.valid := true;
          reading.stream := p;
          if pick = 1 then
            reading.kind := offer[p].kind;
            reading.seq := offer[p].seq;
            reading.serial := offer[p].serial;
            undefine offer[p];
            offer[p].valid := false;
          else
            reading.kind := RELEASE;
          end;
        end;
      end;
    end;
  endruleset;
endruleset;

rule "idle when drained"
  drained()
==>
begin
end;

startstate "reset"
begin
  for s: stream_t do
    undefine table[s];
    table[s].based := false;
    table[s].expired := false;
    for i: slot_t do
      table[s].state[i] := EMPTY;
    end;
    undefine offer[s];
    offer[s].valid := false;
    sent[s] := 0;
    next_mark[s] := 0;
  end;
  undefine sram;
  undefine sram_out;
  undefine reading;
  reading.valid := false;
  undefine deciding;
  deciding.valid := false;
  undefine capture;
  capture.valid := false;
  undefine number;
  undefine status;
end;
