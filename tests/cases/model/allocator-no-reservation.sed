# expect: packet short of credit passed over by other grants
s/^      if claimFound\[o\] & claimShort\[o\] then$/      if false then/
