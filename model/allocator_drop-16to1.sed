s/^  WeightLimit : 2;$/  WeightLimit : 16;/
s/^  WeightWrites : true;$/  WeightWrites : false;/
s/^  ForwardWeightAtReset : 1;$/  ForwardWeightAtReset : 16;/
