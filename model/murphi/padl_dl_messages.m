-- cut down to finish in five minutes: frames flow from end X to end Y only, class 1 carries tokens
-- but no frames, a failed handshake spends one of the two faults, and SOS, the replay timeout, the
-- credit poll and the mode steps fire only while the link is quiet.

const
  FRAMES: 2;
  WINDOW: 2;
  SEQ_SPAN: 4;
  SEQ_START: 3;
  BUFFER: 2;
  CREDIT_SPAN: 4;
  CHANNEL_DEPTH: 2;
  FAULT_BUDGET: 2;
  X: 0;

  -- every resume spends a fault, so an end has at most FAULT_BUDGET tags in use, and 0 is never sent
  TAG_SPAN: FAULT_BUDGET + 1;

type
  Side: 0..1;
  Class: 0..1;
  SeqNum: 0..SEQ_SPAN-1;
  FrameIdent: 0..FRAMES;
  FrameSize: 1..2;
  Credit: 0..CREDIT_SPAN-1;
  Held: 0..BUFFER;
  Depth: 0..CHANNEL_DEPTH;
  Tag: 0..TAG_SPAN-1;

  MessageKind: enum { FRAME, AFC, NAC, RSS, SOS, INIT_REQ, INIT_ACK, RESUME_REQ, RESUME_ACK, CORRUPT };

  -- ident is the frame's true place in its class stream, never seen by the link
  Message: record
    kind: MessageKind;
    tc: Class;
    seq: SeqNum;
    ident: FrameIdent;
    size: FrameSize;
    limit: Credit;
    ack: array [Class] of SeqNum;
    tag: Tag;
  end;

  Channel: record
    count: Depth;
    slot: array [0..CHANNEL_DEPTH-1] of Message;
  end;

  -- CUT_RSS is the RSS after a frame cut by a failed handshake, with no replay behind it
  RewindState: enum { NO_REPLAY, RSS_DUE, REPLAY, CUT_RSS };

  TransmitState: record
    oldest: array [Class] of FrameIdent;
    sent: array [Class] of FrameIdent;
    accepted: array [Class] of FrameIdent;
    size: array [Class] of array [0..WINDOW-1] of FrameSize;
    limit: array [Class] of Credit;
    consumed: array [Class] of Credit;
    rewind: RewindState;
    replay_tc: Class;
    replay_next: FrameIdent;
    init_ack_due: boolean;
    resume_ack_due: boolean;
    resume_tag: Tag;
    answer_tag: Tag;
  end;

  ReceiveState: record
    up: boolean;
    resuming: boolean;
    discard: boolean;
    nac_due: boolean;
    expect: array [Class] of FrameIdent;
    held: array [Class] of Held;
    limit: array [Class] of Credit;
    afc_due: array [Class] of boolean;

    -- last RESUME_REQ tag since the link came up
    peer_tag: Tag;
  end;

var
  tx: array [Side] of TransmitState;
  rx: array [Side] of ReceiveState;
  link: array [Side] of Channel;
  faults: 0..FAULT_BUDGET;
  carried: array [Side] of boolean;

  -- change_due is a confirmed mode change waiting for burst-off, and apart means the two ends are in
  -- different modes, so that every message sent is lost
  change_due: array [Side] of boolean;
  apart: boolean;

-- sequence numbers start near the wrap so that a short run crosses it
function SeqOf(i: FrameIdent): SeqNum;
begin
  return (i + SEQ_START) % SEQ_SPAN;
end;

function AckSeq(e: Side; tc: Class): SeqNum;
begin
  return (SeqOf(rx[e].expect[tc]) + SEQ_SPAN - 1) % SEQ_SPAN;
end;

function Available(e: Side; tc: Class): Credit;
begin
  if isundefined(tx[e].limit[tc]) then
    return 0;
  end;
  return (tx[e].limit[tc] + CREDIT_SPAN - tx[e].consumed[tc]) % CREDIT_SPAN;
end;

function Quota(e: Side; tc: Class): FrameIdent;
begin
  return (e = X & tc = 0 ? FRAMES : 0);
end;

function Waiting(e: Side; tc: Class): boolean;
begin
  return tx[e].sent[tc] != tx[e].accepted[tc];
end;

function CanSendNew(e: Side; tc: Class): boolean;
begin
  return rx[e].up & !rx[e].resuming
       & tx[e].rewind = NO_REPLAY
       & Waiting(e, tc)
       & Available(e, tc) >= tx[e].size[tc][tx[e].sent[tc] % WINDOW];
end;

function InFlight(e: Side; tc: Class): 0..2*WINDOW;
var
  total: 0..2*WINDOW;
  i: FrameIdent;
begin
  total := 0;
  i := rx[1-e].expect[tc];
  while i < tx[e].sent[tc] do
    total := total + tx[e].size[tc][i % WINDOW];
    i := i + 1;
  end;
  return total;
end;

function Ordered(e: Side; tc: Class): boolean;
begin
  return rx[1-e].expect[tc] <= tx[e].sent[tc]
       & tx[e].sent[tc] <= tx[e].accepted[tc]
       & tx[e].accepted[tc] <= tx[e].oldest[tc] + WINDOW;
end;

-- channel

procedure Push(d: Side; m: Message);
begin
  if apart then
    return;
  end;
  assert link[d].count < CHANNEL_DEPTH "channel overflow";
  link[d].slot[link[d].count] := m;
  link[d].count := link[d].count + 1;
end;

procedure Pop(d: Side);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < link[d].count then
      link[d].slot[i] := link[d].slot[i+1];
    end;
  end;
  link[d].count := link[d].count - 1;
  undefine link[d].slot[link[d].count];
end;

function Room(d: Side): boolean;
begin
  return link[d].count < CHANNEL_DEPTH;
end;

function Holds(d: Side; k: MessageKind): boolean;
begin
  return exists i: 0..CHANNEL_DEPTH-1 do i < link[d].count & link[d].slot[i].kind = k end;
end;

-- both timeouts are far longer than a round trip, so they expire only once the link is quiet
function Settled(e: Side): boolean;
begin
  return link[e].count = 0 & link[1-e].count = 0
       & tx[1-e].rewind = NO_REPLAY & !tx[1-e].init_ack_due & !tx[1-e].resume_ack_due
       & !rx[1-e].nac_due & !rx[1-e].afc_due[0] & !rx[1-e].afc_due[1];
end;

-- replay pointer

procedure ReplayAdvance(e: Side);
begin
  if tx[e].rewind != REPLAY then
    return;
  end;

  -- skip frames freed while the replay runs
  if tx[e].replay_next < tx[e].oldest[tx[e].replay_tc] then
    tx[e].replay_next := tx[e].oldest[tx[e].replay_tc];
  end;

  if tx[e].replay_next = tx[e].sent[tx[e].replay_tc] & tx[e].replay_tc = 1 then
    tx[e].replay_tc := 0;
    tx[e].replay_next := tx[e].oldest[0];
  end;

  if tx[e].replay_next = tx[e].sent[tx[e].replay_tc] & tx[e].replay_tc = 0 then
    tx[e].rewind := NO_REPLAY;
    undefine tx[e].replay_tc;
    undefine tx[e].replay_next;
  end;
end;

-- acknowledgement

procedure Acknowledge(e: Side; tc: Class; ack: SeqNum);
var
  count: 0..SEQ_SPAN-1;
begin
  count := (ack + 1 + SEQ_SPAN - SeqOf(tx[e].oldest[tc])) % SEQ_SPAN;
  if count > tx[e].sent[tc] - tx[e].oldest[tc] then
    error "acknowledgement beyond the frames sent";
  end;

  while count > 0 do
    count := count - 1;
    assert tx[e].oldest[tc] < rx[1-e].expect[tc] "frame freed before it was delivered";
    undefine tx[e].size[tc][tx[e].oldest[tc] % WINDOW];
    tx[e].oldest[tc] := tx[e].oldest[tc] + 1;
  end;

  ReplayAdvance(e);
end;

-- link start

procedure LinkStart(e: Side; request: boolean);
begin
  if request then
    assert !carried[e] "INIT_REQ drops frames of a running link";
    for tc: Class do
      tx[e].oldest[tc] := 0;
      tx[e].sent[tc] := 0;
      tx[e].accepted[tc] := 0;
      undefine tx[e].size[tc];
      undefine tx[e].limit[tc];
      tx[e].consumed[tc] := 0;
      rx[e].expect[tc] := 0;
      rx[e].limit[tc] := BUFFER - rx[e].held[tc];
    end;
    tx[e].rewind := NO_REPLAY;
    undefine tx[e].replay_tc;
    undefine tx[e].replay_next;
    rx[e].discard := false;
    rx[e].nac_due := false;
    tx[e].init_ack_due := true;
    tx[e].resume_ack_due := false;
    undefine tx[e].answer_tag;
    change_due[e] := false;
  end;

  -- the peer may have been reset, and its tags start again
  undefine rx[e].peer_tag;
  rx[e].up := true;
  for tc: Class do
    rx[e].afc_due[tc] := true;
  end;
end;

-- resume

procedure ResumeStart(e: Side; cut: boolean; split: boolean);
var
  tc: Class;
begin
  faults := faults - 1;
  change_due[e] := false;
  assert tx[e].resume_tag < TAG_SPAN - 1 "resume tag wraps";
  tx[e].resume_tag := tx[e].resume_tag + 1;

  -- the peer may have confirmed the change and apply it later
  if split & rx[1-e].up & !rx[1-e].resuming then
    change_due[1-e] := true;
  end;

  -- an RSS already owed is still sent, the replay behind it is abandoned
  if tx[e].rewind = RSS_DUE then
    tx[e].rewind := CUT_RSS;
  elsif tx[e].rewind = REPLAY then
    tx[e].rewind := (cut ? CUT_RSS : NO_REPLAY);
  elsif cut & (CanSendNew(e, 0) | CanSendNew(e, 1)) then
    -- the cut frame counts as sent and never arrives
    tc := (CanSendNew(e, 1) ? 1 : 0);
    tx[e].consumed[tc] := (tx[e].consumed[tc] + tx[e].size[tc][tx[e].sent[tc] % WINDOW]) % CREDIT_SPAN;
    tx[e].sent[tc] := tx[e].sent[tc] + 1;
    tx[e].rewind := CUT_RSS;
  end;
  undefine tx[e].replay_tc;
  undefine tx[e].replay_next;
  rx[e].resuming := true;
end;

procedure ResumeEnd(e: Side);
begin
  rx[e].resuming := false;
  tx[e].rewind := RSS_DUE;
  undefine tx[e].replay_tc;
  undefine tx[e].replay_next;
  for tc: Class do
    rx[e].afc_due[tc] := true;
  end;
  rx[e].nac_due := true;
end;

-- tags

function Resumes(e: Side; tag: Tag): boolean;
begin
  return rx[e].resuming & tx[e].resume_tag = tag;
end;

function HoldsRequest(d: Side; tag: Tag): boolean;
begin
  return exists i: 0..CHANNEL_DEPTH-1 do
           i < link[d].count & link[d].slot[i].kind = RESUME_REQ & link[d].slot[i].tag = tag
         end;
end;

-- a tag of end e can match only while e resumes under it, since the next resume of e takes a tag
-- that e has never sent. every other copy is undefined, and once none is left on the line the count
-- of e starts again at 0, which no comparison can tell, so that states differing in old tags merge.
procedure ForgetStaleTags();
begin
  for e: Side do
    for i: 0..CHANNEL_DEPTH-1 do
      if i < link[e].count then
        if link[e].slot[i].kind = RESUME_ACK & !isundefined(link[e].slot[i].tag) then
          if !Resumes(e, link[e].slot[i].tag) then
            undefine link[e].slot[i].tag;
          end;
        end;
      end;
    end;

    if !isundefined(tx[1-e].answer_tag) then
      if !Resumes(e, tx[1-e].answer_tag) then
        undefine tx[1-e].answer_tag;
      end;
    end;

    if !isundefined(rx[1-e].peer_tag) then
      if !Resumes(e, rx[1-e].peer_tag) & !HoldsRequest(1-e, rx[1-e].peer_tag) then
        undefine rx[1-e].peer_tag;
      end;
    end;

    if !rx[e].resuming & !Holds(1-e, RESUME_REQ) then
      tx[e].resume_tag := 0;
    end;
  end;
end;

function PeerResumeNew(e: Side; tag: Tag): boolean;
begin
  if isundefined(rx[e].peer_tag) then
    return true;
  end;
  return rx[e].peer_tag != tag;
end;

procedure ResumeRequest(e: Side; tag: Tag);
begin
  tx[e].resume_ack_due := true;
  tx[e].answer_tag := tag;
  change_due[e] := false;
  if rx[e].resuming then
    cover "repeated RESUME_REQ at a resuming end" !PeerResumeNew(e, tag);
    if PeerResumeNew(e, tag) then
      ResumeEnd(e);
    end;
  end;
  rx[e].peer_tag := tag;
end;

-- receive side

procedure ReceiveError(e: Side);
begin
  if !rx[e].discard then
    rx[e].nac_due := true;
    rx[e].discard := true;
  end;
end;

procedure NacReceived(e: Side; m: Message; cut: boolean);
var
  tc: Class;
begin
  -- a NAC during a first-time frame cuts it, so the frame counts as sent but never arrives
  if cut then
    tc := (CanSendNew(e, 1) ? 1 : 0);
    if CanSendNew(e, tc) then
      tx[e].consumed[tc] := (tx[e].consumed[tc] + tx[e].size[tc][tx[e].sent[tc] % WINDOW]) % CREDIT_SPAN;
      tx[e].sent[tc] := tx[e].sent[tc] + 1;
    end;
  end;

  for c: Class do
    Acknowledge(e, c, m.ack[c]);
    rx[e].afc_due[c] := true;
  end;

  tx[e].rewind := RSS_DUE;
  undefine tx[e].replay_tc;
  undefine tx[e].replay_next;
end;

procedure FrameReceived(e: Side; m: Message);
var
  behind: SeqNum;
begin
  behind := (SeqOf(rx[e].expect[m.tc]) + SEQ_SPAN - m.seq) % SEQ_SPAN;

  if behind = 0 then
    assert m.ident = rx[e].expect[m.tc] "frame delivered out of order";
    assert rx[e].held[m.tc] + m.size <= BUFFER "receive buffer overrun";
    rx[e].held[m.tc] := rx[e].held[m.tc] + m.size;
    rx[e].expect[m.tc] := rx[e].expect[m.tc] + 1;
    rx[e].afc_due[m.tc] := true;
    carried[e] := true;
  elsif behind <= WINDOW then
    assert rx[e].expect[m.tc] - m.ident = behind "new frame taken for a duplicate";
    rx[e].afc_due[m.tc] := true;
  else
    ReceiveError(e);
  end;
end;

procedure Deliver(e: Side; m: Message; cut: boolean);
begin
  if !rx[e].up then
    switch m.kind
    case INIT_REQ:
      LinkStart(e, true);
    case INIT_ACK:
      LinkStart(e, false);
    case AFC, NAC, SOS, CORRUPT:
      -- the peer is up and its INIT_ACK was lost
    case RESUME_REQ, RESUME_ACK:
      -- ignored while down
    else
      error "frame or RSS at an end that is down";
    end;

  elsif rx[e].discard then
    switch m.kind
    case NAC:
      if !rx[e].resuming then
        NacReceived(e, m, cut);
      end;
    case RSS, SOS:
      rx[e].discard := false;
    case FRAME, AFC, INIT_REQ, INIT_ACK, RESUME_REQ, RESUME_ACK, CORRUPT:
      -- dropped while discarding
    else
      error "unexpected message while discarding";
    end;

  else
    switch m.kind
    case FRAME:
      FrameReceived(e, m);
    case AFC:
      Acknowledge(e, m.tc, m.ack[m.tc]);
      tx[e].limit[m.tc] := m.limit;
    case NAC:
      if !rx[e].resuming then
        NacReceived(e, m, cut);
      end;
    case RSS, SOS:
      -- a frame cut by RSS is dropped without a NAC
    case INIT_REQ:
      cover "INIT_REQ at a resuming end" rx[e].resuming;
      LinkStart(e, true);
    case INIT_ACK:
      -- answer to a repeated INIT_REQ
    case RESUME_REQ:
      cover "RESUME_REQ absorbed" tx[e].resume_ack_due;
      cover "both ends resume" rx[e].resuming;
      ResumeRequest(e, m.tag);
    case RESUME_ACK:
      -- an up end gets one more for each repeated RESUME_REQ
      if rx[e].resuming then
        cover "answer to an earlier resume" isundefined(m.tag);
        if isundefined(m.tag) then
          -- answers an earlier resume
        elsif m.tag = tx[e].resume_tag then
          cover "resume ends with frames unacknowledged" tx[e].oldest[0] != tx[e].sent[0];
          ResumeEnd(e);
        end;
      end;
    case CORRUPT:
      ReceiveError(e);
    else
      error "unexpected message";
    end;
  end;
end;

-- transmit side

procedure SendNext(e: Side);
var
  m: Message;
  tc: Class;
begin
  undefine m;

  if tx[e].rewind = CUT_RSS then
    m.kind := RSS;
    tx[e].rewind := NO_REPLAY;

  -- INIT_ACK and RESUME_ACK go ahead of the next RESUME_REQ
  elsif rx[e].resuming & !tx[e].init_ack_due & !tx[e].resume_ack_due then
    assert tx[e].rewind = NO_REPLAY "replay while resuming";
    m.kind := RESUME_REQ;
    m.tag := tx[e].resume_tag;

  elsif tx[e].rewind = RSS_DUE then
    m.kind := RSS;
    tx[e].rewind := REPLAY;
    tx[e].replay_tc := 1;
    tx[e].replay_next := tx[e].oldest[1];
    ReplayAdvance(e);

  elsif tx[e].rewind = REPLAY then
    tc := tx[e].replay_tc;
    m.kind := FRAME;
    m.tc := tc;
    m.ident := tx[e].replay_next;
    m.seq := SeqOf(m.ident);
    m.size := tx[e].size[tc][m.ident % WINDOW];
    tx[e].replay_next := tx[e].replay_next + 1;
    ReplayAdvance(e);

  elsif !rx[e].up then
    m.kind := INIT_REQ;

  elsif tx[e].init_ack_due then
    m.kind := INIT_ACK;
    tx[e].init_ack_due := false;

  elsif tx[e].resume_ack_due then
    m.kind := RESUME_ACK;
    if !isundefined(tx[e].answer_tag) then
      m.tag := tx[e].answer_tag;
    end;
    tx[e].resume_ack_due := false;
    undefine tx[e].answer_tag;

  elsif rx[e].nac_due then
    m.kind := NAC;
    for c: Class do
      m.ack[c] := AckSeq(e, c);
    end;
    rx[e].nac_due := false;

  elsif rx[e].afc_due[1] | rx[e].afc_due[0] then
    tc := (rx[e].afc_due[1] ? 1 : 0);
    m.kind := AFC;
    m.tc := tc;
    m.ack[tc] := AckSeq(e, tc);
    m.limit := rx[e].limit[tc];
    rx[e].afc_due[tc] := false;

  else
    tc := (CanSendNew(e, 1) ? 1 : 0);
    assert CanSendNew(e, tc) "transmit with nothing to send";
    m.kind := FRAME;
    m.tc := tc;
    m.ident := tx[e].sent[tc];
    m.seq := SeqOf(m.ident);
    m.size := tx[e].size[tc][m.ident % WINDOW];
    tx[e].consumed[tc] := (tx[e].consumed[tc] + m.size) % CREDIT_SPAN;
    tx[e].sent[tc] := tx[e].sent[tc] + 1;
  end;

  Push(1-e, m);
end;

function HasWork(e: Side): boolean;
begin
  if rx[e].resuming then
    return tx[e].rewind != NO_REPLAY | tx[e].init_ack_due | tx[e].resume_ack_due
         | !Holds(1-e, RESUME_REQ);
  end;
  return tx[e].rewind != NO_REPLAY
       | !rx[e].up & !Holds(1-e, INIT_REQ)
       | tx[e].init_ack_due
       | tx[e].resume_ack_due
       | rx[e].nac_due
       | rx[e].afc_due[0]
       | rx[e].afc_due[1]
       | CanSendNew(e, 0)
       | CanSendNew(e, 1);
end;

function Finished(): boolean;
begin
  return !apart
       & forall e: Side do
           rx[e].up & !rx[e].resuming & !change_due[e]
           & link[e].count = 0 & tx[e].rewind = NO_REPLAY
           & forall tc: Class do
               tx[e].oldest[tc] = tx[e].accepted[tc] & rx[e].held[tc] = 0
               & tx[e].accepted[tc] = Quota(e, tc)
             end
         end;
end;

startstate "both ends down"
begin
  undefine tx;
  undefine rx;
  undefine link;
  for e: Side do
    for tc: Class do
      tx[e].oldest[tc] := 0;
      tx[e].sent[tc] := 0;
      tx[e].accepted[tc] := 0;
      tx[e].consumed[tc] := 0;
      rx[e].expect[tc] := 0;
      rx[e].held[tc] := 0;
      rx[e].limit[tc] := BUFFER;
      rx[e].afc_due[tc] := false;
    end;
    tx[e].rewind := NO_REPLAY;
    tx[e].init_ack_due := false;
    tx[e].resume_ack_due := false;
    tx[e].resume_tag := 0;
    rx[e].up := false;
    rx[e].resuming := false;
    change_due[e] := false;
    rx[e].discard := false;
    rx[e].nac_due := false;
    link[e].count := 0;
    carried[e] := false;
  end;
  faults := FAULT_BUDGET;
  apart := false;
end;

ruleset e: Side do

  rule "send next message"
    Room(1-e) & HasWork(e)
  ==>
  begin
    SendNext(e);
  end;

  -- an SOS matters only to a discarding receiver, so it is sent only then
  rule "send SOS"
    Room(1-e) & rx[1-e].discard & !Holds(1-e, SOS)
  ==>
  var
    m: Message;
  begin
    undefine m;
    m.kind := SOS;
    Push(1-e, m);
  end;

  ruleset cut: boolean do
    rule "receive message"
      link[e].count > 0 & (!cut | link[e].slot[0].kind = NAC)
    ==>
    var
      m: Message;
    begin
      m := link[e].slot[0];
      Pop(e);
      Deliver(e, m, cut);
      ForgetStaleTags();
    end;
  end;

  ruleset tc: Class; size: FrameSize do
    -- take no frame before the first AFC of its class, because every INIT_REQ still in flight
    -- arrives ahead of that AFC and resets the transmit state
    rule "net_tx accepts a frame"
      rx[e].up & !isundefined(tx[e].limit[tc])
      & tx[e].accepted[tc] < Quota(e, tc)
      & tx[e].accepted[tc] < tx[e].oldest[tc] + WINDOW
    ==>
    begin
      tx[e].size[tc][tx[e].accepted[tc] % WINDOW] := size;
      tx[e].accepted[tc] := tx[e].accepted[tc] + 1;
      carried[e] := true;
    end;
  end;

  ruleset tc: Class do
    rule "net_rx frees a credit"
      rx[e].held[tc] > 0
    ==>
    begin
      rx[e].held[tc] := rx[e].held[tc] - 1;
      rx[e].limit[tc] := (rx[e].limit[tc] + 1) % CREDIT_SPAN;
      rx[e].afc_due[tc] := true;
    end;
  end;

  rule "replay timer expires"
    rx[e].up & !rx[e].resuming & tx[e].rewind = NO_REPLAY & Settled(e)
    & exists tc: Class do tx[e].oldest[tc] != tx[e].sent[tc] end
  ==>
  begin
    tx[e].rewind := RSS_DUE;
  end;

  -- a class with no AFC since link start polls as well, because net_tx takes none of its frames
  ruleset tc: Class do
    rule "credit poll sends NAC"
      e = X & rx[e].up & !rx[e].resuming & !rx[e].nac_due & Settled(e)
      & tx[e].oldest[tc] = tx[e].sent[tc]
      & (isundefined(tx[e].limit[tc])
         | Waiting(e, tc) & Available(e, tc) < tx[e].size[tc][tx[e].sent[tc] % WINDOW])
    ==>
    begin
      cover "credit poll" true;
      rx[e].nac_due := true;
    end;
  end;

  -- a failure may come with tokens of an earlier link start or resume still on the line
  ruleset cut: boolean; split: boolean do
    rule "handshake fails"
      faults > 0 & rx[e].up & !rx[e].resuming
    ==>
    begin
      ResumeStart(e, cut, split);
    end;
  end;

  -- both apply and step only in burst-off, when nothing is on the line
  rule "confirmed mode change applied"
    change_due[e] & link[e].count = 0 & link[1-e].count = 0
  ==>
  begin
    change_due[e] := false;
    apart := true;
  end;

  rule "mode search steps away"
    rx[e].resuming & !apart & Settled(e)
  ==>
  begin
    apart := true;
  end;

  -- faults on the channel into e
  rule "corrupt message"
    faults > 0 & link[e].count > 0 & link[e].slot[0].kind != CORRUPT
  ==>
  begin
    cover "NAC from a discarding end corrupted" link[e].slot[0].kind = NAC & rx[1-e].discard;
    undefine link[e].slot[0];
    link[e].slot[0].kind := CORRUPT;
    faults := faults - 1;
    ForgetStaleTags();
  end;

  rule "drop message"
    faults > 0 & link[e].count > 0
  ==>
  begin
    cover "credit AFC lost" link[e].slot[0].kind = AFC & !Waiting(e, link[e].slot[0].tc);
    Pop(e);
    faults := faults - 1;
    ForgetStaleTags();
  end;

end;

-- the run ends here, and a state with no rule enabled is a deadlock
rule "all frames delivered"
  Finished() & !HasWork(X) & !HasWork(1-X)
==>
begin
end;

rule "mode search meets the peer"
  apart & (rx[0].resuming | rx[1].resuming)
==>
begin
  apart := false;
end;

rule "faults end"
  faults > 0
==>
begin
  faults := 0;
end;

ruleset e: Side; tc: Class do

  invariant "no frame dropped before it is delivered"
    tx[e].oldest[tc] <= rx[1-e].expect[tc];

  invariant "frames stay in order within the window"
    Ordered(e, tc);

  invariant "credits owned once"
    rx[1-e].up -> rx[1-e].held[tc] + InFlight(e, tc) + Available(e, tc) <= BUFFER;

end;

cover "both ends discard"
  rx[0].discard & rx[1].discard;

cover "modes differ with frames unacknowledged"
  apart & tx[X].oldest[0] != tx[X].sent[0];

liveness "every accepted frame is delivered and freed once faults end"
  faults = 0 & Finished();
