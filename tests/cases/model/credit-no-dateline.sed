# expect: deadlock
s/^  if r = DatelineRouter | (s < 4 \& s % 2 = 1) then$/  if s < 4 \& s % 2 = 1 then/
/^invariant "dateline link carries VC1 only"$/,/^  endforall;$/d
