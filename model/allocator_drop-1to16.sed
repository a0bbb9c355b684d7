s/^  WeightLimit : 2;$/  WeightLimit : 16;/
s/^  WeightWrites : true;$/  WeightWrites : false;/
s/^  LocalWeightAtReset : 1;$/  LocalWeightAtReset : 16;/
