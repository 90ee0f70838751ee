-- Credit links and bank set hand-over

const
  TILES: 3;
  DEPTH: 2;
  STAGES: 2;
  PACKET_BEATS: 3;
  RESULT_BEATS: 2;
  EGRESS_ROOM: 2;
  MAX_RESETS: 2;
  NONE: 2;

  -- Variants kept for regression of the rules that the model forced
  PARAMS_PER_SET: true;
  RESET_LINKS: true;

type
  tile_t: 0..TILES - 1;
  tile_count_t: 0..TILES;
  packet_beat_t: 0..PACKET_BEATS - 1;
  result_beat_t: 0..RESULT_BEATS - 1;
  stage_t: 1..STAGES;
  set_t: 0..1;
  credit_t: -1..DEPTH + 1;
  fill_t: 0..DEPTH + 1;

  beat_t: record
    valid: boolean;
    tile: tile_t;
    index: packet_beat_t;
  end;

  result_t: record
    valid: boolean;
    tile: tile_t;
    index: result_beat_t;
    data: tile_t;
  end;

  link_t: array [stage_t] of beat_t;
  result_link_t: array [stage_t] of result_t;

  set_stage_t: enum { CLEARING, IDLE, FILLING, MERGING, MERGED, DRAINING };
  set_state_t: record
    stage: set_stage_t;
    tile: tile_t;
    content: tile_t;
    clean: boolean;
    luma: tile_t;
    sent: 0..RESULT_BEATS;
  end;

  ingress_state_t: enum { WAIT_HEADER, HEADER_TAKEN, IN_PACKET };
  tile_state_t: enum { WAITING, STARTED, DROPPED, FINISHED };
  pointer_t: 0..2;

var
  -- source and distributor
  source_tile: tile_count_t;
  source_beat: packet_beat_t;
  discarding: boolean;
  dist_credits: credit_t;
  dist_link: link_t;
  dist_credit_pulses: fill_t;

  -- engine ingress
  receive: array [0..DEPTH] of beat_t;
  receive_count: fill_t;
  ingress: ingress_state_t;
  header_tile: tile_t;
  param_tile: tile_t;
  sample_tile: tile_t;

  -- tile store and control
  sets: array [set_t] of set_state_t;
  fill_side: pointer_t;
  drain_side: pointer_t;

  -- egress and collector
  egress: array [0..EGRESS_ROOM - 1] of result_t;
  egress_count: 0..EGRESS_ROOM;
  coll_credits: credit_t;
  coll_link: result_link_t;
  coll_credit_pulses: fill_t;
  collector: array [0..DEPTH] of result_t;
  collector_count: fill_t;

  -- scoreboard
  tiles: array [tile_t] of tile_state_t;
  out_tile: tile_count_t;
  out_beat: result_beat_t;
  resets: 0..MAX_RESETS;

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

procedure clear_set(var s: set_state_t);
begin
  undefine s.tile;
  undefine s.luma;
  undefine s.sent;
  s.stage := CLEARING;
end;

procedure reset_engine();
begin
  -- Receive side
  for i: 0..DEPTH do
    clear_beat(receive[i]);
  end;
  receive_count := 0;
  ingress := WAIT_HEADER;
  undefine header_tile;
  undefine param_tile;

  -- Sets keep their data until the clear has run
  for s: set_t do
    clear_set(sets[s]);
  end;
  fill_side := NONE;
  drain_side := NONE;

  -- Result side
  for i: 0..EGRESS_ROOM - 1 do
    clear_result(egress[i]);
  end;
  egress_count := 0;
  coll_credits := DEPTH;
  for i: 0..DEPTH do
    clear_result(collector[i]);
  end;
  collector_count := 0;
end;

procedure flush_links();
begin
  for s: stage_t do
    clear_beat(dist_link[s]);
    clear_result(coll_link[s]);
  end;
  dist_credit_pulses := 0;
  coll_credit_pulses := 0;
end;

function results_in_flight(): boolean;
begin
  for s: stage_t do
    if coll_link[s].valid then
      return true;
    end;
  end;
  return egress_count > 0 | collector_count > 0;
end;

startstate "after power-up reset"
begin
  source_tile := 0;
  source_beat := 0;
  discarding := false;
  dist_credits := DEPTH;
  undefine sample_tile;
  for s: set_t do
    undefine sets[s];
    clear_set(sets[s]);
    sets[s].clean := false;
  end;
  flush_links();
  reset_engine();
  for t: tile_t do
    tiles[t] := WAITING;
  end;
  out_tile := 0;
  out_beat := 0;
  resets := 0;
end;

-- Distributor

rule "distributor sends a beat"
  source_tile < TILES & !discarding & dist_credits > 0 & !dist_link[1].valid
==>
begin
  dist_link[1].valid := true;
  dist_link[1].tile := source_tile;
  dist_link[1].index := source_beat;
  dist_credits := dist_credits - 1;
  if source_beat = 0 then
    tiles[source_tile] := STARTED;
  end;
  if source_beat = PACKET_BEATS - 1 then
    source_tile := source_tile + 1;
    source_beat := 0;
  else
    source_beat := source_beat + 1;
  end;
end;

rule "distributor discards a beat of a dropped tile"
  source_tile < TILES & discarding
==>
begin
  if source_beat = 0 then
    discarding := false;
  elsif source_beat = PACKET_BEATS - 1 then
    source_tile := source_tile + 1;
    source_beat := 0;
  else
    source_beat := source_beat + 1;
  end;
end;

rule "distributor takes a credit"
  dist_credit_pulses > 0
==>
begin
  dist_credit_pulses := dist_credit_pulses - 1;
  dist_credits := dist_credits + 1;
end;

-- Link to the engine

ruleset s: 1..STAGES - 1 do
  rule "beat moves to the next stage"
    dist_link[s].valid & !dist_link[s + 1].valid
  ==>
  begin
    dist_link[s + 1] := dist_link[s];
    clear_beat(dist_link[s]);
  end;
end;

rule "beat enters the receive buffer"
  dist_link[STAGES].valid
==>
begin
  if receive_count = DEPTH then
    error "receive buffer overflow";
  end;
  receive[receive_count] := dist_link[STAGES];
  receive_count := receive_count + 1;
  clear_beat(dist_link[STAGES]);
end;

-- Engine ingress

procedure pop_receive();
begin
  for i: 0..DEPTH - 1 do
    receive[i] := receive[i + 1];
  end;
  clear_beat(receive[DEPTH]);
  receive_count := receive_count - 1;
  dist_credit_pulses := dist_credit_pulses + 1;
end;

rule "ingress sees a beat it does not expect"
  receive_count > 0 &
  ((receive[0].index = 0 & ingress != WAIT_HEADER) |
   (receive[0].index = 1 & ingress != HEADER_TAKEN) |
   (receive[0].index = PACKET_BEATS - 1 & ingress != IN_PACKET) |
   (receive[0].index != 0 & ingress != WAIT_HEADER & receive[0].tile != header_tile))
==>
begin
  error "unexpected beat at the ingress";
end;

rule "ingress takes a header"
  receive_count > 0 & receive[0].index = 0 & ingress = WAIT_HEADER
==>
begin
  header_tile := receive[0].tile;
  if !PARAMS_PER_SET then
    param_tile := receive[0].tile;
  end;
  ingress := HEADER_TAKEN;
  pop_receive();
end;

-- The ingress holds the first beat after the header until control has
-- handed it a clean set, whatever that beat carries.
rule "ingress starts the fill"
  receive_count > 0 & receive[0].index = 1 & ingress = HEADER_TAKEN &
  receive[0].tile = header_tile & fill_side != NONE & sets[fill_side].stage = IDLE
==>
begin
  alias fill: sets[fill_side] do
    if !fill.clean then
      error "tile filled into a set holding another tile's data";
    end;
    fill.stage := FILLING;
    fill.tile := header_tile;
    fill.content := receive[0].tile;
    fill.clean := false;
    fill.luma := receive[0].tile;
    fill.sent := 0;
  end;
  sample_tile := receive[0].tile;
  ingress := IN_PACKET;
  pop_receive();
end;

rule "ingress ends the packet"
  receive_count > 0 & receive[0].index = PACKET_BEATS - 1 & ingress = IN_PACKET &
  receive[0].tile = header_tile
==>
begin
  alias fill: sets[fill_side] do
    if fill.stage != FILLING | fill.content != receive[0].tile then
      error "last beat for a set that is not filling";
    end;
    fill.stage := MERGING;
  end;
  ingress := WAIT_HEADER;
  undefine header_tile;
  pop_receive();
end;

-- Merge and hand-over

rule "merge ends"
  fill_side != NONE & sets[fill_side].stage = MERGING
==>
begin
  alias fill: sets[fill_side] do
    if sample_tile != fill.content then
      error "merge read samples of another tile";
    end;
    fill.stage := MERGED;
  end;
  undefine sample_tile;
end;

rule "clear after reset ends"
  sets[0].stage = CLEARING & sets[1].stage = CLEARING
==>
begin
  for s: set_t do
    sets[s].stage := IDLE;
    sets[s].clean := true;
    undefine sets[s].content;
  end;
  fill_side := 0;
  drain_side := NONE;
end;

rule "control hands the set over"
  fill_side != NONE & sets[fill_side].stage = MERGED &
  (drain_side = NONE | sets[drain_side].stage = IDLE)
==>
var other: set_t;
begin
  other := 1 - fill_side;
  drain_side := fill_side;
  sets[drain_side].stage := DRAINING;
  if sets[other].stage = IDLE then
    fill_side := other;
  else
    error "set handed to the fill side while in use";
  end;
end;

-- Propagation

rule "pass 3 sends a result"
  drain_side != NONE & sets[drain_side].stage = DRAINING &
  sets[drain_side].sent < RESULT_BEATS & egress_count < EGRESS_ROOM
==>
begin
  alias drain: sets[drain_side] do
    if drain.luma != drain.tile then
      error "propagation guided by another tile's luma";
    end;
    alias result: egress[egress_count] do
      result.valid := true;
      result.index := drain.sent;
      if PARAMS_PER_SET then
        result.tile := drain.tile;
      else
        result.tile := param_tile;
      end;
      result.data := drain.content;
    end;
    egress_count := egress_count + 1;
    drain.sent := drain.sent + 1;
  end;
end;

rule "pass 3 and the border clear end"
  drain_side != NONE & sets[drain_side].stage = DRAINING &
  sets[drain_side].sent = RESULT_BEATS
==>
begin
  alias drain: sets[drain_side] do
    drain.stage := IDLE;
    drain.clean := true;
    undefine drain.content;
    undefine drain.tile;
    undefine drain.luma;
    undefine drain.sent;
  end;
end;

-- Link to the collector

rule "egress sends a result"
  egress_count > 0 & coll_credits > 0 & !coll_link[1].valid
==>
begin
  coll_link[1] := egress[0];
  for i: 0..EGRESS_ROOM - 2 do
    egress[i] := egress[i + 1];
  end;
  clear_result(egress[EGRESS_ROOM - 1]);
  egress_count := egress_count - 1;
  coll_credits := coll_credits - 1;
end;

ruleset s: 1..STAGES - 1 do
  rule "result moves to the next stage"
    coll_link[s].valid & !coll_link[s + 1].valid
  ==>
  begin
    coll_link[s + 1] := coll_link[s];
    clear_result(coll_link[s]);
  end;
end;

rule "result enters the collector"
  coll_link[STAGES].valid
==>
begin
  if collector_count = DEPTH then
    error "collector buffer overflow";
  end;
  collector[collector_count] := coll_link[STAGES];
  collector_count := collector_count + 1;
  clear_result(coll_link[STAGES]);
end;

rule "egress takes a credit"
  coll_credit_pulses > 0
==>
begin
  coll_credit_pulses := coll_credit_pulses - 1;
  coll_credits := coll_credits + 1;
end;

rule "collector sends a beat on the output"
  collector_count > 0
==>
begin
  alias beat: collector[0] do
    if out_tile = TILES | beat.tile != out_tile | beat.index != out_beat then
      error "output beat lost, repeated or out of order";
    end;
    if beat.index = RESULT_BEATS - 1 & beat.data != beat.tile then
      error "result carries another tile's data";
    end;
    if beat.index = RESULT_BEATS - 1 then
      tiles[beat.tile] := FINISHED;
      out_tile := out_tile + 1;
      out_beat := 0;
    else
      out_beat := out_beat + 1;
    end;
  end;
  for i: 0..DEPTH - 1 do
    collector[i] := collector[i + 1];
  end;
  clear_result(collector[DEPTH]);
  collector_count := collector_count - 1;
  coll_credit_pulses := coll_credit_pulses + 1;
end;

-- Core reset

rule "core reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  reset_engine();
  dist_credits := DEPTH;
  if RESET_LINKS then
    flush_links();
  end;
  discarding := source_beat != 0;

  -- Drop every tile in flight
  for t: tile_t do
    if tiles[t] = STARTED then
      tiles[t] := DROPPED;
    end;
  end;
  if source_tile < TILES & source_beat != 0 then
    out_tile := source_tile + 1;
  else
    out_tile := source_tile;
  end;
  out_beat := 0;
end;

rule "all tiles done"
  source_tile = TILES & receive_count = 0 & !results_in_flight() &
  forall t: tile_t do tiles[t] != STARTED end
==>
begin
end;

-- Properties

function beats_on_link(): fill_t;
var count: fill_t;
begin
  count := 0;
  for s: stage_t do
    if dist_link[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function results_on_link(): fill_t;
var count: fill_t;
begin
  count := 0;
  for s: stage_t do
    if coll_link[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "one set on the fill side and another on the drain side"
  fill_side = NONE | drain_side = NONE | fill_side != drain_side;

invariant "only the drain side drains"
  forall s: set_t do
    sets[s].stage = DRAINING -> drain_side = s
  end;

invariant "only the fill side fills and merges"
  forall s: set_t do
    (sets[s].stage = FILLING | sets[s].stage = MERGING | sets[s].stage = MERGED) -> fill_side = s
  end;

invariant "distributor credits within the buffer depth"
  dist_credits >= 0 & dist_credits <= DEPTH;

invariant "egress credits within the buffer depth"
  coll_credits >= 0 & coll_credits <= DEPTH;

invariant "every engine credit accounted for"
  RESET_LINKS ->
  dist_credits + dist_credit_pulses + receive_count + beats_on_link() = DEPTH;

invariant "every collector credit accounted for"
  RESET_LINKS ->
  coll_credits + coll_credit_pulses + collector_count + results_on_link() = DEPTH;

liveness "every started tile finishes or is dropped"
  forall t: tile_t do
    tiles[t] != STARTED
  end;
