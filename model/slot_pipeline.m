-- Slot controller pipeline

-- Sizes
#ifndef SLOT_COUNT
#define SLOT_COUNT 3
#endif
#ifndef DECISION_AGE
#define DECISION_AGE 6
#endif
#ifndef TRAINING_DEPTH
#define TRAINING_DEPTH 2
#endif
#ifndef ACCEPT_GAP
#define ACCEPT_GAP 1
#endif
#ifndef ISSUE_GAP
#define ISSUE_GAP 1
#endif
#ifndef LINE_GAP
#define LINE_GAP 1
#endif
const
  SLOTS : SLOT_COUNT;
  RING : 2 * SLOT_COUNT;
  DECIDE : DECISION_AGE;
  CREDIT_DELAY : 2;
  QUEUE_READS : 2;
  PREFETCH_DEPTH : 2;
  TRAIN_DEPTH : TRAINING_DEPTH;
  LAST_SEQ : 3;

type
  slot_t : 0..SLOTS-1;
  pointer_t : 0..RING-1;
  count_t : 0..SLOTS;
  seq_t : 0..LAST_SEQ;
  age_t : 0..DECIDE;
  gen_t : 0..1;
  queue_index_t : 0..QUEUE_READS-1;
  queue_count_t : 0..QUEUE_READS;
  outstanding_t : 0..QUEUE_READS+1;
  prefetch_index_t : 0..PREFETCH_DEPTH-1;
  prefetch_count_t : 0..PREFETCH_DEPTH;
  train_index_t : 0..TRAIN_DEPTH-1;
  train_count_t : 0..TRAIN_DEPTH;
  credit_index_t : 0..CREDIT_DELAY-1;
  spacing_t : 0..3;
  state_t : enum { EMPTY, WAIT1, WAIT2, STORED };

  -- A line is named by the accept and the issue that fetched it
  line_t : record
    gen : gen_t;
    seq : seq_t;
  end;

  -- Slot state, with the age and the last issue of the current accept
  slot_state_t : record
    state : state_t;
    age : age_t;
    issues : seq_t;
  end;

  entry_t : record
    normal : boolean;
    slot : slot_t;
    line : line_t;
  end;

  -- Prefetched tag RAM entry, by the accept that wrote it
  prefetch_t : record
    slot : slot_t;
    tag : gen_t;
  end;

  -- Release decision register
  decision_t : record
    loaded : boolean;
    release_valid : boolean;
    slot : slot_t;
    tag : gen_t;
  end;

  -- Release read request, with the line it must find
  read_t : record
    valid : boolean;
    slot : slot_t;
    expect : line_t;
  end;

  -- Line or lost report taken from the partition, applied one edge later
  report_t : record
    valid : boolean;
    lost : boolean;
    slot : slot_t;
    line : line_t;
  end;

  -- Store refused by a release read
  held_t : record
    valid : boolean;
    slot : slot_t;
  end;

  train_t : record
    slot : slot_t;
    gen : gen_t;
  end;

  issue_input_t : 0..SLOTS;
  resolve_t : enum { NOTHING, LINE, LOST };

var
  train_mode : boolean;
  stopped : boolean;

  -- Slot states and ring pointers with a wrap bit
  slot : array [slot_t] of slot_state_t;
  epoch : array [slot_t] of gen_t;
  accept_pointer : pointer_t;
  release_pointer : pointer_t;
  free_pointer : pointer_t;
  fetch_pointer : slot_t;
  fetch_count : count_t;

  -- Tag RAM and line SRAM contents, by the accept and issue that wrote them
  tag_ram : array [slot_t] of gen_t;
  line_sram : array [slot_t] of line_t;

  -- Pipeline registers
  prefetch : array [prefetch_index_t] of prefetch_t;
  prefetch_count : prefetch_count_t;
  decision : decision_t;
  release_read : read_t;
  report : report_t;
  held : held_t;
  train_queue : array [train_index_t] of train_t;
  train_count : train_count_t;

#ifdef ACCEPT_CLEARS
  -- Accept clear that waits for the state port behind an issue
  accept_clear : held_t;
#endif

  -- Line output register of the partition, which holds the line one edge longer
  partition_line : line_t;

  -- Credits on their way back to the scheduler
  credits : count_t;
  credit_pipe : array [credit_index_t] of boolean;

  -- Input spacing
  since_accept : spacing_t;
  since_issue : spacing_t;
  since_line : spacing_t;

  -- Partition issue queue and DRAM, abstracted
  queue : array [queue_index_t] of entry_t;
  queue_count : queue_count_t;
  flushing : boolean;

-- Ring arithmetic
function next_slot(s : slot_t) : slot_t;
begin
  if s = SLOTS - 1 then
    return 0;
  end;
  return s + 1;
end;

function next_pointer(p : pointer_t) : pointer_t;
begin
  if p = RING - 1 then
    return 0;
  end;
  return p + 1;
end;

function slot_of(p : pointer_t) : slot_t;
begin
  return p % SLOTS;
end;

function next_seq(q : seq_t) : seq_t;
begin
  if q = LAST_SEQ then
    return 1;
  end;
  return q + 1;
end;

-- Slot windows of the ring pointers
function in_window(s : slot_t; first : pointer_t; last : pointer_t) : boolean;
begin
  return (s + SLOTS - slot_of(first)) % SLOTS < (last + RING - first) % RING;
end;

function occupied(s : slot_t) : boolean;
begin
  return in_window(s, free_pointer, accept_pointer);
end;

function unreleased(s : slot_t) : boolean;
begin
  return in_window(s, release_pointer, accept_pointer);
end;

function released(s : slot_t) : boolean;
begin
  return in_window(s, free_pointer, release_pointer);
end;

function occupied_count() : count_t;
begin
  return (accept_pointer + RING - free_pointer) % RING;
end;

function waiting(s : slot_t) : boolean;
begin
  return slot[s].state = WAIT1 | slot[s].state = WAIT2;
end;

function outstanding(s : slot_t) : outstanding_t;
begin
  switch slot[s].state
  case WAIT1:
    return 1;
  case WAIT2:
    return 2;
  else
    return 0;
  end;
end;

function credits_in_flight() : count_t;
var n : count_t;
begin
  n := 0;
  for i : credit_index_t do
    if credit_pipe[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_normal_count(s : slot_t) : queue_count_t;
var n : queue_count_t;
begin
  n := 0;
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].normal & queue[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Reads of the slot whose line or lost report has not changed its state yet
function reads_owed(s : slot_t) : outstanding_t;
begin
  if report.valid & report.slot = s then
    return queue_normal_count(s) + 1;
  end;
  return queue_normal_count(s);
end;

function deciding(s : slot_t) : boolean;
begin
  return unreleased(s) & slot[s].age = DECIDE - 1;
end;

-- Step the state of one slot by the events that address it at one edge
function slot_next(state : state_t; issue : boolean; taken : boolean; store : boolean) : state_t;
begin
  switch state
  case EMPTY, STORED:
    if issue then
      return WAIT1;
    end;
  case WAIT1:
    if issue & taken then
#ifdef MUTANT_STORED_DESPITE_ISSUE
      if store then
        return STORED;
      end;
#endif
      return WAIT1;
    elsif issue then
      return WAIT2;
    elsif taken & store then
      return STORED;
    elsif taken then
      return EMPTY;
    end;
  case WAIT2:
    if taken then
      return WAIT1;
    end;
  end;
  return state;
end;

function idle() : boolean;
begin
  return occupied_count() = 0 & credits = SLOTS & queue_count = 0 & !flushing
    & !report.valid & !held.valid & !decision.loaded & !release_read.valid
    & train_count = 0 & prefetch_count = 0;
end;

startstate "core reset"
begin
  undefine train_mode;
  stopped := false;
  for s : slot_t do
    slot[s].state := EMPTY;
    undefine slot[s].age;
    undefine slot[s].issues;
    epoch[s] := 0;
  end;
  accept_pointer := 0;
  release_pointer := 0;
  free_pointer := 0;
  fetch_pointer := 0;
  fetch_count := 0;
  undefine tag_ram;
  undefine line_sram;
  undefine prefetch;
  prefetch_count := 0;
  decision.loaded := false;
  decision.release_valid := false;
  undefine decision.slot;
  undefine decision.tag;
  release_read.valid := false;
  undefine release_read.slot;
  undefine release_read.expect;
  report.valid := false;
  report.lost := false;
  undefine report.slot;
  undefine report.line;
  held.valid := false;
  undefine held.slot;
#ifdef ACCEPT_CLEARS
  accept_clear.valid := false;
  undefine accept_clear.slot;
#endif
  undefine partition_line;
  undefine train_queue;
  train_count := 0;
  credits := SLOTS;
  for i : credit_index_t do
    credit_pipe[i] := false;
  end;
  since_accept := 3;
  since_issue := 3;
  since_line := 3;
  undefine queue;
  queue_count := 0;
  flushing := false;
end;

-- Choose the mode once after reset
ruleset train : boolean do
  rule "set mode"
    isundefined(train_mode)
  ==>
  begin
    train_mode := train;
  end;
end;

-- One core clock edge with its inputs
ruleset accept_in : boolean; issue_in : issue_input_t; resolve_in : resolve_t do
  rule "clock edge"
    !isundefined(train_mode)
    & (accept_in -> (!stopped & credits > 0 & since_accept >= ACCEPT_GAP
                     & (train_mode -> since_accept >= 3)))
    & (issue_in < SLOTS -> (!stopped & !flushing & since_issue >= ISSUE_GAP & queue_count < QUEUE_READS))
    & (resolve_in != NOTHING -> queue_count > 0)
    & (resolve_in = LINE -> (!flushing & since_line >= LINE_GAP))
    & (resolve_in = LOST -> flushing)
  ==>
  var next : array [slot_t] of slot_state_t;
  var last_decision : decision_t;
  var last_read : read_t;
  var last_report : report_t;
  var last_held : held_t;
  var last_line : line_t;
#ifdef ACCEPT_CLEARS
  var last_clear : held_t;
#endif
  var decided : boolean;
  var read_granted : boolean;
  var arriving : boolean;
  var head : entry_t;
  var apply : boolean;
  var issued : boolean;
  var taken : boolean;
  var store : boolean;
  var freed : boolean;
  var s : slot_t;
  var train_push : boolean;
  var train_next : train_t;
  var tag_busy : boolean;
  begin
    next := slot;
    last_decision := decision;
    last_read := release_read;
    last_report := report;
    last_held := held;
    last_line := partition_line;
    undefine partition_line;
#ifdef ACCEPT_CLEARS
    last_clear := accept_clear;
    accept_clear.valid := false;
    undefine accept_clear.slot;
#endif
    train_push := false;
    undefine train_next;

    -- Load the release decision from the state before this edge
    decided := false;
    decision.loaded := false;
    decision.release_valid := false;
    undefine decision.slot;
    undefine decision.tag;
    for r : slot_t do
      if deciding(r) then
        assert r = slot_of(release_pointer) "release out of ring order";
        assert prefetch_count > 0 "release without its prefetched tag";
        assert prefetch[0].slot = r "release with another slot's prefetched tag";
        cover "valid release" slot[r].state = STORED;
        cover "late release" slot[r].state != STORED;
        cover "valid release of a retried read" slot[r].state = STORED & slot[r].issues > 1;
        cover "late release of a read never issued" slot[r].issues = 0;
#ifndef MUTANT_LOST_IGNORED
        cover "late release after a lost report" slot[r].state = EMPTY & slot[r].issues > 0;
#endif
        decided := true;
        decision.loaded := true;
#ifdef MUTANT_VALID_FROM_WAIT1
        decision.release_valid := slot[r].state = STORED | slot[r].state = WAIT1;
#else
        decision.release_valid := slot[r].state = STORED;
#endif
        decision.slot := r;
        decision.tag := prefetch[0].tag;
        undefine next[r].age;
      end;
    end;
    if decided then
      for i : prefetch_index_t do
        if i + 1 < prefetch_count then
          prefetch[i] := prefetch[i + 1];
        end;
      end;
      prefetch_count := prefetch_count - 1;
      undefine prefetch[prefetch_count];
    end;

    -- Pass a valid decision to the release read, with the last issue of the slot
    release_read.valid := false;
    undefine release_read.slot;
    undefine release_read.expect;
    if last_decision.loaded then
      s := last_decision.slot;
      assert last_decision.tag = epoch[s] "release with another accept's tag";
      if last_decision.release_valid then
        release_read.valid := true;
        release_read.slot := s;
        release_read.expect.gen := epoch[s];
        release_read.expect.seq := slot[s].issues;
      end;
    end;

    -- Take a line or a lost report for the head of the queue
    arriving := false;
    report.valid := false;
    report.lost := false;
    undefine report.slot;
    undefine report.line;
    if resolve_in != NOTHING then
      head := queue[0];
      for i : queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      if head.normal then
        report.valid := true;
        report.lost := resolve_in = LOST;
        report.slot := head.slot;
        if resolve_in = LINE then
          arriving := true;
          report.line := head.line;
#ifndef MUTANT_SHORT_LINE_HOLD
          partition_line := head.line;
#endif
        end;
      end;
    end;

    -- Grant the line SRAM port, release read first
    read_granted := last_read.valid;
#ifdef MUTANT_STORE_FIRST
    if arriving then
      read_granted := false;
    end;
#endif

    -- Check the release read against the last issue of the current accept
    if last_read.valid then
      assert read_granted "release read missed its cycle";
      s := last_read.slot;
      assert epoch[s] = last_read.expect.gen "release read of a slot given again";
      assert !isundefined(line_sram[s].gen) "release read of a slot with no line";
      assert line_sram[s].gen = last_read.expect.gen & line_sram[s].seq = last_read.expect.seq
        "valid release without the line of the last issue";
      undefine line_sram[s];
    end;

    -- Write the held line, else the arriving line, or hold it one edge
    held.valid := false;
    undefine held.slot;
    if last_held.valid then
      assert !read_granted "store waited two cycles for the line SRAM port";
      s := last_held.slot;
      assert !isundefined(last_line.gen) "held store after the partition's line register moved on";
      assert occupied(s) & last_line.gen = epoch[s] "line written into a slot of another accept";
      line_sram[s] := last_line;
    end;
    if arriving then
      s := head.slot;
      assert !last_held.valid "held store overtaken by the next line";
      assert !(last_read.valid & last_read.slot = s) "store and release read of one slot at one edge";
      cover "late line written" released(s);
      if !read_granted then
        assert occupied(s) & head.line.gen = epoch[s] "line written into a slot of another accept";
        line_sram[s] := head.line;
      else
        cover "store held by a release read" true;
#ifndef MUTANT_NO_HOLD
        held.valid := true;
        held.slot := s;
#endif
      end;
    end;

    -- Classify the issue on the state before this edge
    issued := false;
    if issue_in < SLOTS then
      s := issue_in;
#ifdef MUTANT_RETRY_AT_DECISION
      apply := unreleased(s);
#else
      apply := unreleased(s) & !deciding(s);
#endif
#ifdef MUTANT_THIRD_ISSUE
      if apply then
#else
      if apply & slot[s].state != WAIT2 then
#endif
        cover "retry" slot[s].state = WAIT1;
        cover "retry after store" slot[s].state = STORED;
#ifndef MUTANT_LOST_IGNORED
        cover "issue after a lost report" slot[s].state = EMPTY & slot[s].issues > 0;
#endif
#ifdef MUTANT_RETRY_AT_DECISION
        cover "retry at the decision edge" deciding(s) & slot[s].state = STORED;
#endif
        issued := true;
        next[s].issues := next_seq(slot[s].issues);
        queue[queue_count].normal := true;
        queue[queue_count].line.gen := epoch[s];
        queue[queue_count].line.seq := next_seq(slot[s].issues);
      else
        cover "issue error at the decision edge" deciding(s);
        cover "third outstanding issue refused" apply;
        queue[queue_count].normal := false;
      end;
      queue[queue_count].slot := s;
      queue_count := queue_count + 1;
    end;

    -- Apply the line or lost report taken one edge earlier, with the issue
    for r : slot_t do
      taken := last_report.valid & last_report.slot = r;
      store := taken & !last_report.lost & unreleased(r);
      if taken then
        assert occupied(r) & waiting(r) "line or lost report for a slot with nothing pending";
        if last_report.lost then
          cover "lost report for a retried read" slot[r].state = WAIT2;
          cover "lost report for a released slot" released(r);
        else
          cover "line applied at the decision edge" deciding(r);
          cover "line and retry of one slot at one edge" issued & issue_in = r;
          train_push := true;
          train_next.slot := r;
          train_next.gen := last_report.line.gen;
        end;
      end;
#ifdef MUTANT_LOST_IGNORED
      taken := taken & !last_report.lost;
#endif
      next[r].state := slot_next(slot[r].state, issued & issue_in = r, taken, store);
#ifdef ACCEPT_CLEARS
      if last_clear.valid & last_clear.slot = r then
        assert issue_in = SLOTS "delayed accept clear meets an issue";
        cover "accept clear delayed by an issue" true;
        next[r].state := EMPTY;
      end;
#endif
    end;

    -- Accept into the slot at the accept pointer
    if accept_in then
      s := slot_of(accept_pointer);
      assert occupied_count() < SLOTS "accept of an occupied slot";
#ifndef ACCEPT_CLEARS
      assert slot[s].state = EMPTY "accept of a slot that was not emptied";
#endif
      assert queue_normal_count(s) = 0 & !(report.valid & report.slot = s)
        & !(held.valid & held.slot = s) "slot given while an old line can still arrive";
      epoch[s] := 1 - epoch[s];
#if defined(ACCEPT_CLEARS) && !defined(MUTANT_ACCEPT_KEEPS_STATE)
      -- Clear through the state port one edge later when an issue has it
      if issue_in < SLOTS then
        accept_clear.valid := true;
        accept_clear.slot := s;
      else
        next[s].state := EMPTY;
      end;
#elif !defined(MUTANT_ACCEPT_KEEPS_STATE)
      next[s].state := EMPTY;
#endif
      next[s].age := 0;
      next[s].issues := 0;
      undefine line_sram[s];
      credits := credits - 1;
    end;

    -- Serve the tag RAM: accept write, then prefetch, then training read
    tag_busy := false;
    if accept_in then
      tag_busy := true;
      tag_ram[s] := epoch[s];
    end;
    if !tag_busy & fetch_count > 0 & prefetch_count < PREFETCH_DEPTH then
      tag_busy := true;
      assert !isundefined(tag_ram[fetch_pointer]) & tag_ram[fetch_pointer] = epoch[fetch_pointer]
        "prefetch read another accept's tag";
      prefetch[prefetch_count].slot := fetch_pointer;
      prefetch[prefetch_count].tag := tag_ram[fetch_pointer];
      prefetch_count := prefetch_count + 1;
      fetch_pointer := next_slot(fetch_pointer);
      fetch_count := fetch_count - 1;
    end;
    if !tag_busy & train_mode & train_count > 0 then
      tag_busy := true;
      assert !isundefined(tag_ram[train_queue[0].slot])
        & tag_ram[train_queue[0].slot] = train_queue[0].gen "training read another accept's tag";
      for i : train_index_t do
        if i + 1 < train_count then
          train_queue[i] := train_queue[i + 1];
        end;
      end;
      train_count := train_count - 1;
      undefine train_queue[train_count];
    end;
    cover "training read waits" train_mode & train_count > 0 & tag_busy;

    -- Advance the free pointer over a released slot with nothing outstanding
    freed := false;
    s := slot_of(free_pointer);
    if free_pointer != release_pointer
#ifndef MUTANT_FREE_IGNORES_PENDING
       & !waiting(s)
#endif
#ifndef MUTANT_NO_TRAINING_WAIT
       & !(train_mode & train_count > 0)
#endif
    then
      assert queue_normal_count(s) = 0 & !(report.valid & report.slot = s)
        & !(held.valid & held.slot = s) "slot freed while its line can still arrive";
      cover "slot freed before its release read" release_read.valid & release_read.slot = s;
      freed := true;
#if !defined(ACCEPT_CLEARS) && !defined(MUTANT_FREE_KEEPS_STATE)
      next[s].state := EMPTY;
#endif
      undefine next[s].age;
      undefine next[s].issues;
      if !(release_read.valid & release_read.slot = s) then
        undefine line_sram[s];
      end;
    end;

    -- Queue the training read of the line applied at this edge
    if train_mode & train_push then
      assert train_count < TRAIN_DEPTH "training read queue overflow";
      train_queue[train_count] := train_next;
      train_count := train_count + 1;
    end;

    -- Count the accepted slots still to prefetch
    if accept_in then
      fetch_count := fetch_count + 1;
    end;

    -- Age the unreleased slots
    for r : slot_t do
      if unreleased(r) & !deciding(r) then
        next[r].age := slot[r].age + 1;
      end;
    end;

    -- Return credits after the fixed delay
    if credit_pipe[CREDIT_DELAY - 1] then
      assert credits < SLOTS "credits exceed the ring";
      credits := credits + 1;
    end;
    for i := CREDIT_DELAY - 1 to 1 by -1 do
      credit_pipe[i] := credit_pipe[i - 1];
    end;
    credit_pipe[0] := freed;

    -- End the flush once every entry is reported
    if flushing & queue_count = 0 then
      flushing := false;
    end;

    -- Update the spacing counters
    if accept_in then
      since_accept := 0;
    elsif since_accept < 3 then
      since_accept := since_accept + 1;
    end;
    if issue_in < SLOTS then
      since_issue := 0;
    elsif since_issue < 3 then
      since_issue := since_issue + 1;
    end;
    if resolve_in = LINE then
      since_line := 0;
    elsif since_line < 3 then
      since_line := since_line + 1;
    end;

    -- Move the ring pointers
    if decided then
      release_pointer := next_pointer(release_pointer);
    end;
    if accept_in then
      accept_pointer := next_pointer(accept_pointer);
    end;
    if freed then
      free_pointer := next_pointer(free_pointer);
    end;

    slot := next;
  end;
end;

-- Read-clock reset flush: every queue entry comes back lost, one per cycle
rule "flush starts"
  !isundefined(train_mode) & !flushing & queue_count > 0
==>
begin
  flushing := true;
end;

-- Traffic stops and, once idle, starts again
rule "traffic stops"
  !isundefined(train_mode) & !stopped
==>
begin
  stopped := true;
end;

rule "traffic resumes"
  stopped & idle()
==>
begin
  stopped := false;
end;

invariant "credits conserve the ring"
  isundefined(train_mode) | credits + credits_in_flight() + occupied_count() = SLOTS;

#ifndef NO_STATE_CHECK
invariant "state matches the outstanding reads"
  forall s : slot_t do
    outstanding(s) = reads_owed(s)
#ifndef ACCEPT_CLEARS
    & (occupied(s) | slot[s].state = EMPTY)
#endif
  end;
#endif

#ifndef SAFETY_ONLY
liveness "traffic drains to an idle ring"
  stopped & idle();
#endif
