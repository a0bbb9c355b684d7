# expect: eligible packet waits past the round-robin bound
s/^  elsif !HasCredit(WatchedSource, WatchedQueue) then$/  elsif false then/
