# expect: eligible packet waits past the group rule's bound
s/^  if newRound | refill then$/  if newRound then/
/^  assert forwardLeft + localLeft >= 1 "both deficits at zero";$/d
s/^  WatchedSource : 0;$/  WatchedSource : 2;/
s/^  WatchedQueue : 1;$/  WatchedQueue : 0;/
