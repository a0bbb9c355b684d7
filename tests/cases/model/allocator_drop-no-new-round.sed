# expect: deficit above its weight
s/^  if newRound | refill then$/  if refill then/
