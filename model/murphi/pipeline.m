-- Placement, scoreboard and drain pipeline

const
  WORDS: 4;
  GRANULE_WORDS: 2;
  GRANULES: 2;
  FRAME_WORDS: 2;
  BAD_FRAMES: 1;

type
  word_t: 0..WORDS-1;
  length_t: 0..WORDS;
  granule_t: 0..GRANULES-1;
  count_t: 0..GRANULE_WORDS;
  phase_t: 0..3;

  requester_t: enum { PLACE, TRANSMIT, DRAIN, STAGE };

  request_t: record
    valid: boolean;
    requester: requester_t;
    word: word_t;
    good: boolean;
  end;

  read_t: record
    valid: boolean;
    word: word_t;
  end;

  input_t: enum { IN_NONE, IN_SOF, IN_DATA, IN_EOF };

var
  phase: phase_t;

  -- receive FIFO side
  frame_open: boolean;
  frame_offset: word_t;
  frame_length: 1..FRAME_WORDS;
  frame_sent: 0..FRAME_WORDS;
  frame_good: boolean;
  frame_taken: boolean;
  covered: array[word_t] of boolean;
  bad_left: 0..BAD_FRAMES;

  -- placement
  place_in_frame: boolean;
  place_hold: boolean;
  place_word: word_t;
  place_good: boolean;
  place_eof: boolean;
  pending: array[granule_t] of count_t;

  -- scoreboard
  count: array[granule_t] of count_t;
  frame_error: boolean;

  -- bank arbiter: request register, bank register, capture and return
  request_stage: request_t;
  bank_stage: request_t;
  capture_stage: read_t;
  return_stage: read_t;
  committed: array[word_t] of boolean;

  -- drain
  drain_next: length_t;
  drain_done: length_t;

function granule(w: word_t): granule_t;
begin
  return w / GRANULE_WORDS;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_read(var stage: read_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "reset"
begin
  phase := 0;
  frame_open := false;
  frame_taken := false;
  undefine frame_offset;
  undefine frame_length;
  undefine frame_sent;
  undefine frame_good;
  for w: word_t do
    covered[w] := false;
    committed[w] := false;
  end;
  bad_left := BAD_FRAMES;
  place_in_frame := false;
  place_hold := false;
  undefine place_word;
  undefine place_good;
  place_eof := false;
  for g: granule_t do
    pending[g] := 0;
    count[g] := 0;
  end;
  frame_error := false;
  clear_request(request_stage);
  clear_request(bank_stage);
  clear_read(capture_stage);
  clear_read(return_stage);
  drain_next := 0;
  drain_done := 0;
end;

-- Frame source
--
-- Good frames never overlap words that a good frame has already covered.
-- A bad frame may cover any words that are still missing, and they are sent
-- again later in a good frame.

ruleset offset: word_t; length: 1..FRAME_WORDS; good: boolean do
  rule "receive link starts a frame"
    !frame_open & offset + length <= WORDS
    & (good | bad_left > 0)
    & forall k: 0..FRAME_WORDS-1 do
        k >= length | !covered[offset + k]
      end
  ==>
  begin
    frame_open := true;
    frame_offset := offset;
    frame_length := length;
    frame_sent := 0;
    frame_good := good;
    if !good then
      bad_left := bad_left - 1;
    end;
  end;
end;

-- One clock edge
--
-- The receive FIFO offers its head entry (or nothing), and every register
-- takes its next value from the state before the edge.

ruleset offer: input_t do
  rule "clock"
    (offer = IN_NONE)
    | (offer = IN_SOF & frame_open & !frame_taken & !place_in_frame)
    | (offer = IN_DATA & frame_taken & frame_sent < frame_length)
    | (offer = IN_EOF & frame_taken & frame_sent = frame_length)
  ==>
  var
    next_request: request_t;
    writes_open: boolean;
    w: word_t;
  begin
    clear_request(next_request);
    writes_open := place_hold | (request_stage.valid & request_stage.requester = PLACE);

    -- Commit the write in the bank register and read for the drain
    if bank_stage.valid & bank_stage.requester = PLACE then
      committed[bank_stage.word] := bank_stage.good;
    end;
    return_stage := capture_stage;
    clear_read(capture_stage);
    if bank_stage.valid & bank_stage.requester = DRAIN then
      assert committed[bank_stage.word] "drain read a word before its write was committed";
      capture_stage.valid := true;
      capture_stage.word := bank_stage.word;
    end;

    -- Take the read data in the drain
    if return_stage.valid then
      assert return_stage.word = drain_done "drain data out of offset order";
      drain_done := drain_done + 1;
    end;

    -- Grant this cycle's bank slot
    switch phase
    case 0:
      if place_hold then
        next_request.valid := true;
        next_request.requester := PLACE;
        next_request.word := place_word;
        next_request.good := place_good;
        place_hold := false;
        undefine place_word;
      end;
    case 1:
      next_request.valid := true;
      next_request.requester := TRANSMIT;
    case 2:
      if drain_next < WORDS then
        if count[granule(drain_next)] = GRANULE_WORDS then
          next_request.valid := true;
          next_request.requester := DRAIN;
          next_request.word := drain_next;
          drain_next := drain_next + 1;
        end;
      end;
    case 3:
      next_request.valid := true;
      next_request.requester := STAGE;
    end;

    -- Add a frame's counts at its EOF, at the edge that commits its last
    -- write, so that the drain sees them one cycle after the bank has the data.
    if place_eof & !writes_open then
      if place_good then
        for g: granule_t do
          if count[g] + pending[g] > GRANULE_WORDS then
            frame_error := true;
          else
            count[g] := count[g] + pending[g];
          end;
        end;
      else
        frame_error := true;
      end;
      for g: granule_t do
        pending[g] := 0;
      end;
      place_eof := false;
      place_in_frame := false;
      undefine place_good;
    end;

    -- Pop the receive FIFO
    switch offer
    case IN_SOF:
      place_in_frame := true;
      place_good := frame_good;
      frame_taken := true;
    case IN_DATA:
      if !place_hold & !place_eof then
        w := frame_offset + frame_sent;
        place_hold := true;
        place_word := w;
        pending[granule(w)] := pending[granule(w)] + 1;
        if frame_good then
          covered[w] := true;
        end;
        frame_sent := frame_sent + 1;
      end;
    case IN_EOF:
      if !place_eof then
        place_eof := true;
        frame_open := false;
        frame_taken := false;
        undefine frame_offset;
        undefine frame_length;
        undefine frame_sent;
        undefine frame_good;
      end;
    else
    end;

    -- Advance the request pipeline
    bank_stage := request_stage;
    request_stage := next_request;

    phase := (phase + 1) % 4;
  end;
end;

invariant "a count never exceeds the granule"
  forall g: granule_t do count[g] <= GRANULE_WORDS end;

invariant "a count covers only committed good words"
  forall g: granule_t do
    count[g] <= (committed[g * GRANULE_WORDS] ? 1 : 0) + (committed[g * GRANULE_WORDS + 1] ? 1 : 0)
  end;

liveness "the drain sends every word"
  drain_done = WORDS;
