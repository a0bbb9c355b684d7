s/^  WatchedSource : 0;$/  WatchedSource : 2;/
s/^  WatchedQueue : 1;$/  WatchedQueue : 0;/
