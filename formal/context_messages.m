const
  ONUS: 2;
  WORDS: 2;                  -- word 0 stands for a context word, word 1 for u_slip
  GRANTS: 2;
  ACCESSES: 2;
  CORE_RESETS: 1;
  APB_RESETS: 1;
  ABORTS: 1;
  DEPTH: 4;                  -- level changes in flight through one synchronizer bundle

type
  onu_t: 0..ONUS-1;
  word_t: 0..WORDS-1;
  access_t: 0..ACCESSES;     -- 0 when the level change carries no access
  token_t: 0..GRANTS+ACCESSES;
  level_t: 0..1;

  -- SYNCHRONIZER BUNDLES
  to_core_kind_t: enum { REQUEST_LEVEL, APB_RESET_LEVEL, ECHO_LEVEL };
  to_core_t: record
    kind: to_core_kind_t;
    level: level_t;
    access: access_t;
  end;
  to_apb_kind_t: enum { ACK_LEVEL, CORE_RESET_LEVEL };
  to_apb_t: record
    kind: to_apb_kind_t;
    level: level_t;
    failed: boolean;         -- response flag, held beside the acknowledge
  end;
  to_core_queue_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of to_core_t;
  end;
  to_apb_queue_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of to_apb_t;
  end;

  -- SEQUENCER AND UNITS
  sequencer_state_t: enum { SEQ_IDLE, SEQ_PRELOAD, SEQ_RUNNING, SEQ_CAPTURED, SEQ_FLUSH };
  unit_message_kind_t: enum { LOAD, ABORT, CAPTURE, FLUSHED };
  unit_message_t: record
    kind: unit_message_kind_t;
    value: array [word_t] of token_t;
  end;
  unit_queue_t: record
    count: 0..2;
    slot: array [0..1] of unit_message_t;
  end;

  -- APB ACCESS AND ITS OUTCOME
  apb_state_t: enum { APB_IDLE, APB_WAIT };
  answer_t: enum { NO_ANSWER, ANSWER_OK, ANSWER_ERROR, ANSWER_ABANDONED };
  operation_t: record
    write: boolean;
    onu: onu_t;
    word: word_t;
  end;

var
  -- APB side
  apb_reset: boolean;
  apb_state: apb_state_t;
  apb_request: level_t;
  apb_ack_seen: level_t;
  apb_core_reset_seen: boolean;
  apb_echo: level_t;              -- core reset as the APB side has seen it, sent back
  apb_current: access_t;
  accesses_started: 0..ACCESSES;
  operation: array [1..ACCESSES] of operation_t;
  answer: array [1..ACCESSES] of answer_t;
  served: array [1..ACCESSES] of boolean;

  -- core side of the handshake
  core_reset: boolean;
  core_reset_backlog: 0..DEPTH;   -- level changes sent to the core before its reset
  core_ack: level_t;
  core_serving: boolean;
  core_serving_access: access_t;
  core_request_seen: level_t;
  core_request_access: access_t;
  core_apb_reset_seen: boolean;
  core_echo_seen: level_t;
  core_reset_cleared: boolean;    -- the APB side has dropped every request older than the core reset

  -- indirect access
  indirect_busy: boolean;
  indirect_access: access_t;

  -- sequencer
  sequencer: sequencer_state_t;
  burst_onu: onu_t;
  burst_number: 0..GRANTS;
  write_mask: array [word_t] of boolean;
  captured: array [word_t] of token_t;
  units_busy: boolean;
  units_value: array [word_t] of token_t;

  -- memories and the latest written value of every word
  sram: array [onu_t] of array [word_t] of token_t;
  newest: array [onu_t] of array [word_t] of token_t;
  apb_wrote_live: array [word_t] of boolean;

  -- queues
  to_core: to_core_queue_t;
  to_apb: to_apb_queue_t;
  to_units: unit_queue_t;
  from_units: unit_queue_t;

  -- budgets
  grants_left: 0..GRANTS;
  core_resets_left: 0..CORE_RESETS;
  apb_resets_left: 0..APB_RESETS;
  aborts_left: 0..ABORTS;

-- QUEUES
procedure send_to_core(kind: to_core_kind_t; level: level_t; access: access_t);
begin
  assert to_core.count < DEPTH "apb to core bundle overflow";
  to_core.slot[to_core.count].kind := kind;
  to_core.slot[to_core.count].level := level;
  to_core.slot[to_core.count].access := access;
  to_core.count := to_core.count + 1;
end;

procedure pop_to_core();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < to_core.count then
      to_core.slot[i] := to_core.slot[i + 1];
    end;
  end;
  to_core.count := to_core.count - 1;
  undefine to_core.slot[to_core.count];
  if core_reset_backlog > 0 then
    core_reset_backlog := core_reset_backlog - 1;
  end;
end;

procedure send_to_apb(kind: to_apb_kind_t; level: level_t; failed: boolean);
begin
  assert to_apb.count < DEPTH "core to apb bundle overflow";
  to_apb.slot[to_apb.count].kind := kind;
  to_apb.slot[to_apb.count].level := level;
  to_apb.slot[to_apb.count].failed := failed;
  to_apb.count := to_apb.count + 1;
end;

procedure pop_to_apb();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < to_apb.count then
      to_apb.slot[i] := to_apb.slot[i + 1];
    end;
  end;
  to_apb.count := to_apb.count - 1;
  undefine to_apb.slot[to_apb.count];
end;

procedure send_to_units(kind: unit_message_kind_t);
begin
  assert to_units.count < 2 "unit queue overflow";
  to_units.slot[to_units.count].kind := kind;
  undefine to_units.slot[to_units.count].value;
  to_units.count := to_units.count + 1;
end;

procedure pop_to_units();
begin
  if to_units.count = 2 then
    to_units.slot[0] := to_units.slot[1];
  end;
  to_units.count := to_units.count - 1;
  undefine to_units.slot[to_units.count];
end;

procedure send_from_units(kind: unit_message_kind_t);
begin
  assert from_units.count < 2 "capture queue overflow";
  from_units.slot[from_units.count].kind := kind;
  undefine from_units.slot[from_units.count].value;
  from_units.count := from_units.count + 1;
end;

procedure pop_from_units();
begin
  if from_units.count = 2 then
    from_units.slot[0] := from_units.slot[1];
  end;
  from_units.count := from_units.count - 1;
  undefine from_units.slot[from_units.count];
end;

procedure clear_core_handshake();
begin
  core_serving := false;
  undefine core_serving_access;
  if core_ack = 1 then
    core_ack := 0;
    send_to_apb(ACK_LEVEL, 0, false);
  end;
end;

-- The flag follows the APB reset and the echo while the core is in reset and holds once set after it.
procedure note_cleared_handshake();
begin
  if core_reset then
    core_reset_cleared := core_apb_reset_seen | core_echo_seen = 1;
  elsif core_apb_reset_seen | core_echo_seen = 1 then
    core_reset_cleared := true;
  end;
end;

procedure end_burst();
begin
  sequencer := SEQ_IDLE;
  undefine burst_onu;
  undefine write_mask;
  undefine captured;
  undefine apb_wrote_live;
end;

-- APB SIDE
ruleset write: boolean; onu: onu_t; word: word_t do
  rule "apb access starts"
    !apb_reset & apb_state = APB_IDLE & accesses_started < ACCESSES & to_core.count < DEPTH
    & (apb_core_reset_seen | apb_request = apb_ack_seen)
  ==>
  begin
    accesses_started := accesses_started + 1;
    operation[accesses_started].write := write;
    operation[accesses_started].onu := onu;
    operation[accesses_started].word := word;
    if apb_core_reset_seen then
      answer[accesses_started] := ANSWER_ERROR;
    else
      apb_request := 1 - apb_request;
      apb_current := accesses_started;
      apb_state := APB_WAIT;
      send_to_core(REQUEST_LEVEL, apb_request, accesses_started);
    end;
  end;
end;

rule "apb side takes a core event"
  to_apb.count > 0 & to_core.count < DEPTH - 1
==>
begin
  alias event: to_apb.slot[0] do
    switch event.kind
    case ACK_LEVEL:
      apb_ack_seen := event.level;
      if !apb_reset & !apb_core_reset_seen then
        if apb_state = APB_WAIT then
          assert event.level = apb_request "acknowledge moves away from the request";
          if event.failed then
            answer[apb_current] := ANSWER_ERROR;
          else
            assert served[apb_current] "bus answered without the access being performed";
            answer[apb_current] := ANSWER_OK;
          end;
          apb_state := APB_IDLE;
          undefine apb_current;
        else
          assert event.level = apb_request "acknowledge without a request";
        end;
      end;
    case CORE_RESET_LEVEL:
      apb_core_reset_seen := (event.level = 1);
      if !apb_reset then
        if event.level = 1 then
          if apb_state = APB_WAIT then
            answer[apb_current] := ANSWER_ERROR;
            apb_state := APB_IDLE;
            undefine apb_current;
          end;
          if apb_request = 1 then
            apb_request := 0;
            send_to_core(REQUEST_LEVEL, 0, 0);
          end;
        end;
        apb_echo := event.level;
        send_to_core(ECHO_LEVEL, event.level, 0);
      end;
    end;
  end;
  pop_to_apb();
end;

rule "apb reset asserted"
  !apb_reset & apb_resets_left > 0 & to_core.count < DEPTH - 2
==>
begin
  apb_resets_left := apb_resets_left - 1;
  apb_reset := true;
  send_to_core(APB_RESET_LEVEL, 1, 0);
  if apb_state = APB_WAIT then
    answer[apb_current] := ANSWER_ABANDONED;
    apb_state := APB_IDLE;
    undefine apb_current;
  end;
  if apb_request = 1 then
    apb_request := 0;
    send_to_core(REQUEST_LEVEL, 0, 0);
  end;
  if apb_echo = 1 then
    apb_echo := 0;
    send_to_core(ECHO_LEVEL, 0, 0);
  end;
end;

-- The reset synchronizer holds the APB reset for 32 APB cycles, far longer than a round trip
-- through both bundles, so the core has cleared its acknowledge before the APB side runs again.
rule "apb reset released"
  apb_reset & core_apb_reset_seen & to_apb.count = 0 & to_core.count < DEPTH - 1
==>
begin
  apb_reset := false;
  send_to_core(APB_RESET_LEVEL, 0, 0);
  if apb_core_reset_seen then
    apb_echo := 1;
    send_to_core(ECHO_LEVEL, 1, 0);
  end;
end;

-- CORE SIDE OF THE HANDSHAKE
rule "core side takes an apb event"
  to_core.count > 0 & to_apb.count < DEPTH
==>
begin
  alias event: to_core.slot[0] do
    switch event.kind
    case REQUEST_LEVEL:
      assert !core_serving "request changes while it is served";
      core_request_seen := event.level;
      core_request_access := event.access;
    case APB_RESET_LEVEL:
      core_apb_reset_seen := (event.level = 1);
      if event.level = 1 then
        clear_core_handshake();
      end;
    case ECHO_LEVEL:
      core_echo_seen := event.level;
    end;
  end;
  note_cleared_handshake();
  pop_to_core();
end;

rule "core side takes the request"
  !core_reset & !core_apb_reset_seen & core_echo_seen = 0 & core_reset_cleared
  & !core_serving & core_request_seen != core_ack
==>
begin
  assert core_request_access != 0 "request that no access issued";
  assert !served[core_request_access] "access served twice";
  assert answer[core_request_access] != ANSWER_ERROR "access served after the bus was told it failed";
  core_serving := true;
  core_serving_access := core_request_access;
end;

rule "core side serves the access"
  !core_reset & core_serving & to_apb.count < DEPTH
==>
var
  failed: boolean;
begin
  failed := indirect_busy;
  served[core_serving_access] := true;
  if !failed then
    indirect_busy := true;
    indirect_access := core_serving_access;
  end;
  core_ack := 1 - core_ack;
  send_to_apb(ACK_LEVEL, core_ack, failed);
  core_serving := false;
  undefine core_serving_access;
end;

-- CORE RESET
rule "core reset asserted"
  !core_reset & core_resets_left > 0 & to_apb.count < DEPTH - 1
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset := true;
  core_reset_backlog := to_core.count;
  note_cleared_handshake();
  send_to_apb(CORE_RESET_LEVEL, 1, false);
  clear_core_handshake();
  indirect_busy := false;
  undefine indirect_access;
  end_burst();
  units_busy := false;
  undefine units_value;
  while to_units.count > 0 do
    pop_to_units();
  end;
  while from_units.count > 0 do
    pop_from_units();
  end;
end;

-- The core reset lasts at least 34 core cycles, so every level change sent to the core before it
-- has passed the synchronizer by the release.
rule "core reset released"
  core_reset & core_reset_backlog = 0 & to_apb.count < DEPTH
==>
begin
  core_reset := false;
  send_to_apb(CORE_RESET_LEVEL, 0, false);
end;

-- INDIRECT ACCESS
rule "indirect access reaches its macro"
  !core_reset & indirect_busy
==>
begin
  alias op: operation[indirect_access] do
    if op.write then
      sram[op.onu][op.word] := GRANTS + indirect_access;
      newest[op.onu][op.word] := GRANTS + indirect_access;
      if (sequencer = SEQ_RUNNING | sequencer = SEQ_CAPTURED) & burst_onu = op.onu then
        write_mask[op.word] := true;
        apb_wrote_live[op.word] := true;
      end;
    else
      assert sram[op.onu][op.word] = newest[op.onu][op.word] "indirect read returns an old value";
    end;
  end;
  indirect_busy := false;
  undefine indirect_access;
end;

-- GRANTS AND THE SEQUENCER
ruleset onu: onu_t do
  rule "grant"
    grants_left > 0
  ==>
  begin
    grants_left := grants_left - 1;
    if !core_reset & sequencer = SEQ_IDLE then
      burst_number := burst_number + 1;
      sequencer := SEQ_PRELOAD;
      burst_onu := onu;
      for w: word_t do
        write_mask[w] := false;
        apb_wrote_live[w] := false;
      end;
    end;
  end;
end;

rule "preload"
  !core_reset & sequencer = SEQ_PRELOAD & to_units.count < 2
==>
begin
  send_to_units(LOAD);
  for w: word_t do
    assert sram[burst_onu][w] = newest[burst_onu][w] "burst starts from an old state";
    to_units.slot[to_units.count - 1].value[w] := sram[burst_onu][w];
  end;
  sequencer := SEQ_RUNNING;
end;

rule "lane loses alignment during the burst"
  !core_reset & sequencer = SEQ_RUNNING & aborts_left > 0 & to_units.count < 2
==>
begin
  aborts_left := aborts_left - 1;
  sequencer := SEQ_FLUSH;
  send_to_units(ABORT);
end;

rule "sequencer takes a unit message"
  from_units.count > 0
==>
begin
  alias message: from_units.slot[0] do
    switch sequencer
    case SEQ_RUNNING:
      assert message.kind = CAPTURE "unit message without a capture";
      sequencer := SEQ_CAPTURED;
      for w: word_t do
        captured[w] := message.value[w];
      end;
    case SEQ_FLUSH:
      if message.kind = FLUSHED then
        end_burst();
      end;
    else
      error "unit message while no burst runs";
    end;
  end;
  pop_from_units();
end;

rule "write-back"
  !core_reset & sequencer = SEQ_CAPTURED
==>
begin
  for w: word_t do
    if !write_mask[w] then
      sram[burst_onu][w] := captured[w];
    end;
    if !apb_wrote_live[w] then
      newest[burst_onu][w] := captured[w];
    end;
  end;
  end_burst();
end;

-- UNITS
rule "units take a message"
  to_units.count > 0 & from_units.count < 2
==>
begin
  alias message: to_units.slot[0] do
    switch message.kind
    case LOAD:
      assert !units_busy "units loaded while they hold a burst";
      units_busy := true;
      for w: word_t do
        units_value[w] := message.value[w];
      end;
    case ABORT:
      units_busy := false;
      undefine units_value;
      send_from_units(FLUSHED);
    else
      error "unexpected message to the units";
    end;
  end;
  pop_to_units();
end;

rule "units finish the burst"
  units_busy & to_units.count = 0 & from_units.count < 2
==>
begin
  send_from_units(CAPTURE);
  for w: word_t do
    from_units.slot[from_units.count - 1].value[w] := burst_number;
  end;
  units_busy := false;
  undefine units_value;
end;

-- QUIESCENT END
rule "nothing left to do"
  grants_left = 0 & accesses_started = ACCESSES & !apb_reset & !core_reset
  & apb_state = APB_IDLE & !core_serving & !indirect_busy & sequencer = SEQ_IDLE & !units_busy
  & to_core.count = 0 & to_apb.count = 0 & to_units.count = 0 & from_units.count = 0
==>
begin
end;

startstate
begin
  apb_reset := false;
  apb_state := APB_IDLE;
  apb_request := 0;
  apb_ack_seen := 0;
  apb_core_reset_seen := false;
  apb_echo := 0;
  undefine apb_current;
  accesses_started := 0;
  undefine operation;
  for a: 1..ACCESSES do
    answer[a] := NO_ANSWER;
    served[a] := false;
  end;
  core_reset := false;
  core_reset_backlog := 0;
  core_ack := 0;
  core_serving := false;
  undefine core_serving_access;
  core_request_seen := 0;
  core_request_access := 0;
  core_apb_reset_seen := false;
  core_echo_seen := 0;
  core_reset_cleared := true;
  indirect_busy := false;
  undefine indirect_access;
  sequencer := SEQ_IDLE;
  undefine burst_onu;
  burst_number := 0;
  undefine write_mask;
  undefine captured;
  units_busy := false;
  undefine units_value;
  for o: onu_t do
    for w: word_t do
      sram[o][w] := 0;
      newest[o][w] := 0;
    end;
  end;
  undefine apb_wrote_live;
  to_core.count := 0;
  undefine to_core.slot;
  to_apb.count := 0;
  undefine to_apb.slot;
  to_units.count := 0;
  undefine to_units.slot;
  from_units.count := 0;
  undefine from_units.slot;
  grants_left := GRANTS;
  core_resets_left := CORE_RESETS;
  apb_resets_left := APB_RESETS;
  aborts_left := ABORTS;
end;

-- PROPERTIES
invariant "every word holds its latest write"
  forall o: onu_t do forall w: word_t do sram[o][w] = newest[o][w] end end;

invariant "an answered access was performed or failed"
  forall a: 1..ACCESSES do answer[a] = ANSWER_OK -> served[a] end;

liveness "the bus and the sequencer return to idle"
  apb_state = APB_IDLE & sequencer = SEQ_IDLE & !core_serving & !indirect_busy;
