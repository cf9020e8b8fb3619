const
  NUM_TAGS: 2;
  NUM_LISTS: 2;
  NUM_REQUESTS: 2;               -- virtio heads, equal to the ring size
  RING_SIZE: 2;
  NOC_CREDITS: 2;
  TX_DEPTH: 3;
  CROSS_DEPTH: 1;
  POINTER_SPAN: 2 * CROSS_DEPTH;
  SSD_SLOTS: 2;
  CORE_RESETS: 0;                -- after power-on
  PCIE_RESETS: 1;
  PAIRED_HANDSHAKE: true;
  EPOCH_AT_EVERY_FLUSH: true;   -- the core also copies the epoch as responder

type
  tag_t: 0..NUM_TAGS-1;
  tag_or_none_t: 0..NUM_TAGS;
  list_t: 0..NUM_LISTS-1;
  request_t: scalarset(NUM_REQUESTS);
  pointer_t: 0..POINTER_SPAN-1;
  index_t: 0..3;                 -- used index modulo twice the ring size
  epoch_t: 0..3;
  ssd_slot_t: 0..SSD_SLOTS-1;
  entry_t: 0..CROSS_DEPTH-1;

  requester_t: enum { REQ_WAIT_ACK, REQ_WAIT_LOW, REQ_DONE };
  responder_t: enum { RESP_IDLE, RESP_ACKED };
  guest_t: enum { GUEST_IDLE, GUEST_POSTED, GUEST_INFLIGHT };
  flit_kind_t: enum { FLIT_STATUS, FLIT_ELEMENT, FLIT_INDEX, FLIT_EVENT };
  read_t: enum { READ_NEEDED, READ_DONE };
  ssd_t: enum { SSD_FREE, SSD_HELD, SSD_DUPLICATE };

  flit_t: record
    kind: flit_kind_t;
    request: request_t;
    generation: boolean;
    index: index_t;
  end;

  cqe_t: record
    valid: boolean;
    tag: tag_t;
    epoch: epoch_t;
    request: request_t;          -- checker only
    generation: boolean;         -- checker only
    duplicate: boolean;          -- checker only
  end;

  sqe_t: record
    valid: boolean;
    tag: tag_t;
    epoch: epoch_t;
    has_list: boolean;
    list: list_t;
    request: request_t;          -- checker only
    generation: boolean;         -- checker only
  end;

  command_t: record
    state: ssd_t;
    tag: tag_t;
    epoch: epoch_t;
    has_list: boolean;
    list: list_t;
    read: read_t;
    request: request_t;
    generation: boolean;
  end;

  element_t: record
    request: request_t;
    generation: boolean;
    index: index_t;
  end;

var
  -- CORE DOMAIN
  core_reset: boolean;
  core_resets_left: 0..CORE_RESETS;
  core_req: boolean;
  core_ack: boolean;
  core_sees_pcie_req: boolean;
  core_sees_pcie_ack: boolean;
  core_requester: requester_t;
  core_responder: responder_t;
  core_epoch: epoch_t;
  walk_pending: boolean;
  tag_busy: array[tag_t] of boolean;
  tag_request: array[tag_t] of request_t;
  tag_generation: array[tag_t] of boolean;
  tag_has_list: array[tag_t] of boolean;
  tag_list: array[tag_t] of list_t;
  tag_search: tag_or_none_t;     -- registered find-first result
  list_busy: array[list_t] of boolean;
  queue_enabled: boolean;
  used_index: index_t;
  sq_buffer: sqe_t;

  -- PCIE DOMAIN
  pcie_reset: boolean;
  pcie_resets_left: 0..PCIE_RESETS;
  pcie_req: boolean;
  pcie_ack: boolean;
  pcie_sees_core_req: boolean;
  pcie_sees_core_ack: boolean;
  pcie_requester: requester_t;
  pcie_responder: responder_t;
  pcie_epoch: epoch_t;
  read_owed: boolean;
  read_slot: ssd_slot_t;

  -- CROSSINGS
  cq_write: pointer_t;           -- pcie
  cq_write_jumped: boolean;
  cq_read_copy: pointer_t;       -- pcie copy of cq_read
  cq_read: pointer_t;            -- core
  cq_read_jumped: boolean;
  cq_write_copy: pointer_t;      -- core copy of cq_write
  cq_entry: array[entry_t] of cqe_t;
  sq_write: pointer_t;           -- core
  sq_write_jumped: boolean;
  sq_read_copy: pointer_t;
  sq_read: pointer_t;            -- pcie
  sq_read_jumped: boolean;
  sq_write_copy: pointer_t;
  sq_entry: array[entry_t] of sqe_t;
  ar_valid: boolean;
  ar_list: list_t;
  ar_epoch: epoch_t;
  ar_slot: ssd_slot_t;
  ar_tag: tag_t;                 -- checker only
  ar_request: request_t;         -- checker only
  ar_generation: boolean;        -- checker only
  r_valid: boolean;
  r_okay: boolean;

  -- NOC LINK AND ROUTER
  tx: array[0..TX_DEPTH-1] of flit_t;
  tx_count: 0..TX_DEPTH;
  credits: 0..NOC_CREDITS;
  router: array[0..NOC_CREDITS-1] of flit_t;
  router_count: 0..NOC_CREDITS;

  -- NVME DEVICE
  ssd: array[ssd_slot_t] of command_t;

  -- GUEST MEMORY AND DRIVER
  guest: array[request_t] of guest_t;
  guest_generation: array[request_t] of boolean;
  status_written: array[request_t] of boolean;
  used_ring: array[0..RING_SIZE-1] of element_t;
  used_index_memory: index_t;
  guest_seen: index_t;

-- HELPERS

function occupancy(write: pointer_t; read: pointer_t): pointer_t;
begin
  return (write + POINTER_SPAN - read) % POINTER_SPAN;
end;

function core_flushing(): boolean;
begin
  return core_requester != REQ_DONE | core_responder != RESP_IDLE | core_sees_pcie_req;
end;

function pcie_flushing(): boolean;
begin
  return pcie_requester != REQ_DONE | pcie_responder != RESP_IDLE | pcie_sees_core_req;
end;

function core_open(): boolean;
begin
  return !core_reset & !core_flushing();
end;

function pcie_open(): boolean;
begin
  return !pcie_reset & !pcie_flushing();
end;

function first_free_tag(): tag_or_none_t;
begin
  for t: tag_t do
    if !tag_busy[t] then return t; endif;
  endfor;
  return NUM_TAGS;
end;

procedure push_flit(kind: flit_kind_t; request: request_t; generation: boolean; index: index_t);
begin
  assert tx_count < TX_DEPTH "completion flit queue overrun";
  tx[tx_count].kind := kind;
  tx[tx_count].request := request;
  tx[tx_count].generation := generation;
  tx[tx_count].index := index;
  tx_count := tx_count + 1;
end;

procedure push_event();
begin
  assert tx_count < TX_DEPTH "completion flit queue overrun";
  tx[tx_count].kind := FLIT_EVENT;
  undefine tx[tx_count].request;
  undefine tx[tx_count].generation;
  undefine tx[tx_count].index;
  tx_count := tx_count + 1;
end;

procedure complete_tag(t: tag_t);
begin
  push_flit(FLIT_STATUS, tag_request[t], tag_generation[t], used_index);
  push_flit(FLIT_ELEMENT, tag_request[t], tag_generation[t], used_index);
  push_flit(FLIT_INDEX, tag_request[t], tag_generation[t], used_index);
  used_index := (used_index + 1) % 4;
  tag_busy[t] := false;
  if tag_has_list[t] then
    list_busy[tag_list[t]] := false;
  endif;
  undefine tag_request[t];
  undefine tag_generation[t];
  undefine tag_has_list[t];
  undefine tag_list[t];
  if tag_search = NUM_TAGS then
    tag_search := t;
  endif;
end;

procedure core_clear_pointers();
begin
  if cq_read != 0 then cq_read_jumped := true; endif;
  if sq_write != 0 then sq_write_jumped := true; endif;
  cq_read := 0;
  cq_write_copy := 0;
  sq_write := 0;
  sq_read_copy := 0;
  for e: entry_t do
    sq_entry[e].valid := false;
    undefine sq_entry[e].tag;
    undefine sq_entry[e].epoch;
    undefine sq_entry[e].has_list;
    undefine sq_entry[e].list;
    undefine sq_entry[e].request;
    undefine sq_entry[e].generation;
  endfor;
  ar_valid := false;
  undefine ar_list;
  undefine ar_epoch;
  undefine ar_slot;
  undefine ar_tag;
  undefine ar_request;
  undefine ar_generation;
  r_valid := false;
  undefine r_okay;
end;

procedure pcie_clear_pointers();
begin
  if cq_write != 0 then cq_write_jumped := true; endif;
  if sq_read != 0 then sq_read_jumped := true; endif;
  cq_write := 0;
  cq_read_copy := 0;
  sq_read := 0;
  sq_write_copy := 0;
  for e: entry_t do
    cq_entry[e].valid := false;
    undefine cq_entry[e].tag;
    undefine cq_entry[e].epoch;
    undefine cq_entry[e].request;
    undefine cq_entry[e].generation;
    undefine cq_entry[e].duplicate;
  endfor;
  ar_valid := false;
  undefine ar_list;
  undefine ar_epoch;
  undefine ar_slot;
  undefine ar_tag;
  undefine ar_request;
  undefine ar_generation;
  r_valid := false;
  undefine r_okay;
end;

procedure free_ssd_slot(s: ssd_slot_t);
begin
  ssd[s].state := SSD_FREE;
  undefine ssd[s].tag;
  undefine ssd[s].epoch;
  undefine ssd[s].has_list;
  undefine ssd[s].list;
  undefine ssd[s].read;
  undefine ssd[s].request;
  undefine ssd[s].generation;
end;

procedure empty_sq_buffer();
begin
  sq_buffer.valid := false;
  undefine sq_buffer.tag;
  undefine sq_buffer.epoch;
  undefine sq_buffer.has_list;
  undefine sq_buffer.list;
  undefine sq_buffer.request;
  undefine sq_buffer.generation;
end;

-- FLUSH HANDSHAKE

-- The flush controllers act in the cycle in which a synchronized request or
-- acknowledge arrives, so each reaction runs within the step that delivers it.
procedure core_react();
var
  moved: boolean;
begin
  moved := !core_reset;
  while moved do
    moved := false;
    if core_requester = REQ_WAIT_ACK & core_sees_pcie_ack then
      core_clear_pointers();
      core_epoch := pcie_epoch;
      core_req := false;
      core_requester := REQ_WAIT_LOW;
      moved := true;
    elsif core_requester = REQ_WAIT_LOW & !core_sees_pcie_ack then
      core_requester := REQ_DONE;
      moved := true;
    endif;
    if core_responder = RESP_IDLE & core_sees_pcie_req then
      -- Granted requests have reached the SQ buffer, which is emptied.
      empty_sq_buffer();
      core_clear_pointers();
      core_ack := true;
      core_responder := RESP_ACKED;
      moved := true;
    elsif core_responder = RESP_ACKED & !core_sees_pcie_req then
      cq_write_copy := 0;
      sq_read_copy := 0;
      if EPOCH_AT_EVERY_FLUSH then
        core_epoch := pcie_epoch;
      endif;
      core_ack := false;
      core_responder := RESP_IDLE;
      walk_pending := true;
      moved := true;
    endif;
  endwhile;
end;

procedure pcie_react();
var
  moved: boolean;
begin
  moved := !pcie_reset;
  while moved do
    moved := false;
    if pcie_requester = REQ_WAIT_ACK & pcie_sees_core_ack then
      pcie_clear_pointers();
      pcie_req := false;
      pcie_requester := REQ_WAIT_LOW;
      moved := true;
    elsif pcie_requester = REQ_WAIT_LOW & !pcie_sees_core_ack then
      pcie_requester := REQ_DONE;
      moved := true;
    endif;
    if pcie_responder = RESP_IDLE & pcie_sees_core_req then
      -- An accepted read still owed beats ends with SLVERR.
      if read_owed then
        ssd[read_slot].read := READ_DONE;
        read_owed := false;
        undefine read_slot;
      endif;
      pcie_clear_pointers();
      pcie_epoch := (pcie_epoch + 1) % 4;
      pcie_ack := true;
      pcie_responder := RESP_ACKED;
      moved := true;
    elsif pcie_responder = RESP_ACKED & !pcie_sees_core_req then
      cq_read_copy := 0;
      sq_write_copy := 0;
      pcie_ack := false;
      pcie_responder := RESP_IDLE;
      moved := true;
    endif;
  endwhile;
end;

-- POWER-ON

startstate "power on"
begin
  core_reset := true;
  core_resets_left := CORE_RESETS;
  core_req := true;
  core_ack := false;
  core_sees_pcie_req := false;
  core_sees_pcie_ack := false;
  core_requester := REQ_WAIT_ACK;
  core_responder := RESP_IDLE;
  undefine core_epoch;
  walk_pending := false;
  for t: tag_t do
    tag_busy[t] := false;
  endfor;
  tag_search := 0;
  for l: list_t do
    list_busy[l] := false;
  endfor;
  queue_enabled := false;
  undefine used_index;
  empty_sq_buffer();

  pcie_reset := true;
  pcie_resets_left := PCIE_RESETS;
  pcie_req := true;
  pcie_ack := false;
  pcie_sees_core_req := false;
  pcie_sees_core_ack := false;
  pcie_requester := REQ_WAIT_ACK;
  pcie_responder := RESP_IDLE;
  pcie_epoch := 0;
  read_owed := false;

  cq_write := 0;
  cq_read_copy := 0;
  cq_read := 0;
  cq_write_copy := 0;
  sq_write := 0;
  sq_read_copy := 0;
  sq_read := 0;
  sq_write_copy := 0;
  cq_write_jumped := false;
  cq_read_jumped := false;
  sq_write_jumped := false;
  sq_read_jumped := false;
  for e: entry_t do
    cq_entry[e].valid := false;
    sq_entry[e].valid := false;
  endfor;
  ar_valid := false;
  r_valid := false;

  tx_count := 0;
  credits := NOC_CREDITS;
  router_count := 0;

  for s: ssd_slot_t do
    ssd[s].state := SSD_FREE;
  endfor;

  for r: request_t do
    guest[r] := GUEST_IDLE;
    guest_generation[r] := false;
    status_written[r] := false;
  endfor;
  used_index_memory := 0;
  guest_seen := 0;
end;

-- RESETS

rule "core reset"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  core_req := true;
  core_ack := false;
  core_requester := REQ_WAIT_ACK;
  core_responder := RESP_IDLE;
  undefine core_epoch;
  walk_pending := false;
  for t: tag_t do
    tag_busy[t] := false;
    undefine tag_request[t];
    undefine tag_generation[t];
    undefine tag_has_list[t];
    undefine tag_list[t];
  endfor;
  tag_search := 0;
  for l: list_t do
    list_busy[l] := false;
  endfor;
  queue_enabled := false;
  undefine used_index;
  empty_sq_buffer();

  -- The router's input port shares this reset, so the link restarts empty.
  for i: 0..TX_DEPTH-1 do
    undefine tx[i];
  endfor;
  tx_count := 0;
  credits := NOC_CREDITS;
  for i: 0..NOC_CREDITS-1 do
    undefine router[i];
  endfor;
  router_count := 0;

  -- The driver takes what was published and resubmits the rest.
  guest_seen := used_index_memory;
  for r: request_t do
    if guest[r] != GUEST_IDLE then
      guest[r] := GUEST_IDLE;
      guest_generation[r] := !guest_generation[r];
      status_written[r] := false;
    endif;
  endfor;
  for i: 0..RING_SIZE-1 do
    undefine used_ring[i];
  endfor;
end;

-- A reset is held for at least four cycles of its clock, longer than the
-- other side takes to see the request rise and the acknowledge fall.
rule "core reset ends"
  core_reset & pcie_sees_core_req & !pcie_sees_core_ack
==>
begin
  core_reset := false;
  core_react();
end;

rule "pcie reset"
  !pcie_reset & pcie_resets_left > 0
==>
begin
  pcie_reset := true;
  pcie_resets_left := pcie_resets_left - 1;
  pcie_req := true;
  pcie_ack := false;
  pcie_requester := REQ_WAIT_ACK;
  pcie_responder := RESP_IDLE;
  pcie_epoch := 0;
  read_owed := false;
  undefine read_slot;

  -- The NVMe side loses its commands with this reset.
  for s: ssd_slot_t do
    free_ssd_slot(s);
  endfor;
end;

rule "pcie reset ends"
  pcie_reset & core_sees_pcie_req & !core_sees_pcie_ack
==>
begin
  pcie_reset := false;
  pcie_react();
end;

-- SYNCHRONIZERS

-- The handshake synchronizers are kept out of the domain resets, so a domain
-- leaving reset sees the other side's request at once.

-- With PAIRED_HANDSHAKE the two flush flops of a domain reach the other side
-- as one value, and a pointer cleared before a flush edge has reached its copy
-- when that edge is seen. Without it each flop has a synchronizer of its own.
rule "sync pcie handshake into core"
  PAIRED_HANDSHAKE &
  (core_sees_pcie_req != pcie_req | core_sees_pcie_ack != pcie_ack)
==>
begin
  core_sees_pcie_req := pcie_req;
  core_sees_pcie_ack := pcie_ack;
  if cq_write_jumped then
    cq_write_copy := cq_write;
    cq_write_jumped := false;
  endif;
  if sq_read_jumped then
    sq_read_copy := sq_read;
    sq_read_jumped := false;
  endif;
  core_react();
end;

rule "sync core handshake into pcie"
  PAIRED_HANDSHAKE &
  (pcie_sees_core_req != core_req | pcie_sees_core_ack != core_ack)
==>
begin
  pcie_sees_core_req := core_req;
  pcie_sees_core_ack := core_ack;
  if sq_write_jumped then
    sq_write_copy := sq_write;
    sq_write_jumped := false;
  endif;
  if cq_read_jumped then
    cq_read_copy := cq_read;
    cq_read_jumped := false;
  endif;
  pcie_react();
end;

rule "sync pcie_req into core"
  !PAIRED_HANDSHAKE & core_sees_pcie_req != pcie_req
==>
begin
  core_sees_pcie_req := pcie_req;
  core_react();
end;

rule "sync pcie_ack into core"
  !PAIRED_HANDSHAKE & core_sees_pcie_ack != pcie_ack
==>
begin
  core_sees_pcie_ack := pcie_ack;
  core_react();
end;

rule "sync core_req into pcie"
  !PAIRED_HANDSHAKE & pcie_sees_core_req != core_req
==>
begin
  pcie_sees_core_req := core_req;
  pcie_react();
end;

rule "sync core_ack into pcie"
  !PAIRED_HANDSHAKE & pcie_sees_core_ack != core_ack
==>
begin
  pcie_sees_core_ack := core_ack;
  pcie_react();
end;

-- A pointer copy takes the value of its source. After a clear the jump back
-- to zero flips several bits at once, so until the copy has caught up once it
-- may take any value.
ruleset v: pointer_t do
  rule "sync cq_write into core"
    cq_write_copy != cq_write & v != cq_write_copy & (v = cq_write | cq_write_jumped)
  ==>
  begin
    cq_write_copy := v;
    if v = cq_write then cq_write_jumped := false; endif;
  end;

  rule "sync cq_read into pcie"
    cq_read_copy != cq_read & v != cq_read_copy & (v = cq_read | cq_read_jumped)
  ==>
  begin
    cq_read_copy := v;
    if v = cq_read then cq_read_jumped := false; endif;
  end;

  rule "sync sq_write into pcie"
    sq_write_copy != sq_write & v != sq_write_copy & (v = sq_write | sq_write_jumped)
  ==>
  begin
    sq_write_copy := v;
    if v = sq_write then sq_write_jumped := false; endif;
  end;

  rule "sync sq_read into core"
    sq_read_copy != sq_read & v != sq_read_copy & (v = sq_read | sq_read_jumped)
  ==>
  begin
    sq_read_copy := v;
    if v = sq_read then sq_read_jumped := false; endif;
  end;
endruleset;

-- GUEST AND CONFIGURATION

rule "firmware sets the ring"
  core_open() & !walk_pending & !queue_enabled
==>
begin
  queue_enabled := true;
  used_index := used_index_memory;
end;

ruleset r: request_t do
  rule "guest posts a chain"
    core_open() & queue_enabled & guest[r] = GUEST_IDLE
  ==>
  begin
    guest[r] := GUEST_POSTED;
  end;
endruleset;

-- TRANSLATOR, TAGS AND LISTS

ruleset r: request_t; with_list: boolean do
  rule "translate"
    core_open() & !walk_pending & queue_enabled & guest[r] = GUEST_POSTED &
    !sq_buffer.valid & tag_search != NUM_TAGS &
    !(exists e: entry_t do
        cq_entry[e].valid & cq_entry[e].duplicate & cq_entry[e].tag = tag_search
      end) &
    (!with_list | exists l: list_t do !list_busy[l] end)
  ==>
  var
    t: tag_t;
    chosen: list_t;
  begin
    t := tag_search;
    assert !tag_busy[t] "tag granted while busy";
    guest[r] := GUEST_INFLIGHT;
    for s: ssd_slot_t do
      if ssd[s].state = SSD_DUPLICATE & ssd[s].tag = t & ssd[s].epoch = core_epoch then
        free_ssd_slot(s);
      endif;
    endfor;
    tag_busy[t] := true;
    tag_request[t] := r;
    tag_generation[t] := guest_generation[r];
    tag_has_list[t] := with_list;

    -- The search runs on the next-state vector, so this grant is excluded.
    tag_search := first_free_tag();

    sq_buffer.valid := true;
    sq_buffer.tag := t;
    sq_buffer.epoch := core_epoch;
    sq_buffer.has_list := with_list;
    sq_buffer.request := r;
    sq_buffer.generation := guest_generation[r];
    if with_list then
      chosen := 0;
      for l: list_t do
        if !list_busy[l] then chosen := l; endif;
      endfor;
      assert !list_busy[chosen] "list granted while busy";
      list_busy[chosen] := true;
      tag_list[t] := chosen;
      sq_buffer.list := chosen;
    else
      undefine tag_list[t];
      undefine sq_buffer.list;
    endif;
  end;
endruleset;

rule "SQ buffer writes the egress crossing"
  !core_reset & !core_sees_pcie_req & sq_buffer.valid &
  occupancy(sq_write, sq_read_copy) < CROSS_DEPTH
==>
begin
  assert !sq_entry[sq_write % CROSS_DEPTH].valid "SQ crossing entry overwritten";
  sq_entry[sq_write % CROSS_DEPTH] := sq_buffer;
  sq_write := (sq_write + 1) % POINTER_SPAN;
  empty_sq_buffer();
end;

-- PCIE SIDE

ruleset s: ssd_slot_t do
  rule "submission entry sent"
    pcie_open() & occupancy(sq_write_copy, sq_read) > 0 & ssd[s].state = SSD_FREE
  ==>
  var
    e: entry_t;
  begin
    assert occupancy(sq_write_copy, sq_read) <= CROSS_DEPTH "SQ crossing reads past its depth";
    e := sq_read % CROSS_DEPTH;
    assert sq_entry[e].valid "SQ crossing replays an entry";

    -- Entries of an older epoch may still leave until the flush reaches the
    -- pcie side. An entry of the current epoch must belong to a live request.
    if !isundefined(core_epoch) & sq_entry[e].epoch = core_epoch then
      assert guest[sq_entry[e].request] = GUEST_INFLIGHT &
             guest_generation[sq_entry[e].request] = sq_entry[e].generation
        "submission entry of an aborted or finished request";
    endif;
    ssd[s].state := SSD_HELD;
    ssd[s].tag := sq_entry[e].tag;
    ssd[s].epoch := sq_entry[e].epoch;
    ssd[s].has_list := sq_entry[e].has_list;
    if sq_entry[e].has_list then
      ssd[s].list := sq_entry[e].list;
      ssd[s].read := READ_NEEDED;
    else
      undefine ssd[s].list;
      ssd[s].read := READ_DONE;
    endif;
    ssd[s].request := sq_entry[e].request;
    ssd[s].generation := sq_entry[e].generation;
    sq_entry[e].valid := false;
    undefine sq_entry[e].tag;
    undefine sq_entry[e].epoch;
    undefine sq_entry[e].has_list;
    undefine sq_entry[e].list;
    undefine sq_entry[e].request;
    undefine sq_entry[e].generation;
    sq_read := (sq_read + 1) % POINTER_SPAN;
  end;

  rule "PRP read accepted"
    pcie_open() & !read_owed & !ar_valid & ssd[s].state = SSD_HELD &
    ssd[s].read = READ_NEEDED
  ==>
  begin
    read_owed := true;
    read_slot := s;
    ar_valid := true;
    ar_list := ssd[s].list;
    ar_epoch := ssd[s].epoch;
    ar_slot := s;
    ar_tag := ssd[s].tag;
    ar_request := ssd[s].request;
    ar_generation := ssd[s].generation;
  end;

  rule "completion sent"
    pcie_open() & ssd[s].state = SSD_HELD & ssd[s].read = READ_DONE &
    occupancy(cq_write, cq_read_copy) < CROSS_DEPTH
  ==>
  var
    e: entry_t;
  begin
    e := cq_write % CROSS_DEPTH;
    assert !cq_entry[e].valid "CQE crossing entry overwritten";
    cq_entry[e].valid := true;
    cq_entry[e].tag := ssd[s].tag;
    cq_entry[e].epoch := ssd[s].epoch;
    cq_entry[e].request := ssd[s].request;
    cq_entry[e].generation := ssd[s].generation;
    cq_entry[e].duplicate := false;
    cq_write := (cq_write + 1) % POINTER_SPAN;
    ssd[s].state := SSD_DUPLICATE;
    undefine ssd[s].read;
    undefine ssd[s].has_list;
    undefine ssd[s].list;
  end;

  -- A duplicate is sent, and read, only while its tag has not been granted
  -- again, since a later one cannot be told apart from a completion of the
  -- new request. The translate rule keeps both sides of this.
  rule "duplicate completion sent"
    pcie_open() & ssd[s].state = SSD_DUPLICATE &
    occupancy(cq_write, cq_read_copy) < CROSS_DEPTH
  ==>
  var
    e: entry_t;
  begin
    e := cq_write % CROSS_DEPTH;
    assert !cq_entry[e].valid "CQE crossing entry overwritten";
    cq_entry[e].valid := true;
    cq_entry[e].tag := ssd[s].tag;
    cq_entry[e].epoch := ssd[s].epoch;
    cq_entry[e].request := ssd[s].request;
    cq_entry[e].generation := ssd[s].generation;
    cq_entry[e].duplicate := true;
    cq_write := (cq_write + 1) % POINTER_SPAN;
    free_ssd_slot(s);
  end;

  rule "device forgets a completed command"
    ssd[s].state = SSD_DUPLICATE
  ==>
  begin
    free_ssd_slot(s);
  end;
endruleset;

rule "PRP read data returned"
  !pcie_reset & r_valid
==>
begin
  if pcie_flushing() then
    r_valid := false;
    undefine r_okay;
  else
    assert read_owed "read data with no read owed";
    ssd[read_slot].read := READ_DONE;
    read_owed := false;
    undefine read_slot;
    r_valid := false;
    undefine r_okay;
  endif;
end;

-- CORE SIDE OF THE PRP READ

rule "PRP read served"
  core_open() & ar_valid & !r_valid
==>
var
  okay: boolean;
begin
  okay := ar_epoch = core_epoch & list_busy[ar_list];
  if okay then
    assert tag_busy[ar_tag] & tag_has_list[ar_tag] & tag_list[ar_tag] = ar_list &
           tag_request[ar_tag] = ar_request & tag_generation[ar_tag] = ar_generation
      "PRP list read by a command that does not own it";
  endif;
  r_valid := true;
  r_okay := okay;
  ar_valid := false;
  undefine ar_list;
  undefine ar_epoch;
  undefine ar_slot;
  undefine ar_tag;
  undefine ar_request;
  undefine ar_generation;
end;

-- COMPLETION UNIT

rule "completion read from the crossing"
  core_open() & occupancy(cq_write_copy, cq_read) > 0 &
  tx_count + 3 <= TX_DEPTH
==>
var
  e: entry_t;
  t: tag_t;
begin
  assert occupancy(cq_write_copy, cq_read) <= CROSS_DEPTH "CQE crossing reads past its depth";
  e := cq_read % CROSS_DEPTH;
  assert cq_entry[e].valid "CQE crossing replays an entry";
  t := cq_entry[e].tag;
  if cq_entry[e].epoch = core_epoch & tag_busy[t] then
    assert tag_request[t] = cq_entry[e].request &
           tag_generation[t] = cq_entry[e].generation
      "completion completes another request";
    complete_tag(t);
  else
    push_event();
  endif;
  cq_entry[e].valid := false;
  undefine cq_entry[e].tag;
  undefine cq_entry[e].epoch;
  undefine cq_entry[e].request;
  undefine cq_entry[e].generation;
  undefine cq_entry[e].duplicate;
  cq_read := (cq_read + 1) % POINTER_SPAN;
end;

rule "abort walk step"
  core_open() & walk_pending & tx_count + 3 <= TX_DEPTH
==>
var
  found: boolean;
begin
  found := false;
  for t: tag_t do
    if !found & tag_busy[t] then
      found := true;
      complete_tag(t);
    endif;
  endfor;
  if !found then
    walk_pending := false;
  endif;
end;

-- NOC LINK

rule "flit sent"
  !core_reset & tx_count > 0 & credits > 0
==>
begin
  assert router_count < NOC_CREDITS "router buffer overflow";
  router[router_count] := tx[0];
  router_count := router_count + 1;
  credits := credits - 1;
  for i: 0..TX_DEPTH-2 do
    tx[i] := tx[i + 1];
  endfor;
  undefine tx[TX_DEPTH - 1];
  tx_count := tx_count - 1;
end;

rule "router delivers a flit"
  !core_reset & router_count > 0
==>
var
  f: flit_t;
  slot: 0..RING_SIZE-1;
begin
  f := router[0];
  for i: 0..NOC_CREDITS-2 do
    router[i] := router[i + 1];
  endfor;
  undefine router[NOC_CREDITS - 1];
  router_count := router_count - 1;

  -- The credit comes back with the delivery. Return delay is covered by the
  -- pipeline model.
  assert credits < NOC_CREDITS "credit count above the router buffer";
  credits := credits + 1;

  switch f.kind
  case FLIT_STATUS:
    assert guest[f.request] = GUEST_INFLIGHT &
           guest_generation[f.request] = f.generation
      "status byte written by a stale completion";
    status_written[f.request] := true;
  case FLIT_ELEMENT:
    assert (f.index + 4 - guest_seen) % 4 < RING_SIZE "used element written over an unread one";
    slot := f.index % RING_SIZE;
    used_ring[slot].request := f.request;
    used_ring[slot].generation := f.generation;
    used_ring[slot].index := f.index;
  case FLIT_INDEX:
    slot := f.index % RING_SIZE;
    assert f.index = used_index_memory "used index not consecutive";
    assert !isundefined(used_ring[slot].index) & used_ring[slot].index = f.index
      "used index written before its element";
    assert status_written[f.request] "used index written before the status byte";
    used_index_memory := (f.index + 1) % 4;
  case FLIT_EVENT:
  endswitch;
end;

-- GUEST DRIVER

rule "guest reads a used element"
  guest_seen != used_index_memory
==>
var
  slot: 0..RING_SIZE-1;
  r: request_t;
begin
  slot := guest_seen % RING_SIZE;
  assert !isundefined(used_ring[slot].index) & used_ring[slot].index = guest_seen
    "guest reads a stale used element";
  r := used_ring[slot].request;
  assert guest[r] = GUEST_INFLIGHT & guest_generation[r] = used_ring[slot].generation
    "used element names a request that is not in flight";
  assert status_written[r] "guest finds no status byte";
  guest[r] := GUEST_IDLE;
  guest_generation[r] := !guest_generation[r];
  status_written[r] := false;
  undefine used_ring[slot];
  guest_seen := (guest_seen + 1) % 4;
end;

-- PROPERTIES

invariant "credits are conserved"
  core_reset | credits + router_count = NOC_CREDITS;

invariant "a list has one owner"
  forall l: list_t do
    list_busy[l] ->
      exists t: tag_t do tag_busy[t] & tag_has_list[t] & tag_list[t] = l end
  end &
  forall t1: tag_t do forall t2: tag_t do
    (t1 != t2 & tag_busy[t1] & tag_busy[t2]) ->
      (tag_request[t1] != tag_request[t2] &
       !(tag_has_list[t1] & tag_has_list[t2] & tag_list[t1] = tag_list[t2]))
  end end;

invariant "search result is free"
  tag_search = NUM_TAGS | !tag_busy[tag_search];

liveness "every flush ends"
  !core_reset & !pcie_reset & !core_flushing() & !pcie_flushing();

liveness "every request completes"
  forall r: request_t do guest[r] = GUEST_IDLE end;
