-- Exchange protocol model

const
  SLOTS: 2;
  WORDS: 4;
  GRANULE_WORDS: 2;
  FRAME_WORDS: 3;
  READ_WORDS: 4;
  WRITE_WORDS: 2;
  COMMANDS: 3;
  NET_FRAMES: 5;
  FAULTS: 1;
  STALE: COMMANDS;
  GARBAGE: COMMANDS+1;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  length_t: 0..WORDS;
  frame_word_t: 0..FRAME_WORDS-1;
  command_t: 0..COMMANDS-1;
  issue_t: 0..COMMANDS;
  use_t: 0..COMMANDS;
  fault_t: 0..FAULTS;
  net_t: scalarset(NET_FRAMES);

  -- Window words hold the command whose data they carry, or one of these
  value_t: 0..COMMANDS+1;

  kind_t: enum { READ, WRITE };

  slot_state_t: enum { FREE, QUEUED, OPEN, CLOSING };

  frame_kind_t: enum { CMND, DATA_OUT, XFER_RDY, DATA_IN, RSP };

  frame_t: record
    valid: boolean;
    kind: frame_kind_t;
    slot: slot_t;
    use: use_t;
    command: command_t;
    offset: word_t;
    size: length_t;
    good: boolean;
    read: boolean;
    value: array[0..WRITE_WORDS-1] of value_t;
  end;

  exchange_t: record
    state: slot_state_t;
    command: command_t;
    kind: kind_t;
    length: length_t;
    expected: length_t;
    landed: array[word_t] of boolean;
    rsp_valid: boolean;
    rsp_value: value_t;
    xfer_pending: boolean;
    xfer_offset: word_t;
    xfer_size: length_t;
    frame_error: boolean;
    timed_out: boolean;
    link_reset: boolean;
  end;

  placement_state_t: enum { P_IDLE, P_DATA };

var
  slots: array[slot_t] of exchange_t;
  uses: array[slot_t] of use_t;
  window: array[slot_t] of array[word_t] of value_t;

  order: array[slot_t] of slot_t;
  order_count: 0..SLOTS;

  issued: issue_t;

  network: array[net_t] of frame_t;
  faults: fault_t;

  place_state: placement_state_t;
  place_slot: slot_t;
  place_good: boolean;
  place_pending: array[word_t] of boolean;
  place_overlap: boolean;
  place_range: boolean;

  tx_busy: boolean;
  tx_slot: slot_t;
  tx_offset: word_t;
  tx_size: length_t;

  drain_words: length_t;
  drain_valid: length_t;
  statuses: issue_t;

-- Frame helpers

function free_frames(): 0..NET_FRAMES;
var
  total: 0..NET_FRAMES;
begin
  total := 0;
  for n: net_t do
    if !network[n].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function network_full(): boolean;
begin
  for n: net_t do
    if !network[n].valid then
      return false;
    end;
  end;
  return true;
end;

procedure clear_frame(n: net_t);
begin
  undefine network[n];
  network[n].valid := false;
end;

procedure send(kind: frame_kind_t; slot: slot_t; use: use_t; command: command_t;
               offset: word_t; size: length_t; read: boolean);
var
  done: boolean;
begin
  done := false;
  for n: net_t do
    if !done & !network[n].valid then
      network[n].valid := true;
      network[n].kind := kind;
      network[n].slot := slot;
      network[n].use := use;
      network[n].command := command;
      network[n].offset := offset;
      network[n].size := size;
      network[n].good := true;
      network[n].read := read;
      done := true;
    end;
  end;
  assert done "frame sent into a full network";
end;

function words_landed(s: slot_t): length_t;
var
  total: length_t;
begin
  total := 0;
  for w: word_t do
    if slots[s].landed[w] then
      total := total + 1;
    end;
  end;
  return total;
end;

function granule_ready(s: slot_t; first: word_t): boolean;
begin
  for k: 0..GRANULE_WORDS-1 do
    if first + k < slots[s].expected & !slots[s].landed[first + k] then
      return false;
    end;
  end;
  return true;
end;

function complete(s: slot_t): boolean;
begin
  if !slots[s].rsp_valid then
    return false;
  end;
  if slots[s].kind = READ then
    for w: word_t do
      if w < slots[s].expected & !slots[s].landed[w] then
        return false;
      end;
    end;
  end;
  return true;
end;

function ended(s: slot_t): boolean;
begin
  return slots[s].timed_out;
end;

-- Return the slot that owns an OX_ID, or SLOTS if none does
function match(slot: slot_t; use: use_t; state: slot_state_t): 0..SLOTS;
begin
  if slots[slot].state = state & uses[slot] = use then
    return slot;
  end;
  return SLOTS;
end;

-- Mark every word of a freed window as stale, so that the next user can
-- tell old data from its own without the model keeping old command numbers.
procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
  for w: word_t do
    window[s][w] := STALE;
  end;
end;

-- Words that have landed are never written again, so a repeated or
-- corrupted frame cannot replace data that the drain may read.
procedure place_word(s: slot_t; offset: 0..WORDS+FRAME_WORDS; good: boolean; command: command_t);
begin
  if offset >= slots[s].length then
    place_range := true;
  elsif slots[s].landed[offset] then
    place_overlap := true;
  else
    if good then
      window[s][offset] := command;
    else
      window[s][offset] := GARBAGE;
    end;
    place_pending[offset] := true;
  end;
end;

startstate "reset"
begin
  for s: slot_t do
    free_slot(s);
    uses[s] := 0;
  end;
  undefine order;
  order_count := 0;
  issued := 0;
  for n: net_t do
    clear_frame(n);
  end;
  faults := 0;
  place_state := P_IDLE;
  undefine place_slot;
  undefine place_good;
  undefine place_pending;
  undefine place_overlap;
  undefine place_range;
  tx_busy := false;
  undefine tx_slot;
  undefine tx_offset;
  undefine tx_size;
  drain_words := 0;
  drain_valid := 0;
  statuses := 0;
end;

-- Emulator and intake

-- Reads ask for the whole window and writes for one granule. The first and
-- last commands are reads, so that the slot taken again holds a read,
-- the only kind that late frames of its previous user can harm.
-- Short reads come from the target, which may return less than FCP_DL.
ruleset s: slot_t; kind: kind_t do
  rule "intake takes a free slot"
    issued < COMMANDS & slots[s].state = FREE
    & (kind = READ | (issued > 0 & issued + 1 < COMMANDS))
    & !exists t: slot_t do t < s & slots[t].state = FREE end
  ==>
  begin
    uses[s] := uses[s] + 1;
    slots[s].command := issued;
    slots[s].kind := kind;
    if kind = READ then
      slots[s].length := READ_WORDS;
      slots[s].expected := READ_WORDS;
    else
      slots[s].length := WRITE_WORDS;
      for w: word_t do
        if w < WRITE_WORDS then
          window[s][w] := issued;
        end;
      end;
    end;
    for w: word_t do
      slots[s].landed[w] := false;
    end;
    slots[s].rsp_valid := false;
    slots[s].xfer_pending := false;
    slots[s].frame_error := false;
    slots[s].timed_out := false;
    slots[s].link_reset := false;
    slots[s].state := QUEUED;
    order[order_count] := s;
    order_count := order_count + 1;
    issued := issued + 1;
  end;
end;

-- Let the timer expire only while the exchange still waits for a frame.
-- Frames still in the network then reach the chip late.
ruleset s: slot_t do
  rule "timeout ends the exchange"
    slots[s].state = OPEN & !ended(s) & !complete(s)
  ==>
  begin
    slots[s].timed_out := true;
  end;
end;

-- Transmitter

ruleset s: slot_t do
  rule "transmit sends FCP_CMND"
    slots[s].state = QUEUED & !tx_busy & !network_full()
  ==>
  begin
    send(CMND, s, uses[s], slots[s].command, 0, slots[s].length, slots[s].kind = READ);
    slots[s].state := OPEN;
  end;
end;

ruleset s: slot_t do
  rule "transmit starts a data frame"
    slots[s].state = OPEN & slots[s].xfer_pending & !ended(s) & !tx_busy
  ==>
  begin
    tx_busy := true;
    tx_slot := s;
    tx_offset := slots[s].xfer_offset;
    tx_size := slots[s].xfer_size;
  end;
end;

-- Read the payload at the end of the frame, so that a slot freed and
-- staged again under the transmitter shows up as foreign data.
rule "transmit ends the data frame"
  tx_busy & !network_full()
==>
var
  done: boolean;
begin
  done := false;
  for n: net_t do
    if !done & !network[n].valid then
      network[n].valid := true;
      network[n].kind := DATA_OUT;
      network[n].slot := tx_slot;
      network[n].use := uses[tx_slot];
      network[n].command := slots[tx_slot].command;
      network[n].offset := tx_offset;
      network[n].size := tx_size;
      network[n].good := true;
      network[n].read := false;
      for k: 0..WRITE_WORDS-1 do
        if k < tx_size then
          network[n].value[k] := window[tx_slot][tx_offset + k];
        end;
      end;
      done := true;
    end;
  end;
  slots[tx_slot].xfer_pending := false;
  undefine slots[tx_slot].xfer_offset;
  undefine slots[tx_slot].xfer_size;
  tx_busy := false;
  undefine tx_slot;
  undefine tx_offset;
  undefine tx_size;
end;

-- Network faults

ruleset n: net_t do
  rule "network drops a frame"
    network[n].valid & faults < FAULTS
  ==>
  begin
    clear_frame(n);
    faults := faults + 1;
  end;
end;

ruleset n: net_t; good: boolean do
  rule "network repeats a frame"
    network[n].valid & faults < FAULTS & !network_full()
    & (good | network[n].kind = DATA_IN | network[n].kind = RSP)
  ==>
  var
    copy: frame_t;
    done: boolean;
  begin
    copy := network[n];
    copy.good := copy.good & good;
    done := false;
    for m: net_t do
      if !done & !network[m].valid then
        network[m] := copy;
        done := true;
      end;
    end;
    faults := faults + 1;
  end;
end;

ruleset n: net_t do
  rule "network corrupts a frame"
    network[n].valid & network[n].good & faults < FAULTS
    & (network[n].kind = DATA_IN | network[n].kind = RSP)
  ==>
  begin
    network[n].good := false;
    faults := faults + 1;
  end;
end;

rule "link reset"
  faults < FAULTS
==>
begin
  for n: net_t do
    clear_frame(n);
  end;
  for s: slot_t do
    if slots[s].state != FREE & slots[s].state != CLOSING then
      slots[s].link_reset := true;
    end;
  end;
  if place_state != P_IDLE then
    place_state := P_IDLE;
    undefine place_slot;
          undefine place_good;
      undefine place_pending;
    undefine place_overlap;
    undefine place_range;
  end;
  faults := faults + 1;
end;

-- Target

-- The target answers a read with all of its frames at once and lets the
-- network order them. It returns all of the data, all but the last word,
-- or none, and sends the first word alone and the rest in one frame across
-- the granule boundary.
ruleset n: net_t; transfer: length_t do
  rule "target answers a read"
    network[n].valid & network[n].kind = CMND & network[n].read
    & (transfer = 0 | transfer + 1 >= network[n].size)
    & free_frames() >= (transfer > 0 ? (transfer > 1 ? 2 : 1) : 0)
  ==>
  var
    frame: frame_t;
  begin
    frame := network[n];
    clear_frame(n);
    if transfer > 0 then
      send(DATA_IN, frame.slot, frame.use, frame.command, 0, 1, false);
    end;
    if transfer > 1 then
      send(DATA_IN, frame.slot, frame.use, frame.command, 1, transfer - 1, false);
    end;
    send(RSP, frame.slot, frame.use, frame.command, 0, frame.size - transfer, false);
  end;
end;

ruleset n: net_t do
  rule "target answers a write"
    network[n].valid & network[n].kind = CMND & !network[n].read
  ==>
  var
    frame: frame_t;
  begin
    frame := network[n];
    clear_frame(n);
    send(XFER_RDY, frame.slot, frame.use, frame.command, 0, frame.size, false);
  end;
end;

ruleset n: net_t do
  rule "target takes write data"
    network[n].valid & network[n].kind = DATA_OUT
  ==>
  var
    frame: frame_t;
  begin
    frame := network[n];
    clear_frame(n);
    for k: 0..WRITE_WORDS-1 do
      if k < frame.size then
        assert frame.value[k] = frame.command "write data from another exchange";
      end;
    end;
    assert frame.offset = 0 & frame.size = WRITE_WORDS "write data outside the requested burst";
    send(RSP, frame.slot, frame.use, frame.command, 0, 0, false);
  end;
end;

-- Placement

ruleset n: net_t do
  rule "placement takes FCP_XFER_RDY"
    network[n].valid & network[n].kind = XFER_RDY & place_state = P_IDLE
  ==>
  var
    m: 0..SLOTS;
  begin
    m := match(network[n].slot, network[n].use, OPEN);
    if m = SLOTS then
      -- dropped and counted in FRAMES_DROPPED
    elsif slots[m].kind != WRITE then
      -- dropped and counted in FRAMES_DROPPED
    else
      assert slots[m].command = network[n].command "XFER_RDY of another exchange accepted";
      if slots[m].xfer_pending | network[n].size = 0
         | network[n].offset + network[n].size > slots[m].length then
        slots[m].frame_error := true;
      else
        slots[m].xfer_pending := true;
        slots[m].xfer_offset := network[n].offset;
        slots[m].xfer_size := network[n].size;
      end;
    end;
    clear_frame(n);
  end;
end;

ruleset n: net_t do
  rule "placement takes an FCP_DATA header"
    network[n].valid & network[n].kind = DATA_IN & place_state = P_IDLE
  ==>
  var
    m: 0..SLOTS;
  begin
    m := match(network[n].slot, network[n].use, OPEN);
    if m = SLOTS then
      -- dropped and counted in FRAMES_DROPPED
    elsif slots[m].kind != READ then
      -- dropped and counted in FRAMES_DROPPED
    else
      assert slots[m].command = network[n].command "late FCP_DATA accepted by the next user";
      place_state := P_DATA;
      place_slot := m;
      place_good := network[n].good;
      place_overlap := false;
      place_range := false;
      for w: word_t do
        place_pending[w] := false;
      end;
      for k: frame_word_t do
        if k < network[n].size then
          place_word(m, network[n].offset + k, network[n].good, network[n].command);
        end;
      end;
    end;
    clear_frame(n);
  end;
end;

rule "placement commits at EOF"
  place_state = P_DATA
==>
begin
  if place_good then
    for w: word_t do
      if place_pending[w] then
        slots[place_slot].landed[w] := true;
      end;
    end;
    if place_overlap | place_range then
      slots[place_slot].frame_error := true;
    end;
  else
    slots[place_slot].frame_error := true;
  end;
  place_state := P_IDLE;
  undefine place_slot;
  undefine place_good;
  undefine place_pending;
  undefine place_overlap;
  undefine place_range;
end;

rule "receive link cuts the frame"
  place_state = P_DATA & faults < FAULTS
==>
begin
  place_state := P_IDLE;
  undefine place_slot;
  undefine place_good;
  undefine place_pending;
  undefine place_overlap;
  undefine place_range;
  faults := faults + 1;
end;

-- The command memory takes an FCP_RSP before its CRC is known. Drop every
-- FCP_RSP once one has been stored, because a repeated copy with a bad CRC
-- would otherwise replace it under RSP_VALID.
ruleset n: net_t do
  rule "placement takes FCP_RSP"
    network[n].valid & network[n].kind = RSP & place_state = P_IDLE
  ==>
  var
    m: 0..SLOTS;
  begin
    m := match(network[n].slot, network[n].use, OPEN);
    if m = SLOTS then
      -- dropped and counted in FRAMES_DROPPED
    elsif slots[m].rsp_valid then
      -- dropped and counted in FRAMES_DROPPED
    else
      assert slots[m].command = network[n].command "late FCP_RSP accepted by the next user";
      if network[n].good then
        slots[m].rsp_value := network[n].command;
        slots[m].rsp_valid := true;
        if slots[m].kind = READ then
          slots[m].expected := slots[m].length - network[n].size;
        end;
      else
        slots[m].rsp_value := GARBAGE;
      end;
    end;
    clear_frame(n);
  end;
end;

-- Drain

-- Send a granule once every word of it below the expected length has
-- landed, or at once after a timeout or abort. Words past the expected
-- length go out as zero.
rule "drain sends a granule"
  order_count > 0 & slots[order[0]].kind = READ
  & (slots[order[0]].state = OPEN | ended(order[0]))
  & drain_words < slots[order[0]].length
  & (ended(order[0]) | granule_ready(order[0], drain_words))
==>
var
  s: slot_t;
begin
  s := order[0];
  assert slots[s].command = statuses "drain out of acceptance order";
  for k: 0..GRANULE_WORDS-1 do
    if !ended(s) & drain_words < slots[s].expected then
      assert window[s][drain_words] = slots[s].command "drained word is not this exchange's data";
      drain_valid := drain_valid + 1;
    end;
    drain_words := drain_words + 1;
  end;
end;

rule "drain sends the status record"
  order_count > 0
  & (slots[order[0]].state = OPEN | ended(order[0]))
  & (slots[order[0]].kind = WRITE | drain_words = slots[order[0]].length)
  & (ended(order[0]) | slots[order[0]].rsp_valid)
==>
var
  s: slot_t;
begin
  s := order[0];
  assert slots[s].command = statuses "status out of acceptance order";
  if slots[s].rsp_valid then
    assert slots[s].rsp_value = slots[s].command "status carries another FCP_RSP";
  end;
  if slots[s].kind = READ then
    assert drain_words = slots[s].length "read drained a length other than FCP_DL";
    assert drain_valid <= words_landed(s) "valid length above the landed words";
  end;
  slots[s].state := CLOSING;
  for k: slot_t do
    if k + 1 < order_count then
      order[k] := order[k + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  drain_words := 0;
  drain_valid := 0;
  statuses := statuses + 1;
end;

ruleset s: slot_t do
  rule "exchange table frees the slot"
    slots[s].state = CLOSING
    & !(place_state != P_IDLE & place_slot = s)
    & !(tx_busy & tx_slot = s)
  ==>
  begin
    free_slot(s);
  end;
end;

rule "all statuses have left"
  statuses = COMMANDS
==>
begin
end;

-- Ownership

invariant "a free slot has no user"
  forall s: slot_t do
    slots[s].state = FREE ->
      (!(place_state != P_IDLE & place_slot = s) & !(tx_busy & tx_slot = s)
       & !exists k: slot_t do k < order_count & order[k] = s end)
  end;

invariant "one owner per command"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].state != FREE & slots[t].state != FREE)
      -> slots[s].command != slots[t].command
  end end;

invariant "every open slot is queued for the drain"
  forall s: slot_t do
    (slots[s].state != FREE & slots[s].state != CLOSING) ->
      exists k: slot_t do k < order_count & order[k] = s end
  end;

-- Deadlock

liveness "every accepted command gets its status"
  statuses = issued;
