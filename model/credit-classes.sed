s/^  RouterCount : 3;$/  RouterCount : 2;/
s/^  RequestHops : 2;$/  RequestHops : 1;/
s/^  Responses : false;$/  Responses : true;/
s/^  DatelineRouter : 2;$/  DatelineRouter : 1;/
