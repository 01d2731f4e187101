-- link merge pipeline, one rule firing per link clock edge

const
  TAG_COUNT: 2;
  BUFFER_DWS: 2;
  MAX_BEAT_DWS: 2;
  CREDIT_COUNT: 2;
  -- L0 is a plain input register, so the model hands each beat straight to L1
  PIPE_DEPTH: 3;
  -- the credit rule keeps CREDIT_COUNT + PIPE_DEPTH entries free; one more holds a timeout event
  DONE_DEPTH: CREDIT_COUNT + PIPE_DEPTH + 1;
  -- the model times a tag out at its first epoch tick; the pipeline only sees the pending flag
  AGE_LIMIT: 1;

  -- design rules under test
  MATCH_NEEDS_WRITE: true;
  TIMEOUT_ROOM_GATE: true;

type
  tag_t: 0..TAG_COUNT - 1;
  dw_t: 0..BUFFER_DWS - 1;
  span_t: 1..MAX_BEAT_DWS;
  length_t: 1..BUFFER_DWS;
  age_t: 0..AGE_LIMIT;
  done_count_t: 0..DONE_DEPTH;

  kind_t: enum { K_BEAT, K_TIMEOUT };
  beat_choice_t: enum { B_NONE, B_ERROR, B_FIRST, B_SECOND, B_SECOND_OVER };
  event_t: enum { E_NONE, E_COMPLETE, E_TIMEOUT, E_UNEXPECTED };
  core_t: enum { C_FREE, C_ISSUED, C_DONE };

  row_t: record
    cov: array [dw_t] of boolean;
    overlap: boolean;
    overrun: boolean;
    bad_status: boolean;
  end;

  tag_state_t: record
    outstanding: boolean;
    fresh: boolean;
    quarantined: boolean;
    length: length_t;
    age: age_t;
  end;

  -- abstract per-tag coverage, updated in the order in which items enter L1
  spec_t: record
    outstanding: boolean;
    quarantined: boolean;
    length: length_t;
    row: row_t;
  end;

  item_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    first: dw_t;
    span: span_t;
    bad_status: boolean;

    -- looked up in L1, registered into L2
    outstanding: boolean;
    fresh: boolean;
    quarantined: boolean;
    length: length_t;
    ahead_match: boolean;
    ahead_retires: boolean;
    written_match: boolean;
    written_retires: boolean;
    read_row: row_t;
    read_collision: boolean;

    -- merged in L2, registered into L3
    writes: boolean;
    retires: boolean;
    expires: boolean;
    releases: boolean;
    row: row_t;
    event: event_t;

    -- expected from the abstract coverage
    expected_event: event_t;
    expected_row: row_t;
  end;

  written_t: record
    valid: boolean;
    tag: tag_t;
    row: row_t;
  end;

var
  tag_state: array [tag_t] of tag_state_t;
  cov_macro: array [tag_t] of row_t;

  stage1: item_t;
  stage2: item_t;
  stage3: item_t;
  written: written_t;

  held: 0..CREDIT_COUNT;
  done_count: done_count_t;
  last_launch: tag_t;

  core: array [tag_t] of core_t;
  spec: array [tag_t] of spec_t;

-- helpers

procedure clear_item(var item: item_t);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_row(var row: row_t);
begin
  for d: dw_t do row.cov[d] := false; end;
  row.overlap := false;
  row.overrun := false;
  row.bad_status := false;
end;

procedure stale_row(var row: row_t);
begin
  for d: dw_t do row.cov[d] := true; end;
  row.overlap := true;
  row.overrun := true;
  row.bad_status := true;
end;

function done_for_tags(): done_count_t;
var n: done_count_t;
begin
  n := 0;
  for t: tag_t do
    if core[t] = C_DONE then n := n + 1; end;
  end;
  return n;
end;

function in_flight_timeout(t: tag_t): boolean;
begin
  return (stage1.valid & stage1.kind = K_TIMEOUT & stage1.tag = t)
       | (stage2.valid & stage2.kind = K_TIMEOUT & stage2.tag = t)
       | (stage3.valid & stage3.kind = K_TIMEOUT & stage3.tag = t);
end;

function timeout_pending(t: tag_t): boolean;
begin
  return tag_state[t].age = AGE_LIMIT
       & (tag_state[t].outstanding | tag_state[t].quarantined)
       & !in_flight_timeout(t);
end;

function any_timeout_pending(): boolean;
begin
  return exists t: tag_t do timeout_pending(t) end;
end;

function timeout_room(): boolean;
begin
  return !TIMEOUT_ROOM_GATE | DONE_DEPTH - done_count >= CREDIT_COUNT + PIPE_DEPTH + 1;
end;

function launch_possible(): boolean;
begin
  return any_timeout_pending() & timeout_room();
end;

-- beat DW d lies inside the request and the buffer
function beat_covers(item: item_t; d: dw_t): boolean;
begin
  return item.first <= d & d < item.first + item.span;
end;

function beat_overruns(item: item_t; length: length_t): boolean;
begin
  return item.first + item.span > length;
end;

function covers_request(row: row_t; length: length_t): boolean;
begin
  return forall d: dw_t do d < length -> row.cov[d] end;
end;

-- merged row of a beat on top of its old row
procedure merge_row(var row: row_t; old: row_t; item: item_t; length: length_t);
begin
  row := old;
  for d: dw_t do
    if beat_covers(item, d) & d < length then
      if old.cov[d] then row.overlap := true; end;
      row.cov[d] := true;
    end;
  end;
  if beat_overruns(item, length) then row.overrun := true; end;
end;

-- abstract coverage: one item, in L1 order
procedure spec_item(var item: item_t);
var t: tag_t;
begin
  t := item.tag;
  undefine item.expected_row;
  item.expected_event := E_NONE;

  if item.kind = K_TIMEOUT then
    if spec[t].outstanding then
      spec[t].outstanding := false;
      spec[t].quarantined := true;
      undefine spec[t].length;
      undefine spec[t].row;
    elsif spec[t].quarantined then
      spec[t].quarantined := false;
      item.expected_event := E_TIMEOUT;
    end;
    return;
  end;

  if !spec[t].outstanding then
    item.expected_event := E_UNEXPECTED;
    -- the shape of an unexpected beat is never used
    if MATCH_NEEDS_WRITE then
      undefine item.first;
      undefine item.span;
      undefine item.bad_status;
    end;
    return;
  end;

  if item.bad_status then
    item.expected_row := spec[t].row;
    item.expected_row.bad_status := true;
    item.expected_event := E_COMPLETE;
  else
    merge_row(item.expected_row, spec[t].row, item, spec[t].length);
    spec[t].row := item.expected_row;
    if covers_request(item.expected_row, spec[t].length) then
      item.expected_event := E_COMPLETE;
    end;
  end;

  if item.expected_event = E_COMPLETE then
    spec[t].outstanding := false;
    undefine spec[t].length;
    undefine spec[t].row;
  end;
end;

-- L2: old coverage through the bypasses, then overlap, overrun and completion
procedure merge(var item: item_t);
var old: row_t;
var killed: boolean;
var live: boolean;
begin
  item.writes := false;
  item.retires := false;
  item.expires := false;
  item.releases := false;
  item.event := E_NONE;
  undefine item.row;

  if !item.outstanding & MATCH_NEEDS_WRITE then
    if item.kind = K_BEAT then
      item.event := E_UNEXPECTED;
    elsif item.quarantined then
      item.releases := true;
      item.event := E_TIMEOUT;
    end;
    return;
  end;

  killed := (item.ahead_match & item.ahead_retires)
          | (item.written_match & item.written_retires);
  live := item.outstanding & !killed;

  if (item.kind = K_BEAT & !killed) | !MATCH_NEEDS_WRITE then
    if item.ahead_match then
      old := stage3.row;
    elsif item.written_match then
      old := written.row;
    elsif item.fresh then
      clear_row(old);
    else
      assert !item.read_collision "coverage read of a row written at the same edge";
      old := item.read_row;
    end;
  end;

  if item.kind = K_TIMEOUT then
    if live then
      item.retires := true;
      item.expires := true;
    elsif item.quarantined & !killed then
      item.releases := true;
      item.event := E_TIMEOUT;
    end;
    if !MATCH_NEEDS_WRITE then item.row := old; end;
    return;
  end;

  if !live then
    item.event := E_UNEXPECTED;
    if !MATCH_NEEDS_WRITE then
      if item.outstanding then
        merge_row(item.row, old, item, item.length);
      else
        merge_row(item.row, old, item, BUFFER_DWS);
      end;
    end;
    return;
  end;

  assert item.expected_event != E_UNEXPECTED "beat merged into a tag that is no longer outstanding";

  if item.bad_status then
    item.row := old;
    item.row.bad_status := true;
    item.retires := true;
    item.event := E_COMPLETE;
  else
    merge_row(item.row, old, item, item.length);
    item.writes := true;
    if covers_request(item.row, item.length) then
      item.retires := true;
      item.event := E_COMPLETE;
    end;
  end;
end;

-- one link clock edge
procedure clock(beat: item_t; tick: boolean;
                notice: boolean; notice_tag: tag_t; notice_length: length_t);
var ahead: item_t;
var entering: item_t;
var t: tag_t;
var launch: boolean;
var launch_tag: tag_t;
var next: tag_t;
begin
  -- an empty slot lets a pending timeout into L1, searched from the tag after the last one launched
  launch := !beat.valid & launch_possible();
  if launch then
    for k: 1..TAG_COUNT do
      next := (last_launch + k) % TAG_COUNT;
      if isundefined(launch_tag) & timeout_pending(next) then launch_tag := next; end;
    end;
  end;

  -- L2 result of this cycle
  ahead := stage2;
  if ahead.valid then merge(ahead); end;

  -- L1 lookups and registered matches
  entering := stage1;
  if entering.valid then
    t := entering.tag;
    entering.outstanding := tag_state[t].outstanding;
    entering.quarantined := tag_state[t].quarantined;
    entering.ahead_match := ahead.valid & ahead.tag = t
                          & (ahead.writes | ahead.retires | !MATCH_NEEDS_WRITE);
    entering.ahead_retires := entering.ahead_match & ahead.retires;
    entering.written_match := stage3.valid & stage3.tag = t
                            & (stage3.writes | stage3.retires | !MATCH_NEEDS_WRITE);
    entering.written_retires := entering.written_match & stage3.retires;
    entering.read_collision := stage3.valid & stage3.writes & stage3.tag = t;

    if tag_state[t].outstanding then
      entering.length := tag_state[t].length;
      entering.fresh := tag_state[t].fresh;
    elsif MATCH_NEEDS_WRITE then
      -- nothing else matters for a tag that is not outstanding
      undefine entering.ahead_match;
      undefine entering.ahead_retires;
      undefine entering.written_match;
      undefine entering.written_retires;
      undefine entering.read_collision;
      entering.fresh := false;
      if entering.kind = K_BEAT then undefine entering.quarantined; end;
    else
      entering.fresh := false;
    end;

    if entering.kind = K_TIMEOUT & MATCH_NEEDS_WRITE then
      undefine entering.fresh;
      undefine entering.read_collision;
    elsif entering.outstanding | !MATCH_NEEDS_WRITE then
      if entering.kind = K_BEAT then undefine entering.quarantined; end;
      if !entering.ahead_match & !entering.written_match & !entering.fresh then
        entering.read_row := cov_macro[t];
      end;
    end;
  end;

  -- L3 write, tag state update and done event
  if stage3.valid then
    t := stage3.tag;
    if stage3.event != E_NONE then
      assert done_count < DONE_DEPTH "done queue overflow";
      done_count := done_count + 1;
    end;
    assert stage3.event = stage3.expected_event "done event differs from the abstract coverage";
    if stage3.event = E_COMPLETE | stage3.event = E_TIMEOUT then
      assert core[t] = C_ISSUED "second done event for one issue";
      core[t] := C_DONE;
    end;
    if stage3.event = E_COMPLETE | stage3.writes then
      assert stage3.row = stage3.expected_row "coverage row differs from the abstract coverage";
    end;
  end;

  -- epoch tick before the table writes of this edge
  if tick then
    for u: tag_t do
      if (tag_state[u].outstanding | tag_state[u].quarantined) & tag_state[u].age < AGE_LIMIT then
        tag_state[u].age := tag_state[u].age + 1;
      end;
    end;
  end;

  if stage3.valid then
    t := stage3.tag;
    if stage3.writes then
      cov_macro[t] := stage3.row;
      tag_state[t].fresh := false;
    end;
    if stage3.retires then
      tag_state[t].outstanding := false;
      tag_state[t].fresh := false;
      tag_state[t].age := 0;
      undefine tag_state[t].length;
      -- the row of a retired tag is never merged again, so it is replaced by the
      -- worst stale content (all covered, all flags) to keep the state count down
      stale_row(cov_macro[t]);
    end;
    if stage3.expires then
      tag_state[t].quarantined := true;
      tag_state[t].age := 0;
    end;
    if stage3.releases then
      tag_state[t].quarantined := false;
      tag_state[t].age := 0;
    end;
  end;

  -- credit return, judged on this cycle's queue count. The block also holds credits back for a
  -- while after a beat takes a slot offered to a timeout event; that only removes beat sequences,
  -- so the model returns credits whenever the queue has room and covers every such hold.
  if held < CREDIT_COUNT
     & DONE_DEPTH - done_count >= CREDIT_COUNT + PIPE_DEPTH then
    held := held + 1;
  end;

  -- issue notice
  if notice then
    t := notice_tag;
    core[t] := C_ISSUED;
    assert !tag_state[t].outstanding & !tag_state[t].quarantined "issue notice for a tag in use";
    tag_state[t].outstanding := true;
    tag_state[t].fresh := true;
    tag_state[t].quarantined := false;
    tag_state[t].length := notice_length;
    tag_state[t].age := 0;
    spec[t].outstanding := true;
    spec[t].quarantined := false;
    spec[t].length := notice_length;
    clear_row(spec[t].row);
  end;

  -- registers move; only a written row is kept for the bypass
  if stage3.valid & (stage3.writes | !MATCH_NEEDS_WRITE) & !isundefined(stage3.row.overlap) then
    written.valid := true;
    written.tag := stage3.tag;
    written.row := stage3.row;
  else
    undefine written;
    written.valid := false;
  end;

  stage3 := ahead;
  if stage3.valid then
    -- keep only what later stages use
    undefine stage3.outstanding;
    undefine stage3.fresh;
    undefine stage3.quarantined;
    undefine stage3.length;
    undefine stage3.ahead_match;
    undefine stage3.ahead_retires;
    undefine stage3.written_match;
    undefine stage3.written_retires;
    undefine stage3.read_row;
    undefine stage3.read_collision;
    undefine stage3.first;
    undefine stage3.span;
    undefine stage3.bad_status;
  end;

  stage2 := entering;

  if beat.valid then
    stage1 := beat;
    held := held - 1;
    spec_item(stage1);
  elsif launch then
    clear_item(stage1);
    stage1.valid := true;
    stage1.kind := K_TIMEOUT;
    stage1.tag := launch_tag;
    last_launch := launch_tag;
    spec_item(stage1);
  else
    clear_item(stage1);
  end;
end;

startstate
begin
  for t: tag_t do
    tag_state[t].outstanding := false;
    tag_state[t].fresh := false;
    tag_state[t].quarantined := false;
    undefine tag_state[t].length;
    tag_state[t].age := 0;
    stale_row(cov_macro[t]);
    core[t] := C_FREE;
    spec[t].outstanding := false;
    spec[t].quarantined := false;
    undefine spec[t].length;
    undefine spec[t].row;
  end;
  clear_item(stage1);
  clear_item(stage2);
  clear_item(stage3);
  undefine written;
  written.valid := false;
  held := CREDIT_COUNT;
  done_count := 0;
  last_launch := TAG_COUNT - 1;
end;

-- core side, between edges

ruleset t: tag_t do
  rule "verdict"
    core[t] = C_DONE
  ==>
  begin
    core[t] := C_FREE;
    done_count := done_count - 1;
  end;
end;

rule "unexpected event popped"
  done_count > done_for_tags()
==>
begin
  done_count := done_count - 1;
end;

-- link clock edge: a beat captured in L0, an issue notice and an epoch tick

ruleset choice: beat_choice_t; beat_tag: tag_t;
        notice: boolean; notice_tag: tag_t; notice_length: length_t; tick: boolean do
  -- epoch ticks are at least 16 cycles apart, so the model takes them only in a cycle without a beat
  rule "edge"
    (choice = B_NONE -> beat_tag = 0)
    & (tick -> choice = B_NONE)
    & (choice != B_NONE -> held > 0)
    & (notice -> core[notice_tag] = C_FREE)
    & (!notice -> (notice_tag = 0 & notice_length = 1))
  ==>
  var beat: item_t;
  begin
    clear_item(beat);
    if choice != B_NONE then
      beat.valid := true;
      beat.kind := K_BEAT;
      beat.tag := beat_tag;
      beat.bad_status := choice = B_ERROR;
      switch choice
      case B_ERROR, B_FIRST:
        beat.first := 0;
        beat.span := 1;
      case B_SECOND:
        beat.first := 1;
        beat.span := 1;
      case B_SECOND_OVER:
        beat.first := 1;
        beat.span := 2;
      endswitch;
    end;
    clock(beat, tick, notice, notice_tag, notice_length);
  end;
end;

-- properties

liveness "every issue ends in a verdict"
  forall t: tag_t do core[t] = C_FREE end;

cover "duplicate final beat one cycle behind"
  stage2.valid & stage2.kind = K_BEAT & stage2.outstanding & stage2.ahead_retires;
cover "duplicate final beat two cycles behind"
  stage2.valid & stage2.kind = K_BEAT & stage2.outstanding & stage2.written_retires & !stage2.ahead_match;
cover "timeout behind a final beat"
  stage2.valid & stage2.kind = K_TIMEOUT & stage2.outstanding & (stage2.ahead_retires | stage2.written_retires);
cover "final beat behind a timeout"
  stage2.valid & stage2.kind = K_BEAT & stage2.outstanding
  & ((stage2.ahead_retires & stage3.kind = K_TIMEOUT) | (stage2.written_retires & !written.valid));
cover "fresh tag over a stale row"
  stage2.valid & stage2.kind = K_BEAT & stage2.outstanding & stage2.fresh & !stage2.ahead_match & !stage2.written_match
  & exists d: dw_t do cov_macro[stage2.tag].cov[d] end;
cover "bypass of the row written at this edge"
  stage2.valid & stage2.kind = K_BEAT & stage2.outstanding & stage2.written_match & !stage2.written_retires
  & !stage2.ahead_match & stage2.read_collision;
cover "release event"
  stage3.valid & stage3.event = E_TIMEOUT;
cover "credits held back by the done queue"
  DONE_DEPTH - done_count < CREDIT_COUNT + PIPE_DEPTH & held = 0;
cover "a beat in a slot in which a timeout item could enter, with the link layer's credits spent"
  stage1.valid & stage1.kind = K_BEAT & launch_possible() & held = 0;
