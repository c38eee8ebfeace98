-- Reorder message model

const
  PORT_COUNT: 2;
  PAGE_COUNT: 4;
  WINDOW: 2;
  SEQ_SPAN: 8;
  HALF_SPAN: 4;
  FRAGMENT_COUNT: 3;
  NUMBER_COUNT: 4;
  QUEUE_DEPTH: 4;

type
  port_t: 0..PORT_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  seq_t: 0..SEQ_SPAN-1;
  slot_t: 0..WINDOW-1;
  serial_t: 0..FRAGMENT_COUNT-1;
  sent_t: 0..FRAGMENT_COUNT;
  number_t: 0..NUMBER_COUNT-1;
  mark_t: 0..NUMBER_COUNT;
  page_count_t: 0..2;
  page_list_t: array [0..1] of page_t;

  report_kind_t: enum { COMMIT, LOST };

  report_t: record
    kind: report_kind_t;
    seq: seq_t;
    serial: serial_t;
    pages: page_list_t;
    page_count: page_count_t;
  end;

  context_t: record
    open: boolean;
    seq: seq_t;
    serial: serial_t;
    pages: page_list_t;
    page_count: page_count_t;
    crossed: boolean;
    dropped: boolean;
  end;

  slot_state_t: enum { EMPTY, HOLE, COMMITTED };

  entry_t: record
    state: slot_state_t;
    seq: seq_t;
    serial: serial_t;
    pages: page_list_t;
    page_count: page_count_t;
  end;

  stream_t: record
    based: boolean;
    base: seq_t;
    expired: boolean;
    slot: array [slot_t] of entry_t;
  end;

  release_t: record
    number: number_t;
    seq: seq_t;
    serial: serial_t;
    pages: page_list_t;
    page_count: page_count_t;
  end;

  holder_count_t: array [page_t] of 0..16;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of release_t;
  end;

var
  -- pool
  page_free: array [page_t] of boolean;

  -- ingress, one fragment context a port
  context: array [port_t] of context_t;

  -- reorder, stream s lives on port s
  stream: array [port_t] of stream_t;

  -- release queues toward the merge
  queue: array [port_t] of queue_t;

  -- ghost state for the checks
  sent: array [port_t] of sent_t;
  number: array [port_t] of array [serial_t] of number_t;
  next_mark: array [port_t] of mark_t;
  owner_stream: array [page_t] of port_t;
  owner_serial: array [page_t] of serial_t;

-- Start every talker at 6, so that its numbers wrap through 0.
function field(n: number_t): seq_t;
begin
  return (n + 6) % SEQ_SPAN;
end;

function distance(s: port_t; seq: seq_t): seq_t;
begin
  return (seq + SEQ_SPAN - stream[s].base) % SEQ_SPAN;
end;

function window_empty(s: port_t): boolean;
begin
  for i: slot_t do
    if stream[s].slot[i].state = COMMITTED then
      return false;
    end;
  end;
  return true;
end;

-- Pool

procedure free_page(p: page_t);
begin
  assert !page_free[p] "page freed twice";
  page_free[p] := true;
  undefine owner_stream[p];
  undefine owner_serial[p];
end;

procedure free_pages(pages: page_list_t; page_count: page_count_t);
begin
  for i := 0 to 1 do
    if i < page_count then
      free_page(pages[i]);
    end;
  end;
end;

function first_free_page(): 0..PAGE_COUNT;
begin
  for p: page_t do
    if page_free[p] then
      return p;
    end;
  end;
  return PAGE_COUNT;
end;

-- Ingress

procedure take_page(s: port_t);
var
  p: 0..PAGE_COUNT;
begin
  p := first_free_page();
  if p = PAGE_COUNT then
    context[s].dropped := true;
  else
    page_free[p] := false;
    owner_stream[p] := s;
    owner_serial[p] := context[s].serial;
    context[s].pages[context[s].page_count] := p;
    context[s].page_count := context[s].page_count + 1;
  end;
end;

-- Reorder

procedure drop_record(s: port_t; report: report_t);
begin
  free_pages(report.pages, report.page_count);
  undefine number[s][report.serial];
end;

procedure release_head(s: port_t);
var
  i: slot_t;
  n: number_t;
  entry: release_t;
begin
  -- Move the talker number into the release entry, so that a second
  -- release of the same fragment finds none.
  i := stream[s].base % WINDOW;
  assert !isundefined(number[s][stream[s].slot[i].serial]) "record released twice";
  n := number[s][stream[s].slot[i].serial];
  undefine number[s][stream[s].slot[i].serial];
  assert n + 1 > next_mark[s] "stream released out of order";
  next_mark[s] := n + 1;

  assert queue[s].count < QUEUE_DEPTH "release queue overflow";
  entry.number := n;
  entry.seq := stream[s].slot[i].seq;
  entry.serial := stream[s].slot[i].serial;
  entry.pages := stream[s].slot[i].pages;
  entry.page_count := stream[s].slot[i].page_count;
  queue[s].item[queue[s].count] := entry;
  queue[s].count := queue[s].count + 1;
end;

-- Move the base past the head, releasing it if it was committed.
procedure pass_head(s: port_t);
var
  i: slot_t;
begin
  i := stream[s].base % WINDOW;
  if stream[s].slot[i].state = COMMITTED then
    release_head(s);
  end;
  undefine stream[s].slot[i];
  stream[s].slot[i].state := EMPTY;
  stream[s].base := (stream[s].base + 1) % SEQ_SPAN;
  stream[s].expired := false;
end;

procedure advance(s: port_t);
begin
  while stream[s].slot[stream[s].base % WINDOW].state != EMPTY do
    pass_head(s);
  end;
end;

procedure store(s: port_t; report: report_t);
var
  i: slot_t;
begin
  i := report.seq % WINDOW;
  stream[s].slot[i].state := COMMITTED;
  stream[s].slot[i].seq := report.seq;
  stream[s].slot[i].serial := report.serial;
  stream[s].slot[i].pages := report.pages;
  stream[s].slot[i].page_count := report.page_count;
end;

procedure take_commit(s: port_t; report: report_t);
var
  i: slot_t;
  d: seq_t;
begin
  -- Restart the order check with the base, because a restart takes any
  -- number, even one older than the last record released.
  if !stream[s].based | (window_empty(s) & stream[s].expired) then
    stream[s].based := true;
    stream[s].base := report.seq;
    stream[s].expired := false;
    next_mark[s] := 0;
    for j: slot_t do
      undefine stream[s].slot[j];
      stream[s].slot[j].state := EMPTY;
    end;
  end;

  d := distance(s, report.seq);
  i := report.seq % WINDOW;
  if d < WINDOW then
    if stream[s].slot[i].state != EMPTY then
      assert stream[s].slot[i].seq = report.seq "duplicate taken for another number";
      drop_record(s, report);
    else
      store(s, report);
    end;
  elsif d < HALF_SPAN then
    while distance(s, report.seq) >= WINDOW do
      pass_head(s);
    end;
    assert stream[s].slot[i].state = EMPTY "ahead slot still filled";
    store(s, report);
  else
    drop_record(s, report);
  end;

  advance(s);
end;

procedure take_lost(s: port_t; report: report_t);
var
  i: slot_t;
begin
  -- Ignore a loss before the first base, because no number is waited for yet.
  if !stream[s].based then
    return;
  end;

  -- Ignore a loss outside the window. Behind it the number is stale, and
  -- ahead of it the wait ends by a later commit or by the timeout.
  if distance(s, report.seq) >= WINDOW then
    return;
  end;

  -- Keep a filled slot, because the loss is then a duplicate's.
  i := report.seq % WINDOW;
  if stream[s].slot[i].state != EMPTY then
    return;
  end;

  stream[s].slot[i].state := HOLE;
  stream[s].slot[i].seq := report.seq;
  undefine stream[s].slot[i].serial;
  undefine stream[s].slot[i].pages;
  undefine stream[s].slot[i].page_count;
  advance(s);
end;

-- Checks

function drained(): boolean;
begin
  for s: port_t do
    if sent[s] < FRAGMENT_COUNT - s | context[s].open | queue[s].count > 0 then
      return false;
    end;
  end;
  for p: page_t do
    if !page_free[p] then
      return false;
    end;
  end;
  return true;
end;

procedure count_pages(var total: holder_count_t; pages: page_list_t; page_count: page_count_t);
begin
  for k := 0 to 1 do
    if k < page_count then
      total[pages[k]] := total[pages[k]] + 1;
    end;
  end;
end;

-- Check that every page is free, or held by exactly one open fragment,
-- window slot or release queue entry.
function pages_owned_once(): boolean;
var
  total: holder_count_t;
begin
  for p: page_t do
    total[p] := 0;
  end;

  for s: port_t do
    if context[s].open then
      count_pages(total, context[s].pages, context[s].page_count);
    end;
    for i: slot_t do
      if stream[s].slot[i].state = COMMITTED then
        count_pages(total, stream[s].slot[i].pages, stream[s].slot[i].page_count);
      end;
    end;
    for j := 0 to QUEUE_DEPTH - 1 do
      if j < queue[s].count then
        count_pages(total, queue[s].item[j].pages, queue[s].item[j].page_count);
      end;
    end;
  end;

  for p: page_t do
    if total[p] != (page_free[p] ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

invariant "page free or owned by exactly one holder"
  pages_owned_once();

invariant "page owned by the fragment that holds it"
  forall s: port_t do
    forall i: slot_t do
      stream[s].slot[i].state = COMMITTED ->
        forall k: 0..1 do
          k < stream[s].slot[i].page_count ->
            (owner_stream[stream[s].slot[i].pages[k]] = s &
             owner_serial[stream[s].slot[i].pages[k]] = stream[s].slot[i].serial)
        end
    end
  end;

function pool_full(): boolean;
begin
  return forall p: page_t do !page_free[p] end;
end;

function head_missing(s: port_t): boolean;
begin
  return stream[s].based
    & stream[s].slot[stream[s].base % WINDOW].state = EMPTY
    & stream[s].slot[(stream[s].base + 1) % WINDOW].state = COMMITTED;
end;

cover "pool full behind a missing head"
  pool_full() & exists s: port_t do head_missing(s) end;

cover "fragment dropped while holding a page"
  exists s: port_t do context[s].open & context[s].dropped & context[s].page_count > 0 end;

cover "both streams wait for a head"
  forall s: port_t do head_missing(s) end;

-- Talkers and ingress

ruleset s: port_t do

  ruleset n: number_t do
    rule "descriptor"
      !context[s].open & sent[s] < FRAGMENT_COUNT - s & (sent[s] > 0 | n = 0)
    ==>
    begin
      number[s][sent[s]] := n;
      context[s].open := true;
      context[s].seq := field(n);
      context[s].serial := sent[s];
      context[s].page_count := 0;
      context[s].crossed := false;
      context[s].dropped := false;
      sent[s] := sent[s] + 1;
      take_page(s);
    end;
  endruleset;

  rule "cell on a new page"
    context[s].open & !context[s].crossed
  ==>
  begin
    context[s].crossed := true;
    if !context[s].dropped then
      take_page(s);
    end;
  end;

  ruleset good: boolean do
    rule "close"
      context[s].open
    ==>
    var
      report: report_t;
    begin
      report.seq := context[s].seq;
      report.serial := context[s].serial;
      if good & !context[s].dropped then
        report.kind := COMMIT;
        report.pages := context[s].pages;
        report.page_count := context[s].page_count;
      else
        report.kind := LOST;
        free_pages(context[s].pages, context[s].page_count);
        undefine number[s][context[s].serial];
        undefine report.pages;
        report.page_count := 0;
      end;
      undefine context[s];
      context[s].open := false;
      context[s].page_count := 0;

      -- Reorder
      switch report.kind
      case COMMIT:
        take_commit(s, report);
      case LOST:
        take_lost(s, report);
      else
        error "unexpected report";
      end;
    end;
  endruleset;

  rule "age runs out"
    stream[s].based & !stream[s].expired
  ==>
  begin
    stream[s].expired := true;
  end;

  rule "timeout"
    stream[s].based & stream[s].expired
    & stream[s].slot[stream[s].base % WINDOW].state != COMMITTED
    & stream[s].slot[(stream[s].base + 1) % WINDOW].state = COMMITTED
  ==>
  begin
    pass_head(s);
    advance(s);
  end;

  -- Merge

  rule "merge sends a record"
    queue[s].count > 0
  ==>
  var
    entry: release_t;
  begin
    entry := queue[s].item[0];
    for j := 0 to QUEUE_DEPTH - 1 do
      if j + 1 < QUEUE_DEPTH then
        queue[s].item[j] := queue[s].item[j + 1];
      end;
    end;
    undefine queue[s].item[QUEUE_DEPTH - 1];
    queue[s].count := queue[s].count - 1;

    assert entry.page_count > 0 "record without a page";
    assert entry.seq = field(entry.number) "record carries another descriptor";
    for k := 0 to 1 do
      if k < entry.page_count then
        assert owner_stream[entry.pages[k]] = s & owner_serial[entry.pages[k]] = entry.serial
          "record carries another fragment's page";
      end;
    end;
    free_pages(entry.pages, entry.page_count);
  end;

endruleset;

rule "idle when drained"
  drained()
==>
begin
end;

startstate "reset"
begin
  for p: page_t do
    page_free[p] := true;
    undefine owner_stream[p];
    undefine owner_serial[p];
  end;

  for s: port_t do
    undefine context[s];
    context[s].open := false;
    context[s].page_count := 0;

    undefine stream[s];
    stream[s].based := false;
    stream[s].expired := false;
    for i: slot_t do
      stream[s].slot[i].state := EMPTY;
    end;

    undefine queue[s].item;
    queue[s].count := 0;

    sent[s] := 0;
    undefine number[s];
    next_mark[s] := 0;
  end;
end;
