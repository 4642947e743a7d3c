-- Join and replay protocol

const
  SLOT_COUNT: 2;
  HALF_COUNT: 2;
  REQUEST_COUNT: 3;
  RETRY_LIMIT: 1;
  RESET_COUNT: 1;
  EVENT_DEPTH: 3;

type
  slot_t: scalarset(SLOT_COUNT);
  half_t: 0..HALF_COUNT-1;
  seq_t: 0..REQUEST_COUNT;
  request_t: 1..REQUEST_COUNT;
  order_t: 0..2*REQUEST_COUNT+1;
  retry_t: 0..RETRY_LIMIT;
  halves_t: array [half_t] of boolean;
  versions_t: array [half_t] of seq_t;

  phase_t: enum { Offered, Busy, Complete };
  status_t: enum { Ok, Poisoned, Aborted };
  request_phase_t: enum { Waiting, Held, Released };

  -- join slot flops, owner and versions are bookkeeping for the checks
  slot_state_t: record
    phase: phase_t;
    write: boolean;
    mask: halves_t;
    done: halves_t;
    replay: halves_t;
    retries: array [half_t] of retry_t;
    poisoned: boolean;
    write_seen: boolean;
    status: status_t;
    owner: request_t;
    expect: versions_t;
    data: versions_t;
  end;

  -- one half of a line in a pseudo-channel queue
  line_t: record
    write: boolean;
    slot: slot_t;
    owner: request_t;
    order: order_t;
  end;

  queue_t: record
    count: 0..SLOT_COUNT;
    entry: array [0..SLOT_COUNT-1] of line_t;
  end;

  event_kind_t: enum { WriteTag, EccOk, EccFail };

  event_t: record
    kind: event_kind_t;
    slot: slot_t;
    half: half_t;
    owner: request_t;
    data: seq_t;
  end;

  -- read burst held by the data path until its ECC status returns
  read_t: record
    pending: boolean;
    owner: request_t;
    data: seq_t;
  end;

var
  slot: array [slot_t] of slot_state_t;
  request: array [request_t] of request_phase_t;
  next_request: 1..REQUEST_COUNT+1;

  replay_busy: boolean;
  replay_slot: slot_t;
  replay_half: half_t;

  queue: array [half_t] of queue_t;
  event_count: 0..EVENT_DEPTH;
  event: array [0..EVENT_DEPTH-1] of event_t;
  read: array [slot_t] of array [half_t] of read_t;
  stale_read: array [slot_t] of array [half_t] of read_t;

  enabled: boolean;
  pclk_reset: boolean;
  chan_reset: boolean;
  draining: boolean;
  resets_left: 0..RESET_COUNT;

  memory: versions_t;
  latest: versions_t;

-- Clear a free slot
procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].phase := Offered;
end;

-- Drop idle queue and event entries
procedure tidy_queue(h: half_t);
begin
  for i := queue[h].count to SLOT_COUNT-1 do
    undefine queue[h].entry[i];
  end;
end;

procedure tidy_events();
begin
  for i := event_count to EVENT_DEPTH-1 do
    undefine event[i];
  end;
end;

-- Append one half to a pseudo-channel queue
procedure enqueue(h: half_t; write: boolean; s: slot_t; owner: request_t; order: order_t);
begin
  assert queue[h].count < SLOT_COUNT "pseudo-channel queue overflow";
  alias e: queue[h].entry[queue[h].count] do
    e.write := write;
    e.slot := s;
    e.owner := owner;
    e.order := order;
  end;
  queue[h].count := queue[h].count + 1;
end;

-- Append one event to the capture FIFO
procedure post_event(kind: event_kind_t; s: slot_t; h: half_t; owner: request_t; data: seq_t);
begin
  alias e: event[event_count] do
    e.kind := kind;
    e.slot := s;
    e.half := h;
    e.owner := owner;
    if kind = EccOk then
      e.data := data;
    end;
  end;
  event_count := event_count + 1;
end;

-- Mark a slot complete once every half has reported
procedure try_complete(s: slot_t);
begin
  alias x: slot[s] do
    if forall h: half_t do (!x.mask[h] | x.done[h]) & !x.replay[h] end then
      x.phase := Complete;
      x.status := (x.poisoned ? Poisoned : Ok);
      undefine x.done;
      undefine x.replay;
      undefine x.retries;
      undefine x.write_seen;
      undefine x.poisoned;
    end;
  end;
end;

function channel_open(): boolean;
begin
  return enabled & !chan_reset & !draining;
end;

-- Check that nothing of an owner is still in flight
function owner_quiet(owner: request_t): boolean;
begin
  return (forall h: half_t do
            forall i: 0..SLOT_COUNT-1 do
              i >= queue[h].count | queue[h].entry[i].owner != owner
            end
          end)
       & (forall i: 0..EVENT_DEPTH-1 do
            i >= event_count | event[i].owner != owner
          end)
       & (forall s: slot_t do
            forall h: half_t do
              (!read[s][h].pending | read[s][h].owner != owner)
              & (!stale_read[s][h].pending | stale_read[s][h].owner != owner)
            end
          end);
end;

startstate
begin
  for s: slot_t do
    free_slot(s);
  end;
  for r: request_t do
    request[r] := Waiting;
  end;
  next_request := 1;
  replay_busy := false;
  undefine replay_slot;
  undefine replay_half;
  for h: half_t do
    queue[h].count := 0;
    tidy_queue(h);
    memory[h] := 0;
    latest[h] := 0;
  end;
  event_count := 0;
  tidy_events();
  for s: slot_t do
    for h: half_t do
      read[s][h].pending := false;
      undefine read[s][h].owner;
      undefine read[s][h].data;
      stale_read[s][h].pending := false;
      undefine stale_read[s][h].owner;
      undefine stale_read[s][h].data;
    end;
  end;
  enabled := true;
  pclk_reset := false;
  chan_reset := false;
  draining := false;
  resets_left := RESET_COUNT;
end;

-- Grant a request to an offered slot
ruleset s: slot_t; write: boolean; mask: 1..3 do
  rule "grant request"
    next_request <= REQUEST_COUNT & slot[s].phase = Offered
  ==>
  var owner: request_t;
  begin
    owner := next_request;
    next_request := next_request + 1;
    request[owner] := Held;

    alias x: slot[s] do
      x.owner := owner;
      x.write := write;
      for h: half_t do
        x.mask[h] := mask = 3 | mask = h + 1;
      end;

      -- Abort a request for a closed channel at once
      if !channel_open() then
        x.phase := Complete;
        x.status := Aborted;
        undefine x.mask;
      else
        x.phase := Busy;
        x.poisoned := false;
        x.write_seen := false;
        for h: half_t do
          x.done[h] := false;
          x.replay[h] := false;
          x.retries[h] := 0;
          if !write & x.mask[h] then
            x.expect[h] := latest[h];
          end;
        end;

        -- Flag every busy read of the channel on a write grant
        if write then
          for t: slot_t do
            if t != s & slot[t].phase = Busy & !slot[t].write then
              slot[t].write_seen := true;
            end;
          end;
        end;

        -- Send the line, which the partition drops while in reset
        if !pclk_reset then
          for h: half_t do
            if x.mask[h] then
              enqueue(h, write, s, owner, 2 * owner);
              if write then
                latest[h] := owner;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Read the context of a failed half for replay
ruleset s: slot_t; h: half_t do
  rule "raise replay"
    !replay_busy & slot[s].phase = Busy & slot[s].replay[h]
  ==>
  begin
    replay_busy := true;
    replay_slot := s;
    replay_half := h;
  end;
end;

-- Allocate a replay grant
rule "grant replay"
  replay_busy
==>
begin
  alias x: slot[replay_slot] do
    assert x.phase = Busy & x.replay[replay_half] "replay grant for a slot without a replay";
    x.replay[replay_half] := false;

    -- Cancel the replay when a write was granted since the read
    if x.write_seen then
      x.done[replay_half] := true;
      x.poisoned := true;
      try_complete(replay_slot);
    -- Order a replay behind every line granted before it
    elsif !pclk_reset then
      enqueue(replay_half, false, replay_slot, x.owner, 2 * next_request - 1);
    end;
  end;
  replay_busy := false;
  undefine replay_slot;
  undefine replay_half;
end;

-- Issue the head of a pseudo-channel queue to the DRAM
ruleset h: half_t do
  rule "issue command"
    !pclk_reset & queue[h].count > 0
    & (queue[h].entry[0].write ? event_count < EVENT_DEPTH
                               : !read[queue[h].entry[0].slot][h].pending)
  ==>
  var head: line_t;
  begin
    head := queue[h].entry[0];
    for i := 1 to SLOT_COUNT-1 do
      if i < queue[h].count then
        assert head.order <= queue[h].entry[i].order "same line issued out of grant order";
      end;
    end;
    for i := 1 to SLOT_COUNT-1 do
      if i < queue[h].count then
        queue[h].entry[i-1] := queue[h].entry[i];
      end;
    end;
    queue[h].count := queue[h].count - 1;
    tidy_queue(h);

    if head.write then
      memory[h] := head.owner;
      post_event(WriteTag, head.slot, h, head.owner, 0);
    else
      read[head.slot][h].pending := true;
      read[head.slot][h].owner := head.owner;
      read[head.slot][h].data := memory[h];
    end;
  end;
end;

-- Return the ECC status of a read burst
ruleset s: slot_t; h: half_t; ok: boolean; stale: boolean do
  rule "return ECC status"
    (stale ? stale_read[s][h].pending : read[s][h].pending)
    & (pclk_reset | event_count < EVENT_DEPTH)
  ==>
  var burst: read_t;
  begin
    if stale then
      burst := stale_read[s][h];
      stale_read[s][h].pending := false;
      undefine stale_read[s][h].owner;
      undefine stale_read[s][h].data;
    else
      burst := read[s][h];
      read[s][h].pending := false;
      undefine read[s][h].owner;
      undefine read[s][h].data;
    end;

    -- Drop the status while the capture is in reset
    if !pclk_reset then
      post_event((ok ? EccOk : EccFail), s, h, burst.owner, burst.data);
    end;
  end;
end;

-- Apply the oldest captured event to its slot
rule "apply event"
  event_count > 0
==>
var e: event_t;
begin
  e := event[0];
  for i := 1 to EVENT_DEPTH-1 do
    if i < event_count then
      event[i-1] := event[i];
    end;
  end;
  event_count := event_count - 1;
  tidy_events();

  -- Drop events in reset or drain
  if !chan_reset & !draining then
    alias x: slot[e.slot] do
      assert x.phase != Offered "event for a free slot";
      assert x.owner = e.owner "event applied to the slot's new owner";
      assert x.phase = Busy "event for a complete slot";
      assert x.mask[e.half] & !x.done[e.half] & !x.replay[e.half] "event for a half with nothing outstanding";

      switch e.kind
      case WriteTag:
        assert x.write "write tag for a read";
        x.done[e.half] := true;
      case EccOk:
        assert !x.write "ECC status for a write";
        x.done[e.half] := true;
        x.data[e.half] := e.data;
      case EccFail:
        assert !x.write "ECC status for a write";
        if x.write_seen | x.retries[e.half] = RETRY_LIMIT then
          x.done[e.half] := true;
          x.poisoned := true;
        else
          x.retries[e.half] := x.retries[e.half] + 1;
          x.replay[e.half] := true;
        end;
      end;
      try_complete(e.slot);
    end;
  end;
end;

-- Transfer a release and free the slot
ruleset s: slot_t do
  rule "release"
    slot[s].phase = Complete
  ==>
  begin
    alias x: slot[s] do
      if x.status != Aborted then
        assert owner_quiet(x.owner) "line released before every half reported";
      end;
      if x.status = Ok & !x.write then
        for h: half_t do
          if x.mask[h] then
            assert x.data[h] = x.expect[h] "read released ok with stale or foreign data";
          end;
        end;
      end;
      assert request[x.owner] = Held "request released twice";
      request[x.owner] := Released;
    end;
    free_slot(s);
  end;
end;

-- Assert the pclk reset
rule "assert pclk reset"
  resets_left > 0 & !pclk_reset & !chan_reset & !draining
==>
begin
  resets_left := resets_left - 1;
  pclk_reset := true;
  enabled := false;

  -- Flush the queues and forget writes that never issued
  for h: half_t do
    queue[h].count := 0;
    tidy_queue(h);
    latest[h] := memory[h];
  end;

  -- Keep reads in flight in the data path
  for s: slot_t do
    for h: half_t do
      if read[s][h].pending then
        assert !stale_read[s][h].pending "second stale read";
        stale_read[s][h] := read[s][h];
        read[s][h].pending := false;
        undefine read[s][h].owner;
        undefine read[s][h].data;
      end;
    end;
  end;
end;

-- See the reset on fclk and abort busy slots
rule "abort on reset"
  pclk_reset & !chan_reset
==>
begin
  chan_reset := true;
  event_count := 0;
  tidy_events();
  replay_busy := false;
  undefine replay_slot;
  undefine replay_half;
  for s: slot_t do
    alias x: slot[s] do
      if x.phase = Busy then
        x.phase := Complete;
        x.status := Aborted;
        undefine x.done;
        undefine x.replay;
        undefine x.retries;
        undefine x.write_seen;
        undefine x.poisoned;
      end;
    end;
  end;
end;

rule "release pclk reset"
  pclk_reset & chan_reset
==>
begin
  pclk_reset := false;
end;

rule "start drain"
  !pclk_reset & chan_reset
==>
begin
  chan_reset := false;
  draining := true;
end;

-- End the drain once every read from before the reset has returned
-- An empty event FIFO stands for the drain interval, which is far longer
-- than the FIFO takes to empty at one event per fclk cycle.
rule "end drain"
  draining & event_count = 0
  & forall s: slot_t do forall h: half_t do !stale_read[s][h].pending end end
==>
begin
  draining := false;
end;

rule "enable channel"
  !enabled & !pclk_reset
==>
begin
  enabled := true;
end;

invariant "a slot has one owner"
  forall s: slot_t do forall t: slot_t do
    s = t | slot[s].phase = Offered | slot[t].phase = Offered
    | slot[s].owner != slot[t].owner
  end end;

invariant "every held request has a slot"
  forall r: request_t do
    request[r] != Held
    | exists s: slot_t do slot[s].phase != Offered & slot[s].owner = r end
  end;

liveness "every granted request is released"
  forall r: request_t do request[r] != Held end;
