s/^  WeightLimit : 2;$/  WeightLimit : 16;/
s/^  WeightWrites : true;$/  WeightWrites : false;/
s/^  ForwardWeightAtReset : 1;$/  ForwardWeightAtReset : 16;/
s/^  WatchedSource : 0;$/  WatchedSource : 2;/
s/^  WatchedQueue : 1;$/  WatchedQueue : 0;/
