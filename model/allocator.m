-- Switch allocation pipeline

const
  SourceCount : 3;
  QueueCount : 2;
  OutputCount : 2;
  Vault : 2;
  Eject : 1;
  MaxLength : 2;
  CreditLimit : 2;
  EjectDepth : 2;
  WaitBound : 4;
  PassBound : 5;
  WatchedSource : 0;
  WatchedQueue : 1;

type
  SourceId : 0..SourceCount-1;
  QueueId : 0..QueueCount-1;
  OutputId : 0..OutputCount-1;
  LengthRange : 1..MaxLength;
  CreditRange : 0..CreditLimit;
  WaitRange : 0..WaitBound;
  PassRange : 0..PassBound;

  Descriptor : record
    output : OutputId;
    length : LengthRange;
  end;

  Source : record
    full : array [QueueId] of boolean;
    head : array [QueueId] of Descriptor;
    pointer : QueueId;
    reading : boolean;
    readQueue : QueueId;
    readOutput : OutputId;
    readIndex : LengthRange;
    readLength : LengthRange;
  end;

  -- Output VC held for one queue head that lacks credit
  Reservation : record
    valid : boolean;
    source : SourceId;
    queue : QueueId;
  end;

  -- Space counter of one output VC, with the return pin and its register
  Credit : record
    count : CreditRange;
    returnPin : boolean;
    returnRegister : boolean;
  end;

var
  source : array [SourceId] of Source;
  credit : array [OutputId] of array [QueueId] of Credit;
  outputPointer : array [OutputId] of SourceId;
  reservation : array [OutputId] of Reservation;
  stageFull : boolean;
  wait : WaitRange;
  passed : PassRange;

-- Queue use

-- Only source 0 has two VCs, every packet length and both outputs in this
-- model. Source 1 sends 2-flit packets to the transmit port, and the vault
-- sends to the transmit port alone.
function QueueExists(s : SourceId; q : QueueId) : boolean;
begin
  return s = 0 | q = 0;
end;

function SourceSends(s : SourceId; o : OutputId; length : LengthRange) : boolean;
begin
  if s = Vault then
    return o != Eject;
  elsif s = 1 then
    return length = MaxLength & o != Eject;
  else
    return true;
  endif;
end;

-- Both VCs of source 0 leave on one output VC (VC0 and VC1 of a class meet at
-- a port past the dateline), so each output has a single counter.
function CreditIndex(output : OutputId; q : QueueId) : QueueId;
begin
  return 0;
end;

function CreditLimitOf(output : OutputId) : CreditRange;
begin
  if output = Eject then
    return EjectDepth;
  else
    return CreditLimit;
  endif;
end;

function Outstanding(output : OutputId; index : QueueId) : CreditRange;
var c : Credit;
var pending : 0..2;
begin
  c := credit[output][index];
  pending := 0;
  if c.returnPin then
    pending := pending + 1;
  endif;
  if c.returnRegister then
    pending := pending + 1;
  endif;
  return CreditLimitOf(output) - c.count - pending;
end;

-- Busy state seen in the current cycle

function SourceBusy(s : SourceId) : boolean;
begin
  return source[s].reading & source[s].readIndex < source[s].readLength;
end;

function OutputBusy(o : OutputId) : boolean;
begin
  for s : SourceId do
    if SourceBusy(s) & source[s].readOutput = o then
      return true;
    endif;
  endfor;
  return false;
end;

function HasCredit(s : SourceId; q : QueueId) : boolean;
var d : Descriptor;
begin
  if !source[s].full[q] then
    return false;
  endif;
  d := source[s].head[q];
  return credit[d.output][CreditIndex(d.output, q)].count >= d.length;
end;

-- A queue whose head was granted at the last edge
function JustGranted(s : SourceId; q : QueueId) : boolean;
begin
  return source[s].reading & source[s].readIndex = 1 & source[s].readQueue = q;
end;

-- The owner's next head gets no exception, as in the cycle of the release
function Reserved(s : SourceId; q : QueueId; o : OutputId) : boolean;
begin
  if !reservation[o].valid then
    return false;
  endif;
  return !(reservation[o].source = s & reservation[o].queue = q & !JustGranted(s, q));
end;

function Eligible(s : SourceId; q : QueueId) : boolean;
var d : Descriptor;
begin
  if !source[s].full[q] then
    return false;
  endif;
  d := source[s].head[q];
  if OutputBusy(d.output) then
    return false;
  endif;
  if Reserved(s, q, d.output) then
    return false;
  endif;
  if d.output != Eject & stageFull then
    return false;
  endif;
  return credit[d.output][CreditIndex(d.output, q)].count >= d.length;
end;

-- Allocation in one cycle

function SourceChoice(s : SourceId) : QueueId;
var q : QueueId;
begin
  for step : QueueId do
    q := (source[s].pointer + step) % QueueCount;
    if Eligible(s, q) then
      return q;
    endif;
  endfor;
  return source[s].pointer;
end;

function Offers(s : SourceId) : boolean;
begin
  if SourceBusy(s) then
    return false;
  endif;
  for q : QueueId do
    if Eligible(s, q) then
      return true;
    endif;
  endfor;
  return false;
end;

-- The clock edge

rule "clock"
  true
==>
  var offer : array [SourceId] of boolean;
  var choice : array [SourceId] of QueueId;
  var granted : array [SourceId] of boolean;
  var outputGranted : array [OutputId] of boolean;
  var winner : SourceId;
  var found : boolean;
  var d : Descriptor;
  var index : QueueId;
  var claimFound : array [OutputId] of boolean;
  var claimSource : array [OutputId] of SourceId;
  var claimQueue : array [OutputId] of QueueId;
  var claimShort : array [OutputId] of boolean;
  var release : array [OutputId] of boolean;
  var claimant : SourceId;
  var queue : QueueId;
begin
  -- Find the first head for each output, whatever its credit
  -- Sources are taken in the output's round-robin order and queues in the
  -- source's, from the state before this edge, as the registers give them.
  -- A head is judged short only while its output is free, because in the
  -- middle of a packet the credit is short at full rate as well.
  for o : OutputId do
    claimFound[o] := false;
    claimShort[o] := false;
    undefine claimSource[o];
    undefine claimQueue[o];
    for sourceStep : SourceId do
      claimant := (outputPointer[o] + sourceStep) % SourceCount;
      for queueStep : QueueId do
        queue := (source[claimant].pointer + queueStep) % QueueCount;
        if !claimFound[o] & source[claimant].full[queue] then
          if source[claimant].head[queue].output = o then
            claimFound[o] := true;
            claimSource[o] := claimant;
            claimQueue[o] := queue;
            claimShort[o] := !HasCredit(claimant, queue) & !OutputBusy(o);
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  -- Release a reservation in the cycle after its owner was granted
  for o : OutputId do
    release[o] := false;
    if reservation[o].valid then
      release[o] := JustGranted(reservation[o].source, reservation[o].queue);
    endif;
  endfor;

  -- Collect offers
  for s : SourceId do
    offer[s] := Offers(s);
    if offer[s] then
      choice[s] := SourceChoice(s);
    else
      undefine choice[s];
    endif;
    granted[s] := false;
  endfor;

  -- Pick a source per output
  for o : OutputId do
    found := false;
    outputGranted[o] := false;
    for step : SourceId do
      winner := (outputPointer[o] + step) % SourceCount;
      if !found & offer[winner] then
        if source[winner].head[choice[winner]].output = o then
          found := true;
          granted[winner] := true;
          outputGranted[o] := true;
          outputPointer[o] := (winner + 1) % SourceCount;
        endif;
      endif;
    endfor;

    assert !(outputGranted[o] & OutputBusy(o)) "output granted while held";
  endfor;

  -- Check that a free output takes any offer
  for s : SourceId do
    if offer[s] then
      assert outputGranted[source[s].head[choice[s]].output] "offered output left idle";
    endif;
  endfor;

  -- Count the cycles that the watched head is eligible and loses
  -- The count restarts when the head lacks credit for its whole packet,
  -- because round-robin cannot promise service to a packet that is never
  -- offered. The reservation's bound is checked by the count below.
  if granted[WatchedSource] & choice[WatchedSource] = WatchedQueue then
    wait := 0;
  elsif !HasCredit(WatchedSource, WatchedQueue) then
    wait := 0;
  elsif Eligible(WatchedSource, WatchedQueue) & !SourceBusy(WatchedSource) then
    assert wait < WaitBound "eligible packet waits past the round-robin bound";
    wait := wait + 1;
  endif;

  -- Count the grants that other heads take on the watched head's output VC
  -- while it lacks credit for its whole packet
  -- The count restarts only when the watched head is granted, so a head that
  -- gains and loses credit again keeps its count. Grants taken while it has
  -- credit are left to the round-robin bound above.
  if !source[WatchedSource].full[WatchedQueue] | (granted[WatchedSource] & choice[WatchedSource] = WatchedQueue) then
    passed := 0;
  elsif !HasCredit(WatchedSource, WatchedQueue) then
    d := source[WatchedSource].head[WatchedQueue];
    for s : SourceId do
      if granted[s] then
        if source[s].head[choice[s]].output = d.output & CreditIndex(d.output, choice[s]) = CreditIndex(d.output, WatchedQueue) then
          assert passed < PassBound "packet short of credit passed over by other grants";
          passed := passed + 1;
        endif;
      endif;
    endfor;
  endif;

  -- Return credits one cycle after the pin
  for o : OutputId do
    for q : QueueId do
      if credit[o][q].returnRegister then
        assert credit[o][q].count < CreditLimitOf(o) "credit above the limit";
        credit[o][q].count := credit[o][q].count + 1;
      endif;
      credit[o][q].returnRegister := credit[o][q].returnPin;
      credit[o][q].returnPin := false;
    endfor;
  endfor;

  -- Advance the reads
  for s : SourceId do
    if source[s].reading then
      if source[s].readIndex < source[s].readLength then
        source[s].readIndex := source[s].readIndex + 1;
      else
        source[s].reading := false;
        undefine source[s].readQueue;
        undefine source[s].readOutput;
        undefine source[s].readIndex;
        undefine source[s].readLength;
      endif;
    endif;
  endfor;

  -- Apply the grants
  for s : SourceId do
    if granted[s] then
      assert !source[s].reading "source reads two packets at once";
      d := source[s].head[choice[s]];
      index := CreditIndex(d.output, choice[s]);
      assert credit[d.output][index].count >= d.length "credit below zero";
      credit[d.output][index].count := credit[d.output][index].count - d.length;

      source[s].reading := true;
      source[s].readQueue := choice[s];
      source[s].readOutput := d.output;
      source[s].readIndex := 1;
      source[s].readLength := d.length;

      source[s].full[choice[s]] := false;
      undefine source[s].head[choice[s]];
      if s = 0 then
        source[s].pointer := (choice[s] + 1) % QueueCount;
      endif;
    endif;
  endfor;

  -- Reserve the output for its first head when that head lacks credit
  -- A new reservation may follow a release at the same edge.
  for o : OutputId do
    if !reservation[o].valid | release[o] then
      if claimFound[o] & claimShort[o] then
        reservation[o].valid := true;
        reservation[o].source := claimSource[o];
        reservation[o].queue := claimQueue[o];
      else
        reservation[o].valid := false;
        undefine reservation[o].source;
        undefine reservation[o].queue;
      endif;
    endif;
  endfor;
endrule;

-- Inputs between two edges

ruleset s : SourceId; q : QueueId; o : OutputId; length : LengthRange do
  rule "descriptor arrives"
    QueueExists(s, q) & !source[s].full[q] & SourceSends(s, o, length)
  ==>
  begin
    source[s].full[q] := true;
    source[s].head[q].output := o;
    source[s].head[q].length := length;
  endrule;
endruleset;

ruleset o : OutputId; q : QueueId do
  rule "credit returns"
    q = 0 & !credit[o][q].returnPin & Outstanding(o, q) > 0
  ==>
  begin
    credit[o][q].returnPin := true;
  endrule;
endruleset;

rule "staging queue fills or drains"
  true
==>
begin
  stageFull := !stageFull;
endrule;

-- Reset state

startstate
begin
  wait := 0;
  passed := 0;
  for s : SourceId do
    for q : QueueId do
      source[s].full[q] := false;
      undefine source[s].head[q];
    endfor;
    source[s].pointer := 0;
    source[s].reading := false;
    undefine source[s].readQueue;
    undefine source[s].readOutput;
    undefine source[s].readIndex;
    undefine source[s].readLength;
  endfor;
  for o : OutputId do
    for q : QueueId do
      credit[o][q].count := 0;
      credit[o][q].returnPin := false;
      credit[o][q].returnRegister := false;
    endfor;
    outputPointer[o] := 0;
    reservation[o].valid := false;
    undefine reservation[o].source;
    undefine reservation[o].queue;
  endfor;
  credit[Eject][0].count := EjectDepth;
  stageFull := false;
endstartstate;

-- Properties

invariant "no output double-booked"
  forall s : SourceId do
    forall t : SourceId do
      (s != t & SourceBusy(s) & SourceBusy(t)) -> source[s].readOutput != source[t].readOutput
    endforall
  endforall;

invariant "space conservation"
  forall o : OutputId do
    forall q : QueueId do
      Outstanding(o, q) >= 0 & Outstanding(o, q) <= CreditLimitOf(o)
    endforall
  endforall;
