const
  GRANT_LEAD: 8;
  LAT_TIMING: 4;
  LAT_EQ: 6;
  LMS_LOOP: 7;
  LAT_CARRIER: 16;
  GAP_MIN: 36;
  CARRIER_EARLY: 1;          -- carrier capture from this many cycles before the last symbol is at the pins
  CARRIER_SLACK: 2;          -- to this many cycles after it
  PREAMBLE: 1;
  MAX_LENGTH: 2;
  ONUS: 2;
  PORTS: 2;                  -- port 0 stands for a context macro, port 1 for u_slip
  GRANTS: 2;
  RESET_CYCLES: 2;
  DRAIN: LAT_TIMING + LAT_EQ + LAT_CARRIER;        -- ingress tag register to the soft-bit output register
  FLUSH: DRAIN + 2;
  AGE_CAP: DRAIN + CARRIER_SLACK + 2;
  GAP_CAP: MAX_LENGTH + GAP_MIN;

type
  onu_t: 0..ONUS-1;
  port_t: 0..PORTS-1;
  length_t: 0..MAX_LENGTH;
  token_t: 0..GRANTS+1;      -- 0 initial, 1..GRANTS a burst, GRANTS+1 the APB write
  age_t: 0..AGE_CAP;

  tag_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    abort: boolean;
  end;

  port_command_t: record
    ce: boolean;
    we: boolean;
    apb_select: boolean;
    address: onu_t;
  end;

  registers_t: record
    -- grant pins
    grant_start: boolean;
    grant_onu: onu_t;
    grant_length: length_t;
    enable: boolean;
    -- preload steps
    read_issued: boolean;
    read_done: boolean;
    preload_valid: boolean;
    -- burst
    burst_live: boolean;
    burst_onu: onu_t;
    aborted: boolean;
    tagging: boolean;
    lead_count: 0..GRANT_LEAD;
    symbols_left: length_t;
    first_pending: boolean;
    tags_done: boolean;
    timing_seen: boolean;
    lms_seen: boolean;
    mask: array [port_t] of boolean;
    ing_tag: tag_t;
    gap_count: 0..GAP_CAP;
    gap_open: boolean;
    unit_enable: boolean;
    closing: boolean;
    flush_count: 0..FLUSH;
    -- macro ports and their channel registers
    command: array [port_t] of port_command_t;
    channel: array [port_t] of token_t;
    -- indirect access
    indirect_busy: boolean;
    indirect_issued: boolean;
    indirect_landed: boolean;
    indirect_write: boolean;
    indirect_onu: onu_t;
    indirect_port: port_t;
  end;

var
  r: registers_t;
  reset_left: 0..RESET_CYCLES;
  sram: array [onu_t] of array [port_t] of token_t;
  read_data: array [port_t] of token_t;

  -- ghosts
  newest: array [onu_t] of array [port_t] of token_t;
  burst_number: 0..GRANTS;
  grant_edge: 0..15;                    -- number of the latest edge counted from grant edge 1, 15 when long past
  preload_read_landed: boolean;
  indirect_performed: boolean;
  apb_after_read: array [port_t] of boolean;
  last_tag_age: age_t;                  -- edges since the last or abort tag left the ingress register
  last_tag_normal: boolean;
  last_tag_burst: 0..GRANTS;
  capture_delay: 0..CARRIER_EARLY+CARRIER_SLACK;
  converged: boolean;
  tags_left: length_t;
  symbols_valid: length_t;
  grants_left: 0..GRANTS;
  accesses_left: 0..1;
  disturbances_left: 0..1;

-- FIELD RESET
procedure clear_registers();
begin
  r.grant_start := false;
  r.enable := false;
  r.read_issued := false;
  r.read_done := false;
  r.preload_valid := false;
  r.burst_live := false;
  r.aborted := false;
  r.tagging := false;
  r.lead_count := 0;
  r.symbols_left := 0;
  r.first_pending := false;
  r.tags_done := false;
  r.timing_seen := false;
  r.lms_seen := false;
  for p: port_t do
    r.mask[p] := false;
    r.command[p].ce := false;
    r.command[p].we := false;
    r.command[p].apb_select := false;
  end;
  r.ing_tag.valid := false;
  r.ing_tag.first := false;
  r.ing_tag.last := false;
  r.ing_tag.abort := false;
  r.gap_count := 0;
  r.gap_open := true;
  r.unit_enable := false;
  r.closing := false;
  r.flush_count := 0;
  r.indirect_busy := false;
  r.indirect_issued := false;
  r.indirect_landed := false;
  -- datapath registers keep their contents but are unused after a reset
  undefine r.grant_onu;
  undefine r.grant_length;
  undefine r.burst_onu;
  undefine r.indirect_write;
  undefine r.indirect_onu;
  undefine r.indirect_port;
  for p: port_t do
    undefine r.command[p].address;
  end;
end;

-- ONE CORE CLOCK EDGE
-- grant: 0 none, else onu * MAX_LENGTH + length. event: 0 none, 1 to 8 an indirect command
-- ((write * ONUS + onu) * PORTS + port + 1), 9 lanes lose alignment, 10 core reset, 11 software sets
-- CONTROL enable. ending: carrier capture delay * 2 + 1 when the burst converged, chosen at its last tag.
ruleset grant: 0..ONUS*MAX_LENGTH; event: 0..2*ONUS*PORTS+3; ending: 0..2*(CARRIER_EARLY+CARRIER_SLACK)+1 do
rule "core clock edge"
  (grant = 0 | grants_left > 0)
  & (event = 0
     | (event <= 2*ONUS*PORTS & accesses_left > 0 & !r.indirect_busy & reset_left = 0)
     | (event > 2*ONUS*PORTS & event < 2*ONUS*PORTS+3 & disturbances_left > 0)
     | (event = 2*ONUS*PORTS+3 & !r.enable & reset_left = 0))
  & (ending = 1 | (r.tagging & r.lead_count = 0 & r.symbols_left = 1 & reset_left = 0))
==>
var
  access: 0..2*ONUS*PORTS;
  disturbance: 0..2;
  set_enable: boolean;
  delay: 0..CARRIER_EARLY+CARRIER_SLACK;
  good: boolean;
  c: registers_t;
  in_reset: boolean;
  lanes_bad: boolean;
  length_ok: boolean;
  preload_busy: boolean;
  accept: boolean;
  capture_open: boolean;
  timing_capture: boolean;
  lms_capture: boolean;
  carrier_capture: boolean;
  writeback: boolean;
  writeback_enable: array [port_t] of boolean;
  slot_free: boolean;
  apb_issue: boolean;
  gates_open: boolean;
  abort_now: boolean;
begin
  access := 0;
  disturbance := 0;
  if event <= 2*ONUS*PORTS then
    access := event;
  elsif event < 2*ONUS*PORTS+3 then
    disturbance := event - 2*ONUS*PORTS;
  end;
  set_enable := event = 2*ONUS*PORTS+3;
  delay := ending / 2;
  good := ending % 2 = 1;

  c := r;
  in_reset := reset_left > 0;
  lanes_bad := disturbance = 1;

  -- COMBINATIONAL DECISIONS
  length_ok := false;
  if c.grant_start then
    length_ok := c.grant_length > PREAMBLE;
  end;
  preload_busy := c.read_issued | c.read_done | c.preload_valid;
  accept := c.grant_start & !in_reset & c.enable & !lanes_bad & !preload_busy
            & c.gap_open & !c.burst_live & length_ok;

  capture_open := c.burst_live & c.tags_done & !c.aborted;
  timing_capture := last_tag_normal & last_tag_age = LAT_TIMING + 1;
  lms_capture := last_tag_normal & last_tag_age = LAT_TIMING + LAT_EQ + LMS_LOOP + 1;
  carrier_capture := last_tag_normal & last_tag_age = DRAIN - CARRIER_EARLY + capture_delay;
  writeback := capture_open & carrier_capture & !in_reset;
  for p: port_t do
    if p = 0 then
      writeback_enable[p] := writeback & converged & !c.mask[p];
    else
      writeback_enable[p] := writeback & !c.mask[p];
    end;
  end;
  slot_free := !accept & !writeback;
  apb_issue := c.indirect_busy & !c.indirect_issued & slot_free & !in_reset;
  gates_open := c.unit_enable | accept | in_reset;
  abort_now := c.tagging & lanes_bad & !in_reset;

  -- CHECKS ON THIS CYCLE
  if last_tag_age <= DRAIN & last_tag_age != AGE_CAP then
    assert gates_open "a unit clock stops while the unit holds symbols";
  end;
  if r.tagging | (r.burst_live & !r.tags_done) then
    assert gates_open "a unit clock stops during a burst";
  end;
  if c.grant_start & c.enable & !lanes_bad & !preload_busy & c.gap_open & length_ok & !in_reset then
    assert !c.burst_live "a grant that keeps the gap finds the sequencer busy";
  end;
  if c.preload_valid then
    assert grant_edge = 4 "preload_valid outside the cycle closing at edge 5";
    assert last_tag_age > DRAIN | last_tag_burst = burst_number "units preloaded while they hold the previous burst";
  end;
  if writeback then
    assert c.timing_seen & c.lms_seen "write-back before every capture has landed";
  end;

  -- MACRO OPERATIONS AT THIS EDGE
  for p: port_t do
    if c.command[p].ce & !in_reset then
      if c.command[p].we then
        if c.command[p].apb_select then
          sram[c.command[p].address][p] := GRANTS + 1;
        else
          sram[c.command[p].address][p] := c.channel[p];
        end;
      else
        read_data[p] := sram[c.command[p].address][p];
      end;
    end;
  end;

  -- ghost bookkeeping of the operations
  for p: port_t do
    if c.command[p].ce & !in_reset then
      if c.command[p].apb_select then
        indirect_performed := true;
      end;
      if c.command[p].we & c.command[p].apb_select then
        newest[c.command[p].address][p] := GRANTS + 1;
        if c.burst_live & preload_read_landed & c.command[p].address = c.burst_onu then
          apb_after_read[p] := true;
        end;
      elsif c.command[p].we then
        if !apb_after_read[p] then
          newest[c.command[p].address][p] := c.channel[p];
        end;
      elsif !c.command[p].apb_select then
        assert read_data[p] = newest[c.command[p].address][p] "preload reads an old state";
        preload_read_landed := true;
      else
        assert read_data[p] = newest[c.command[p].address][p] "indirect read returns an old value";
      end;
    end;
  end;

  -- GRANT PINS
  if in_reset then
    clear_registers();
  else
    r.grant_start := grant != 0;
    if grant != 0 then
      r.grant_onu := (grant - 1) / MAX_LENGTH;
      r.grant_length := (grant - 1) % MAX_LENGTH + 1;
    else
      undefine r.grant_onu;
      undefine r.grant_length;
    end;
    if set_enable then
      r.enable := true;
    end;

    -- PRELOAD STEPS
    r.read_issued := accept;
    r.read_done := c.read_issued;
    r.preload_valid := c.read_done;

    -- BURST STATE
    if accept then
      r.burst_live := true;
      r.burst_onu := c.grant_onu;
      r.aborted := false;
      r.tagging := true;
      r.lead_count := GRANT_LEAD - 2;
      r.symbols_left := c.grant_length;
      r.first_pending := true;
      r.tags_done := false;
      r.timing_seen := false;
      r.lms_seen := false;
      for p: port_t do
        r.mask[p] := false;
      end;
      r.gap_count := c.grant_length + GAP_MIN - 1;
      r.gap_open := false;
    else
      if c.gap_count > 0 then
        r.gap_count := c.gap_count - 1;
      end;
      r.gap_open := c.gap_count <= 1;
    end;

    -- TAGS
    r.ing_tag.valid := false;
    r.ing_tag.first := false;
    r.ing_tag.last := false;
    r.ing_tag.abort := false;
    if abort_now then
      r.ing_tag.abort := true;
      r.tagging := false;
      r.aborted := true;
      r.flush_count := FLUSH;
    elsif c.tagging then
      if c.lead_count > 0 then
        r.lead_count := c.lead_count - 1;
      else
        r.ing_tag.valid := true;
        r.ing_tag.first := c.first_pending;
        r.ing_tag.last := c.symbols_left = 1;
        r.first_pending := false;
        r.symbols_left := c.symbols_left - 1;
        if c.symbols_left = 1 then
          r.tagging := false;
          r.tags_done := true;
        end;
      end;
    end;

    -- CAPTURES
    if capture_open & timing_capture then
      r.timing_seen := true;
    end;
    if capture_open & lms_capture then
      r.lms_seen := true;
      r.channel[0] := burst_number;
    end;
    if capture_open & carrier_capture then
      r.channel[1] := burst_number;
    end;

    -- END OF BURST
    r.closing := writeback | (c.aborted & c.flush_count = 1);
    if writeback then
      r.burst_live := false;
    end;
    if c.aborted & c.flush_count > 0 then
      r.flush_count := c.flush_count - 1;
      if c.flush_count = 1 then
        r.burst_live := false;
      end;
    end;
    r.unit_enable := accept | (c.unit_enable & !c.closing);

    -- WRITE MASK
    if apb_issue & c.indirect_write & c.burst_live & c.indirect_onu = c.burst_onu then
      r.mask[c.indirect_port] := true;
    end;

    -- MACRO PORT COMMANDS
    for p: port_t do
      if accept then
        r.command[p].ce := true;
        r.command[p].we := false;
        r.command[p].apb_select := false;
        r.command[p].address := c.grant_onu;
      elsif writeback then
        r.command[p].ce := writeback_enable[p];
        r.command[p].we := true;
        r.command[p].apb_select := false;
        r.command[p].address := c.burst_onu;
      elsif apb_issue & c.indirect_port = p then
        r.command[p].ce := true;
        r.command[p].we := c.indirect_write;
        r.command[p].apb_select := true;
        r.command[p].address := c.indirect_onu;
      else
        r.command[p].ce := false;
      end;
    end;

    -- CHANNEL REGISTERS TAKE THE PRELOAD
    if c.read_done then
      for p: port_t do
        r.channel[p] := read_data[p];
      end;
    end;

    -- INDIRECT ACCESS
    if access != 0 then
      indirect_performed := false;
      r.indirect_busy := true;
      r.indirect_write := (access - 1) / (ONUS * PORTS) = 1;
      r.indirect_onu := ((access - 1) / PORTS) % ONUS;
      r.indirect_port := (access - 1) % PORTS;
    end;
    if apb_issue then
      r.indirect_issued := true;
    end;
    r.indirect_landed := c.indirect_issued & !c.indirect_landed;
    if c.indirect_landed then
      assert indirect_performed "indirect access finishes without reaching its macro";
      r.indirect_busy := false;
      r.indirect_issued := false;
    end;
  end;

  -- GHOSTS AND ENVIRONMENT
  if grant != 0 then
    grants_left := grants_left - 1;
  end;
  if access != 0 then
    accesses_left := accesses_left - 1;
  end;
  if disturbance != 0 then
    disturbances_left := disturbances_left - 1;
  end;
  if disturbance = 2 then
    reset_left := RESET_CYCLES;
  elsif reset_left > 0 then
    reset_left := reset_left - 1;
  end;

  if accept then
    burst_number := burst_number + 1;
    grant_edge := 2;
    preload_read_landed := false;
    for p: port_t do
      apb_after_read[p] := false;
    end;
    tags_left := c.grant_length;
    symbols_valid := 0;
  elsif grant_edge < 15 then
    grant_edge := grant_edge + 1;
  end;

  if in_reset then
    last_tag_age := AGE_CAP;
    last_tag_normal := false;
  elsif r.ing_tag.last | r.ing_tag.abort then
    last_tag_age := 0;
    last_tag_normal := r.ing_tag.last;
    last_tag_burst := burst_number;
    capture_delay := delay;
    converged := good;
  elsif last_tag_age < AGE_CAP then
    last_tag_age := last_tag_age + 1;
  end;

  if r.ing_tag.valid then
    assert symbols_valid < tags_left "more tagged symbols than the grant length";
    symbols_valid := symbols_valid + 1;
    assert r.ing_tag.last = (symbols_valid = tags_left) "last tag on the wrong symbol";
    assert r.ing_tag.first = (symbols_valid = 1) "first tag on the wrong symbol";
    if symbols_valid = 1 then
      assert grant_edge = GRANT_LEAD + 1 "first symbol away from grant edge 1 + GRANT_LEAD";
    end;
  end;
end;
end;

startstate
begin
  clear_registers();
  r.enable := true;
  for p: port_t do
    r.channel[p] := 0;
  end;
  reset_left := 0;
  for o: onu_t do
    for p: port_t do
      sram[o][p] := 0;
      newest[o][p] := 0;
    end;
  end;
  undefine read_data;
  burst_number := 0;
  grant_edge := 15;
  preload_read_landed := false;
  indirect_performed := false;
  undefine apb_after_read;
  last_tag_age := AGE_CAP;
  last_tag_normal := false;
  last_tag_burst := 0;
  capture_delay := 0;
  converged := true;
  tags_left := 0;
  symbols_valid := 0;
  grants_left := GRANTS;
  accesses_left := 1;
  disturbances_left := 1;
end;

-- PROPERTIES
invariant "every word holds its latest write"
  forall o: onu_t do forall p: port_t do sram[o][p] = newest[o][p] end end;

liveness "the indirect access completes"
  !r.indirect_busy;
