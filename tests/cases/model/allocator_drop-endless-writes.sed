# expect: packet short of credit passed over by other grants
s/^  if !source\[WatchedSource\].full\[WatchedQueue\] | newRound then$/  if !source[WatchedSource].full[WatchedQueue] then/
