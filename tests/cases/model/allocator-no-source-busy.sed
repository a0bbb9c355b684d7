# expect: source reads two packets at once
s/^  if SourceBusy(s) then$/  if false then/
