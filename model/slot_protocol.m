-- Slot protocol messages

-- Sizes
#ifndef SLOT_COUNT
#define SLOT_COUNT 2
#endif
#ifndef QUEUE_READ_COUNT
#define QUEUE_READ_COUNT 2
#endif
const
  SLOTS : SLOT_COUNT;
  RING : 2 * SLOT_COUNT;
  QUEUE_READS : QUEUE_READ_COUNT;
  QUEUE_ENTRIES : QUEUE_READ_COUNT + 1;
  WEST_DEPTH : 2;
  LAST_SEQ : 3;

type
  slot_t : 0..SLOTS-1;
  pointer_t : 0..RING-1;
  count_t : 0..SLOTS;
  gen_t : 0..1;
  seq_t : 0..LAST_SEQ;
  reads_t : 0..QUEUE_READS;
  west_index_t : 0..WEST_DEPTH-1;
  west_count_t : 0..WEST_DEPTH;
  queue_index_t : 0..QUEUE_ENTRIES-1;
  queue_count_t : 0..QUEUE_ENTRIES;
  read_index_t : 0..QUEUE_READS-1;
  state_t : enum { EMPTY, WAIT1, WAIT2, STORED };

  -- A line is named by the issue that fetched it
  line_t : record
    slot : slot_t;
    gen : gen_t;
    seq : seq_t;
  end;

  west_kind_t : enum { ACCEPT, ISSUE, MARKER };
  west_t : record
    kind : west_kind_t;
    slot : slot_t;
    gen : gen_t;
    seq : seq_t;
    live : boolean;
  end;

  entry_kind_t : enum { NORMAL, DROP, FLUSH };
  entry_t : record
    kind : entry_kind_t;
    slot : slot_t;
  end;

  -- Slot state, and the line SRAM entry of the slot
  slot_state_t : record
    state : state_t;
    gen : gen_t;
    last : seq_t;
    line : line_t;
    late_before : boolean;
  end;

var
  -- Scheduler and drb_sched_if
  free_count : count_t;
  accept_next : slot_t;
  scheduler_gen : array [slot_t] of gen_t;
  scheduler_seq : array [slot_t] of seq_t;
  reset_seen : boolean;
  flush_wait : boolean;
#ifdef STALE_READY
  ready_view : boolean;
#endif
  stopped : boolean;

  -- Free pulses on their way to the credit counter
  free_pulses : count_t;

  -- Accept and issue pipeline to drb_slot_ctrl
  west : array [west_index_t] of west_t;
  west_count : west_count_t;

  -- drb_slot_ctrl, ring pointers with a wrap bit
  slot : array [slot_t] of slot_state_t;
  accept_pointer : pointer_t;
  release_pointer : pointer_t;
  free_pointer : pointer_t;

  -- Partition issue queue
  queue : array [queue_index_t] of entry_t;
  queue_count : queue_count_t;
  flushing : boolean;

  -- DRAM and PHY, reads in issue order
  dram : array [read_index_t] of line_t;
  dram_count : reads_t;
  captured : reads_t;
  read_reset : boolean;
#ifdef SINGLE_READ_RESET
  reset_done : boolean;
#endif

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

function outstanding(s : slot_t) : queue_count_t;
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

-- Count the west pipeline
function west_issues() : west_count_t;
var n : west_count_t;
begin
  n := 0;
  for i : west_index_t do
    if i < west_count & west[i].kind = ISSUE then
      n := n + 1;
    end;
  end;
  return n;
end;

function west_live_issues() : west_count_t;
var n : west_count_t;
begin
  n := 0;
  for i : west_index_t do
    if i < west_count & west[i].kind = ISSUE then
      if west[i].live then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function west_accepts() : west_count_t;
var n : west_count_t;
begin
  n := 0;
  for i : west_index_t do
    if i < west_count & west[i].kind = ACCEPT then
      n := n + 1;
    end;
  end;
  return n;
end;

function west_has_marker() : boolean;
begin
  for i : west_index_t do
    if i < west_count & west[i].kind = MARKER then
      return true;
    end;
  end;
  return false;
end;

-- Count queue entries
function queue_reads() : queue_count_t;
var n : queue_count_t;
begin
  n := 0;
  for i : queue_index_t do
    if i < queue_count & queue[i].kind != FLUSH then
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
    if i < queue_count & queue[i].kind = NORMAL & queue[i].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_normal_for(s : slot_t) : boolean;
begin
  return queue_normal_count(s) > 0;
end;

function queue_has_marker() : boolean;
begin
  for i : queue_index_t do
    if i < queue_count & queue[i].kind = FLUSH then
      return true;
    end;
  end;
  return false;
end;

-- Queue and pipeline shifts
procedure west_push(kind : west_kind_t; s : slot_t);
begin
  assert west_count < WEST_DEPTH "west pipeline overflow";
  west[west_count].kind := kind;
  west[west_count].slot := s;
  west_count := west_count + 1;
end;

procedure west_pop();
begin
  for i : west_index_t do
    if i + 1 < west_count then
      west[i] := west[i + 1];
    end;
  end;
  west_count := west_count - 1;
  undefine west[west_count];
end;

procedure queue_push(kind : entry_kind_t; s : slot_t);
begin
  assert queue_count < QUEUE_ENTRIES "issue queue overflow";
  queue[queue_count].kind := kind;
  if kind != FLUSH then
    queue[queue_count].slot := s;
  end;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure dram_pop();
begin
  for i : read_index_t do
    if i + 1 < dram_count then
      dram[i] := dram[i + 1];
    end;
  end;
  dram_count := dram_count - 1;
  undefine dram[dram_count];
end;

-- Return a freed slot to EMPTY
procedure slot_clear(s : slot_t);
begin
  slot[s].state := EMPTY;
  undefine slot[s].gen;
  undefine slot[s].last;
  undefine slot[s].line;
end;

-- Line reaching drb_slot_ctrl, written into the line SRAMs in every state
procedure line_arrive(s : slot_t; line : line_t);
begin
  if !waiting(s) then
    error "line for a slot that expects none";
  end;
  assert occupied(s) & line.slot = s & line.gen = slot[s].gen "line of another read written into this slot";

  -- Keep no value for a line written after the release, which nothing reads
#ifdef MUTANT_FIRST_LINE_WINS
  if unreleased(s) & isundefined(slot[s].line.gen) then
#else
  if unreleased(s) then
#endif
    slot[s].line := line;
  end;

  if slot[s].state = WAIT2 then
    slot[s].state := WAIT1;
  elsif unreleased(s) then
    slot[s].state := STORED;
  else
    -- Late line
    slot[s].state := EMPTY;
    slot[s].late_before := true;
#if SLOT_COUNT > 1
    cover "two late lines out of ring order"
      exists r : slot_t do
        r != s & released(r) & waiting(r)
        & (r + SLOTS - slot_of(free_pointer)) % SLOTS < (s + SLOTS - slot_of(free_pointer)) % SLOTS
      end;
#endif
  end;
end;

procedure lost_arrive(s : slot_t);
begin
  assert waiting(s) "lost report for a slot with nothing pending";
  cover "lost report for a released slot" released(s);
  cover "lost report for a retried read" slot[s].state = WAIT2;
#ifndef MUTANT_LOST_IGNORED
  if slot[s].state = WAIT2 then
    slot[s].state := WAIT1;
  else
    slot[s].state := EMPTY;
  end;
#endif
end;

startstate "core reset"
begin
  free_count := SLOTS;
  accept_next := 0;
  for s : slot_t do
    scheduler_gen[s] := 0;
    scheduler_seq[s] := 0;
    slot[s].state := EMPTY;
    slot[s].late_before := false;
    undefine slot[s].gen;
    undefine slot[s].last;
    undefine slot[s].line;
  end;
  reset_seen := false;
  flush_wait := false;
#ifdef STALE_READY
  ready_view := true;
#endif
  stopped := false;
  free_pulses := 0;
  undefine west;
  west_count := 0;
  accept_pointer := 0;
  release_pointer := 0;
  free_pointer := 0;
  undefine queue;
  queue_count := 0;
  flushing := false;
  undefine dram;
  dram_count := 0;
  captured := 0;
  read_reset := false;
#ifdef SINGLE_READ_RESET
  reset_done := false;
#endif
end;

-- Scheduler accepts in ring order
rule "accept"
  !stopped & free_count > 0 & west_count < WEST_DEPTH
==>
begin
  scheduler_gen[accept_next] := 1 - scheduler_gen[accept_next];
  scheduler_seq[accept_next] := 0;
  west_push(ACCEPT, accept_next);
  west[west_count - 1].gen := scheduler_gen[accept_next];
  free_count := free_count - 1;
  accept_next := next_slot(accept_next);
end;

-- Scheduler issues any slot, right or wrong
ruleset s : slot_t do
  rule "issue"
    !stopped & !reset_seen & !flush_wait & west_count < WEST_DEPTH
    & queue_reads() + west_issues() < QUEUE_READS
  ==>
  begin
    scheduler_seq[s] := next_seq(scheduler_seq[s]);
    west_push(ISSUE, s);
    west[west_count - 1].gen := scheduler_gen[s];
    west[west_count - 1].seq := scheduler_seq[s];
    west[west_count - 1].live := !read_reset;

    -- Send the read to DRAM unless its read clock is in reset
    if !read_reset then
      dram[dram_count].slot := s;
      dram[dram_count].gen := scheduler_gen[s];
      dram[dram_count].seq := scheduler_seq[s];
      dram_count := dram_count + 1;
    end;
  end;
end;

-- Read-clock reset asserts, the partition keeps only the lines already captured
ruleset kept : reads_t do
  rule "read clock reset"
    !stopped & !read_reset & kept + west_live_issues() <= dram_count
#ifdef SINGLE_READ_RESET
    & !reset_done
#endif
  ==>
  begin
#ifdef SINGLE_READ_RESET
    reset_done := true;
#endif
    for i : west_index_t do
      if i < west_count & west[i].kind = ISSUE then
        west[i].live := false;
      end;
    end;
    for i : read_index_t do
      if i >= kept then
        undefine dram[i];
      end;
    end;
    dram_count := kept;
    captured := kept;
    read_reset := true;
  end;
end;

rule "read clock reset release"
  read_reset & reset_seen
==>
begin
  read_reset := false;
end;

-- drb_sched_if sees the synchronized read-clock reset
rule "reset seen"
  read_reset & !reset_seen & west_count < WEST_DEPTH
==>
begin
  cover "read clock reset with an issue in flight" west_issues() > 0;
  reset_seen := true;
  if !flush_wait then
    west_push(MARKER, 0);
    undefine west[west_count - 1].slot;
    flush_wait := true;
  end;
end;

rule "reset release seen"
  !read_reset & reset_seen
==>
begin
  reset_seen := false;
end;

#ifdef STALE_READY
-- Issue ready returns on a delayed view of the partition ready
rule "partition ready view"
  ready_view != !flushing
==>
begin
  ready_view := !flushing;
end;

rule "flush seen done"
  flush_wait & !reset_seen & ready_view
==>
begin
  flush_wait := false;
end;
#else
-- Issue ready returns only after the marker has left the queue
rule "flush seen done"
  flush_wait & !reset_seen & !west_has_marker() & !queue_has_marker()
==>
begin
  flush_wait := false;
end;
#endif

-- Credits reach the scheduler
rule "credit return"
  free_pulses > 0
==>
begin
  assert free_count < SLOTS "credits exceed the ring";
  free_pulses := free_pulses - 1;
  free_count := free_count + 1;
end;

-- drb_slot_ctrl takes the oldest accept, issue or marker
rule "slot controller input"
  west_count > 0
==>
var s : slot_t;
var head : west_t;
begin
  head := west[0];
  west_pop();
  switch head.kind
  case ACCEPT:
    s := head.slot;
    assert s = slot_of(accept_pointer) "accept out of ring order";
    assert occupied_count() < SLOTS & slot[s].state = EMPTY "accept of an occupied slot";
    assert !queue_normal_for(s) "slot given while an old line can still arrive";
    slot[s].gen := head.gen;
    slot[s].last := 0;
    undefine slot[s].line;
    accept_pointer := next_pointer(accept_pointer);

  case ISSUE:
    s := head.slot;
#ifdef MUTANT_THIRD_ISSUE
    if unreleased(s) then
#else
    if unreleased(s) & slot[s].state != WAIT2 then
#endif
      assert head.gen = slot[s].gen "issue of an earlier accept counted";
      cover "retry" slot[s].state = WAIT1;
      cover "retry after store" slot[s].state = STORED;
#ifndef MUTANT_LOST_IGNORED
      cover "issue after a lost report" slot[s].state = EMPTY & slot[s].last > 0;
#endif
      if slot[s].state = WAIT1 then
        slot[s].state := WAIT2;
#ifdef MUTANT_RETRY_KEEPS_STORED
      elsif slot[s].state = EMPTY then
#else
      elsif slot[s].state != WAIT2 then
#endif
        slot[s].state := WAIT1;
      end;
      slot[s].last := head.seq;
      queue_push(NORMAL, s);
    else
#if QUEUE_READ_COUNT > 2
      cover "third outstanding issue refused" unreleased(s);
#endif
      queue_push(DROP, s);
    end;

  case MARKER:
#ifndef MUTANT_NO_MARKER
    queue_push(FLUSH, 0);
    flushing := true;

    -- Captured words still in the partition are dropped by the flush
    while captured > 0 do
      dram_pop();
      captured := captured - 1;
    end;
#endif
  end;
end;

-- DRAM returns the oldest read once its entry is in the queue
rule "line arrival"
  dram_count > west_live_issues()
==>
var line : line_t;
var head : entry_t;
begin
  line := dram[0];
  dram_pop();
  if captured > 0 then
    captured := captured - 1;
  end;
  if flushing then
    -- Dropped by the flush
  else
    assert queue_count > 0 "line with an empty issue queue";
    head := queue[0];
    assert head.kind != FLUSH "line tagged with the marker";
    assert head.slot = line.slot "line tagged out of issue order";
    queue_pop();
    if head.kind = NORMAL then
      line_arrive(head.slot, line);
    else
      cover "drop entry line discarded" true;
    end;
  end;
end;

-- Partition flush pops every entry up to the marker
rule "flush pop"
  flushing & queue_count > 0
==>
var head : entry_t;
begin
  head := queue[0];
  queue_pop();
  switch head.kind
  case NORMAL:
    lost_arrive(head.slot);
  case DROP:
  case FLUSH:
    flushing := false;
    assert queue_reads() = dram_count - west_live_issues() "queue not aligned after the flush";
  end;
end;

-- Release in ring order, at any time after the accept
rule "release"
  release_pointer != accept_pointer
==>
var s : slot_t;
var valid : boolean;
begin
  s := slot_of(release_pointer);
#ifdef MUTANT_VALID_FROM_WAIT1
  valid := slot[s].state = STORED | slot[s].state = WAIT1;
#else
  valid := slot[s].state = STORED;
#endif
  if valid then
    assert !isundefined(slot[s].line.gen) "valid release of a slot with no line";
    assert slot[s].line.slot = s & slot[s].line.gen = slot[s].gen
      & slot[s].line.seq = slot[s].last "valid release with the wrong line";
    cover "valid release of a retried read" slot[s].last > 1;
    cover "late line then slot reuse" slot[s].late_before;
  else
    cover "late release with the line still to come" waiting(s);
  end;
  slot[s].late_before := false;
  undefine slot[s].last;
  undefine slot[s].line;
  release_pointer := next_pointer(release_pointer);
end;

-- Free pointer passes released slots with nothing outstanding
rule "free"
  free_pointer != release_pointer
#ifndef MUTANT_FREE_IGNORES_PENDING
  & !waiting(slot_of(free_pointer))
#endif
==>
begin
  assert !queue_normal_for(slot_of(free_pointer)) "slot freed while its line can still arrive";
  slot_clear(slot_of(free_pointer));
  assert free_pulses < SLOTS "slot freed twice";
  free_pulses := free_pulses + 1;
  free_pointer := next_pointer(free_pointer);
end;

-- Traffic stops and, once idle, starts again
rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

function idle() : boolean;
begin
  return occupied_count() = 0 & free_count = SLOTS & free_pulses = 0 & west_count = 0
    & queue_count = 0 & dram_count = 0 & !flushing & !flush_wait & !read_reset & !reset_seen;
end;

rule "traffic resumes"
  stopped & idle()
==>
begin
  stopped := false;
end;

-- Credits account for every slot
invariant "credits conserve the ring"
  free_count + free_pulses + west_accepts() + occupied_count() = SLOTS;

#ifndef NO_STATE_CHECK
invariant "state matches the outstanding reads"
  forall s : slot_t do
    outstanding(s) = queue_normal_count(s) & (occupied(s) | slot[s].state = EMPTY)
  end;
#endif

#ifndef SAFETY_ONLY
liveness "traffic drains to an idle ring"
  stopped & idle();
#endif
