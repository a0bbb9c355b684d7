-- Switch allocation pipeline, revision drop

const
  SourceCount : 3;
  ReceiveCount : 2;
  QueueCount : 2;
  Vault : 2;
  MaxLength : 2;
  CreditLimit : 2;
  WeightLimit : 2;
  WeightWrites : true;
  ForwardWeightAtReset : 1;
  LocalWeightAtReset : 1;
  WaitLimit : 63;
  PassLimit : 63;
  WatchedSource : 0;
  WatchedQueue : 1;

type
  SourceId : 0..SourceCount-1;
  ReceiveId : 0..ReceiveCount-1;
  QueueId : 0..QueueCount-1;
  LengthRange : 1..MaxLength;
  CreditRange : 0..CreditLimit;
  WeightRange : 1..WeightLimit;
  DeficitRange : 0..WeightLimit;
  WaitRange : 0..WaitLimit;
  PassRange : 0..PassLimit;

  Source : record
    full : array [QueueId] of boolean;
    length : array [QueueId] of LengthRange;
    pointer : QueueId;
    reading : boolean;
    readQueue : QueueId;
    readIndex : LengthRange;
    readLength : LengthRange;
  end;

  -- Counted VC held for one queue head that lacks credit
  Reservation : record
    valid : boolean;
    source : SourceId;
    queue : QueueId;
  end;

  -- Space counter of the counted VC, with the return pin and its register
  Credit : record
    count : CreditRange;
    returnPin : boolean;
    returnRegister : boolean;
  end;

  -- Group state of the transmit port, as the registers hold it
  -- The deficits lag the rule by the grant in the outcome flags.
  Weighting : record
    forwardWeight : WeightRange;
    localWeight : WeightRange;
    change : boolean;
    forwardDeficit : DeficitRange;
    localDeficit : DeficitRange;
    forwardGranted : boolean;
    localGranted : boolean;
    forwardPointer : ReceiveId;
  end;

var
  source : array [SourceId] of Source;
  credit : Credit;
  sourcePointer : SourceId;
  reservation : Reservation;
  weighting : Weighting;
  stageFull : boolean;
  wait : WaitRange;
  passed : PassRange;

-- Queue use

-- Every packet is for the one transmit port. Only source 0 has two VCs and
-- every packet length. Source 1 sends 2-flit packets.
function QueueExists(s : SourceId; q : QueueId) : boolean;
begin
  return s = 0 | q = 0;
end;

function SourceSends(s : SourceId; length : LengthRange) : boolean;
begin
  return s != 1 | length = MaxLength;
end;

-- Source 1 keeps the port busy on a second VC, which always has room, while
-- source 0 and the vault share the counted VC.
function CountedVc(s : SourceId) : boolean;
begin
  return s != 1;
end;

function Outstanding() : CreditRange;
var pending : 0..2;
begin
  pending := 0;
  if credit.returnPin then
    pending := pending + 1;
  endif;
  if credit.returnRegister then
    pending := pending + 1;
  endif;
  return CreditLimit - credit.count - pending;
end;

-- Wait bounds of the group rule at the copy's weights
-- A receive head sees the other receive ports once and the local grants
-- left in the round and after each refill. The vault sees one round of
-- forwarded grants.
function RefillsFor(forward : WeightRange) : 0..ReceiveCount;
begin
  return (ReceiveCount + forward - 1) / forward;
end;

function WaitBound(s : SourceId) : WaitRange;
begin
  if s = Vault then
    return weighting.forwardWeight;
  else
    return (ReceiveCount - 1) + weighting.localWeight * (1 + RefillsFor(weighting.forwardWeight));
  endif;
end;

-- Most grants of others on the watched head's VC while it lacks credit
-- While the first waiting head has credit no reservation is taken, and the
-- rule may grant another head than the one that the search found, so the
-- count grows with both weights. Only the two VCs of source 0 pass the
-- vault.
function PassBound(s : SourceId) : PassRange;
begin
  if s = Vault then
    return QueueCount;
  else
    return 3 + 3 * weighting.localWeight + weighting.forwardWeight;
  endif;
end;

-- Busy state seen in the current cycle

function SourceBusy(s : SourceId) : boolean;
begin
  return source[s].reading & source[s].readIndex < source[s].readLength;
end;

function OutputBusy() : boolean;
begin
  for s : SourceId do
    if SourceBusy(s) then
      return true;
    endif;
  endfor;
  return false;
end;

function HasCredit(s : SourceId; q : QueueId) : boolean;
begin
  if !source[s].full[q] then
    return false;
  endif;
  return !CountedVc(s) | credit.count >= source[s].length[q];
end;

-- A queue whose head was granted at the last edge
function JustGranted(s : SourceId; q : QueueId) : boolean;
begin
  return source[s].reading & source[s].readIndex = 1 & source[s].readQueue = q;
end;

-- The owner's next head gets no exception, as in the cycle of the release
function Reserved(s : SourceId; q : QueueId) : boolean;
begin
  if !reservation.valid | !CountedVc(s) then
    return false;
  endif;
  return !(reservation.source = s & reservation.queue = q & !JustGranted(s, q));
end;

function Eligible(s : SourceId; q : QueueId) : boolean;
begin
  if !source[s].full[q] | OutputBusy() | stageFull then
    return false;
  endif;
  if Reserved(s, q) then
    return false;
  endif;
  return HasCredit(s, q);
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

-- Order in which the reservation search visits the sources
-- The search runs from its own source pointer, which moves past the source
-- of every grant.
function SearchOrder(step : SourceId; localOpen : boolean) : SourceId;
begin
  return (sourcePointer + step) % SourceCount;
end;

-- The clock edge

rule "clock"
  true
==>
  var offer : array [SourceId] of boolean;
  var choice : array [SourceId] of QueueId;
  var granted : boolean;
  var winner : SourceId;
  var length : LengthRange;
  var claimFound : boolean;
  var claimSource : SourceId;
  var claimQueue : QueueId;
  var claimShort : boolean;
  var release : boolean;
  var claimant : SourceId;
  var queue : QueueId;
  var newRound : boolean;
  var refill : boolean;
  var forwardLeft : DeficitRange;
  var localLeft : DeficitRange;
  var localOpen : boolean;
  var forwardPending : boolean;
  var forwardPick : ReceiveId;
  var vaultWins : boolean;
  var candidate : ReceiveId;
begin
  -- Apply the last cycle's outcome to the deficit registers
  -- A new round starts at a refill or in the first cycle with new weights.
  newRound := weighting.change;
  refill := (weighting.localGranted & weighting.localDeficit = 1 & weighting.forwardDeficit = 0)
          | (weighting.forwardGranted & weighting.forwardDeficit = 1 & weighting.localDeficit = 0);
  if newRound | refill then
    forwardLeft := weighting.forwardWeight;
    localLeft := weighting.localWeight;
  else
    forwardLeft := weighting.forwardDeficit;
    localLeft := weighting.localDeficit;
    if weighting.forwardGranted & forwardLeft > 0 then
      forwardLeft := forwardLeft - 1;
    endif;
    if weighting.localGranted & localLeft > 0 then
      localLeft := localLeft - 1;
    endif;
  endif;
  localOpen := localLeft > 0;

  assert forwardLeft + localLeft >= 1 "both deficits at zero";
  assert forwardLeft <= weighting.forwardWeight & localLeft <= weighting.localWeight "deficit above its weight";

  -- Find the first waiting head, whatever its credit
  -- Sources are taken in the search order and queues in the source's own,
  -- from the state before this edge, as the registers give them. A head is
  -- judged short only while the port is free, because in the middle of a
  -- packet the credit is short at full rate as well.
  claimFound := false;
  claimShort := false;
  undefine claimSource;
  undefine claimQueue;
  for sourceStep : SourceId do
    claimant := SearchOrder(sourceStep, localOpen);
    for queueStep : QueueId do
      queue := (source[claimant].pointer + queueStep) % QueueCount;
      if !claimFound & source[claimant].full[queue] then
        claimFound := true;
        claimSource := claimant;
        claimQueue := queue;
        claimShort := !HasCredit(claimant, queue) & !OutputBusy();
      endif;
    endfor;
  endfor;

  -- Release a reservation in the cycle after its owner was granted
  release := false;
  if reservation.valid then
    release := JustGranted(reservation.source, reservation.queue);
  endif;

  -- Collect offers
  for s : SourceId do
    offer[s] := Offers(s);
    if offer[s] then
      choice[s] := SourceChoice(s);
    else
      undefine choice[s];
    endif;
  endfor;

  -- Grant the vault within its deficit, or when no receive port offers
  forwardPending := false;
  undefine forwardPick;
  for step : ReceiveId do
    candidate := (weighting.forwardPointer + step) % ReceiveCount;
    if !forwardPending & offer[candidate] then
      forwardPending := true;
      forwardPick := candidate;
    endif;
  endfor;
  vaultWins := offer[Vault] & (localOpen | !forwardPending);

  granted := vaultWins | forwardPending;
  undefine winner;
  if vaultWins then
    winner := Vault;
  elsif forwardPending then
    winner := forwardPick;
    weighting.forwardPointer := (forwardPick + 1) % ReceiveCount;
  endif;
  if granted then
    sourcePointer := (winner + 1) % SourceCount;
  endif;

  assert !(granted & OutputBusy()) "output granted while held";
  for s : SourceId do
    assert !(offer[s] & !granted) "offered output left idle";
  endfor;

  -- Register the deficits and the outcome
  weighting.forwardDeficit := forwardLeft;
  weighting.localDeficit := localLeft;
  weighting.forwardGranted := forwardPending & !vaultWins;
  weighting.localGranted := vaultWins;
  weighting.change := false;

  -- Count the grants to other sources while the watched head is eligible
  -- The count restarts at every grant of the head's source, because the
  -- bound is per source and the source's own pointer then favours the head.
  -- It also restarts when the head lacks credit for its whole packet, and
  -- in the first cycle of new weights, from which the new setting's bound
  -- holds. The reservation's bound is checked by the count below.
  if newRound | !HasCredit(WatchedSource, WatchedQueue) then
    wait := 0;
  endif;
  if granted & HasCredit(WatchedSource, WatchedQueue) then
    if winner = WatchedSource then
      wait := 0;
    elsif Eligible(WatchedSource, WatchedQueue) & !SourceBusy(WatchedSource) then
      assert wait < WaitBound(WatchedSource) "eligible packet waits past the group rule's bound";
      wait := wait + 1;
    endif;
  endif;

  -- Count the grants that other heads take on the watched head's VC while
  -- it lacks credit for its whole packet
  -- The count restarts when the watched head is granted, and in the first
  -- cycle of new weights. Each write starts a round with the local group
  -- first, so writes that follow each other without end can hold off a
  -- receive port, and the bound holds between writes only.
  if !source[WatchedSource].full[WatchedQueue] | newRound then
    passed := 0;
  elsif granted & winner = WatchedSource & choice[WatchedSource] = WatchedQueue then
    passed := 0;
  elsif granted & !HasCredit(WatchedSource, WatchedQueue) & CountedVc(winner) then
    assert passed < PassBound(WatchedSource) "packet short of credit passed over by other grants";
    passed := passed + 1;
  endif;

  -- Return credits one cycle after the pin
  if credit.returnRegister then
    assert credit.count < CreditLimit "credit above the limit";
    credit.count := credit.count + 1;
  endif;
  credit.returnRegister := credit.returnPin;
  credit.returnPin := false;

  -- Advance the reads
  for s : SourceId do
    if source[s].reading then
      if source[s].readIndex < source[s].readLength then
        source[s].readIndex := source[s].readIndex + 1;
      else
        source[s].reading := false;
        undefine source[s].readQueue;
        undefine source[s].readIndex;
        undefine source[s].readLength;
      endif;
    endif;
  endfor;

  -- Apply the grant
  if granted then
    assert !source[winner].reading "source reads two packets at once";
    queue := choice[winner];
    length := source[winner].length[queue];
    if CountedVc(winner) then
      assert credit.count >= length "credit below zero";
      credit.count := credit.count - length;
    endif;

    source[winner].reading := true;
    source[winner].readQueue := queue;
    source[winner].readIndex := 1;
    source[winner].readLength := length;

    source[winner].full[queue] := false;
    undefine source[winner].length[queue];
    if winner = 0 then
      source[winner].pointer := (queue + 1) % QueueCount;
    endif;
  endif;

  -- Reserve the VC for the first waiting head when that head lacks credit
  -- A new reservation may follow a release at the same edge.
  if !reservation.valid | release then
    if claimFound & claimShort then
      reservation.valid := true;
      reservation.source := claimSource;
      reservation.queue := claimQueue;
    else
      reservation.valid := false;
      undefine reservation.source;
      undefine reservation.queue;
    endif;
  endif;
endrule;

-- Inputs between two edges

ruleset s : SourceId; q : QueueId; length : LengthRange do
  rule "descriptor arrives"
    QueueExists(s, q) & !source[s].full[q] & SourceSends(s, length)
  ==>
  begin
    source[s].full[q] := true;
    source[s].length[q] := length;
  endrule;
endruleset;

rule "credit returns"
  !credit.returnPin & Outstanding() > 0
==>
begin
  credit.returnPin := true;
endrule;

rule "staging queue fills or drains"
  true
==>
begin
  stageFull := !stageFull;
endrule;

-- Write a weight pair
-- The copy takes the write at the next edge, and the change flag marks its
-- first cycle. Writes come no faster than one per cycle.
ruleset forward : WeightRange; local : WeightRange do
  rule "weight written"
    WeightWrites & !weighting.change
    & (forward != weighting.forwardWeight | local != weighting.localWeight)
  ==>
  begin
    weighting.forwardWeight := forward;
    weighting.localWeight := local;
    weighting.change := true;
  endrule;
endruleset;

-- Reset state

startstate
begin
  wait := 0;
  passed := 0;
  for s : SourceId do
    for q : QueueId do
      source[s].full[q] := false;
      undefine source[s].length[q];
    endfor;
    source[s].pointer := 0;
    source[s].reading := false;
    undefine source[s].readQueue;
    undefine source[s].readIndex;
    undefine source[s].readLength;
  endfor;
  credit.count := 0;
  credit.returnPin := false;
  credit.returnRegister := false;
  sourcePointer := 0;
  reservation.valid := false;
  undefine reservation.source;
  undefine reservation.queue;

  -- Load both deficits with the weights, as every reset cycle does
  weighting.forwardWeight := ForwardWeightAtReset;
  weighting.localWeight := LocalWeightAtReset;
  weighting.change := false;
  weighting.forwardDeficit := ForwardWeightAtReset;
  weighting.localDeficit := LocalWeightAtReset;
  weighting.forwardGranted := false;
  weighting.localGranted := false;
  weighting.forwardPointer := 0;
  stageFull := false;
endstartstate;

-- Properties

invariant "no two sources read at once"
  forall s : SourceId do
    forall t : SourceId do
      !(s != t & SourceBusy(s) & SourceBusy(t))
    endforall
  endforall;

invariant "space conservation"
  Outstanding() >= 0 & Outstanding() <= CreditLimit;
