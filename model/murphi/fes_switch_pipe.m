-- ============================================================================
-- fes_switch_pipe.m : calendar switch pipeline of the top, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
-- A multiframe is cut down to MF_WORDS words. TX_DEPTH and RX_DEPTH are the
-- register stages from the sequencer and from the read strobe to the mapper
-- ports, and COPIES the select copies, one for each group of slots.
const
  MF_WORDS         : 3;
  TX_DEPTH         : 3;
  RX_DEPTH         : 4;
  COPIES           : 2;
  COPY_FROM_WORD   : true;
  SELECT_AT_STROBE : true;

type
  calendar_t : 0..1;
  word_t     : 0..MF_WORDS - 1;
  copy_t     : 0..COPIES - 1;
  tx_stage_t : 0..TX_DEPTH - 1;
  rx_stage_t : 0..RX_DEPTH - 1;
  tx_state_t : enum { IDLE, WAIT_CA_LOW, WAIT_CA, CA_SEEN, LATCHED };

  -- A transmit word in flight, with the C of its own multiframe
  tx_slot_t : record
    valid : boolean;
    cbit  : calendar_t;
    owner : calendar_t;
  end;

  -- A read word in flight and its select
  rx_slot_t : record
    valid  : boolean;
    owner  : calendar_t;
    select : calendar_t;
  end;

var
  -- transmit
  tx_enable   : boolean;
  tx_state    : tx_state_t;
  tx_active   : calendar_t;
  tx_word     : word_t;
  tx_mf_c     : calendar_t;
  tx_pipe     : array [tx_stage_t] of tx_slot_t;
  tx_copy     : array [copy_t] of calendar_t;
  flips       : 0..1;

  -- receive
  rx_running  : boolean;
  rx_active   : calendar_t;
  answered    : boolean;
  rd_word     : word_t;
  far_c       : calendar_t;
  far_next    : calendar_t;
  rx_pipe     : array [rx_stage_t] of rx_slot_t;

-- ----------------------------------------------------------------------------
-- Clearing
-- ----------------------------------------------------------------------------
procedure clear_tx_slot(s : tx_stage_t);
begin
  tx_pipe[s].valid := false;
  undefine tx_pipe[s].cbit;
  undefine tx_pipe[s].owner;
end;

procedure clear_rx_slot(s : rx_stage_t);
begin
  rx_pipe[s].valid := false;
  undefine rx_pipe[s].owner;
  undefine rx_pipe[s].select;
end;

startstate "reset"
begin
  tx_enable := false;
  tx_state := IDLE;
  tx_active := 0;
  tx_word := 0;
  undefine tx_mf_c;
  for s : tx_stage_t do
    clear_tx_slot(s);
  end;
  for i : copy_t do
    tx_copy[i] := 0;
  end;
  flips := 0;

  rx_running := false;
  rx_active := 0;
  answered := false;
  rd_word := 0;
  far_c := 0;
  far_next := 0;
  for s : rx_stage_t do
    clear_rx_slot(s);
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- The inputs of a cycle are chosen freely: software commands, the CA seen on
-- all four PHYs, whether the pace carries a word, whether the read strobe is
-- held back for a low fill, and the far end's calendar for the next
-- multiframe it sends.
ruleset carry : boolean; command : 0..3; ca_low : boolean; ca_high : boolean;
        strobe : boolean; far_flip : boolean; answer : boolean do
rule "cycle"
  !(ca_low & ca_high)
==>
var
  boundary    : boolean;
  cancel      : boolean;
  next_state  : tx_state_t;
  next_active : calendar_t;
  issue       : tx_slot_t;
  read        : rx_slot_t;
begin
  -- ------------------------------------------------------------------------
  -- Mapper ports, checked before the registers move
  -- ------------------------------------------------------------------------
  if tx_pipe[TX_DEPTH - 1].valid then
    assert tx_pipe[TX_DEPTH - 1].cbit = tx_pipe[TX_DEPTH - 1].owner "word sent with the C of another multiframe";
    for i : copy_t do
      assert tx_copy[i] = tx_pipe[TX_DEPTH - 1].owner "select copy steers a word of another multiframe";
    end;
  end;
  if rx_pipe[RX_DEPTH - 1].valid then
    if SELECT_AT_STROBE then
      assert rx_pipe[RX_DEPTH - 1].select = rx_pipe[RX_DEPTH - 1].owner "read word demapped with the wrong calendar";
    else
      assert rx_active = rx_pipe[RX_DEPTH - 1].owner "read word demapped with the wrong calendar";
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Transmit switch and sequencer
  -- ------------------------------------------------------------------------
  -- command 1 is TX_REQUEST, 2 TX_CANCEL, 3 clears tx_enable (0 sets it)
  boundary := tx_enable & carry & tx_word = 0;
  cancel := command = 2 & (tx_state = WAIT_CA_LOW | tx_state = WAIT_CA | tx_state = CA_SEEN);
  next_state := tx_state;
  next_active := tx_active;

  if command = 3 then
    next_state := IDLE;
  elsif cancel then
    next_state := IDLE;
  elsif command = 1 & tx_state = IDLE & tx_enable then
    next_state := WAIT_CA_LOW;
  elsif tx_state = WAIT_CA_LOW & ca_low then
    next_state := WAIT_CA;
  elsif tx_state = WAIT_CA & ca_high then
    next_state := CA_SEEN;
  end;

  if boundary & command != 3 then
    if tx_state = LATCHED then
      next_active := 1 - tx_active;
      next_state := IDLE;
      flips := 1;
    elsif tx_state = CA_SEEN & !cancel then
      next_state := LATCHED;
    end;
  end;

  if cancel & boundary then
    assert next_state = IDLE & next_active = tx_active "cancel lost to the latch boundary";
  end;

  -- Issue stage: the mfs word carries the C that the boundary has just decided
  issue.valid := tx_enable & carry;
  if issue.valid then
    if tx_word = 0 then
      issue.cbit := next_active;
      tx_mf_c := next_active;
    else
      issue.cbit := tx_active;
    end;
    issue.owner := tx_mf_c;
  else
    undefine issue.cbit;
    undefine issue.owner;
  end;

  -- Select copies for the word that reaches the mapper next cycle
  if tx_pipe[TX_DEPTH - 2].valid then
    for i : copy_t do
      if COPY_FROM_WORD then
        tx_copy[i] := tx_pipe[TX_DEPTH - 2].cbit;
      else
        tx_copy[i] := tx_active;
      end;
    end;
  end;

  for k : 1..TX_DEPTH - 1 do
    tx_pipe[TX_DEPTH - k] := tx_pipe[TX_DEPTH - 1 - k];
  end;
  if issue.valid then
    tx_pipe[0] := issue;
  else
    clear_tx_slot(0);
  end;

  if command = 3 then
    tx_enable := false;
    tx_word := 0;
    undefine tx_mf_c;
  elsif command = 0 & !tx_enable then
    tx_enable := true;
    tx_word := 0;
  elsif issue.valid then
    tx_word := (tx_word + 1) % MF_WORDS;
  end;
  tx_state := next_state;
  tx_active := next_active;

  -- ------------------------------------------------------------------------
  -- Receive select and read strobe
  -- ------------------------------------------------------------------------
  -- The select for word 0 is decided before its strobe from the C written at
  -- address 0, and then travels with the strobe.
  if strobe then
    if rd_word = 0 then
      if !rx_running then
        rx_active := far_c;
        rx_running := true;
      elsif far_c != rx_active then
        assert answered "C changed without our answer";
        rx_active := far_c;
        answered := false;
      end;
    end;
    read.valid := true;
    read.owner := far_c;
    read.select := rx_active;
    rd_word := (rd_word + 1) % MF_WORDS;
    if rd_word = 0 then
      far_c := far_next;
    end;
  else
    read.valid := false;
    undefine read.owner;
    undefine read.select;
  end;

  for k : 1..RX_DEPTH - 1 do
    rx_pipe[RX_DEPTH - k] := rx_pipe[RX_DEPTH - 1 - k];
  end;
  rx_pipe[0] := read;

  -- The far end changes C only with our answer, which is kept until the
  -- select has followed
  if far_flip & answered & far_next = far_c & far_c = rx_active then
    far_next := 1 - far_c;
  end;
  if answer & far_next = far_c & far_c = rx_active then
    answered := true;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
liveness "a requested switch can flip"
  flips = 1;
