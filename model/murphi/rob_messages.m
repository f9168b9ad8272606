-- Bangweulu-ROB message protocol

const
  CONTRIBUTORS : 2;
  BANKS : 2;
  WINDOW : 2;
  BEATS : 2;
  NETWORK : 1;

  -- Sequences are held as offsets from B - 1: offset 0 is the sequence
  -- just sent, 1 is B, WINDOW is the last in the window and EDGE the first
  -- beyond it.
  BEHIND : 0;
  EDGE : WINDOW + 1;

  -- 0 as specified; 1 slot complete on its last beat; 2 timer starts at
  -- window entry; 3 a request for an unsent sequence is an error; 4 the
  -- contributors' streams end at the window edge
  VARIANT : 0;

type
  contributor_t : scalarset(CONTRIBUTORS);
  bank_t : 0..BANKS-1;
  beat_t : 0..BEATS-1;
  offset_t : BEHIND..EDGE;
  place_t : scalarset(NETWORK);

  message_t : record
    valid : boolean;
    ahead : boolean;
    contributor : contributor_t;
    offset : offset_t;
    beat : beat_t;
  end;

  sender_t : record
    far : boolean;
    packet : offset_t;
    next_beat : 0..BEATS;
    resending : boolean;
    resend_bank : bank_t;
  end;

  row_t : record
    offset : offset_t;
    mask : array [contributor_t] of array [beat_t] of boolean;
    last_seen : array [contributor_t] of boolean;
    data : array [contributor_t] of array [beat_t] of offset_t;
  end;

  report_t : record
    valid : boolean;
    bank : bank_t;
    offset : offset_t;
    missing : array [contributor_t] of boolean;
  end;

var
  next_bank : bank_t;
  seen : offset_t;
  rows : array [bank_t] of row_t;
  report : report_t;
  senders : array [contributor_t] of sender_t;
  network : array [place_t] of message_t;

-- Contributor view

function reached(c : contributor_t; offset : offset_t) : boolean;
begin
  if senders[c].far then
    return true;
  end;
  return offset < senders[c].packet |
         (offset = senders[c].packet & senders[c].next_beat > 0);
end;

function anyone_reached(offset : offset_t) : boolean;
begin
  return exists c : contributor_t do reached(c, offset) endexists;
end;

-- Bank view

function slot_complete(b : bank_t; c : contributor_t) : boolean;
begin
  if VARIANT = 1 then
    return rows[b].last_seen[c];
  end;
  return forall k : beat_t do rows[b].mask[c][k] endforall;
end;

function row_complete(b : bank_t) : boolean;
begin
  return forall c : contributor_t do slot_complete(b, c) endforall;
end;

function timer_running(b : bank_t) : boolean;
begin
  return !row_complete(b) & (VARIANT = 2 | rows[b].offset <= seen);
end;

procedure clear_row(b : bank_t);
begin
  rows[b].offset := WINDOW;
  for c : contributor_t do
    rows[b].last_seen[c] := false;
    for k : beat_t do
      rows[b].mask[c][k] := false;
      undefine rows[b].data[c][k];
    end;
  end;
end;

function network_room() : boolean;
begin
  return exists p : place_t do !network[p].valid endexists;
end;

procedure send_beat(c : contributor_t; offset : offset_t; k : beat_t);
var done : boolean;
begin
  done := false;
  for p : place_t do
    if !done & !network[p].valid then
      network[p].valid := true;
      network[p].ahead := false;
      network[p].contributor := c;
      network[p].offset := offset;
      network[p].beat := k;
      done := true;
    end;
  end;
  assert done "network full";
end;

-- Shift every held sequence down by one as B advances. Whatever falls
-- below BEHIND is dropped, which stands for the network's lifetime being
-- far below half the sequence space.
procedure advance();
begin
  next_bank := (next_bank + 1) % BANKS;
  if seen > BEHIND then
    seen := seen - 1;
  end;

  for b : bank_t do
    if rows[b].offset > 1 then
      rows[b].offset := rows[b].offset - 1;
      for c : contributor_t do
        for k : beat_t do
          if !isundefined(rows[b].data[c][k]) then
            rows[b].data[c][k] := rows[b].data[c][k] - 1;
          end;
        end;
      end;
    end;
  end;

  for p : place_t do
    if network[p].valid & !network[p].ahead then
      if network[p].offset = BEHIND then
        undefine network[p];
        network[p].valid := false;
      else
        network[p].offset := network[p].offset - 1;
      end;
    end;
  end;

  if report.valid then
    if report.offset = BEHIND then
      undefine report;
      report.valid := false;
    else
      report.offset := report.offset - 1;
    end;
  end;

  for c : contributor_t do
    if !senders[c].far then
      assert senders[c].packet > BEHIND "contributor left behind";
      senders[c].packet := senders[c].packet - 1;
    end;
  end;
end;

startstate
begin
  next_bank := 0;
  seen := BEHIND;
  for b : bank_t do
    undefine rows[b];
    clear_row(b);
    rows[b].offset := 1 + b;
  end;
  undefine report;
  report.valid := false;
  for c : contributor_t do
    undefine senders[c];
    senders[c].far := false;
    senders[c].packet := 1;
    senders[c].next_beat := 0;
    senders[c].resending := false;
  end;
  for p : place_t do
    undefine network[p];
    network[p].valid := false;
  end;
end;

-- Contributors

ruleset c : contributor_t do

  rule "send a fresh beat"
    !senders[c].far & senders[c].next_beat < BEATS & network_room()
  ==>
  begin
    send_beat(c, senders[c].packet, senders[c].next_beat);
    senders[c].next_beat := senders[c].next_beat + 1;
  end;

  rule "start the next packet"
    !senders[c].far & senders[c].next_beat = BEATS & senders[c].packet < EDGE
  ==>
  begin
    senders[c].packet := senders[c].packet + 1;
    senders[c].next_beat := 0;
  end;

  -- A contributor at the window edge may run far ahead. Its later
  -- sequences are all dropped beyond the window, so from then on it sends
  -- only beats far ahead, which raise SEEN_SEQ, and retransmissions.
  rule "run far ahead"
    VARIANT != 4 & !senders[c].far & senders[c].next_beat = BEATS &
    senders[c].packet = EDGE
  ==>
  begin
    senders[c].far := true;
    undefine senders[c].packet;
    undefine senders[c].next_beat;
  end;

  rule "send a beat far ahead"
    senders[c].far & network_room()
  ==>
  var done : boolean;
  begin
    done := false;
    for p : place_t do
      if !done & !network[p].valid then
        network[p].valid := true;
        network[p].ahead := true;
        done := true;
      end;
    end;
  end;

  ruleset k : beat_t do
    rule "resend a beat"
      senders[c].resending & network_room()
    ==>
    begin
      send_beat(c, rows[senders[c].resend_bank].offset, k);
    end;
  endruleset;

  rule "finish a retransmission"
    senders[c].resending
  ==>
  begin
    senders[c].resending := false;
    undefine senders[c].resend_bank;
  end;

endruleset;

-- Network

ruleset p : place_t do

  rule "lose a beat"
    network[p].valid
  ==>
  begin
    undefine network[p];
    network[p].valid := false;
  end;

  rule "present a beat"
    network[p].valid
  ==>
  var message : message_t;
  var b : bank_t;
  begin
    message := network[p];
    undefine network[p];
    network[p].valid := false;

    if message.ahead then
      -- raise SEEN_SEQ as far as the model reaches
      seen := EDGE;
    else
      -- raise SEEN_SEQ
      if message.offset > seen then
        seen := message.offset;
      end;

      -- window rules
      b := (next_bank + message.offset + BANKS - 1) % BANKS;
      if rows[b].offset = message.offset & !row_complete(b) &
         (VARIANT = 1 | !rows[b].mask[message.contributor][message.beat]) then

        -- ownership
        assert message.offset >= 1 & message.offset <= WINDOW "beat accepted outside the window";
        assert VARIANT = 1 | isundefined(rows[b].data[message.contributor][message.beat])
          "slot written twice";

        rows[b].mask[message.contributor][message.beat] := true;
        rows[b].data[message.contributor][message.beat] := message.offset;
        if message.beat = BEATS - 1 then
          rows[b].last_seen[message.contributor] := true;
        end;
      end;
    end;
  end;

endruleset;

-- Banks

ruleset b : bank_t do

  -- A timer may expire at any time once it runs. An expired sequence
  -- waits while the report queue is full, which is the same as expiring
  -- later, so expiry and queueing are one step.
  rule "timer expires"
    timer_running(b) & !report.valid
  ==>
  begin
    assert anyone_reached(rows[b].offset) "report for a sequence no contributor reached";
    report.valid := true;
    report.bank := b;
    report.offset := rows[b].offset;
    for c : contributor_t do
      report.missing[c] := !slot_complete(b, c);
    end;
    assert exists c : contributor_t do report.missing[c] endexists "report without a hole";
  end;

endruleset;

-- Retransmit requests

rule "send a retransmit request"
  report.valid &
  forall c : contributor_t do !report.missing[c] | !senders[c].resending endforall
==>
begin
  for c : contributor_t do
    if report.missing[c] then
      if !reached(c, report.offset) then
        assert VARIANT != 3 "request for a sequence the contributor has not sent";
      elsif rows[report.bank].offset = report.offset then
        senders[c].resending := true;
        senders[c].resend_bank := report.bank;
      end;
    end;
  end;
  undefine report;
  report.valid := false;
end;

-- Egress

rule "send the result of B"
  row_complete(next_bank)
==>
var b : bank_t;
begin
  b := next_bank;
  assert rows[b].offset = 1 "result out of sequence order";
  for c : contributor_t do
    for k : beat_t do
      assert rows[b].data[c][k] = 1 "beat of another sequence summed";
    end;
  end;
  for c : contributor_t do
    if senders[c].resending & senders[c].resend_bank = b then
      senders[c].resending := false;
      undefine senders[c].resend_bank;
    end;
  end;
  advance();
  clear_row(b);
end;

-- Properties

invariant "rows hold the window"
  forall b : bank_t do
    rows[b].offset = 1 + (b + BANKS - next_bank) % BANKS
  endforall;

liveness "egress reaches bank 0" next_bank = 0;
liveness "egress reaches bank 1" next_bank = 1;
