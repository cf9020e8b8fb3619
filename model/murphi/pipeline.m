const
  NUM_TAGS: 2;
  NUM_QUEUES: 1;
  NOC_CREDITS: 8;
  FLIT_QUEUE: 6;                 -- completion flit queue of the NoC transmitter
  CREDIT_DEADLINE: 6;            -- router returns a credit by this many cycles
  MESSAGE_FLITS: 2;
  PCIE_RESETS: 1;

  -- The issue check also refuses a tag whose completion is still in stages
  -- 1 to 5. Without it a duplicate completion is issued a second time.
  CHECK_IN_FLIGHT: true;
  CHECK_ONCE: true;

  -- MEASURE keeps a valid completion waiting every cycle, sends no messages
  -- and no translator operations, and checks the issue rate and latency.
  MEASURE: false;
  LAG_LIMIT: 8;

  -- Run sizes: which translator operations and messages are offered.
  OPERATIONS: true;
  MESSAGES: true;

type
  tag_t: 0..NUM_TAGS-1;
  queue_t: 0..NUM_QUEUES-1;
  index_t: 0..3;
  sequence_t: 0..1;
  stage_t: 1..7;
  age_t: 1..CREDIT_DEADLINE;
  op_kind_t: enum { OP_COMPLETION, OP_FIRMWARE, OP_RING, OP_WALK };
  flit_kind_t: enum { FLIT_STATUS, FLIT_ELEMENT, FLIT_INDEX };

  operation_t: record
    valid: boolean;
    kind: op_kind_t;
    tag: tag_t;
    generation: boolean;
    queue: queue_t;
    expect: index_t;             -- used index this operation must read
    index: index_t;
    sequence: sequence_t;        -- order among flit-making operations
  end;

  flit_t: record
    kind: flit_kind_t;
    sequence: sequence_t;
    age: 0..15;
  end;

var
  -- PIPELINE
  stage: array[stage_t] of operation_t;
  issued_1: boolean;             -- issue one cycle ago
  issued_2: boolean;             -- issue two cycles ago

  -- TABLES
  tag_busy: array[tag_t] of boolean;
  generation: array[tag_t] of boolean;
  context_generation: array[tag_t] of boolean;
  context_queue: array[tag_t] of queue_t;
  context_write_pending: boolean;
  context_write_tag: tag_t;
  used_index: array[queue_t] of index_t;

  -- INPUTS
  cqe_valid: boolean;
  cqe_tag: tag_t;
  cqe_current: boolean;          -- epoch equal to the current one
  cqe_generation: boolean;
  cqe_checked: boolean;
  cqe_verdict: boolean;
  op_valid: boolean;
  op_kind: op_kind_t;
  op_queue: queue_t;
  op_index: index_t;
  op_wins: boolean;              -- round robin between completions and operations
  walk_active: boolean;
  walk_tag: 0..NUM_TAGS;
  pcie_resets_left: 0..PCIE_RESETS;

  -- NOC TRANSMITTER
  flits: array[0..FLIT_QUEUE-1] of flit_t;
  flit_count: 0..FLIT_QUEUE;
  committed: 0..FLIT_QUEUE;      -- reserved at issue, released when a flit leaves
  messages_waiting: 0..1;
  message_left: 0..MESSAGE_FLITS;
  credits: 0..NOC_CREDITS;
  credit_register: boolean;
  unreturned: array[age_t] of boolean;

  -- CHECKERS
  reference_index: array[queue_t] of index_t;
  completed: array[tag_t] of boolean;
  next_sequence: sequence_t;
  last_sequence: sequence_t;
  last_kind: flit_kind_t;
  lag: 0..LAG_LIMIT;

function in_flight(t: tag_t): boolean;
begin
  for s: 1..5 do
    if stage[s].valid & (stage[s].kind = OP_COMPLETION | stage[s].kind = OP_WALK) &
       stage[s].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function tag_outstanding(t: tag_t): boolean;
begin
  return tag_busy[t] & !(CHECK_IN_FLIGHT & in_flight(t));
end;

function credits_out(): 0..CREDIT_DEADLINE;
var
  count: 0..CREDIT_DEADLINE;
begin
  count := 0;
  for a: age_t do
    if unreturned[a] then count := count + 1; endif;
  endfor;
  return count;
end;

function flits_of(kind: op_kind_t): 0..3;
begin
  switch kind
  case OP_COMPLETION, OP_WALK: return 3;
  case OP_FIRMWARE: return 2;
  else return 0;
  endswitch;
end;

procedure clear_stage(s: stage_t);
begin
  stage[s].valid := false;
  undefine stage[s].kind;
  undefine stage[s].tag;
  undefine stage[s].generation;
  undefine stage[s].queue;
  undefine stage[s].expect;
  undefine stage[s].index;
  undefine stage[s].sequence;
end;

procedure check_flit(f: flit_t);
begin
  -- Flits of one operation leave in order, operations in issue order.
  switch f.kind
  case FLIT_STATUS:
    assert last_kind = FLIT_INDEX & f.sequence = (last_sequence + 1) % 2 "status flit out of order";
  case FLIT_ELEMENT:
    assert (last_kind = FLIT_STATUS & f.sequence = last_sequence) |
           (last_kind = FLIT_INDEX & f.sequence = (last_sequence + 1) % 2)
      "element flit out of order";
  case FLIT_INDEX:
    assert last_kind = FLIT_ELEMENT & f.sequence = last_sequence "index flit out of order";
    if MEASURE then
      assert f.age = 7 "used index not on the port at cycle 7";
    endif;
  endswitch;
  last_kind := f.kind;
  last_sequence := f.sequence;
end;

startstate "reset"
begin
  for s: stage_t do
    clear_stage(s);
  endfor;
  issued_1 := false;
  issued_2 := false;
  for t: tag_t do
    tag_busy[t] := MEASURE;
    generation[t] := false;
    context_generation[t] := false;
    context_queue[t] := 0;
    completed[t] := false;
  endfor;
  context_write_pending := false;
  for q: queue_t do
    used_index[q] := 0;
    reference_index[q] := 0;
  endfor;
  cqe_valid := false;
  cqe_checked := false;
  undefine cqe_verdict;
  op_valid := false;
  op_wins := false;
  walk_active := false;
  undefine walk_tag;
  pcie_resets_left := PCIE_RESETS;
  flit_count := 0;
  committed := 0;
  messages_waiting := 0;
  message_left := 0;
  credits := NOC_CREDITS;
  credit_register := false;
  for a: age_t do
    unreturned[a] := false;
  endfor;
  next_sequence := 0;
  last_sequence := 1;
  last_kind := FLIT_INDEX;
  lag := 0;
end;

-- One rule is one clock cycle. Its parameters are the inputs of that cycle:
-- what enters the CQE read register (0 none, 1 to NUM_TAGS a completion of
-- that tag less one, NUM_TAGS + 1 one of another epoch, NUM_TAGS + 2 a pcie
-- reset), what the translator offers (0 none, 1 grant, 2 ring setting,
-- 3 firmware completion), whether the router returns a credit and whether a
-- message is queued.
ruleset cqe_choice: 0..NUM_TAGS+2; op_choice: 0..3; credit_choice: boolean;
        message_choice: boolean do
rule "cycle"
  (!MEASURE | (op_choice = 0 & !message_choice & cqe_choice = 1)) &
  (OPERATIONS | op_choice <= 1) & (MESSAGES | !message_choice) &
  (cqe_choice != NUM_TAGS + 2 | pcie_resets_left > 0)
==>
var
  arriving: flit_t;
  has_arriving: boolean;
  sent: boolean;
  sent_completion: boolean;
  noc_credit: boolean;
  oldest: 0..CREDIT_DEADLINE;
  freed: array[tag_t] of boolean;
  issue: operation_t;
  did_issue: boolean;
  cqe_taken: boolean;
  cqe_good: boolean;
  granted: boolean;
  walk_pick: 0..NUM_TAGS;
  sram_read: boolean;
  t: tag_t;
  pcie_reset: boolean;
begin
  pcie_reset := cqe_choice = NUM_TAGS + 2;
  for x: tag_t do freed[x] := false; endfor;

  -- FLIT INTO THE QUEUE
  has_arriving := false;
  if stage[5].valid & (stage[5].kind = OP_COMPLETION | stage[5].kind = OP_WALK) then
    has_arriving := true;
    arriving.kind := FLIT_STATUS;
    arriving.sequence := stage[5].sequence;
    arriving.age := (MEASURE ? 5 : 0);
  endif;
  if stage[6].valid & stage[6].kind != OP_RING then
    assert !has_arriving "two flits reach the queue in one cycle";
    has_arriving := true;
    arriving.kind := FLIT_ELEMENT;
    arriving.sequence := stage[6].sequence;
    arriving.age := (MEASURE ? 6 : 0);
  endif;
  if stage[7].valid & stage[7].kind != OP_RING then
    assert !has_arriving "two flits reach the queue in one cycle";
    has_arriving := true;
    arriving.kind := FLIT_INDEX;
    arriving.sequence := stage[7].sequence;
    arriving.age := (MEASURE ? 7 : 0);
  endif;
  if has_arriving then
    assert flit_count < FLIT_QUEUE "flit queue full after issue";
    flits[flit_count] := arriving;
    flit_count := flit_count + 1;
  endif;

  -- PORT, COMPLETION WRITES FIRST AT MESSAGE BOUNDARIES
  sent := false;
  sent_completion := false;
  if credits > 0 then
    if message_left > 0 then
      message_left := message_left - 1;
      sent := true;
    elsif flit_count > 0 then
      check_flit(flits[0]);
      for i: 0..FLIT_QUEUE-2 do
        flits[i] := flits[i + 1];
      endfor;
      undefine flits[FLIT_QUEUE - 1];
      flit_count := flit_count - 1;
      committed := committed - 1;
      sent := true;
      sent_completion := true;
    elsif messages_waiting > 0 then
      messages_waiting := messages_waiting - 1;
      message_left := MESSAGE_FLITS - 1;
      sent := true;
    endif;
  endif;
  for i: 0..FLIT_QUEUE-1 do
    if i < flit_count then
      if MEASURE & flits[i].age < 15 then
        flits[i].age := flits[i].age + 1;
      endif;
    endif;
  endfor;

  -- ROUTER CREDIT RETURN, OLDEST FIRST
  oldest := 0;
  for a: age_t do
    if unreturned[a] then oldest := a; endif;
  endfor;
  noc_credit := oldest != 0 & (credit_choice | oldest = CREDIT_DEADLINE);
  if noc_credit then
    unreturned[oldest] := false;
  endif;
  assert !unreturned[CREDIT_DEADLINE] "router returned a credit late";
  for a := CREDIT_DEADLINE to 2 by -1 do
    unreturned[a] := unreturned[a - 1];
  endfor;
  unreturned[1] := sent;

  -- The counter adds the registered noc_credit of the previous cycle.
  credits := credits - (sent ? 1 : 0) + (credit_register ? 1 : 0);
  credit_register := noc_credit;

  -- STAGE 5: WRITE BACK AND FREE
  if stage[5].valid then
    switch stage[5].kind
    case OP_RING:
      used_index[stage[5].queue] := stage[5].index;
    case OP_COMPLETION, OP_WALK:
      used_index[stage[5].queue] := (stage[5].index + 1) % 4;
      tag_busy[stage[5].tag] := false;
      freed[stage[5].tag] := true;
    case OP_FIRMWARE:
      used_index[stage[5].queue] := (stage[5].index + 1) % 4;
    endswitch;
  endif;

  -- STAGE 4: QUEUE TABLE READ
  -- The read sees the table as registered at the start of the cycle, which
  -- holds every write back of an earlier stage 5.
  if stage[4].valid & stage[4].kind != OP_RING then
    assert stage[4].expect = used_index[stage[4].queue]
      "used index read at cycle 4 misses the last write";
    stage[4].index := used_index[stage[4].queue];
  endif;

  -- STAGE 3: CONTEXT OUTPUT REGISTER
  if stage[3].valid & (stage[3].kind = OP_COMPLETION | stage[3].kind = OP_WALK) then
    assert context_generation[stage[3].tag] = stage[3].generation
      "context read returns another request";
    stage[3].queue := context_queue[stage[3].tag];
  endif;

  -- STAGE 2: CONTEXT READ, WINS OVER A TRANSLATOR WRITE
  sram_read := stage[2].valid & (stage[2].kind = OP_COMPLETION | stage[2].kind = OP_WALK);
  if context_write_pending & !sram_read then
    context_generation[context_write_tag] := generation[context_write_tag];
    context_queue[context_write_tag] := 0;
    context_write_pending := false;
    undefine context_write_tag;
  endif;

  -- ISSUE
  did_issue := false;
  cqe_taken := false;
  undefine issue;
  -- The check is made once, in the first cycle of the entry in the read
  -- register, and held while the entry waits for an issue slot or for the
  -- event path. A later check could pass a duplicate whose tag was granted
  -- again in the meantime.
  if cqe_valid & (!cqe_checked | !CHECK_ONCE) then
    cqe_verdict := MEASURE | (cqe_current & tag_outstanding(cqe_tag));
    cqe_checked := true;
  endif;
  cqe_good := cqe_valid & cqe_verdict;
  if cqe_valid & !cqe_good then
    -- Dropped with an event message, which uses no issue slot.
    if messages_waiting = 0 then
      messages_waiting := 1;
      cqe_taken := true;
    endif;
  elsif !issued_1 & !issued_2 then
    walk_pick := NUM_TAGS;
    if walk_active then
      for x: tag_t do
        if walk_pick = NUM_TAGS & x >= walk_tag & tag_outstanding(x) then
          walk_pick := x;
        endif;
      endfor;
    endif;
    if walk_active & walk_pick != NUM_TAGS & committed + 3 <= FLIT_QUEUE then
      issue.kind := OP_WALK;
      issue.tag := walk_pick;
      issue.generation := generation[walk_pick];
      walk_tag := walk_pick + 1;
      did_issue := true;
    elsif walk_active & walk_pick = NUM_TAGS then
      -- Every busy tag has been issued once. Those still in the pipeline free
      -- themselves within five cycles.
      for x: tag_t do
        assert !tag_busy[x] | completed[x] "walk missed a busy tag";
      endfor;
      walk_active := false;
      undefine walk_tag;
    elsif cqe_good & (!op_valid | !op_wins) & committed + 3 <= FLIT_QUEUE then
      op_wins := op_valid;
      issue.kind := OP_COMPLETION;
      issue.tag := cqe_tag;
      issue.generation := cqe_generation;
      cqe_taken := true;
      did_issue := true;
    elsif op_valid & committed + flits_of(op_kind) <= FLIT_QUEUE then
      op_wins := false;
      issue.kind := op_kind;
      issue.queue := op_queue;
      if op_kind = OP_RING then
        issue.index := op_index;
      endif;
      op_valid := false;
      undefine op_kind;
      undefine op_queue;
      undefine op_index;
      did_issue := true;
    endif;
  endif;

  if did_issue then
    issue.valid := true;
    if issue.kind = OP_COMPLETION | issue.kind = OP_WALK then
      if !MEASURE then
        assert !completed[issue.tag] "completion issued twice for one request";
      endif;
      completed[issue.tag] := true;
      issue.queue := context_queue[issue.tag];
    endif;
    if issue.kind = OP_RING then
      reference_index[issue.queue] := issue.index;
    else
      issue.expect := reference_index[issue.queue];
      reference_index[issue.queue] := (reference_index[issue.queue] + 1) % 4;
      issue.sequence := next_sequence;
      next_sequence := (next_sequence + 1) % 2;
    endif;
    committed := committed + flits_of(issue.kind);
  endif;

  if MEASURE then
    -- Issue rate: lag grows by one a cycle and drops by four an issue.
    if did_issue then
      lag := (lag + 1 >= 4 ? lag + 1 - 4 : 0);
    else
      assert lag < LAG_LIMIT "fewer than one completion every four cycles";
      lag := lag + 1;
    endif;
  endif;

  -- SHIFT
  for s := 7 to 2 by -1 do
    stage[s] := stage[s - 1];
  endfor;
  if did_issue then
    stage[1] := issue;
  else
    clear_stage(1);
  endif;
  issued_2 := issued_1;
  issued_1 := did_issue;

  -- CQE READ REGISTER
  if cqe_taken | pcie_reset then
    cqe_valid := false;
    undefine cqe_tag;
    undefine cqe_current;
    undefine cqe_generation;
    cqe_checked := false;
    undefine cqe_verdict;
  endif;
  if MEASURE then
    -- Every completion finds its tag busy, so tags are not followed here.
    if !cqe_valid then
      cqe_valid := true;
      cqe_checked := false;
      cqe_tag := 0;
      cqe_current := true;
      cqe_generation := generation[0];
      completed[0] := false;
      tag_busy[0] := true;
    endif;
  elsif !cqe_valid & !walk_active & !pcie_reset & cqe_choice >= 1 & cqe_choice <= NUM_TAGS + 1 then
    t := (cqe_choice = NUM_TAGS + 1 ? 0 : cqe_choice - 1);
    -- A completion of the current epoch names a submitted request, which may
    -- already be completed (a duplicate). One naming a free tag could be
    -- granted again before its check, which no check can tell apart.
    if (cqe_choice = NUM_TAGS + 1 | tag_busy[t]) &
       !(context_write_pending & context_write_tag = t) then
      cqe_valid := true;
      cqe_checked := false;
      cqe_tag := t;
      cqe_current := cqe_choice != NUM_TAGS + 1;
      cqe_generation := generation[t];
    endif;
  endif;

  -- TRANSLATOR
  if !walk_active & !pcie_reset then
    if op_choice = 1 then
      granted := false;
      for x: tag_t do
        if !granted & !tag_busy[x] & !freed[x] & !context_write_pending then
          granted := true;
          tag_busy[x] := true;
          generation[x] := !generation[x];
          completed[x] := false;
          context_write_pending := true;
          context_write_tag := x;
        endif;
      endfor;
    elsif op_choice >= 2 & !op_valid then
      op_valid := true;
      op_queue := 0;
      if op_choice = 2 then
        op_kind := OP_RING;
        op_index := (reference_index[0] + 2) % 4;
      else
        op_kind := OP_FIRMWARE;
      endif;
    endif;
  endif;

  -- PCIE RESET: the flush stops completions and translation, then the walk runs
  if pcie_reset then
    pcie_resets_left := pcie_resets_left - 1;
    op_valid := false;
    undefine op_kind;
    undefine op_queue;
    undefine op_index;
    walk_active := true;
    walk_tag := 0;
  endif;

  -- MESSAGES
  if message_choice & messages_waiting = 0 then
    messages_waiting := 1;
  endif;
end;
endruleset;

invariant "credits are conserved"
  credits + (credit_register ? 1 : 0) + credits_out() = NOC_CREDITS;

invariant "reservation covers the queue"
  flit_count <= committed & committed <= FLIT_QUEUE;
