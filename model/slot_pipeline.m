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
const
  SLOTS : SLOT_COUNT;
  DECIDE : DECISION_AGE;
  CREDIT_DELAY : 2;
  QUEUE_READS : 2;
  PREFETCH_DEPTH : 2;
  TRAIN_DEPTH : TRAINING_DEPTH;
  MAX_PENDING : 3;

type
  slot_t : 0..SLOTS-1;
  count_t : 0..SLOTS;
  pending_t : 0..MAX_PENDING;
  seq_t : 0..MAX_PENDING;
  age_t : 0..DECIDE;
  gen_t : 0..1;
  queue_index_t : 0..QUEUE_READS-1;
  queue_count_t : 0..QUEUE_READS;
  prefetch_index_t : 0..PREFETCH_DEPTH-1;
  prefetch_count_t : 0..PREFETCH_DEPTH;
  train_index_t : 0..TRAIN_DEPTH-1;
  train_count_t : 0..TRAIN_DEPTH;
  credit_index_t : 0..CREDIT_DELAY-1;
  spacing_t : 0..3;

  -- A line is named by the accept and the issue that fetched it
  line_t : record
    gen : gen_t;
    seq : seq_t;
  end;

  slot_state_t : record
    occupied : boolean;
    released : boolean;
    stored : boolean;
    pending : pending_t;
    age : age_t;
    issues : seq_t;
    line : line_t;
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
    expect : seq_t;
  end;

  -- Holding register in front of the line SRAMs
  hold_t : record
    valid : boolean;
    slot : slot_t;
    line : line_t;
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

  -- Slot flags and ring pointers
  slot : array [slot_t] of slot_state_t;
  epoch : array [slot_t] of gen_t;
  accept_pointer : slot_t;
  release_pointer : slot_t;
  free_pointer : slot_t;
  fetch_pointer : slot_t;
  fetch_count : count_t;

  -- Tag RAM contents, by the accept that wrote them
  tag_ram : array [slot_t] of gen_t;

  -- Pipeline registers
  prefetch : array [prefetch_index_t] of prefetch_t;
  prefetch_count : prefetch_count_t;
  decision : decision_t;
  hold : hold_t;
  train_queue : array [train_index_t] of train_t;
  train_count : train_count_t;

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

function occupied_count() : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slot[s].occupied then
      n := n + 1;
    end;
  end;
  return n;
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

function queue_normal_for(s : slot_t) : boolean;
begin
  for i : queue_index_t do
    if i < queue_count then
      if queue[i].normal & queue[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function deciding(s : slot_t) : boolean;
begin
  return slot[s].occupied & !slot[s].released & slot[s].age = DECIDE - 1;
end;

function idle() : boolean;
begin
  return occupied_count() = 0 & credits = SLOTS & queue_count = 0 & !flushing
    & !hold.valid & !decision.loaded & train_count = 0 & prefetch_count = 0;
end;

startstate "core reset"
begin
  undefine train_mode;
  stopped := false;
  for s : slot_t do
    slot[s].occupied := false;
    slot[s].released := false;
    slot[s].stored := false;
    slot[s].pending := 0;
    undefine slot[s].age;
    undefine slot[s].issues;
    undefine slot[s].line;
    epoch[s] := 0;
  end;
  accept_pointer := 0;
  release_pointer := 0;
  free_pointer := 0;
  fetch_pointer := 0;
  fetch_count := 0;
  undefine tag_ram;
  undefine prefetch;
  prefetch_count := 0;
  decision.loaded := false;
  decision.release_valid := false;
  undefine decision.slot;
  undefine decision.tag;
  undefine decision.expect;
  hold.valid := false;
  undefine hold.slot;
  undefine hold.line;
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
    & (accept_in -> (!stopped & credits > 0 & since_accept >= 1
                     & (train_mode -> since_accept >= 3)))
    & (issue_in < SLOTS -> (!stopped & !flushing & since_issue >= 1 & queue_count < QUEUE_READS))
    & (resolve_in != NOTHING -> queue_count > 0)
    & (resolve_in = LINE -> (!flushing & since_line >= 1))
    & (resolve_in = LOST -> flushing)
  ==>
  var next : array [slot_t] of slot_state_t;
  var last_decision : decision_t;
  var last_hold : hold_t;
  var decided : boolean;
  var read_granted : boolean;
  var write_granted : boolean;
  var head : entry_t;
  var issued : boolean;
  var storing : boolean;
  var freed : boolean;
  var s : slot_t;
  var train_push : boolean;
  var train_next : train_t;
  var tag_busy : boolean;
  begin
    next := slot;
    last_decision := decision;
    last_hold := hold;
    train_push := false;
    undefine train_next;

    -- Load the release decision from the flags before this edge
    decided := false;
    decision.loaded := false;
    decision.release_valid := false;
    undefine decision.slot;
    undefine decision.tag;
    undefine decision.expect;
    for r : slot_t do
      if deciding(r) then
        assert r = release_pointer "release out of ring order";
        assert prefetch_count > 0 "release without its prefetched tag";
        assert prefetch[0].slot = r "release with another slot's prefetched tag";
        cover "valid release" slot[r].stored & slot[r].pending = 0;
        cover "late release" !(slot[r].stored & slot[r].pending = 0);
        cover "valid release of a retried read" slot[r].stored & slot[r].pending = 0 & slot[r].issues > 1;
        cover "late release of a read never issued" slot[r].issues = 0;
        decided := true;
        decision.loaded := true;
        decision.release_valid := slot[r].stored & slot[r].pending = 0;
        decision.slot := r;
        decision.tag := prefetch[0].tag;
        decision.expect := slot[r].issues;
        next[r].released := true;
        undefine next[r].age;
      end;
    end;
    if decided then
      release_pointer := next_slot(release_pointer);
      for i : prefetch_index_t do
        if i + 1 < prefetch_count then
          prefetch[i] := prefetch[i + 1];
        end;
      end;
      prefetch_count := prefetch_count - 1;
      undefine prefetch[prefetch_count];
    end;

    -- Take a line or a lost report for the head of the queue
    storing := false;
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
        s := head.slot;
        assert slot[s].occupied & slot[s].pending > 0 "line or lost report for a slot with nothing pending";
        next[s].pending := slot[s].pending - 1;
        if resolve_in = LINE then
          if !slot[s].released then
            assert head.line.gen = epoch[s] "line of an earlier accept stored";
            storing := true;
            cover "line at the decision edge" deciding(s);
          else
            cover "late line discarded" true;
          end;
          train_push := true;
          train_next.slot := s;
          train_next.gen := head.line.gen;
        else
          cover "lost report for a retried read" slot[s].issues > 1;
          cover "lost report for a released slot" slot[s].released;
        end;
      end;
    end;

    -- Classify the issue on the flags before this edge
    issued := false;
    if issue_in < SLOTS then
      s := issue_in;
      if slot[s].occupied & !slot[s].released & slot[s].pending < MAX_PENDING
#ifdef DECISION_EDGE_ERROR
         & !deciding(s)
#endif
      then
#ifndef DECISION_EDGE_ERROR
        cover "retry at the decision edge" deciding(s) & slot[s].stored & slot[s].pending = 0;
#endif
        cover "retry" slot[s].pending > 0;
        issued := true;
        next[s].pending := next[s].pending + 1;
        next[s].stored := false;
        next[s].issues := slot[s].issues + 1;
        queue[queue_count].normal := true;
        queue[queue_count].line.gen := epoch[s];
        queue[queue_count].line.seq := slot[s].issues + 1;
      else
#ifdef DECISION_EDGE_ERROR
        cover "issue error at the decision edge" deciding(s);
#endif
        queue[queue_count].normal := false;
      end;
      queue[queue_count].slot := s;
      queue_count := queue_count + 1;
    end;

    -- Set stored when the last line comes in and no issue of the slot is applied
    if storing then
      s := head.slot;
#ifdef MUTANT_STORED_DESPITE_ISSUE
      if slot[s].pending = 1 then
#else
      if slot[s].pending = 1 & !(issued & issue_in = s) then
#endif
        next[s].stored := true;
      end;
    end;

    -- Grant the line SRAM port, release read first
    read_granted := last_decision.loaded & last_decision.release_valid;
#ifdef MUTANT_STORE_FIRST
    if storing then
      read_granted := false;
    end;
#endif
    write_granted := !read_granted;

    -- Check the release read against the last issue of the slot
    if last_decision.loaded & last_decision.release_valid then
      assert read_granted "release read missed its cycle";
      s := last_decision.slot;
      assert !(last_hold.valid & last_hold.slot = s) & !(storing & head.slot = s)
        "store and release read of one slot at one edge";
      assert !isundefined(slot[s].line.gen) "release read of a slot with no line";
      assert slot[s].line.gen = epoch[s] & slot[s].line.seq = last_decision.expect
        "valid release with the wrong line";
#ifdef STRICT_RETRY
      assert slot[s].line.seq = slot[s].issues "valid release without the line of the last issue";
#endif
      assert last_decision.tag = epoch[s] "release with another accept's tag";
    end;

    -- Write the held line, then the arriving line, or hold it one cycle
    hold.valid := false;
    undefine hold.slot;
    undefine hold.line;
    if last_hold.valid then
      assert write_granted "store waited two cycles in the holding register";
      next[last_hold.slot].line := last_hold.line;
    end;
    if storing then
      assert !last_hold.valid "holding register overwritten";
      if write_granted then
        next[head.slot].line := head.line;
      else
        cover "store held by a release read" true;
#ifndef MUTANT_NO_HOLD
        hold.valid := true;
#endif
        hold.slot := head.slot;
        hold.line := head.line;
      end;
    end;

    -- Accept into the slot at the accept pointer
    if accept_in then
      s := accept_pointer;
      assert !slot[s].occupied "accept of an occupied slot";
      assert !queue_normal_for(s) & !(last_hold.valid & last_hold.slot = s)
        "slot given while an old line can still arrive";
      epoch[s] := 1 - epoch[s];
      next[s].occupied := true;
      next[s].released := false;
      next[s].stored := false;
      next[s].pending := 0;
      next[s].age := 0;
      next[s].issues := 0;
      undefine next[s].line;
      accept_pointer := next_slot(accept_pointer);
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

    -- Advance the free pointer over a released slot with nothing pending
    freed := false;
    s := free_pointer;
    if slot[s].occupied & slot[s].released & slot[s].pending = 0
       & !(train_mode & train_count > 0) then
      assert !queue_normal_for(s) & !(last_hold.valid & last_hold.slot = s)
        "slot freed while its line can still arrive";
      freed := true;
      next[s].occupied := false;
      next[s].released := false;
      next[s].stored := false;
      next[s].pending := 0;
      undefine next[s].age;
      undefine next[s].issues;
      undefine next[s].line;
      free_pointer := next_slot(free_pointer);
    end;

    -- Queue the training read of the arriving line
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
      if slot[r].occupied & !slot[r].released & !deciding(r) then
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

invariant "stored only with nothing pending"
  forall s : slot_t do slot[s].stored -> slot[s].pending = 0 end;

#ifndef SAFETY_ONLY
liveness "traffic drains to an idle ring"
  stopped & idle();
#endif
