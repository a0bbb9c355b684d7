diff --git a/model/allocator.m b/model/allocator.m
index 7e5dec4..7aedc0e 100644
--- a/model/allocator.m
+++ b/model/allocator.m
@@ -1,117 +1,143 @@
--- Switch allocation pipeline
+-- Switch allocation pipeline, revision drop
 
 const
   SourceCount : 3;
+  ReceiveCount : 2;
   QueueCount : 2;
-  OutputCount : 2;
   Vault : 2;
-  Eject : 1;
   MaxLength : 2;
   CreditLimit : 2;
-  EjectDepth : 2;
-  WaitBound : 4;
-  PassBound : 5;
+  WeightLimit : 2;
+  WeightWrites : true;
+  ForwardWeightAtReset : 1;
+  LocalWeightAtReset : 1;
+  WaitLimit : 63;
+  PassLimit : 63;
   WatchedSource : 0;
   WatchedQueue : 1;
 
 type
   SourceId : 0..SourceCount-1;
+  ReceiveId : 0..ReceiveCount-1;
   QueueId : 0..QueueCount-1;
-  OutputId : 0..OutputCount-1;
   LengthRange : 1..MaxLength;
   CreditRange : 0..CreditLimit;
-  WaitRange : 0..WaitBound;
-  PassRange : 0..PassBound;
-
-  Descriptor : record
-    output : OutputId;
-    length : LengthRange;
-  end;
+  WeightRange : 1..WeightLimit;
+  DeficitRange : 0..WeightLimit;
+  WaitRange : 0..WaitLimit;
+  PassRange : 0..PassLimit;
 
   Source : record
     full : array [QueueId] of boolean;
-    head : array [QueueId] of Descriptor;
+    length : array [QueueId] of LengthRange;
     pointer : QueueId;
     reading : boolean;
     readQueue : QueueId;
-    readOutput : OutputId;
     readIndex : LengthRange;
     readLength : LengthRange;
   end;
 
-  -- Output VC held for one queue head that lacks credit
+  -- Counted VC held for one queue head that lacks credit
   Reservation : record
     valid : boolean;
     source : SourceId;
     queue : QueueId;
   end;
 
-  -- Space counter of one output VC, with the return pin and its register
+  -- Space counter of the counted VC, with the return pin and its register
   Credit : record
     count : CreditRange;
     returnPin : boolean;
     returnRegister : boolean;
   end;
 
+  -- Group state of the transmit port, as the registers hold it
+  -- The deficits lag the rule by the grant in the outcome flags.
+  Weighting : record
+    forwardWeight : WeightRange;
+    localWeight : WeightRange;
+    change : boolean;
+    forwardDeficit : DeficitRange;
+    localDeficit : DeficitRange;
+    forwardGranted : boolean;
+    localGranted : boolean;
+    forwardPointer : ReceiveId;
+  end;
+
 var
   source : array [SourceId] of Source;
-  credit : array [OutputId] of array [QueueId] of Credit;
-  outputPointer : array [OutputId] of SourceId;
-  reservation : array [OutputId] of Reservation;
+  credit : Credit;
+  sourcePointer : SourceId;
+  reservation : Reservation;
+  weighting : Weighting;
   stageFull : boolean;
   wait : WaitRange;
   passed : PassRange;
 
 -- Queue use
 
--- Only source 0 has two VCs, every packet length and both outputs in this
--- model. Source 1 sends 2-flit packets to the transmit port, and the vault
--- sends to the transmit port alone.
+-- Every packet is for the one transmit port. Only source 0 has two VCs and
+-- every packet length. Source 1 sends 2-flit packets.
 function QueueExists(s : SourceId; q : QueueId) : boolean;
 begin
   return s = 0 | q = 0;
 end;
 
-function SourceSends(s : SourceId; o : OutputId; length : LengthRange) : boolean;
+function SourceSends(s : SourceId; length : LengthRange) : boolean;
 begin
-  if s = Vault then
-    return o != Eject;
-  elsif s = 1 then
-    return length = MaxLength & o != Eject;
-  else
-    return true;
+  return s != 1 | length = MaxLength;
+end;
+
+-- Source 1 keeps the port busy on a second VC, which always has room, while
+-- source 0 and the vault share the counted VC.
+function CountedVc(s : SourceId) : boolean;
+begin
+  return s != 1;
+end;
+
+function Outstanding() : CreditRange;
+var pending : 0..2;
+begin
+  pending := 0;
+  if credit.returnPin then
+    pending := pending + 1;
   endif;
+  if credit.returnRegister then
+    pending := pending + 1;
+  endif;
+  return CreditLimit - credit.count - pending;
 end;
 
--- Both VCs of source 0 leave on one output VC (VC0 and VC1 of a class meet at
--- a port past the dateline), so each output has a single counter.
-function CreditIndex(output : OutputId; q : QueueId) : QueueId;
+-- Wait bounds of the group rule at the copy's weights
+-- A receive head sees the other receive ports once and the local grants
+-- left in the round and after each refill. The vault sees one round of
+-- forwarded grants.
+function RefillsFor(forward : WeightRange) : 0..ReceiveCount;
 begin
-  return 0;
+  return (ReceiveCount + forward - 1) / forward;
 end;
 
-function CreditLimitOf(output : OutputId) : CreditRange;
+function WaitBound(s : SourceId) : WaitRange;
 begin
-  if output = Eject then
-    return EjectDepth;
+  if s = Vault then
+    return weighting.forwardWeight;
   else
-    return CreditLimit;
+    return (ReceiveCount - 1) + weighting.localWeight * (1 + RefillsFor(weighting.forwardWeight));
   endif;
 end;
 
-function Outstanding(output : OutputId; index : QueueId) : CreditRange;
-var c : Credit;
-var pending : 0..2;
+-- Most grants of others on the watched head's VC while it lacks credit
+-- While the first waiting head has credit no reservation is taken, and the
+-- rule may grant another head than the one that the search found, so the
+-- count grows with both weights. Only the two VCs of source 0 pass the
+-- vault.
+function PassBound(s : SourceId) : PassRange;
 begin
-  c := credit[output][index];
-  pending := 0;
-  if c.returnPin then
-    pending := pending + 1;
-  endif;
-  if c.returnRegister then
-    pending := pending + 1;
+  if s = Vault then
+    return QueueCount;
+  else
+    return 3 + 3 * weighting.localWeight + weighting.forwardWeight;
   endif;
-  return CreditLimitOf(output) - c.count - pending;
 end;
 
 -- Busy state seen in the current cycle
@@ -121,10 +147,10 @@ begin
   return source[s].reading & source[s].readIndex < source[s].readLength;
 end;
 
-function OutputBusy(o : OutputId) : boolean;
+function OutputBusy() : boolean;
 begin
   for s : SourceId do
-    if SourceBusy(s) & source[s].readOutput = o then
+    if SourceBusy(s) then
       return true;
     endif;
   endfor;
@@ -132,13 +158,11 @@ begin
 end;
 
 function HasCredit(s : SourceId; q : QueueId) : boolean;
-var d : Descriptor;
 begin
   if !source[s].full[q] then
     return false;
   endif;
-  d := source[s].head[q];
-  return credit[d.output][CreditIndex(d.output, q)].count >= d.length;
+  return !CountedVc(s) | credit.count >= source[s].length[q];
 end;
 
 -- A queue whose head was granted at the last edge
@@ -148,31 +172,23 @@ begin
 end;
 
 -- The owner's next head gets no exception, as in the cycle of the release
-function Reserved(s : SourceId; q : QueueId; o : OutputId) : boolean;
+function Reserved(s : SourceId; q : QueueId) : boolean;
 begin
-  if !reservation[o].valid then
+  if !reservation.valid | !CountedVc(s) then
     return false;
   endif;
-  return !(reservation[o].source = s & reservation[o].queue = q & !JustGranted(s, q));
+  return !(reservation.source = s & reservation.queue = q & !JustGranted(s, q));
 end;
 
 function Eligible(s : SourceId; q : QueueId) : boolean;
-var d : Descriptor;
 begin
-  if !source[s].full[q] then
+  if !source[s].full[q] | OutputBusy() | stageFull then
     return false;
   endif;
-  d := source[s].head[q];
-  if OutputBusy(d.output) then
+  if Reserved(s, q) then
     return false;
   endif;
-  if Reserved(s, q, d.output) then
-    return false;
-  endif;
-  if d.output != Eject & stageFull then
-    return false;
-  endif;
-  return credit[d.output][CreditIndex(d.output, q)].count >= d.length;
+  return HasCredit(s, q);
 end;
 
 -- Allocation in one cycle
@@ -202,6 +218,14 @@ begin
   return false;
 end;
 
+-- Order in which the reservation search visits the sources
+-- The search runs from its own source pointer, which moves past the source
+-- of every grant.
+function SearchOrder(step : SourceId; localOpen : boolean) : SourceId;
+begin
+  return (sourcePointer + step) % SourceCount;
+end;
+
 -- The clock edge
 
 rule "clock"
@@ -209,53 +233,76 @@ rule "clock"
 ==>
   var offer : array [SourceId] of boolean;
   var choice : array [SourceId] of QueueId;
-  var granted : array [SourceId] of boolean;
-  var outputGranted : array [OutputId] of boolean;
+  var granted : boolean;
   var winner : SourceId;
-  var found : boolean;
-  var d : Descriptor;
-  var index : QueueId;
-  var claimFound : array [OutputId] of boolean;
-  var claimSource : array [OutputId] of SourceId;
-  var claimQueue : array [OutputId] of QueueId;
-  var claimShort : array [OutputId] of boolean;
-  var release : array [OutputId] of boolean;
+  var length : LengthRange;
+  var claimFound : boolean;
+  var claimSource : SourceId;
+  var claimQueue : QueueId;
+  var claimShort : boolean;
+  var release : boolean;
   var claimant : SourceId;
   var queue : QueueId;
+  var newRound : boolean;
+  var refill : boolean;
+  var forwardLeft : DeficitRange;
+  var localLeft : DeficitRange;
+  var localOpen : boolean;
+  var forwardPending : boolean;
+  var forwardPick : ReceiveId;
+  var vaultWins : boolean;
+  var candidate : ReceiveId;
 begin
-  -- Find the first head for each output, whatever its credit
-  -- Sources are taken in the output's round-robin order and queues in the
-  -- source's, from the state before this edge, as the registers give them.
-  -- A head is judged short only while its output is free, because in the
-  -- middle of a packet the credit is short at full rate as well.
-  for o : OutputId do
-    claimFound[o] := false;
-    claimShort[o] := false;
-    undefine claimSource[o];
-    undefine claimQueue[o];
-    for sourceStep : SourceId do
-      claimant := (outputPointer[o] + sourceStep) % SourceCount;
-      for queueStep : QueueId do
-        queue := (source[claimant].pointer + queueStep) % QueueCount;
-        if !claimFound[o] & source[claimant].full[queue] then
-          if source[claimant].head[queue].output = o then
-            claimFound[o] := true;
-            claimSource[o] := claimant;
-            claimQueue[o] := queue;
-            claimShort[o] := !HasCredit(claimant, queue) & !OutputBusy(o);
-          endif;
-        endif;
-      endfor;
+  -- Apply the last cycle's outcome to the deficit registers
+  -- A new round starts at a refill or in the first cycle with new weights.
+  newRound := weighting.change;
+  refill := (weighting.localGranted & weighting.localDeficit = 1 & weighting.forwardDeficit = 0)
+          | (weighting.forwardGranted & weighting.forwardDeficit = 1 & weighting.localDeficit = 0);
+  if newRound | refill then
+    forwardLeft := weighting.forwardWeight;
+    localLeft := weighting.localWeight;
+  else
+    forwardLeft := weighting.forwardDeficit;
+    localLeft := weighting.localDeficit;
+    if weighting.forwardGranted & forwardLeft > 0 then
+      forwardLeft := forwardLeft - 1;
+    endif;
+    if weighting.localGranted & localLeft > 0 then
+      localLeft := localLeft - 1;
+    endif;
+  endif;
+  localOpen := localLeft > 0;
+
+  assert forwardLeft + localLeft >= 1 "both deficits at zero";
+  assert forwardLeft <= weighting.forwardWeight & localLeft <= weighting.localWeight "deficit above its weight";
+
+  -- Find the first waiting head, whatever its credit
+  -- Sources are taken in the search order and queues in the source's own,
+  -- from the state before this edge, as the registers give them. A head is
+  -- judged short only while the port is free, because in the middle of a
+  -- packet the credit is short at full rate as well.
+  claimFound := false;
+  claimShort := false;
+  undefine claimSource;
+  undefine claimQueue;
+  for sourceStep : SourceId do
+    claimant := SearchOrder(sourceStep, localOpen);
+    for queueStep : QueueId do
+      queue := (source[claimant].pointer + queueStep) % QueueCount;
+      if !claimFound & source[claimant].full[queue] then
+        claimFound := true;
+        claimSource := claimant;
+        claimQueue := queue;
+        claimShort := !HasCredit(claimant, queue) & !OutputBusy();
+      endif;
     endfor;
   endfor;
 
   -- Release a reservation in the cycle after its owner was granted
-  for o : OutputId do
-    release[o] := false;
-    if reservation[o].valid then
-      release[o] := JustGranted(reservation[o].source, reservation[o].queue);
-    endif;
-  endfor;
+  release := false;
+  if reservation.valid then
+    release := JustGranted(reservation.source, reservation.queue);
+  endif;
 
   -- Collect offers
   for s : SourceId do
@@ -265,78 +312,84 @@ begin
     else
       undefine choice[s];
     endif;
-    granted[s] := false;
   endfor;
 
-  -- Pick a source per output
-  for o : OutputId do
-    found := false;
-    outputGranted[o] := false;
-    for step : SourceId do
-      winner := (outputPointer[o] + step) % SourceCount;
-      if !found & offer[winner] then
-        if source[winner].head[choice[winner]].output = o then
-          found := true;
-          granted[winner] := true;
-          outputGranted[o] := true;
-          outputPointer[o] := (winner + 1) % SourceCount;
-        endif;
-      endif;
-    endfor;
-
-    assert !(outputGranted[o] & OutputBusy(o)) "output granted while held";
+  -- Grant the vault within its deficit, or when no receive port offers
+  forwardPending := false;
+  undefine forwardPick;
+  for step : ReceiveId do
+    candidate := (weighting.forwardPointer + step) % ReceiveCount;
+    if !forwardPending & offer[candidate] then
+      forwardPending := true;
+      forwardPick := candidate;
+    endif;
   endfor;
+  vaultWins := offer[Vault] & (localOpen | !forwardPending);
+
+  granted := vaultWins | forwardPending;
+  undefine winner;
+  if vaultWins then
+    winner := Vault;
+  elsif forwardPending then
+    winner := forwardPick;
+    weighting.forwardPointer := (forwardPick + 1) % ReceiveCount;
+  endif;
+  if granted then
+    sourcePointer := (winner + 1) % SourceCount;
+  endif;
 
-  -- Check that a free output takes any offer
+  assert !(granted & OutputBusy()) "output granted while held";
   for s : SourceId do
-    if offer[s] then
-      assert outputGranted[source[s].head[choice[s]].output] "offered output left idle";
-    endif;
+    assert !(offer[s] & !granted) "offered output left idle";
   endfor;
 
-  -- Count the cycles that the watched head is eligible and loses
-  -- The count restarts when the head lacks credit for its whole packet,
-  -- because round-robin cannot promise service to a packet that is never
-  -- offered. The reservation's bound is checked by the count below.
-  if granted[WatchedSource] & choice[WatchedSource] = WatchedQueue then
-    wait := 0;
-  elsif !HasCredit(WatchedSource, WatchedQueue) then
+  -- Register the deficits and the outcome
+  weighting.forwardDeficit := forwardLeft;
+  weighting.localDeficit := localLeft;
+  weighting.forwardGranted := forwardPending & !vaultWins;
+  weighting.localGranted := vaultWins;
+  weighting.change := false;
+
+  -- Count the grants to other sources while the watched head is eligible
+  -- The count restarts at every grant of the head's source, because the
+  -- bound is per source and the source's own pointer then favours the head.
+  -- It also restarts when the head lacks credit for its whole packet, and
+  -- in the first cycle of new weights, from which the new setting's bound
+  -- holds. The reservation's bound is checked by the count below.
+  if newRound | !HasCredit(WatchedSource, WatchedQueue) then
     wait := 0;
-  elsif Eligible(WatchedSource, WatchedQueue) & !SourceBusy(WatchedSource) then
-    assert wait < WaitBound "eligible packet waits past the round-robin bound";
-    wait := wait + 1;
+  endif;
+  if granted & HasCredit(WatchedSource, WatchedQueue) then
+    if winner = WatchedSource then
+      wait := 0;
+    elsif Eligible(WatchedSource, WatchedQueue) & !SourceBusy(WatchedSource) then
+      assert wait < WaitBound(WatchedSource) "eligible packet waits past the group rule's bound";
+      wait := wait + 1;
+    endif;
   endif;
 
-  -- Count the grants that other heads take on the watched head's output VC
-  -- while it lacks credit for its whole packet
-  -- The count restarts only when the watched head is granted, so a head that
-  -- gains and loses credit again keeps its count. Grants taken while it has
-  -- credit are left to the round-robin bound above.
-  if !source[WatchedSource].full[WatchedQueue] | (granted[WatchedSource] & choice[WatchedSource] = WatchedQueue) then
+  -- Count the grants that other heads take on the watched head's VC while
+  -- it lacks credit for its whole packet
+  -- The count restarts when the watched head is granted, and in the first
+  -- cycle of new weights. Each write starts a round with the local group
+  -- first, so writes that follow each other without end can hold off a
+  -- receive port, and the bound holds between writes only.
+  if !source[WatchedSource].full[WatchedQueue] | newRound then
     passed := 0;
-  elsif !HasCredit(WatchedSource, WatchedQueue) then
-    d := source[WatchedSource].head[WatchedQueue];
-    for s : SourceId do
-      if granted[s] then
-        if source[s].head[choice[s]].output = d.output & CreditIndex(d.output, choice[s]) = CreditIndex(d.output, WatchedQueue) then
-          assert passed < PassBound "packet short of credit passed over by other grants";
-          passed := passed + 1;
-        endif;
-      endif;
-    endfor;
+  elsif granted & winner = WatchedSource & choice[WatchedSource] = WatchedQueue then
+    passed := 0;
+  elsif granted & !HasCredit(WatchedSource, WatchedQueue) & CountedVc(winner) then
+    assert passed < PassBound(WatchedSource) "packet short of credit passed over by other grants";
+    passed := passed + 1;
   endif;
 
   -- Return credits one cycle after the pin
-  for o : OutputId do
-    for q : QueueId do
-      if credit[o][q].returnRegister then
-        assert credit[o][q].count < CreditLimitOf(o) "credit above the limit";
-        credit[o][q].count := credit[o][q].count + 1;
-      endif;
-      credit[o][q].returnRegister := credit[o][q].returnPin;
-      credit[o][q].returnPin := false;
-    endfor;
-  endfor;
+  if credit.returnRegister then
+    assert credit.count < CreditLimit "credit above the limit";
+    credit.count := credit.count + 1;
+  endif;
+  credit.returnRegister := credit.returnPin;
+  credit.returnPin := false;
 
   -- Advance the reads
   for s : SourceId do
@@ -346,74 +399,67 @@ begin
       else
         source[s].reading := false;
         undefine source[s].readQueue;
-        undefine source[s].readOutput;
         undefine source[s].readIndex;
         undefine source[s].readLength;
       endif;
     endif;
   endfor;
 
-  -- Apply the grants
-  for s : SourceId do
-    if granted[s] then
-      assert !source[s].reading "source reads two packets at once";
-      d := source[s].head[choice[s]];
-      index := CreditIndex(d.output, choice[s]);
-      assert credit[d.output][index].count >= d.length "credit below zero";
-      credit[d.output][index].count := credit[d.output][index].count - d.length;
-
-      source[s].reading := true;
-      source[s].readQueue := choice[s];
-      source[s].readOutput := d.output;
-      source[s].readIndex := 1;
-      source[s].readLength := d.length;
-
-      source[s].full[choice[s]] := false;
-      undefine source[s].head[choice[s]];
-      if s = 0 then
-        source[s].pointer := (choice[s] + 1) % QueueCount;
-      endif;
+  -- Apply the grant
+  if granted then
+    assert !source[winner].reading "source reads two packets at once";
+    queue := choice[winner];
+    length := source[winner].length[queue];
+    if CountedVc(winner) then
+      assert credit.count >= length "credit below zero";
+      credit.count := credit.count - length;
     endif;
-  endfor;
 
-  -- Reserve the output for its first head when that head lacks credit
+    source[winner].reading := true;
+    source[winner].readQueue := queue;
+    source[winner].readIndex := 1;
+    source[winner].readLength := length;
+
+    source[winner].full[queue] := false;
+    undefine source[winner].length[queue];
+    if winner = 0 then
+      source[winner].pointer := (queue + 1) % QueueCount;
+    endif;
+  endif;
+
+  -- Reserve the VC for the first waiting head when that head lacks credit
   -- A new reservation may follow a release at the same edge.
-  for o : OutputId do
-    if !reservation[o].valid | release[o] then
-      if claimFound[o] & claimShort[o] then
-        reservation[o].valid := true;
-        reservation[o].source := claimSource[o];
-        reservation[o].queue := claimQueue[o];
-      else
-        reservation[o].valid := false;
-        undefine reservation[o].source;
-        undefine reservation[o].queue;
-      endif;
+  if !reservation.valid | release then
+    if claimFound & claimShort then
+      reservation.valid := true;
+      reservation.source := claimSource;
+      reservation.queue := claimQueue;
+    else
+      reservation.valid := false;
+      undefine reservation.source;
+      undefine reservation.queue;
     endif;
-  endfor;
+  endif;
 endrule;
 
 -- Inputs between two edges
 
-ruleset s : SourceId; q : QueueId; o : OutputId; length : LengthRange do
+ruleset s : SourceId; q : QueueId; length : LengthRange do
   rule "descriptor arrives"
-    QueueExists(s, q) & !source[s].full[q] & SourceSends(s, o, length)
+    QueueExists(s, q) & !source[s].full[q] & SourceSends(s, length)
   ==>
   begin
     source[s].full[q] := true;
-    source[s].head[q].output := o;
-    source[s].head[q].length := length;
+    source[s].length[q] := length;
   endrule;
 endruleset;
 
-ruleset o : OutputId; q : QueueId do
-  rule "credit returns"
-    q = 0 & !credit[o][q].returnPin & Outstanding(o, q) > 0
-  ==>
-  begin
-    credit[o][q].returnPin := true;
-  endrule;
-endruleset;
+rule "credit returns"
+  !credit.returnPin & Outstanding() > 0
+==>
+begin
+  credit.returnPin := true;
+endrule;
 
 rule "staging queue fills or drains"
   true
@@ -422,6 +468,21 @@ begin
   stageFull := !stageFull;
 endrule;
 
+-- Write a weight pair
+-- The copy takes the write at the next edge, and the change flag marks its
+-- first cycle. Writes come no faster than one per cycle.
+ruleset forward : WeightRange; local : WeightRange do
+  rule "weight written"
+    WeightWrites & !weighting.change
+    & (forward != weighting.forwardWeight | local != weighting.localWeight)
+  ==>
+  begin
+    weighting.forwardWeight := forward;
+    weighting.localWeight := local;
+    weighting.change := true;
+  endrule;
+endruleset;
+
 -- Reset state
 
 startstate
@@ -431,42 +492,42 @@ begin
   for s : SourceId do
     for q : QueueId do
       source[s].full[q] := false;
-      undefine source[s].head[q];
+      undefine source[s].length[q];
     endfor;
     source[s].pointer := 0;
     source[s].reading := false;
     undefine source[s].readQueue;
-    undefine source[s].readOutput;
     undefine source[s].readIndex;
     undefine source[s].readLength;
   endfor;
-  for o : OutputId do
-    for q : QueueId do
-      credit[o][q].count := 0;
-      credit[o][q].returnPin := false;
-      credit[o][q].returnRegister := false;
-    endfor;
-    outputPointer[o] := 0;
-    reservation[o].valid := false;
-    undefine reservation[o].source;
-    undefine reservation[o].queue;
-  endfor;
-  credit[Eject][0].count := EjectDepth;
+  credit.count := 0;
+  credit.returnPin := false;
+  credit.returnRegister := false;
+  sourcePointer := 0;
+  reservation.valid := false;
+  undefine reservation.source;
+  undefine reservation.queue;
+
+  -- Load both deficits with the weights, as every reset cycle does
+  weighting.forwardWeight := ForwardWeightAtReset;
+  weighting.localWeight := LocalWeightAtReset;
+  weighting.change := false;
+  weighting.forwardDeficit := ForwardWeightAtReset;
+  weighting.localDeficit := LocalWeightAtReset;
+  weighting.forwardGranted := false;
+  weighting.localGranted := false;
+  weighting.forwardPointer := 0;
   stageFull := false;
 endstartstate;
 
 -- Properties
 
-invariant "no output double-booked"
+invariant "no two sources read at once"
   forall s : SourceId do
     forall t : SourceId do
-      (s != t & SourceBusy(s) & SourceBusy(t)) -> source[s].readOutput != source[t].readOutput
+      !(s != t & SourceBusy(s) & SourceBusy(t))
     endforall
   endforall;
 
 invariant "space conservation"
-  forall o : OutputId do
-    forall q : QueueId do
-      Outstanding(o, q) >= 0 & Outstanding(o, q) <= CreditLimitOf(o)
-    endforall
-  endforall;
+  Outstanding() >= 0 & Outstanding() <= CreditLimit;
