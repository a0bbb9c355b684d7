# expect: output granted while held
s/^  if OutputBusy(d.output) then$/  if false then/
s/^  CreditLimit : 2;$/  CreditLimit : 3;/
s/^  EjectDepth : 2;$/  EjectDepth : 3;/
s/^  WaitBound : 4;$/  WaitBound : 1;/
s/^    assert wait < WaitBound "eligible packet waits past the round-robin bound";$/    wait := 0;/
