const
  CHIPLETS: 2;
  PAGES: 2;
  SWAPS: 2;
  LOSSES: 1;
  QUEUE_DEPTH: 4;
  NOTICE_RESERVE: 2;
  CHANNEL_DEPTH: 1;
  ACK_BUFFER: 4;
  OWED_RULE: true;
  WRITER: 0;

type
  chiplet_t: 0..CHIPLETS-1;
  page_t: 0..PAGES-1;
  owed_count_t: 0..2;

  response_t: enum { RSP_HOME, RSP_PENDING, FREEZE, HOME };
  request_t: enum { LOOKUP, FREEZE_ACK, HOME_ACK };

  message_t: record
    kind: response_t;
    page: page_t;
    home: chiplet_t;
  end;

  outbound_t: record
    entry: array [0..QUEUE_DEPTH-1] of message_t;
    count: 0..QUEUE_DEPTH;
  end;

  request_message_t: record
    kind: request_t;
    page: page_t;
  end;

  channel_t: record
    entry: array [0..CHANNEL_DEPTH-1] of request_message_t;
    count: 0..CHANNEL_DEPTH;
  end;

  chiplet_state_t: record
    translated: array [page_t] of boolean;
    home: array [page_t] of chiplet_t;
    frozen: array [page_t] of boolean;
    asking: array [page_t] of boolean;
    owe_freeze: array [page_t] of owed_count_t;
    owe_home: array [page_t] of owed_count_t;
    writing: boolean;
    write_page: page_t;
    write_frame: chiplet_t;
  end;

  entry_t: record
    home: chiplet_t;
    placed: boolean;
    pending: boolean;
  end;

  step_t: enum { IDLE, MARK_Q, FREEZE_WAIT, SET_P, SET_Q, HOME_WAIT };

  debt_t: record
    freeze: boolean;
    home: boolean;
  end;

var
  table: array [page_t] of entry_t;
  step: step_t;
  failed: boolean;
  old_home: array [page_t] of chiplet_t;
  waiting: array [chiplet_t] of array [page_t] of boolean;
  owed: array [chiplet_t] of array [page_t] of debt_t;
  swaps: 0..SWAPS;
  losses: 0..LOSSES;
  outbound: array [chiplet_t] of outbound_t;
  channel: array [chiplet_t] of channel_t;
  chiplet: array [chiplet_t] of chiplet_state_t;
  fresh: array [page_t] of array [chiplet_t] of boolean;
  missed_home: array [chiplet_t] of array [page_t] of boolean;

-- queues

procedure push_message(var queue: outbound_t; kind: response_t; page: page_t; home: chiplet_t);
begin
  queue.entry[queue.count].kind := kind;
  queue.entry[queue.count].page := page;
  queue.entry[queue.count].home := home;
  queue.count := queue.count + 1;
end;

procedure pop_message(var queue: outbound_t);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure push_request(var queue: channel_t; kind: request_t; page: page_t);
begin
  queue.entry[queue.count].kind := kind;
  queue.entry[queue.count].page := page;
  queue.count := queue.count + 1;
end;

procedure pop_request(var queue: channel_t);
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

function notice_room(): boolean;
begin
  for c: chiplet_t do
    if outbound[c].count = QUEUE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- a response may not take the last two free entries
function response_room(c: chiplet_t): boolean;
begin
  return outbound[c].count < QUEUE_DEPTH - NOTICE_RESERVE;
end;

function notice_in_flight(c: chiplet_t; p: page_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < outbound[c].count then
      if outbound[c].entry[i].page = p & outbound[c].entry[i].kind != RSP_HOME & outbound[c].entry[i].kind != RSP_PENDING then
        return true;
      end;
    end;
  end;
  return false;
end;

function acks_owed_by(c: chiplet_t): 0..8;
var total: 0..8;
begin
  total := 0;
  for p: page_t do
    total := total + chiplet[c].owe_freeze[p] + chiplet[c].owe_home[p];
  end;
  return total;
end;

function asking_any(c: chiplet_t): boolean;
begin
  return exists p: page_t do chiplet[c].asking[p] end;
end;

function any_waiting(): boolean;
begin
  for c: chiplet_t do
    for p: page_t do
      if waiting[c][p] then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_owed(): boolean;
begin
  for c: chiplet_t do
    for p: page_t do
      if owed[c][p].freeze | owed[c][p].home then
        return true;
      end;
    end;
  end;
  return false;
end;

-- table operations

-- the wait for a page starts when its notice is issued, so an acknowledgement
-- of P that arrives before FREEZE(Q) has been issued still counts
procedure notify(kind: response_t; p: page_t; home: chiplet_t);
begin
  for c: chiplet_t do
    push_message(outbound[c], kind, p, home);
    waiting[c][p] := true;
  end;
end;

procedure set_home(p: page_t);
var home: chiplet_t;
begin
  if failed then
    home := old_home[p];
  else
    home := old_home[1 - p];
  end;
  table[p].home := home;
  notify(HOME, p, home);
end;

procedure end_swap();
begin
  for p: page_t do
    table[p].pending := false;
  end;
  step := IDLE;
  undefine failed;
  undefine old_home;
end;

startstate "reset"
begin
  for p: page_t do
    table[p].placed := false;
    table[p].pending := false;
    undefine table[p].home;
    for c: chiplet_t do
      fresh[p][c] := true;
    end;
  end;
  step := IDLE;
  undefine failed;
  undefine old_home;
  swaps := 0;
  losses := 0;
  for c: chiplet_t do
    for p: page_t do
      waiting[c][p] := false;
      missed_home[c][p] := false;
      owed[c][p].freeze := false;
      owed[c][p].home := false;
      chiplet[c].translated[p] := false;
      undefine chiplet[c].home[p];
      chiplet[c].frozen[p] := false;
      chiplet[c].asking[p] := false;
      chiplet[c].owe_freeze[p] := 0;
      chiplet[c].owe_home[p] := 0;
    end;
    chiplet[c].writing := false;
    undefine chiplet[c].write_page;
    undefine chiplet[c].write_frame;
    outbound[c].count := 0;
    undefine outbound[c].entry;
    channel[c].count := 0;
    undefine channel[c].entry;
  end;
end;

-- swap sequence

rule "mark P pending"
  step = IDLE & swaps < SWAPS & notice_room()
  & table[0].placed & table[1].placed
  & !table[0].pending & !table[1].pending
  & table[0].home != table[1].home
  & !(OWED_RULE & any_owed())
==>
begin
  swaps := swaps + 1;
  old_home[0] := table[0].home;
  old_home[1] := table[1].home;
  failed := false;
  table[0].pending := true;
  notify(FREEZE, 0, 0);
  step := MARK_Q;
end;

rule "mark Q pending"
  step = MARK_Q & notice_room()
==>
begin
  table[1].pending := true;
  notify(FREEZE, 1, 0);
  step := FREEZE_WAIT;
end;

rule "copy"
  step = FREEZE_WAIT & !any_waiting()
==>
begin
  fresh[0][old_home[1]] := fresh[0][old_home[0]];
  fresh[1][old_home[0]] := fresh[1][old_home[1]];
  step := SET_P;
end;

rule "copy with AXI error"
  step = FREEZE_WAIT & !any_waiting()
==>
begin
  fresh[0][old_home[1]] := false;
  fresh[1][old_home[0]] := false;
  failed := true;
  step := SET_P;
end;

rule "freeze timeout"
  step = FREEZE_WAIT & any_waiting()
==>
begin
  for c: chiplet_t do
    for p: page_t do
      if waiting[c][p] & OWED_RULE then
        owed[c][p].freeze := true;
      end;
      waiting[c][p] := false;
    end;
  end;
  failed := true;
  step := SET_P;
end;

rule "set home of P"
  step = SET_P & notice_room()
==>
begin
  set_home(0);
  step := SET_Q;
end;

rule "set home of Q"
  step = SET_Q & notice_room()
==>
begin
  set_home(1);
  step := HOME_WAIT;
end;

rule "clear pending"
  step = HOME_WAIT & !any_waiting()
==>
begin
  end_swap();
end;

rule "home timeout"
  step = HOME_WAIT & any_waiting()
==>
begin
  for c: chiplet_t do
    for p: page_t do
      if waiting[c][p] & OWED_RULE then
        owed[c][p].home := true;
      end;
      waiting[c][p] := false;
    end;
  end;
  end_swap();
end;

-- requests at the table

ruleset c: chiplet_t do

  rule "table takes LOOKUP"
    channel[c].count > 0 & channel[c].entry[0].kind = LOOKUP & response_room(c)
  ==>
  var p: page_t;
  begin
    p := channel[c].entry[0].page;
    pop_request(channel[c]);
    if table[p].pending then
      push_message(outbound[c], RSP_PENDING, p, 0);
    else
      if !table[p].placed then
        table[p].placed := true;
        table[p].home := c;
      end;
      push_message(outbound[c], RSP_HOME, p, table[p].home);
    end;
  end;

  rule "table takes FREEZE_ACK"
    channel[c].count > 0 & channel[c].entry[0].kind = FREEZE_ACK
  ==>
  var p: page_t;
  begin
    p := channel[c].entry[0].page;
    pop_request(channel[c]);
    if (step = MARK_Q | step = FREEZE_WAIT) & waiting[c][p] then
      waiting[c][p] := false;
    elsif owed[c][p].freeze then
      owed[c][p].freeze := false;
    end;
  end;

  rule "table takes HOME_ACK"
    channel[c].count > 0 & channel[c].entry[0].kind = HOME_ACK
  ==>
  var p: page_t;
  begin
    p := channel[c].entry[0].page;
    pop_request(channel[c]);
    if (step = SET_Q | step = HOME_WAIT) & waiting[c][p] then
      waiting[c][p] := false;
    elsif owed[c][p].home then
      owed[c][p].home := false;
    end;
  end;

  rule "notice lost"
    losses < LOSSES & outbound[c].count > 0
    & (outbound[c].entry[0].kind = FREEZE | outbound[c].entry[0].kind = HOME)
  ==>
  begin
    losses := losses + 1;
    if outbound[c].entry[0].kind = HOME then
      missed_home[c][outbound[c].entry[0].page] := true;
    end;
    pop_message(outbound[c]);
  end;

end;

-- chiplets

ruleset c: chiplet_t; p: page_t do

  -- a frozen chiplet retries only after its HOME was lost. without a loss the
  -- HOME is ahead of every retry's answer, and a chiplet with four buffer
  -- entries never lets a retry block its link, so other retries are left out.
  rule "chiplet sends LOOKUP"
    !chiplet[c].translated[p] & !asking_any(c) & channel[c].count < CHANNEL_DEPTH
    & (!chiplet[c].frozen[p] | missed_home[c][p])
  ==>
  begin
    chiplet[c].asking[p] := true;
    push_request(channel[c], LOOKUP, p);
  end;

  rule "chiplet sends FREEZE_ACK"
    chiplet[c].owe_freeze[p] > 0 & channel[c].count < CHANNEL_DEPTH
    & !(chiplet[c].writing & chiplet[c].write_page = p)
  ==>
  begin
    chiplet[c].owe_freeze[p] := chiplet[c].owe_freeze[p] - 1;
    push_request(channel[c], FREEZE_ACK, p);
  end;

  rule "chiplet sends HOME_ACK"
    chiplet[c].owe_home[p] > 0 & channel[c].count < CHANNEL_DEPTH
  ==>
  begin
    chiplet[c].owe_home[p] := chiplet[c].owe_home[p] - 1;
    push_request(channel[c], HOME_ACK, p);
  end;

  -- one writer to P is enough for the data check, and Q is its mirror image
  rule "chiplet issues a write"
    c = WRITER & p = 0 & chiplet[c].translated[p] & !chiplet[c].writing
  ==>
  begin
    chiplet[c].writing := true;
    chiplet[c].write_page := p;
    chiplet[c].write_frame := chiplet[c].home[p];
  end;

end;

ruleset c: chiplet_t do

  rule "write completes"
    chiplet[c].writing
  ==>
  begin
    for f: chiplet_t do
      fresh[chiplet[c].write_page][f] := f = chiplet[c].write_frame;
    end;
    chiplet[c].writing := false;
    undefine chiplet[c].write_page;
    undefine chiplet[c].write_frame;
  end;

  rule "chiplet takes a response"
    outbound[c].count > 0
    & (outbound[c].entry[0].kind = RSP_HOME | outbound[c].entry[0].kind = RSP_PENDING)
  ==>
  var message: message_t;
  begin
    message := outbound[c].entry[0];
    pop_message(outbound[c]);
    if !chiplet[c].asking[message.page] then
      error "response without a lookup";
    end;
    chiplet[c].asking[message.page] := false;
    if message.kind = RSP_HOME then
      assert table[message.page].pending | table[message.page].home = message.home
        "response overtaken by a home change";
      if chiplet[c].frozen[message.page] then
        assert !table[message.page].pending "home response ahead of its FREEZE";
        chiplet[c].frozen[message.page] := false;
      end;
      chiplet[c].translated[message.page] := true;
      chiplet[c].home[message.page] := message.home;
    end;
  end;

  rule "chiplet takes FREEZE"
    outbound[c].count > 0 & outbound[c].entry[0].kind = FREEZE
    & acks_owed_by(c) < ACK_BUFFER
  ==>
  var p: page_t;
  begin
    p := outbound[c].entry[0].page;
    pop_message(outbound[c]);
    if chiplet[c].frozen[p] then
      error "FREEZE of a frozen page";
    end;
    chiplet[c].frozen[p] := true;
    chiplet[c].translated[p] := false;
    undefine chiplet[c].home[p];
    chiplet[c].owe_freeze[p] := chiplet[c].owe_freeze[p] + 1;
  end;

  rule "chiplet takes HOME"
    outbound[c].count > 0 & outbound[c].entry[0].kind = HOME
    & acks_owed_by(c) < ACK_BUFFER
  ==>
  var message: message_t;
  begin
    message := outbound[c].entry[0];
    pop_message(outbound[c]);
    if chiplet[c].translated[message.page] & chiplet[c].home[message.page] != message.home then
      error "HOME moves a page that was never frozen";
    end;
    chiplet[c].frozen[message.page] := false;
    chiplet[c].translated[message.page] := true;
    chiplet[c].home[message.page] := message.home;
    chiplet[c].owe_home[message.page] := chiplet[c].owe_home[message.page] + 1;
  end;

end;

-- properties

invariant "one home seen"
  forall a: chiplet_t do forall b: chiplet_t do forall p: page_t do
    (chiplet[a].translated[p] & chiplet[b].translated[p])
    -> chiplet[a].home[p] = chiplet[b].home[p]
  end end end;

invariant "translation follows the table"
  forall c: chiplet_t do forall p: page_t do
    chiplet[c].translated[p]
    -> (table[p].placed & (chiplet[c].home[p] = table[p].home | notice_in_flight(c, p)))
  end end;

invariant "no acknowledged write lost"
  forall p: page_t do
    (table[p].placed & !table[p].pending) -> fresh[p][table[p].home]
  end;

liveness "idle reachable"
  step = IDLE
  & forall c: chiplet_t do
      outbound[c].count = 0 & channel[c].count = 0 & !chiplet[c].writing
      & acks_owed_by(c) = 0
      & forall p: page_t do !chiplet[c].asking[p] end
    end;
