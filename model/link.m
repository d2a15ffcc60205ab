-- ============================================================================
-- link.m : die-group link credits, resets and lost reads
-- ============================================================================

-- One die group, stepped once a ck_tsv cycle. Every message and level crosses
-- a one-cycle channel, and every reset may start in any cycle.

const
  TAG_COUNT      : 3;      -- port 0 two tags, port 1 one tag
  QUEUE_DEPTH    : 2;
  DIE_DEPTH      : 2;      -- die command buffer, so at most 2 command credits
  RETURN_DEPTH   : 2;      -- read return queue, so at most 2 read credits

  -- reset lengths in ck_tsv cycles
  CORE_RESET_MIN : 2;
  TSV_RESET_MIN  : 2;
  DIE_RESET_MIN  : 2;

  -- die drops every command not yet performed while the link is down
  DIE_DISCARDS   : true;

  -- eager drain from every state, no new request or reset
  CHECK_DRAIN    : true;
  DRAIN_LIMIT    : 24;

type
  tag_t     : 0..TAG_COUNT-1;
  kind_t    : enum { read, write };
  tsv_t     : enum { tsv_run, tsv_quiesce, tsv_reset };

  command_t : record
    kind       : kind_t;
    tag        : tag_t;      -- reads only
    generation : boolean;    -- reads only
  end;

  rdata_t : record
    tag        : tag_t;
    generation : boolean;
  end;

  state_t : record
  -- slice resets
    core_reset      : boolean;
    core_count      : 0..CORE_RESET_MIN-1;
    tsv_state       : tsv_t;
    tsv_count       : 0..TSV_RESET_MIN-1;

    -- slice egress
    queue           : array [0..QUEUE_DEPTH-1] of command_t;
    queue_count     : 0..QUEUE_DEPTH;
    out_valid       : boolean;
    out_command     : command_t;
    command_credits : 0..DIE_DEPTH;

    -- slice ingress
    slice_up        : boolean;
    read_owed       : 0..RETURN_DEPTH;
    read_given      : 0..RETURN_DEPTH;
    return_queue    : array [0..RETURN_DEPTH-1] of rdata_t;
    return_count    : 0..RETURN_DEPTH;
    outstanding     : array [tag_t] of boolean;
    aborting        : boolean;

    -- host ports
    host_waiting    : array [tag_t] of boolean;
    host_generation : array [tag_t] of boolean;

    -- die side
    die_reset       : boolean;
    die_count       : 0..DIE_RESET_MIN-1;
    buffer          : array [0..DIE_DEPTH-1] of command_t;
    buffer_count    : 0..DIE_DEPTH;
    die_granted     : 0..DIE_DEPTH;
    die_read_credits: 0..RETURN_DEPTH;

    -- channel, one cycle
    wire_command_valid : boolean;
    wire_command       : command_t;
    wire_command_credit: boolean;
    wire_rdata_valid   : boolean;
    wire_rdata         : rdata_t;
    wire_read_credit   : boolean;
    wire_link_ready    : boolean;
    wire_die_ready     : boolean;

  end;

var
  s : state_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function read_copies(m : state_t; t : tag_t) : 0..8;
var
  count : 0..8;
begin
  count := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < m.queue_count & m.queue[i].kind = read & m.queue[i].tag = t then
      count := count + 1;
    endif;
  endfor;
  if m.outstanding[t] then
    count := count + 1;
  endif;
  for i : 0..RETURN_DEPTH-1 do
    if i < m.return_count & m.return_queue[i].tag = t then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function any_outstanding(m : state_t) : boolean;
begin
  return exists t : tag_t do m.outstanding[t] endexists;
end;

procedure clear_slice_core(var m : state_t);
begin
  for i : 0..QUEUE_DEPTH-1 do
    undefine m.queue[i];
  endfor;
  m.queue_count := 0;
  m.out_valid := false;
  undefine m.out_command;
  m.command_credits := 0;
  m.slice_up := false;
  m.read_owed := 0;
  m.read_given := 0;
  for i : 0..RETURN_DEPTH-1 do
    undefine m.return_queue[i];
  endfor;
  m.return_count := 0;
  for t : tag_t do
    m.outstanding[t] := false;
    m.host_waiting[t] := false;
  endfor;
  m.aborting := false;
end;

procedure clear_buffer(var m : state_t);
begin
  for i : 0..DIE_DEPTH-1 do
    undefine m.buffer[i];
  endfor;
  m.buffer_count := 0;
end;

procedure remove_buffer(var m : state_t; index : 0..DIE_DEPTH-1);
begin
  for i : 0..DIE_DEPTH-2 do
    if i >= index & i + 1 < m.buffer_count then
      m.buffer[i] := m.buffer[i + 1];
    endif;
  endfor;
  m.buffer_count := m.buffer_count - 1;
  undefine m.buffer[m.buffer_count];
end;

-- host takes one response; data must carry the request's own tag and data
procedure host_take(var m : state_t; t : tag_t; is_abort : boolean;
                    generation : boolean);
begin
  if !m.host_waiting[t] then
    error "response for a read that is not waiting";
  endif;
  if !is_abort & generation != m.host_generation[t] then
    error "read data of another read";
  endif;
  m.host_waiting[t] := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure power_on(var m : state_t);
begin
  m.core_reset := true;
  m.core_count := 0;
  m.tsv_state := tsv_run;
  m.tsv_count := 0;
  clear_slice_core(m);
  for t : tag_t do
    m.host_generation[t] := false;
  endfor;
  m.die_reset := true;
  m.die_count := 0;
  clear_buffer(m);
  m.die_granted := 0;
  m.die_read_credits := 0;
  m.wire_command_valid := false;
  undefine m.wire_command;
  m.wire_command_credit := false;
  m.wire_rdata_valid := false;
  undefine m.wire_rdata;
  m.wire_read_credit := false;
  m.wire_link_ready := false;
  m.wire_die_ready := false;
end;

-- ============================================================================
-- One ck_tsv cycle
-- ============================================================================

-- host: 0 none, 1 to TAG_COUNT read of tag host-1, TAG_COUNT+1 write
-- execute: 0 none, else the die performs buffer entry execute-1
procedure cycle(var m : state_t; host : 0..TAG_COUNT+1;
                execute : 0..DIE_DEPTH; deliver : 0..1;
                core_pin : 0..1; tsv_pin : 0..1; die_pin : 0..1);
var
  in_command_valid  : boolean;
  in_command        : command_t;
  in_command_credit : boolean;
  in_rdata_valid    : boolean;
  in_rdata          : rdata_t;
  in_read_credit    : boolean;
  in_link_ready     : boolean;
  in_die_ready      : boolean;
  slice_level       : boolean;
  up                : boolean;
  die_up            : boolean;
  delivered         : boolean;
  head              : command_t;
  found             : boolean;
begin
  -- sample channel
  in_command_valid := m.wire_command_valid;
  in_command := m.wire_command;
  in_command_credit := m.wire_command_credit;
  in_rdata_valid := m.wire_rdata_valid;
  in_rdata := m.wire_rdata;
  in_read_credit := m.wire_read_credit;
  in_link_ready := m.wire_link_ready;
  in_die_ready := m.wire_die_ready;

  m.wire_command_valid := false;
  undefine m.wire_command;
  m.wire_command_credit := false;
  m.wire_rdata_valid := false;
  undefine m.wire_rdata;
  m.wire_read_credit := false;

  -- ==========================================================================
  -- Slice
  -- ==========================================================================

  slice_level := !m.core_reset & m.tsv_state != tsv_reset;
  up := slice_level & in_die_ready;

  if m.core_reset then
    clear_slice_core(m);
  else

    -- command credit
    if in_command_credit then
      if up then
        if m.command_credits = DIE_DEPTH then
          error "command credit count overflow";
        endif;
        m.command_credits := m.command_credits + 1;
      elsif slice_level then
        error "command credit while the link is down";
      endif;
    endif;

    -- read data
    if in_rdata_valid then
      if up then
        if m.read_given = 0 then
          error "read data without a read credit";
        endif;
        if m.aborting then
          error "read data while lost reads are answered";
        endif;
        if !m.outstanding[in_rdata.tag] then
          error "read data for a tag not outstanding";
        endif;
        if m.return_count = RETURN_DEPTH then
          error "read return queue overflow";
        endif;
        m.read_given := m.read_given - 1;
        m.outstanding[in_rdata.tag] := false;
        m.return_queue[m.return_count] := in_rdata;
        m.return_count := m.return_count + 1;
      elsif slice_level then
        error "read data while the link is down";
      endif;
    endif;

    -- link down
    if !up then
      m.command_credits := 0;
      m.read_owed := 0;
      m.read_given := 0;
      if any_outstanding(m) then
        m.aborting := true;
      endif;
    endif;

    -- die port register; a command popped before the link went down is
    -- dropped there, and a dropped read is answered with LINK_ABORT
    if m.out_valid & up then
      m.wire_command_valid := true;
      m.wire_command := m.out_command;
    endif;
    m.out_valid := false;
    undefine m.out_command;

    -- pop
    if up & m.tsv_state = tsv_run & !m.aborting & m.command_credits > 0
       & m.queue_count > 0 then
      head := m.queue[0];
      for i : 0..QUEUE_DEPTH-2 do
        m.queue[i] := m.queue[i + 1];
      endfor;
      m.queue_count := m.queue_count - 1;
      undefine m.queue[m.queue_count];
      m.out_valid := true;
      m.out_command := head;
      m.command_credits := m.command_credits - 1;
      if head.kind = read then
        m.outstanding[head.tag] := true;
      endif;
    endif;

    -- host response
    delivered := false;
    if deliver = 1 then
      if m.return_count > 0 then
        host_take(m, m.return_queue[0].tag, false, m.return_queue[0].generation);
        for i : 0..RETURN_DEPTH-2 do
          m.return_queue[i] := m.return_queue[i + 1];
        endfor;
        m.return_count := m.return_count - 1;
        undefine m.return_queue[m.return_count];
        delivered := true;
      elsif m.aborting then
        found := false;
        for t : tag_t do
          if !found & m.outstanding[t] then
            host_take(m, t, true, false);
            m.outstanding[t] := false;
            found := true;
          endif;
        endfor;
        if !any_outstanding(m) then
          m.aborting := false;
        endif;
      endif;
    endif;

    -- read credits: free space when the link comes up, then one a freed entry
    if up then
      if !m.slice_up then
        m.read_owed := RETURN_DEPTH - m.return_count;
      elsif delivered then
        m.read_owed := m.read_owed + 1;
      endif;
      if m.read_owed > 0 then
        m.wire_read_credit := true;
        m.read_owed := m.read_owed - 1;
        m.read_given := m.read_given + 1;
      endif;
    endif;
    m.slice_up := up;

    -- host request
    if host >= 1 & host <= TAG_COUNT then
      m.queue[m.queue_count].kind := read;
      m.queue[m.queue_count].tag := host - 1;
      m.host_generation[host - 1] := !m.host_generation[host - 1];
      m.queue[m.queue_count].generation := m.host_generation[host - 1];
      m.queue_count := m.queue_count + 1;
      m.host_waiting[host - 1] := true;
    elsif host = TAG_COUNT + 1 then
      m.queue[m.queue_count].kind := write;
      undefine m.queue[m.queue_count].tag;
      undefine m.queue[m.queue_count].generation;
      m.queue_count := m.queue_count + 1;
    endif;

  endif;

  m.wire_link_ready := slice_level;

  -- ==========================================================================
  -- Die
  -- ==========================================================================

  if m.die_reset then
    clear_buffer(m);
    m.die_granted := 0;
    m.die_read_credits := 0;
    m.wire_die_ready := false;
  else
    die_up := in_link_ready;

    -- command
    if in_command_valid then
      if !die_up then
        error "command while the link is down";
      endif;
      if m.die_granted = 0 then
        error "command without a command credit";
      endif;
      if m.buffer_count = DIE_DEPTH then
        error "die command buffer overflow";
      endif;
      m.die_granted := m.die_granted - 1;
      m.buffer[m.buffer_count] := in_command;
      m.buffer_count := m.buffer_count + 1;
    endif;

    -- read credit
    if in_read_credit then
      if !die_up then
        error "read credit while the link is down";
      endif;
      if m.die_read_credits = RETURN_DEPTH then
        error "read credit count overflow";
      endif;
      m.die_read_credits := m.die_read_credits + 1;
    endif;

    -- link down
    if !die_up then
      m.die_granted := 0;
      m.die_read_credits := 0;
      if DIE_DISCARDS then
        clear_buffer(m);
      endif;
    endif;

    -- perform one command, in any order
    if die_up & execute >= 1 & execute - 1 < m.buffer_count then
      if m.buffer[execute - 1].kind = write then
        remove_buffer(m, execute - 1);
      elsif m.die_read_credits > 0 then
        m.wire_rdata_valid := true;
        m.wire_rdata.tag := m.buffer[execute - 1].tag;
        m.wire_rdata.generation := m.buffer[execute - 1].generation;
        m.die_read_credits := m.die_read_credits - 1;
        remove_buffer(m, execute - 1);
      endif;
    endif;

    -- command credit for free space
    if die_up & m.die_granted + m.buffer_count < DIE_DEPTH then
      m.wire_command_credit := true;
      m.die_granted := m.die_granted + 1;
    endif;

    m.wire_die_ready := true;
  endif;

  -- ==========================================================================
  -- Reset pins, effective next cycle
  -- ==========================================================================

  if m.core_reset then
    if m.core_count < CORE_RESET_MIN - 1 then
      m.core_count := m.core_count + 1;
    endif;
  endif;
  if core_pin = 1 then
    m.core_reset := !m.core_reset;
    m.core_count := 0;
  endif;

  if m.tsv_state = tsv_quiesce then
    m.tsv_state := tsv_reset;
    m.tsv_count := 0;
  elsif m.tsv_state = tsv_reset & m.tsv_count < TSV_RESET_MIN - 1 then
    m.tsv_count := m.tsv_count + 1;
  endif;
  if tsv_pin = 1 then
    if m.tsv_state = tsv_run then
      m.tsv_state := tsv_quiesce;
    else
      m.tsv_state := tsv_run;
      m.tsv_count := 0;
    endif;
  endif;

  if m.die_reset then
    if m.die_count < DIE_RESET_MIN - 1 then
      m.die_count := m.die_count + 1;
    endif;
  endif;
  if die_pin = 1 then
    m.die_reset := !m.die_reset;
    m.die_count := 0;
  endif;
end;

-- ============================================================================
-- Drain
-- ============================================================================

function idle(m : state_t) : boolean;
begin
  return !m.core_reset & m.tsv_state = tsv_run & !m.die_reset
         & m.queue_count = 0 & !m.out_valid
         & forall t : tag_t do !m.host_waiting[t] endforall;
end;

-- No new request and no new reset, every reset released at its minimum
-- length, the die performs its oldest command it can and the host takes
-- every response. Reaching idle this way shows that no state deadlocks.
function drains(start : state_t) : boolean;
var
  m       : state_t;
  execute : 0..DIE_DEPTH;
  deliver : 0..1;
  core_pin: 0..1;
  tsv_pin : 0..1;
  die_pin : 0..1;
begin
  m := start;
  for step : 1..DRAIN_LIMIT do
    if idle(m) then
      return true;
    endif;
    execute := 0;
    if !m.die_reset then
      for i : 0..DIE_DEPTH-1 do
        if execute = 0 & i < m.buffer_count
           & (m.buffer[i].kind = write | m.die_read_credits > 0) then
          execute := i + 1;
        endif;
      endfor;
    endif;
    deliver := ((!m.core_reset & (m.return_count > 0 | m.aborting)) ? 1 : 0);
    core_pin := ((m.core_reset & m.core_count = CORE_RESET_MIN - 1) ? 1 : 0);
    tsv_pin := ((m.tsv_state = tsv_reset & m.tsv_count = TSV_RESET_MIN - 1) ? 1 : 0);
    die_pin := ((m.die_reset & m.die_count = DIE_RESET_MIN - 1) ? 1 : 0);
    cycle(m, 0, execute, deliver, core_pin, tsv_pin, die_pin);
  endfor;
  return idle(m);
end;

-- ============================================================================
-- Rules
-- ============================================================================

startstate "power on"
begin
  power_on(s);
end;

ruleset host : 0..TAG_COUNT+1 do
ruleset execute : 0..DIE_DEPTH do
ruleset deliver : 0..1 do
ruleset core_pin : 0..1 do
ruleset tsv_pin : 0..1 do
ruleset die_pin : 0..1 do
rule "cycle"
  (host = 0 | (!s.core_reset & s.queue_count < QUEUE_DEPTH
               & (host = TAG_COUNT+1 | !s.host_waiting[host-1])))
  & (execute = 0 | (!s.die_reset & execute - 1 < s.buffer_count))
  & (deliver = 0 | (!s.core_reset & (s.return_count > 0 | s.aborting)))
  & (core_pin = 0 | !s.core_reset | s.core_count = CORE_RESET_MIN - 1)
  & (tsv_pin = 0 | s.tsv_state = tsv_run
                 | (s.tsv_state = tsv_reset & s.tsv_count = TSV_RESET_MIN - 1))
  & (die_pin = 0 | !s.die_reset | s.die_count = DIE_RESET_MIN - 1)
==>
begin
  cycle(s, host, execute, deliver, core_pin, tsv_pin, die_pin);
end;
end;
end;
end;
end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every waiting read held once"
  forall t : tag_t do
    s.host_waiting[t] -> read_copies(s, t) = 1
  endforall;

invariant "no read held for nobody"
  forall t : tag_t do
    !s.host_waiting[t] -> read_copies(s, t) = 0
  endforall;

invariant "die credits within buffer space"
  s.die_granted + s.buffer_count <= DIE_DEPTH;

invariant "read credits within return space"
  s.read_owed + s.read_given + s.return_count <= RETURN_DEPTH;

invariant "queued commands drain"
  !CHECK_DRAIN | drains(s);
