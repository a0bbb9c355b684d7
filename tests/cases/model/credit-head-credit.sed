# expect: integer overflow in subtraction
s/^  return Destination(p) != r & router\[r\].credit\[TransmitVc(r, s, p)\] >= p.length;$/  return Destination(p) != r \& router[r].credit[TransmitVc(r, s, p)] >= 1;/
