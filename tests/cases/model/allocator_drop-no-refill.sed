# expect: both deficits at zero
s/^  if newRound | refill then$/  if newRound then/
