# expect: eligible packet waits past the round-robin bound
s/^  CreditLimit : 2;$/  CreditLimit : 3;/
s/^  EjectDepth : 2;$/  EjectDepth : 3;/
