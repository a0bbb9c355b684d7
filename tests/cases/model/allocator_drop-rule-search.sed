# expect: packet short of credit passed over by other grants
s/^  return (sourcePointer + step) % SourceCount;$/  return localOpen ? (step = 0 ? Vault : (weighting.forwardPointer + step - 1) % ReceiveCount) : (step = ReceiveCount ? Vault : (weighting.forwardPointer + step) % ReceiveCount);/
s/^  WeightWrites : true;$/  WeightWrites : false;/
s/^    return 3 + 3 \* weighting.localWeight + weighting.forwardWeight;$/    return 60;/
