-- ============================================================================
-- fes_switch_msgs.m : calendar switch messages between two shims
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
-- The requester switches its transmit calendar and the answerer its receive
-- calendar. Three PHYs of a direction move together and the fourth moves
-- alone. The votes only ask for three of four or for all four, so every
-- sequence of vote results over four free PHYs is also reached this way.
-- Without REQUESTER_CANCELS the requester never cancels or resets, so every
-- request must complete by a flip.
const
  HOLD_ANSWER        : true;
  CANCEL_HOLDOFF     : true;
  LOCK_LOSS_ANSWERED : true;
  ARM_KEEPS_REQUEST  : true;
  CR_SEEN_ON_ACTIVE  : true;
  ARMED_LOCKS_BOTH   : true;
  READY_WAITS        : true;
  REQUESTER_CANCELS  : true;

type
  phys_t     : enum { TRIO, SINGLE };
  calendar_t : 0..1;
  token_t    : scalarset(2);
  count_t    : 0..4;
  tx_state_t : enum { IDLE, WAIT_CA_LOW, WAIT_CA, CA_SEEN, LATCHED };

  -- Frame from the requester, after_cancel marking one sent in a hold-off
  request_frame_t : record
    mfs          : boolean;
    use_start    : boolean;
    after_cancel : boolean;
    c            : calendar_t;
    cr           : boolean;
    token        : token_t;
  end;

  request_line_t : record
    full  : boolean;
    frame : request_frame_t;
    read  : array [phys_t] of boolean;
  end;

  -- Frame from the answerer, after_low marking one sent once CR low was taken
  answer_line_t : record
    full      : boolean;
    ca        : boolean;
    after_low : boolean;
    read      : array [phys_t] of boolean;
  end;

  -- Field of the last CRC-good frame
  field_t : record
    valid : boolean;
    value : boolean;
  end;

  -- CR of the last CRC-good frame, with the C of that frame
  cr_field_t : record
    valid : boolean;
    value : boolean;
    c     : calendar_t;
  end;

  -- Multiframe start written into the deskew buffer
  start_t : record
    written : boolean;
    c       : calendar_t;
  end;

  requester_t : record
    tx_state    : tx_state_t;
    tx_active   : calendar_t;
    frame_next  : 0..1;
    tx_calendar : array [calendar_t] of token_t;
    ca_fields   : array [phys_t] of field_t;
    holdoff     : boolean;
    quiet       : array [phys_t] of boolean;
    fresh       : boolean;
    completed   : boolean;
    ca_at_reset : boolean;
  end;

  answerer_t : record
    rx_active   : calendar_t;
    ca          : boolean;
    answered    : boolean;
    release     : boolean;
    flipped     : boolean;
    arming      : boolean;
    window      : boolean;
    cr_low      : boolean;
    rx_calendar : array [calendar_t] of token_t;
    cr_fields   : array [phys_t] of cr_field_t;
    starts      : array [phys_t] of start_t;
    start_c     : calendar_t;
    start_token : token_t;
  end;

var
  requester    : requester_t;
  answerer     : answerer_t;
  request_line : request_line_t;
  answer_line  : answer_line_t;

-- ----------------------------------------------------------------------------
-- Votes over the four PHYs
-- ----------------------------------------------------------------------------
function weight(p : phys_t) : count_t;
begin
  if p = TRIO then
    return 3;
  end;
  return 1;
end;

-- CR high counts every PHY whatever its C, and decides CR low
function cr_high() : boolean;
var
  count : count_t;
begin
  count := 0;
  for p : phys_t do
    if answerer.cr_fields[p].valid & answerer.cr_fields[p].value then
      count := count + weight(p);
    end;
  end;
  return count >= 3;
end;

-- CR seen counts only PHYs whose frame was sent on our receive calendar, so a
-- CR kept from before a far-end flip that we have followed is not answered.
function cr_seen() : boolean;
var
  count : count_t;
begin
  count := 0;
  for p : phys_t do
    if answerer.cr_fields[p].valid & answerer.cr_fields[p].value
       & (CR_SEEN_ON_ACTIVE -> answerer.cr_fields[p].c = answerer.rx_active) then
      count := count + weight(p);
    end;
  end;
  return count >= 3;
end;

function all_ca(value : boolean) : boolean;
begin
  for p : phys_t do
    if !requester.ca_fields[p].valid | requester.ca_fields[p].value != value then
      return false;
    end;
  end;
  return true;
end;

function c_ones() : count_t;
var
  count : count_t;
begin
  count := 0;
  for p : phys_t do
    if answerer.starts[p].c = 1 then
      count := count + weight(p);
    end;
  end;
  return count;
end;

function all_written() : boolean;
begin
  for p : phys_t do
    if !answerer.starts[p].written then
      return false;
    end;
  end;
  return true;
end;

function standby_sent() : token_t;
begin
  return requester.tx_calendar[1 - requester.tx_active];
end;

-- ----------------------------------------------------------------------------
-- Clearing
-- ----------------------------------------------------------------------------
procedure clear_starts();
begin
  for p : phys_t do
    answerer.starts[p].written := false;
    undefine answerer.starts[p].c;
  end;
  undefine answerer.start_c;
  undefine answerer.start_token;
end;

procedure clear_request_line();
begin
  request_line.full := false;
  undefine request_line.frame;
  for p : phys_t do
    request_line.read[p] := false;
  end;
end;

procedure clear_answer_line();
begin
  answer_line.full := false;
  undefine answer_line.ca;
  undefine answer_line.after_low;
  for p : phys_t do
    answer_line.read[p] := false;
  end;
end;

procedure release_answer();
begin
  answerer.answered := false;
  answerer.release := false;
  answerer.flipped := false;
end;

-- Lock loss on every PHY of the answerer, which arms again
procedure answerer_relock();
begin
  for p : phys_t do
    answerer.cr_fields[p].valid := false;
    undefine answerer.cr_fields[p].value;
    undefine answerer.cr_fields[p].c;
  end;
  clear_starts();

  -- The far end can still flip on our CA while it is sent, or in the window
  -- after our core reset. Any other answer is dropped at the arm, so a
  -- request that was never answered stays open.
  if LOCK_LOSS_ANSWERED then
    if ARM_KEEPS_REQUEST then
      answerer.answered := answerer.ca | answerer.window;
    else
      answerer.answered := true;
    end;
    answerer.release := false;
    answerer.flipped := false;
  end;
  if request_line.full & request_line.frame.mfs then
    request_line.frame.use_start := false;
  end;
  answerer.arming := true;
end;

procedure end_holdoff();
begin
  requester.holdoff := false;
  for p : phys_t do
    undefine requester.quiet[p];
  end;
  undefine answerer.cr_low;
end;

-- A cancel or a reset holds off the next request until the far end has
-- surely taken CR low and the CA sent after that is seen low on every PHY
procedure start_holdoff();
begin
  if CANCEL_HOLDOFF then
    requester.holdoff := true;
    for p : phys_t do
      requester.quiet[p] := false;
    end;
    answerer.cr_low := false;
    if answer_line.full then
      answer_line.after_low := false;
    end;
    if request_line.full then
      request_line.frame.after_cancel := false;
    end;
  end;
end;

procedure requester_relock();
begin
  for p : phys_t do
    requester.ca_fields[p].valid := false;
    undefine requester.ca_fields[p].value;
  end;
end;

procedure reset_requester();
begin
  requester.tx_state := IDLE;
  requester.tx_active := 0;
  requester.frame_next := 0;
  requester.fresh := false;
  requester.completed := true;
  requester.ca_at_reset := false;
  requester_relock();
  end_holdoff();
  start_holdoff();
end;

procedure reset_answerer();
begin
  answerer.rx_active := 0;
  answerer.ca := false;
  answerer.window := ARM_KEEPS_REQUEST;
  release_answer();
  answerer_relock();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------
ruleset content : token_t do
  startstate "both ends on calendar A"
  begin
    clear_request_line();
    clear_answer_line();
    reset_requester();
    reset_answerer();
    for c : calendar_t do
      requester.tx_calendar[c] := content;
      answerer.rx_calendar[c] := content;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------------
rule "software TX_REQUEST"
  requester.tx_state = IDLE & !requester.holdoff
==>
begin
  requester.tx_state := WAIT_CA_LOW;
  requester.fresh := false;
  requester.completed := false;
end;

rule "software TX_CANCEL"
  REQUESTER_CANCELS
  & (requester.tx_state = WAIT_CA_LOW | requester.tx_state = WAIT_CA | requester.tx_state = CA_SEEN)
==>
begin
  requester.tx_state := IDLE;
  requester.fresh := false;
  requester.ca_at_reset := false;
  start_holdoff();
end;

-- Writes to the standby transmit calendar are refused from request to flip
ruleset content : token_t do
  rule "software writes standby transmit calendar"
    requester.tx_state = IDLE & standby_sent() != content
  ==>
  begin
    requester.tx_calendar[1 - requester.tx_active] := content;
  end;
end;

rule "requester sees CA low on all PHYs"
  requester.tx_state = WAIT_CA_LOW & all_ca(false)
==>
begin
  requester.tx_state := WAIT_CA;
end;

rule "requester sees CA on all PHYs"
  requester.tx_state = WAIT_CA & all_ca(true)
==>
begin
  requester.tx_state := CA_SEEN;
end;

-- The boundary and the frame are one step, because the phy samples C and CR
-- at the mfs hole that the sequencer issues at the boundary.
rule "requester sends a frame"
  !request_line.full
==>
var
  frame : request_frame_t;
begin
  frame.mfs := requester.frame_next = 0;
  if frame.mfs then
    if requester.tx_state = LATCHED then
      assert requester.fresh "flip without a fresh CA";
      requester.tx_active := 1 - requester.tx_active;
      requester.tx_state := IDLE;
      requester.completed := true;
      requester.fresh := false;
      requester.ca_at_reset := false;
    elsif requester.tx_state = CA_SEEN then
      requester.tx_state := LATCHED;
    end;
    frame.use_start := true;
    frame.token := requester.tx_calendar[requester.tx_active];
  else
    undefine frame.use_start;
    undefine frame.token;
  end;
  frame.c := requester.tx_active;
  frame.cr := requester.tx_state != IDLE;
  if requester.holdoff then
    frame.after_cancel := true;
  else
    undefine frame.after_cancel;
  end;
  request_line.frame := frame;
  request_line.full := true;
  requester.frame_next := 1 - requester.frame_next;
end;

-- ----------------------------------------------------------------------------
-- Lines
-- ----------------------------------------------------------------------------
-- CR and C of a CRC-good frame
procedure take_cr_field(p : phys_t);
begin
  answerer.cr_fields[p].valid := true;
  answerer.cr_fields[p].value := request_line.frame.cr;
  answerer.cr_fields[p].c := request_line.frame.c;
end;

-- outcome 0 takes the frame, 1 fails its CRC, 2 also inverts the C bit of a
-- multiframe start on the single PHY. A start is written only after the read
-- side has passed the previous one, because the buffer is shorter than a
-- multiframe.
ruleset p : phys_t; outcome : 0..2 do

  rule "answerer PHY reads a frame"
    request_line.full & !request_line.read[p]
    & (outcome != 2 | (request_line.frame.mfs & p = SINGLE))
    & (!request_line.frame.mfs | !request_line.frame.use_start | !answerer.starts[p].written)
  ==>
  var
    drained : boolean;
  begin
    request_line.read[p] := true;
    if outcome = 0 then
      take_cr_field(p);
      if requester.holdoff & request_line.frame.after_cancel & p = TRIO then
        answerer.cr_low := true;
      end;
    end;

    if request_line.frame.mfs & request_line.frame.use_start then
      answerer.starts[p].written := true;
      answerer.starts[p].c := request_line.frame.c;
      if outcome = 2 then
        answerer.starts[p].c := 1 - request_line.frame.c;
      end;
      answerer.start_c := request_line.frame.c;
      answerer.start_token := request_line.frame.token;
    end;

    drained := true;
    for q : phys_t do
      if !request_line.read[q] then
        drained := false;
      end;
    end;
    if drained then
      clear_request_line();
    end;
  end;

  -- A repeated frame rewrites the field of the frame read last
  rule "answerer PHY reads its frame again"
    request_line.full & request_line.read[p] & outcome = 0
  ==>
  begin
    take_cr_field(p);
  end;

end;

ruleset p : phys_t; outcome : 0..1 do

  rule "requester PHY reads a frame"
    answer_line.full & !answer_line.read[p]
  ==>
  var
    drained : boolean;
  begin
    answer_line.read[p] := true;
    if outcome = 0 then
      requester.ca_fields[p].valid := true;
      requester.ca_fields[p].value := answer_line.ca;
      if requester.holdoff & answer_line.after_low & !answer_line.ca then
        requester.quiet[p] := true;
        if forall q : phys_t do requester.quiet[q] end then
          end_holdoff();
        end;
      end;
    end;

    drained := true;
    for q : phys_t do
      if !answer_line.read[q] then
        drained := false;
      end;
    end;
    if drained then
      clear_answer_line();
    end;
  end;

  rule "requester PHY reads its frame again"
    answer_line.full & answer_line.read[p] & outcome = 0
  ==>
  begin
    requester.ca_fields[p].valid := true;
    requester.ca_fields[p].value := answer_line.ca;
  end;

end;

-- ----------------------------------------------------------------------------
-- Answerer
-- ----------------------------------------------------------------------------
rule "answerer sends a frame"
  !answer_line.full
==>
begin
  answer_line.ca := answerer.ca;
  if requester.holdoff then
    answer_line.after_low := answerer.cr_low;
  else
    undefine answer_line.after_low;
  end;
  answer_line.full := true;
end;

-- Writes to the standby receive calendar are refused while answered. An arm
-- leaves the receive side answered where the far end may still act on an
-- answer given before it. From an arm until its first address 0 both receive
-- calendars are refused, because that vote may take either into use. The
-- active one is always refused here, since the receive side stays enabled.
ruleset content : token_t do
  rule "software writes standby receive calendar"
    !answerer.answered & (ARMED_LOCKS_BOTH -> !answerer.arming)
    & answerer.rx_calendar[1 - answerer.rx_active] != content
  ==>
  begin
    answerer.rx_calendar[1 - answerer.rx_active] := content;
  end;
end;

-- Software marks the standby ready only once it holds the new calendar. The
-- command is refused until the first multiframe after an arm, because the
-- standby calendar is not known before it.
rule "software RX_READY"
  cr_seen() & !answerer.ca & (READY_WAITS -> !answerer.answered & !answerer.arming)
  & answerer.rx_calendar[1 - answerer.rx_active] = standby_sent()
==>
begin
  answerer.ca := true;
  answerer.answered := true;
  answerer.release := false;
  answerer.flipped := false;
  if requester.tx_state != IDLE then
    requester.fresh := true;
  end;
end;

rule "answerer sees CR low"
  answerer.answered & !answerer.release & !cr_high()
  & (LOCK_LOSS_ANSWERED -> forall p : phys_t do answerer.cr_fields[p].valid end)
==>
begin
  answerer.ca := false;
  if HOLD_ANSWER & !answerer.flipped then
    answerer.release := true;
  else
    release_answer();
  end;
end;

-- The window after our core reset is modelled by its effect. It closes only
-- once the far end holds no CA_SEEN or LATCHED on a CA sent before the reset
-- and the receive select has followed the far end's calendar since the arm,
-- so a flip on that CA has been taken. An answer that CA still backs waits
-- for CR low.
rule "answerer reset window closes"
  answerer.window & !requester.ca_at_reset & !answerer.arming
  & answerer.rx_active = requester.tx_active
==>
begin
  answerer.window := false;
  if !answerer.ca then
    release_answer();
  end;
end;

-- Read side reaches address 0 of a multiframe on all four PHYs
rule "answerer multiframe boundary"
  all_written()
==>
var
  carried : calendar_t;
begin
  if c_ones() >= 3 then
    carried := 1;
  else
    carried := 0;
  end;

  if answerer.arming then
    answerer.rx_active := carried;
    answerer.arming := false;
  elsif carried != answerer.rx_active then
    assert answerer.answered "C changed without our answer";
    answerer.rx_active := carried;
    answerer.flipped := true;
  end;

  assert answerer.rx_active = answerer.start_c "ends disagree on the calendar in use";
  assert answerer.rx_calendar[answerer.rx_active] = answerer.start_token
    "receive calendar differs from the one sent";

  if answerer.release then
    release_answer();
  end;
  clear_starts();
end;

-- ----------------------------------------------------------------------------
-- Reset of one end alone
-- ----------------------------------------------------------------------------
-- The other end sees the stream restart, loses lock on every PHY and re-arms.
-- Software programs the reset end to match the other end before enabling it.
rule "core reset of the requester"
  REQUESTER_CANCELS
==>
begin
  reset_requester();
  clear_request_line();
  answerer_relock();
  for c : calendar_t do
    requester.tx_calendar[c] := answerer.rx_calendar[c];
  end;
end;

rule "core reset of the answerer"
  true
==>
begin
  if requester.tx_state != CA_SEEN & requester.tx_state != LATCHED then
    requester.fresh := false;
  end;
  requester.ca_at_reset := ARM_KEEPS_REQUEST
    & (requester.tx_state = CA_SEEN | requester.tx_state = LATCHED);
  reset_answerer();
  clear_answer_line();
  requester_relock();
  for c : calendar_t do
    answerer.rx_calendar[c] := requester.tx_calendar[c];
  end;
end;

-- A line fault drops the lock of every PHY of the answerer, which arms again
-- while the requester runs on.
rule "answerer loses lock"
  true
==>
begin
  answerer_relock();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "CA only while answered"
  answerer.ca -> answerer.answered;

liveness "a requested switch can always complete"
  requester.completed & requester.tx_state = IDLE;
