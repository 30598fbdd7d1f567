-- cut down to one traffic class, two descriptors, three replay-buffer words, frames of one or two
-- payload words and two NACs. Credits, the stripe stage and the second class's copy are left out.

const
  FRAMES: 4;
  DEPTH: 2;
  WORDS: 3;
  SEQ_SPAN: 4;
  SEQ_START: 3;
  NACS: 2;
  OVERTAKE: 2;
  NONE: FRAMES + 1;

type
  Count: 0..FRAMES;
  Choice: 0..FRAMES+1;
  SeqNum: 0..SEQ_SPAN-1;
  Length: 1..2;
  Address: 0..WORDS-1;
  Space: 0..2*WORDS-1;
  Position: 0..3;

  -- ghost contents of one replay-buffer word
  Word: record
    ident: Count;
    index: 0..1;
  end;

  Descriptor: record
    ident: Count;
    length: Length;
    start: Space;
  end;

var
  -- descriptor queue, pointers count frames
  desc: array [0..DEPTH-1] of Descriptor;
  head: Count;
  send: Count;
  tail: Count;

  -- replay pointer
  replay: boolean;
  replay_next: Count;
  rewound: boolean;

  -- replay buffer and its space pointers
  buffer: array [Address] of Word;
  space_head: Space;
  space_tail: Space;

  -- stream in
  in_length: Length;
  in_count: 0..2;
  in_start: Space;

  -- frame engine, select and read stage ahead of the mux
  active: boolean;
  current: Count;
  position: Position;
  read_data: Word;

  -- far receiver and acknowledgement inputs
  delivered: Count;
  afc_floor: Count;
  nac_line: array [0..OVERTAKE-1] of Choice;
  nacs: 0..NACS;

function SeqOf(c: Count): SeqNum;
begin
  return (c + SEQ_START) % SEQ_SPAN;
end;

function Slot(c: Count): 0..DEPTH-1;
begin
  return c % DEPTH;
end;

function Used(): 0..WORDS;
begin
  return (space_tail + 2*WORDS - space_head) % (2*WORDS);
end;

-- a freed frame keeps its descriptor until it leaves the mux
function Oldest(): Count;
begin
  return (active & current < head ? current : head);
end;

function Wrap(a: 0..2*WORDS): Space;
begin
  return a % (2*WORDS);
end;

-- acknowledgement state: frees by sequence number only, as the RTL sees it
procedure Acknowledge(count: Count);
var
  ack: SeqNum;
  free: 0..SEQ_SPAN-1;
begin
  ack := (count + SEQ_START + SEQ_SPAN - 1) % SEQ_SPAN;
  free := (ack + 1 + SEQ_SPAN - SeqOf(head)) % SEQ_SPAN;
  if free > send - head then
    return;
  end;

  while free > 0 do
    free := free - 1;
    assert head < delivered "frame freed before it was delivered";
    head := head + 1;
  end;
end;

-- space of freed frames goes back, but never that of the frame on the wire
procedure ReleaseSpace();
var
  limit: Space;
begin
  if active & current < head then
    limit := desc[Slot(current)].start;
  elsif head < tail then
    limit := desc[Slot(head)].start;
  elsif in_count > 0 then
    limit := in_start;
  else
    limit := space_tail;
  end;

  while space_head != limit do
    undefine buffer[space_head % WORDS];
    space_head := Wrap(space_head + 1);
  end;
end;

procedure Select(c: Count);
begin
  active := true;
  current := c;
  position := 0;
end;

procedure FreeDescriptors();
begin
  for c: Count do
    if c < head & !(active & c = current) & c + DEPTH >= tail then
      undefine desc[Slot(c)];
    end;
  end;
end;

startstate "reset"
begin
  undefine desc;
  undefine buffer;
  head := 0;
  send := 0;
  tail := 0;
  replay := false;
  undefine replay_next;
  rewound := false;
  space_head := 0;
  space_tail := 0;
  undefine in_length;
  in_count := 0;
  undefine in_start;
  active := false;
  undefine current;
  undefine position;
  undefine read_data;
  delivered := 0;
  afc_floor := 0;
  for i: 0..OVERTAKE-1 do
    nac_line[i] := NONE;
  end;
  nacs := NACS;
end;

ruleset afc: Choice; nac: Choice; word: 0..2 do
  rule "core clock"
    (afc = NONE | afc >= afc_floor & afc <= delivered)
    & (nac = NONE | nacs > 0 & nac >= head & nac <= delivered & nac >= afc_floor)
    & (word = 0 | tail < FRAMES & (in_count > 0 | tail < Oldest() + DEPTH) & Used() < WORDS
       & (in_count = 0 | word = 1))
  ==>
  var
    old_active: boolean;
    old_current: Count;
    old_position: Position;
    old_read: Word;
    length: Length;
  begin
    old_active := active;
    undefine old_current;
    undefine old_position;
    undefine old_read;
    if active then
      old_current := current;
      old_position := position;
      if !isundefined(read_data.ident) then
        old_read := read_data;
      end;
    end;
    undefine read_data;

    -- frame engine, on the state registered last cycle
    if old_active then
      assert desc[Slot(old_current)].ident = old_current "descriptor reused while its frame is sent";
      length := desc[Slot(old_current)].length;
      if old_position = 0 then
        read_data := buffer[desc[Slot(old_current)].start % WORDS];
        position := 1;
      elsif old_position <= length then
        assert !isundefined(old_read.ident) "payload read from free space";
        assert old_read.ident = old_current & old_read.index = old_position - 1 "frame leaves with mixed payload";
        if old_position < length then
          read_data := buffer[(desc[Slot(old_current)].start + old_position) % WORDS];
        end;
        position := old_position + 1;
      else
        active := false;
        undefine current;
        undefine position;
        if old_current = delivered then
          delivered := delivered + 1;
        end;
      end;
    end;

    -- stream in writes one payload word
    if word > 0 then
      if in_count = 0 then
        in_length := word;
        in_start := space_tail;
      end;
      buffer[space_tail % WORDS].ident := tail;
      buffer[space_tail % WORDS].index := in_count;
      space_tail := Wrap(space_tail + 1);
      in_count := in_count + 1;
      if in_count = in_length then
        desc[Slot(tail)].ident := tail;
        desc[Slot(tail)].length := in_length;
        desc[Slot(tail)].start := in_start;
        tail := tail + 1;
        in_count := 0;
        undefine in_length;
        undefine in_start;
      end;
    end;

    -- acknowledgement events, an AFC from an earlier word of the stripe may arrive after its NAC
    if afc != NONE then
      if afc < head then
        cover "AFC overtaken by NAC" true;
      end;
      Acknowledge(afc);
      afc_floor := afc;
    end;

    -- a NAC cuts the frame on the wire and rewinds in the same cycle
    if nac != NONE then
      Acknowledge(nac);
      nacs := nacs - 1;
      if active then
        cover "NAC cuts a frame" true;
        active := false;
        undefine current;
        undefine position;
        undefine read_data;
      end;
      replay := true;
      replay_next := head;
      rewound := true;
    end;

    -- select the next frame at a frame boundary
    if !active then
      if replay & replay_next < head then
        replay_next := head;
      end;
      if replay & replay_next = send then
        replay := false;
        undefine replay_next;
      end;

      if replay then
        if rewound then
          assert replay_next <= head "replay skips the oldest unacknowledged frame";
          rewound := false;
        end;
        cover "replay starts a frame" true;
        Select(replay_next);
        replay_next := replay_next + 1;
      elsif send < tail then
        Select(send);
        send := send + 1;
      end;
      rewound := false;
    end;

    if nac_line[OVERTAKE-1] != NONE & nac_line[OVERTAKE-1] > afc_floor then
      afc_floor := nac_line[OVERTAKE-1];
    end;
    for i := OVERTAKE-1 to 1 by -1 do
      nac_line[i] := nac_line[i-1];
    end;
    nac_line[0] := nac;

    ReleaseSpace();
    FreeDescriptors();
  end;
end;

rule "link idle"
  delivered = FRAMES & head = FRAMES & !active & !replay
==>
begin
end;

invariant "descriptor pointers in order"
  head <= send & send <= tail & tail <= Oldest() + DEPTH;

invariant "replay pointer inside the queue"
  replay -> replay_next <= send;

invariant "space pointers agree with the descriptors"
  (head < tail & !(active & current < head) -> space_head = desc[Slot(head)].start)
  & Used() <= WORDS;
