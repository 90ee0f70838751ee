-- Splat read-modify-write pipeline

const
  BANKS: 2;
  WORDS: 2;
  EMPTY: 3;
  MAX_PAIRS: 2;
  MAX_SAMPLES: 2;

  -- Read cycles before its own that an operation compares its word with. The
  -- new word is kept two cycles past the write, because the operation that
  -- read 3 cycles earlier writes in the cycle of the later one's read.
  FORWARD_AGES: 3;
  WRITE_STALL: true;

  OLDEST: 5;
  MAX_WAIT: 2;

type
  bank_t: scalarset(BANKS);
  word_t: scalarset(WORDS);
  entry_t: scalarset(2);
  lane_t: 0..1;
  depth_t: 0..EMPTY;
  splat_depth_t: 1..EMPTY - 1;
  sample_depth_t: 0..EMPTY - 1;
  age_t: 1..OLDEST;
  kind_t: enum { NONE, MIN, OVERWRITE };
  word_value_t: array [entry_t] of depth_t;
  bank_value_t: array [word_t] of word_value_t;
  store_t: array [bank_t] of bank_value_t;

  request_t: record
    kind: kind_t;
    bank: bank_t;
    word: word_t;
    entry: entry_t;
    depth: depth_t;
  end;

  update_t: record
    kind: kind_t;
    depth: depth_t;
  end;

  operation_t: record
    valid: boolean;
    word: word_t;
    updates: array [entry_t] of update_t;
    has_read: boolean;
    read_data: word_value_t;
    expected_base: word_value_t;
    new_word: word_value_t;
  end;

  phase_t: enum { SPLAT, DRAIN, MERGE, FINISHED };

var
  memory: store_t;
  reference: store_t;
  expected: store_t;
  pipe: array [age_t] of array [bank_t] of operation_t;
  lanes: array [lane_t] of request_t;
  pairs_left: 0..MAX_PAIRS;
  samples_left: 0..MAX_SAMPLES;
  phase: phase_t;
  inputs_taken: boolean;
  waited: 0..MAX_WAIT + 1;

function apply(base: word_value_t; op: operation_t): word_value_t;
var result: word_value_t;
begin
  result := base;
  for e: entry_t do
    switch op.updates[e].kind
    case MIN:
      if op.updates[e].depth < result[e] then
        result[e] := op.updates[e].depth;
      end;
    case OVERWRITE:
      result[e] := op.updates[e].depth;
    else
    end;
  end;
  return result;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.kind := NONE;
end;

procedure clear_operation(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

procedure note_expected(request: request_t);
begin
  alias stored: expected[request.bank][request.word][request.entry] do
    if request.kind = OVERWRITE then
      stored := request.depth;
    elsif request.kind = MIN & request.depth < stored then
      stored := request.depth;
    end;
  end;
end;

procedure load_request(var request: request_t; kind: kind_t; bank: bank_t; word: word_t; entry: entry_t; depth: depth_t);
begin
  request.kind := kind;
  request.bank := bank;
  request.word := word;
  request.entry := entry;
  request.depth := depth;
  note_expected(request);
end;

function pipe_busy(): boolean;
begin
  for age := 1 to 3 do
    for b: bank_t do
      if pipe[age][b].valid then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate "empty tile store"
begin
  for b: bank_t do
    for w: word_t do
      for e: entry_t do
        memory[b][w][e] := EMPTY;
      end;
    end;
  end;
  reference := memory;
  expected := memory;

  for age: age_t do
    for b: bank_t do
      clear_operation(pipe[age][b]);
    end;
  end;

  for l: lane_t do
    clear_request(lanes[l]);
  end;

  pairs_left := MAX_PAIRS;
  samples_left := MAX_SAMPLES;
  phase := SPLAT;
  inputs_taken := false;
  waited := 0;
end;

-- Lane inputs

ruleset b0: bank_t; w0: word_t; e0: entry_t; d0: splat_depth_t;
        b1: bank_t; w1: word_t; e1: entry_t; d1: splat_depth_t do
  rule "pixel pair"
    phase = SPLAT & !inputs_taken & pairs_left > 0 &
    lanes[0].kind = NONE & lanes[1].kind = NONE
  ==>
  begin
    load_request(lanes[0], MIN, b0, w0, e0, d0);
    load_request(lanes[1], MIN, b1, w1, e1, d1);
    pairs_left := pairs_left - 1;
    inputs_taken := true;
  end;
end;

ruleset l: lane_t; b: bank_t; w: word_t; e: entry_t; d: splat_depth_t do
  rule "pixel on one lane"
    phase = SPLAT & !inputs_taken & pairs_left > 0 &
    lanes[0].kind = NONE & lanes[1].kind = NONE
  ==>
  begin
    load_request(lanes[l], MIN, b, w, e, d);
    pairs_left := pairs_left - 1;
    inputs_taken := true;
  end;
end;

ruleset b: bank_t; w: word_t; e: entry_t; d: sample_depth_t do
  rule "sample"
    phase = MERGE & !inputs_taken & samples_left > 0 & lanes[0].kind = NONE
  ==>
  begin
    load_request(lanes[0], OVERWRITE, b, w, e, d);
    samples_left := samples_left - 1;
    inputs_taken := true;
  end;
end;

rule "no input"
  phase != FINISHED & !inputs_taken
==>
begin
  inputs_taken := true;
end;

rule "last sample"
  phase = MERGE & !inputs_taken & samples_left > 0 & lanes[0].kind = NONE
==>
begin
  samples_left := 0;
  inputs_taken := true;
end;

-- One core cycle

rule "clock"
  inputs_taken
==>
var
  stall: array [lane_t] of boolean;
  in_flight: array [lane_t] of boolean;
  lanes_before: array [lane_t] of request_t;
  winners: array [bank_t] of operation_t;
  base: word_value_t;
  matched: boolean;
  b: bank_t;
  e: entry_t;
begin
  -- Cycle 2: forward or take read data
  for bank: bank_t do
    alias op: pipe[2][bank] do
      if op.valid then
        matched := false;
        for age := 3 to 2 + FORWARD_AGES do
          if !matched & pipe[age][bank].valid & pipe[age][bank].word = op.word then
            base := pipe[age][bank].new_word;
            matched := true;
          end;
        end;
        if !matched then
          if !op.has_read then
            error "operation has neither read data nor an in-flight word";
          end;
          base := op.read_data;
        end;
        assert base = op.expected_base "stale word used as the base of an update";
        op.new_word := apply(base, op);
        undefine op.updates;
        undefine op.has_read;
        undefine op.read_data;
        undefine op.expected_base;
      end;
    end;
  end;

  -- Arbitration: compare with earlier reads, stall on a written bank
  for l: lane_t do
    stall[l] := false;
    in_flight[l] := false;
    if lanes[l].kind != NONE then
      for age := 1 to FORWARD_AGES do
        alias op: pipe[age][lanes[l].bank] do
          if op.valid & op.word = lanes[l].word then
            in_flight[l] := true;
          end;
        end;
      end;
      if !in_flight[l] & WRITE_STALL & pipe[3][lanes[l].bank].valid then
        stall[l] := true;
      end;
    end;
  end;
  if lanes[0].kind != NONE & lanes[1].kind != NONE &
     lanes[0].bank = lanes[1].bank & lanes[0].word != lanes[1].word then
    stall[1] := true;
  end;

  -- Winners, joined by word
  for bank: bank_t do
    clear_operation(winners[bank]);
  end;
  for l: lane_t do
    if lanes[l].kind != NONE & !stall[l] then
      b := lanes[l].bank;
      e := lanes[l].entry;
      alias op: winners[b] do
        if op.valid then
          assert op.word = lanes[l].word "two words of one bank won in one cycle";
          if op.updates[e].kind = NONE then
            op.updates[e].kind := lanes[l].kind;
            op.updates[e].depth := lanes[l].depth;
          else
            assert op.updates[e].kind = MIN & lanes[l].kind = MIN "overwrite joined with another update";
            if lanes[l].depth < op.updates[e].depth then
              op.updates[e].depth := lanes[l].depth;
            end;
          end;
        else
          op.valid := true;
          op.word := lanes[l].word;
          for x: entry_t do
            op.updates[x].kind := NONE;
          end;
          op.updates[e].kind := lanes[l].kind;
          op.updates[e].depth := lanes[l].depth;
        end;
      end;
    end;
  end;

  -- Hold both lanes until the pair has gone
  lanes_before := lanes;
  for l: lane_t do
    if lanes[l].kind != NONE & !stall[l] then
      clear_request(lanes[l]);
    end;
  end;

  -- Cycle 0: bank reads and the reference order
  for bank: bank_t do
    alias op: winners[bank] do
      if op.valid then
        op.has_read := true;
        for l: lane_t do
          if lanes_before[l].kind != NONE & !stall[l] & lanes_before[l].bank = bank & in_flight[l] then
            op.has_read := false;
          end;
        end;
        if op.has_read then
          if pipe[3][bank].valid then
            error "bank read and written in one cycle";
          end;
          op.read_data := memory[bank][op.word];
        end;
        op.expected_base := reference[bank][op.word];
        reference[bank][op.word] := apply(reference[bank][op.word], op);
      end;
    end;
  end;

  -- Cycle 3: writes
  for bank: bank_t do
    if pipe[3][bank].valid then
      memory[bank][pipe[3][bank].word] := pipe[3][bank].new_word;
    end;
  end;

  -- Advance the in-flight table
  for age := OLDEST to 2 by -1 do
    pipe[age] := pipe[age - 1];
  end;
  pipe[1] := winners;

  -- Count the cycles that a request has waited
  if lanes[0].kind != NONE | lanes[1].kind != NONE then
    waited := waited + 1;
  else
    waited := 0;
  end;

  -- Tile phases
  if phase = SPLAT & pairs_left = 0 & lanes[0].kind = NONE & lanes[1].kind = NONE then
    phase := DRAIN;
  end;
  if phase = DRAIN & !pipe_busy() then
    phase := MERGE;
  end;
  if phase = MERGE & samples_left = 0 & lanes[0].kind = NONE & !pipe_busy() then
    phase := FINISHED;
  end;

  inputs_taken := false;
end;

rule "tile done"
  phase = FINISHED
==>
begin
end;

-- Properties

invariant "no lost update"
  phase = FINISHED -> (memory = expected & reference = expected);

invariant "a request issues within MAX_WAIT cycles"
  waited <= MAX_WAIT;
