# expect: deadlock
s/^  RouterCount : 3;$/  RouterCount : 2;/
s/^  RequestHops : 2;$/  RequestHops : 1;/
s/^  Responses : false;$/  Responses : true;/
s/^  DatelineRouter : 2;$/  DatelineRouter : 1;/
s/^  Push(router\[r\].inject\[class\], p);$/  Push(router[r].inject[0], p);/
s/^       | router\[r\].inject\[1\].flits + responseLength <= SlotCount)$/       | router[r].inject[0].flits + responseLength <= SlotCount)/
