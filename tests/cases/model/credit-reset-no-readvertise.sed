# expect: credit conservation on every link and VC
s/^    creditReturn\[ResetRouter\]\[v\] := SlotCount - router\[downstream\].receive\[v\].flits;$/    creditReturn[ResetRouter][v] := 0;/
