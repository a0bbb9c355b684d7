# expect: eligible packet waits past the round-robin bound
s/^  CreditLimit : 2;$/  CreditLimit : 3;/
s/^  EjectDepth : 2;$/  EjectDepth : 3;/
s/^          passed := passed + 1;$/          passed := 0;/
s/^  stageFull := !stageFull;$/  stageFull := false;/
