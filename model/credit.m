-- Ring credit protocol

const
  RouterCount : 3;
  RequestHops : 2;
  Responses : false;
  SlotCount : 2;
  MaxLength : 2;
  MaxRank : 7;
  DatelineRouter : 2;
  ResetRouter : 1;

type
  RouterId : 0..RouterCount-1;
  ClassId : 0..1;
  LaneId : 0..1;
  VcId : 0..3;
  SourceId : 0..5;
  LengthRange : 1..MaxLength;
  SlotIndex : 0..SlotCount-1;
  FillRange : 0..SlotCount;
  RankRange : 0..MaxRank;
  FlowCount : 0..MaxRank+1;

  Packet : record
    source : RouterId;
    class : ClassId;
    length : LengthRange;
    rank : RankRange;
  end;

  PacketQueue : record
    count : FillRange;
    flits : FillRange;
    slot : array [SlotIndex] of Packet;
  end;

  Router : record
    receive : array [VcId] of PacketQueue;
    inject : array [ClassId] of PacketQueue;
    credit : array [VcId] of FillRange;
  end;

var
  router : array [RouterId] of Router;
  creditReturn : array [RouterId] of array [VcId] of FillRange;
  inFlight : array [RouterId] of array [ClassId] of FlowCount;
  resetTaken : boolean;

-- Routing

function NextRouter(r : RouterId) : RouterId;
begin
  return (r + 1) % RouterCount;
end;

function PreviousRouter(r : RouterId) : RouterId;
begin
  return (r + RouterCount - 1) % RouterCount;
end;

function Destination(p : Packet) : RouterId;
begin
  if p.class = 0 then
    return (p.source + RequestHops) % RouterCount;
  else
    return (p.source + RouterCount - RequestHops) % RouterCount;
  endif;
end;

function TransmitVc(r : RouterId; s : SourceId; p : Packet) : VcId;
begin
  if r = DatelineRouter | (s < 4 & s % 2 = 1) then
    return p.class * 2 + 1;
  else
    return p.class * 2;
  endif;
end;

-- Credits of a VC that no flow uses never move, to keep the state count down
function VcCarriesTraffic(r : RouterId; v : VcId) : boolean;
var at : RouterId;
var lane : LaneId;
var hops : 0..RouterCount;
begin
  for s : RouterId do
    for c : ClassId do
      if c = 0 then
        hops := RequestHops;
      else
        hops := RouterCount - RequestHops;
      endif;
      if c = 0 | Responses then
        at := s;
        lane := 0;
        for h : 1..RouterCount do
          if h <= hops then
            if at = DatelineRouter then
              lane := 1;
            endif;
            if at = r & v = c * 2 + lane then
              return true;
            endif;
            at := NextRouter(at);
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Queue helpers

procedure Push(var q : PacketQueue; p : Packet);
begin
  assert q.flits + p.length <= SlotCount "queue overflow";
  q.slot[q.count] := p;
  q.count := q.count + 1;
  q.flits := q.flits + p.length;
end;

procedure Pop(var q : PacketQueue);
begin
  q.flits := q.flits - q.slot[0].length;
  for i : SlotIndex do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure ClearQueue(var q : PacketQueue);
begin
  q.count := 0;
  q.flits := 0;
  undefine q.slot;
end;

function SourceCount(r : RouterId; s : SourceId) : FillRange;
begin
  if s < 4 then
    return router[r].receive[s].count;
  else
    return router[r].inject[s - 4].count;
  endif;
end;

function SourceHead(r : RouterId; s : SourceId) : Packet;
begin
  if s < 4 then
    return router[r].receive[s].slot[0];
  else
    return router[r].inject[s - 4].slot[0];
  endif;
end;

function CanForward(r : RouterId; s : SourceId) : boolean;
var p : Packet;
begin
  if SourceCount(r, s) = 0 then
    return false;
  endif;
  p := SourceHead(r, s);
  return Destination(p) != r & router[r].credit[TransmitVc(r, s, p)] >= p.length;
end;

-- Flow ranks

-- A rank counts the undelivered packets of its flow ahead of the packet, so
-- that ranks stay canonical. Shift them down when a packet leaves the flow.
procedure ShiftQueue(var q : PacketQueue; source : RouterId; class : ClassId; above : RankRange);
begin
  for i : SlotIndex do
    if i < q.count then
      if q.slot[i].source = source & q.slot[i].class = class & q.slot[i].rank > above then
        q.slot[i].rank := q.slot[i].rank - 1;
      endif;
    endif;
  endfor;
end;

procedure LeaveFlow(source : RouterId; class : ClassId; rank : RankRange);
begin
  for r : RouterId do
    for v : VcId do
      ShiftQueue(router[r].receive[v], source, class, rank);
    endfor;
    for c : ClassId do
      ShiftQueue(router[r].inject[c], source, class, rank);
    endfor;
  endfor;
  inFlight[source][class] := inFlight[source][class] - 1;
end;

procedure MarkQueue(q : PacketQueue; var present : array [RouterId] of array [ClassId] of array [RankRange] of boolean);
begin
  for i : SlotIndex do
    if i < q.count then
      present[q.slot[i].source][q.slot[i].class][q.slot[i].rank] := true;
    endif;
  endfor;
end;

procedure RenumberQueue(var q : PacketQueue; below : array [RouterId] of array [ClassId] of array [RankRange] of FlowCount);
begin
  for i : SlotIndex do
    if i < q.count then
      q.slot[i].rank := below[q.slot[i].source][q.slot[i].class][q.slot[i].rank];
    endif;
  endfor;
end;

-- Renumber the ranks of flows that lost packets in a reset
procedure CompactFlows();
var present : array [RouterId] of array [ClassId] of array [RankRange] of boolean;
var below : array [RouterId] of array [ClassId] of array [RankRange] of FlowCount;
var count : FlowCount;
begin
  for s : RouterId do
    for c : ClassId do
      for k : RankRange do
        present[s][c][k] := false;
      endfor;
    endfor;
  endfor;

  for r : RouterId do
    for v : VcId do
      MarkQueue(router[r].receive[v], present);
    endfor;
    for c : ClassId do
      MarkQueue(router[r].inject[c], present);
    endfor;
  endfor;

  for s : RouterId do
    for c : ClassId do
      count := 0;
      for k : RankRange do
        below[s][c][k] := count;
        if present[s][c][k] then
          count := count + 1;
        endif;
      endfor;
      inFlight[s][c] := count;
    endfor;
  endfor;

  for r : RouterId do
    for v : VcId do
      RenumberQueue(router[r].receive[v], below);
    endfor;
    for c : ClassId do
      RenumberQueue(router[r].inject[c], below);
    endfor;
  endfor;
end;

-- Packet creation

procedure QueuePacket(r : RouterId; class : ClassId; length : LengthRange);
var p : Packet;
begin
  p.source := r;
  p.class := class;
  p.length := length;
  p.rank := inFlight[r][class];
  Push(router[r].inject[class], p);
  inFlight[r][class] := inFlight[r][class] + 1;
end;

-- Read a packet out of a source

procedure ReadSource(r : RouterId; s : SourceId);
var length : LengthRange;
begin
  if s < 4 then
    length := router[r].receive[s].slot[0].length;
    Pop(router[r].receive[s]);
    creditReturn[PreviousRouter(r)][s] := creditReturn[PreviousRouter(r)][s] + length;
  else
    Pop(router[r].inject[s - 4]);
  endif;
end;

-- Vault injects requests

ruleset r : RouterId; length : LengthRange do
  rule "vault queues a request"
    router[r].inject[0].flits + length <= SlotCount
  ==>
  begin
    QueuePacket(r, 0, length);
  endrule;
endruleset;

-- Forward to the next router

-- A packet moves in one step because its flits follow each other in
-- consecutive cycles once granted, and the grant reserves room for all of them.
ruleset r : RouterId; s : SourceId do
  rule "transmit port forwards a packet"
    CanForward(r, s)
  ==>
    var p : Packet;
    var vc : VcId;
  begin
    p := SourceHead(r, s);
    vc := TransmitVc(r, s, p);
    router[r].credit[vc] := router[r].credit[vc] - p.length;
    ReadSource(r, s);

    assert router[NextRouter(r)].receive[vc].flits + p.length <= SlotCount "packet arrives at a full receive VC";
    Push(router[NextRouter(r)].receive[vc], p);
  endrule;
endruleset;

-- Eject to the vault

-- The vault takes a request only when its response fits in the response
-- injection queue, which ties request credit to response traffic.
ruleset r : RouterId; v : VcId; responseLength : LengthRange do
  rule "vault takes a packet"
    router[r].receive[v].count > 0
    & Destination(router[r].receive[v].slot[0]) = r
    & (router[r].receive[v].slot[0].class = 1 | !Responses
       | router[r].inject[1].flits + responseLength <= SlotCount)
  ==>
    var p : Packet;
  begin
    p := router[r].receive[v].slot[0];
    ReadSource(r, v);

    assert p.rank = 0 "packet delivered out of order within its flow";
    LeaveFlow(p.source, p.class, 0);

    if p.class = 0 & Responses then
      QueuePacket(r, 1, responseLength);
    endif;
  endrule;
endruleset;

-- Return credits

ruleset r : RouterId; v : VcId do
  rule "transmit port takes a credit"
    creditReturn[r][v] > 0 & VcCarriesTraffic(r, v)
  ==>
  begin
    assert router[r].credit[v] < SlotCount "credit returned to a full counter";
    creditReturn[r][v] := creditReturn[r][v] - 1;
    router[r].credit[v] := router[r].credit[v] + 1;
  endrule;
endruleset;

-- Core reset of one router

-- The reset takes the router's two links with it. The upstream transmit
-- counters restart at zero and the router returns a full set of credits.
-- Credits in flight toward the router are lost, and the downstream receive
-- port returns one credit for each of its free slots, because the router's
-- own counters restart at zero. The reset is taken once, so that it cannot
-- clear a deadlock before the liveness check sees it.
rule "core reset of one router"
  !resetTaken
==>
  var upstream : RouterId;
  var downstream : RouterId;
begin
  upstream := PreviousRouter(ResetRouter);
  downstream := NextRouter(ResetRouter);
  resetTaken := true;

  for v : VcId do
    ClearQueue(router[ResetRouter].receive[v]);
    router[ResetRouter].credit[v] := 0;
  endfor;
  for c : ClassId do
    ClearQueue(router[ResetRouter].inject[c]);
  endfor;

  for v : VcId do
    creditReturn[upstream][v] := SlotCount;
    router[upstream].credit[v] := 0;
  endfor;

  for v : VcId do
    creditReturn[ResetRouter][v] := SlotCount - router[downstream].receive[v].flits;
  endfor;

  CompactFlows();
endrule;

-- Reset state

startstate
begin
  resetTaken := false;
  for r : RouterId do
    for v : VcId do
      ClearQueue(router[r].receive[v]);
      router[r].credit[v] := 0;
      creditReturn[r][v] := SlotCount;
    endfor;
    for c : ClassId do
      ClearQueue(router[r].inject[c]);
      inFlight[r][c] := 0;
    endfor;
  endfor;
endstartstate;

-- Properties

invariant "credit conservation on every link and VC"
  forall r : RouterId do
    forall v : VcId do
      router[r].credit[v] + creditReturn[r][v] + router[NextRouter(r)].receive[v].flits = SlotCount
    endforall
  endforall;

invariant "dateline link carries VC1 only"
  forall c : ClassId do
    router[NextRouter(DatelineRouter)].receive[c * 2].count = 0
  endforall;

function NetworkEmpty() : boolean;
begin
  for r : RouterId do
    for v : VcId do
      if router[r].receive[v].count > 0 then
        return false;
      endif;
    endfor;
    for c : ClassId do
      if router[r].inject[c].count > 0 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

liveness "every packet can be delivered" NetworkEmpty();
