# expect: credit below zero
s/^  return credit\[d.output\]\[CreditIndex(d.output, q)\].count >= d.length;$/  return credit[d.output][CreditIndex(d.output, q)].count >= 1;/
