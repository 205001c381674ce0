const
  LINKS: 2;
  PAGES: 2;
  LOOKUPS: 3;
  QUEUE_DEPTH: 4;
  NOTICE_RESERVE: 2;
  WRITE_SLOT: true;
  FORWARDING: true;
  NOTICE_STAGE: 2;

type
  link_t: 0..LINKS-1;
  page_t: 0..PAGES-1;
  credit_t: 0..QUEUE_DEPTH;

  entry_t: record
    placed: boolean;
    pending: boolean;
    home: link_t;
  end;

  word_t: array [page_t] of entry_t;

  operation_t: enum { LOOKUP, MARK, SET_HOME, UNMARK };
  response_t: enum { RSP_HOME, RSP_PENDING, FREEZE, HOME };
  choice_t: enum { NONE, LOOKUP_P, LOOKUP_R };

  message_t: record
    kind: response_t;
    page: page_t;
    home: link_t;
  end;

  outbound_t: record
    entry: array [0..QUEUE_DEPTH-1] of message_t;
    count: credit_t;
  end;

  read_stage_t: record
    valid: boolean;
    operation: operation_t;
    link: link_t;
    page: page_t;
    data: word_t;
  end;

  emit_t: enum { SILENT, RESPONSE, NOTICE };

  write_stage_t: record
    valid: boolean;
    write: boolean;
    data: word_t;
    emit: emit_t;
    link: link_t;
    message: message_t;
  end;

  view_t: record
    known: boolean;
    home: link_t;
    frozen: boolean;
  end;

var
  sram: word_t;
  serial: word_t;
  decide: read_stage_t;
  commit: write_stage_t;
  outbound: array [link_t] of outbound_t;
  reserved: array [link_t] of credit_t;
  request: array [link_t] of choice_t;
  left: array [link_t] of 0..LOOKUPS;
  in_flight: array [link_t] of boolean;
  round_robin: link_t;
  control: 0..3;
  control_busy: boolean;
  new_home: link_t;
  view: array [link_t] of array [page_t] of view_t;

procedure clear_word(var word: word_t);
begin
  for p: page_t do
    word[p].placed := false;
    word[p].pending := false;
    undefine word[p].home;
  end;
end;

procedure push_message(var queue: outbound_t; message: message_t);
begin
  queue.entry[queue.count] := message;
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

function response_room(l: link_t): boolean;
begin
  return outbound[l].count + reserved[l] < QUEUE_DEPTH - NOTICE_RESERVE;
end;

function notice_room(): boolean;
begin
  return forall l: link_t do outbound[l].count + reserved[l] < QUEUE_DEPTH end;
end;

function notice(kind: response_t; p: page_t): message_t;
var message: message_t;
begin
  message.kind := kind;
  message.page := p;
  if kind = HOME then
    message.home := new_home;
  else
    undefine message.home;
  end;
  return message;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.placed != b.placed | a.pending != b.pending then
    return false;
  end;
  return !a.placed | a.home = b.home;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return forall p: page_t do same_entry(a[p], b[p]) end;
end;

function control_ready(): boolean;
begin
  if control_busy then
    return false;
  end;
  switch control
  case 0:
    return serial[0].placed;
  case 1:
    return forall l: link_t do view[l][0].frozen end;
  case 2:
    return forall l: link_t do !view[l][0].frozen end;
  else
    return false;
  end;
end;

-- chiplet side

procedure deliver(l: link_t);
var message: message_t;
begin
  message := outbound[l].entry[0];
  pop_message(outbound[l]);
  switch message.kind
  case RSP_HOME:
    if view[l][message.page].frozen then
      error "home response behind its FREEZE";
    end;
    view[l][message.page].known := true;
    view[l][message.page].home := message.home;
  case FREEZE:
    view[l][message.page].frozen := true;
    view[l][message.page].known := false;
    undefine view[l][message.page].home;
  case HOME:
    view[l][message.page].frozen := false;
    view[l][message.page].known := true;
    view[l][message.page].home := message.home;
  else
  end;
end;

-- serial reference

procedure apply_serial(operation: operation_t; l: link_t; p: page_t);
begin
  switch operation
  case LOOKUP:
    if !serial[p].placed then
      serial[p].placed := true;
      serial[p].home := l;
    end;
  case MARK:
    serial[p].pending := true;
  case SET_HOME:
    serial[p].home := new_home;
  case UNMARK:
    serial[p].pending := false;
  end;
end;

startstate "reset"
begin
  clear_word(sram);
  clear_word(serial);
  decide.valid := false;
  undefine decide.operation;
  undefine decide.link;
  undefine decide.page;
  undefine decide.data;
  commit.valid := false;
  undefine commit.write;
  undefine commit.data;
  undefine commit.emit;
  undefine commit.link;
  undefine commit.message;
  for l: link_t do
    outbound[l].count := 0;
    undefine outbound[l].entry;
    reserved[l] := 0;
    request[l] := NONE;
    left[l] := LOOKUPS;
    in_flight[l] := false;
    for p: page_t do
      view[l][p].known := false;
      view[l][p].frozen := false;
      undefine view[l][p].home;
    end;
  end;
  round_robin := 0;
  control := 0;
  control_busy := false;
  undefine new_home;
end;

ruleset issue_a: choice_t; issue_b: choice_t; take_a: boolean; take_b: boolean; start_control: boolean do
rule "clock"
  (issue_a = NONE | (request[0] = NONE & left[0] > 0))
  & (issue_b = NONE | (request[1] = NONE & left[1] > 0))
  & (!take_a | outbound[0].count > 0)
  & (!take_b | outbound[1].count > 0)
  & (!start_control | control_ready())
==>
var
  before: word_t;
  writing: boolean;
  forwarded: write_stage_t;
  word: word_t;
  result: write_stage_t;
  granted: boolean;
  chosen: link_t;
begin
  -- chiplets take messages
  if take_a then deliver(0); end;
  if take_b then deliver(1); end;

  -- notices one stage early
  if NOTICE_STAGE = 1 & decide.valid then
    if decide.operation = MARK | decide.operation = SET_HOME then
      for l: link_t do
        if decide.operation = MARK then
          push_message(outbound[l], notice(FREEZE, decide.page));
        else
          push_message(outbound[l], notice(HOME, decide.page));
        end;
        reserved[l] := reserved[l] - 1;
      end;
    end;
  end;

  -- cycle 2 write and emit
  -- a read accepted in the write cycle would see the old word
  before := sram;
  forwarded := commit;
  writing := commit.valid & commit.write;
  if commit.valid then
    if commit.write then
      sram := commit.data;
    end;
    switch commit.emit
    case NOTICE:
      for l: link_t do
        push_message(outbound[l], commit.message);
        reserved[l] := reserved[l] - 1;
      end;
      control_busy := false;
    case RESPONSE:
      push_message(outbound[commit.link], commit.message);
      reserved[commit.link] := reserved[commit.link] - 1;
      in_flight[commit.link] := false;
    case SILENT:
      control_busy := false;
    end;
  end;

  -- cycle 1 decide
  if decide.valid then
    word := decide.data;
    if FORWARDING & forwarded.valid then
      if forwarded.write then
        word := forwarded.data;
      end;
    end;
    if !same_word(word, serial) then
      if decide.operation = LOOKUP & !word[decide.page].placed & serial[decide.page].placed then
        error "second first-touch install of one page (R1)";
      end;
      error "bank decided on a stale word";
    end;
    apply_serial(decide.operation, decide.link, decide.page);
    result.valid := true;
    result.emit := NOTICE;
    undefine result.link;
    result.message.page := decide.page;
    undefine result.message.home;
    result.write := true;
    switch decide.operation
    case LOOKUP:
      result.emit := RESPONSE;
      result.link := decide.link;
      if word[decide.page].pending then
        result.write := false;
        result.message.kind := RSP_PENDING;
      elsif word[decide.page].placed then
        result.write := false;
        result.message.kind := RSP_HOME;
        result.message.home := word[decide.page].home;
      else
        word[decide.page].placed := true;
        word[decide.page].home := decide.link;
        result.message.kind := RSP_HOME;
        result.message.home := decide.link;
      end;
    case MARK:
      word[decide.page].pending := true;
      result.message.kind := FREEZE;
    case SET_HOME:
      word[decide.page].home := new_home;
      result.message.kind := HOME;
      result.message.home := new_home;
    case UNMARK:
      word[decide.page].pending := false;
      result.emit := SILENT;
      undefine result.message;
    end;
    if result.write then
      result.data := word;
    else
      undefine result.data;
    end;
    if NOTICE_STAGE = 1 & result.emit = NOTICE then
      result.emit := SILENT;
      undefine result.message;
    end;
    commit := result;
  else
    commit.valid := false;
    undefine commit.write;
    undefine commit.data;
    undefine commit.emit;
    undefine commit.link;
    undefine commit.message;
  end;

  -- cycle 0 accept and read
  granted := false;
  if !(WRITE_SLOT & writing) then
    if start_control & notice_room() then
      granted := true;
      decide.link := 0;
      decide.page := 0;
      switch control
      case 0:
        decide.operation := MARK;
        new_home := 1 - serial[0].home;
      case 1:
        decide.operation := SET_HOME;
      else
        decide.operation := UNMARK;
      end;
      if control < 2 then
        for l: link_t do
          reserved[l] := reserved[l] + 1;
        end;
      end;
      control := control + 1;
      control_busy := true;
    else
      for k := 0 to LINKS - 1 do
        chosen := (round_robin + k) % LINKS;
        if !granted & request[chosen] != NONE & !in_flight[chosen] & response_room(chosen) then
          granted := true;
          decide.operation := LOOKUP;
          decide.link := chosen;
          if request[chosen] = LOOKUP_P then
            decide.page := 0;
          else
            decide.page := 1;
          end;
          request[chosen] := NONE;
          in_flight[chosen] := true;
          reserved[chosen] := reserved[chosen] + 1;
          round_robin := (chosen + 1) % LINKS;
        end;
      end;
    end;
  end;
  if granted then
    decide.valid := true;
    decide.data := before;
  else
    decide.valid := false;
    undefine decide.operation;
    undefine decide.link;
    undefine decide.page;
    undefine decide.data;
  end;

  -- new requests reach the links
  if issue_a != NONE then
    request[0] := issue_a;
    left[0] := left[0] - 1;
  end;
  if issue_b != NONE then
    request[1] := issue_b;
    left[1] := left[1] - 1;
  end;
end;
end;

invariant "one home seen"
  forall p: page_t do
    (view[0][p].known & view[1][p].known) -> view[0][p].home = view[1][p].home
  end;

invariant "no write lost"
  (!decide.valid & !commit.valid) -> same_word(sram, serial);

liveness "bank drains"
  !decide.valid & !commit.valid
  & forall l: link_t do request[l] = NONE & outbound[l].count = 0 end;
