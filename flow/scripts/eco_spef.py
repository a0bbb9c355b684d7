#!/usr/bin/env python3
"""SPEF without the nets that an ECO unrouted"""
import sys

spef_in, names_file, spef_out = sys.argv[1:4]

# Compare names without SPEF escapes
with open(names_file) as names:
    dropped_names = {line.strip().replace("\\", "") for line in names if line.strip()}

index = {}
kept = 0
dropped = 0
skipping = False
with open(spef_in) as source, open(spef_out, "w") as target:
    section = None
    for line in source:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "nets"
            key = line.split()[1]
            name = index.get(key, key).replace("\\", "")
            skipping = name in dropped_names
            if skipping:
                dropped += 1
            else:
                kept += 1
        elif line[:1] == "*" and line[1:2].isalpha() and section == "map":
            section = None
        elif section == "map" and line[:1] == "*":
            fields = line.split()
            index[fields[0]] = fields[1]
        if not skipping:
            target.write(line)
        elif line.startswith("*END"):
            skipping = False

missing = len(dropped_names) - dropped
print(f"eco_spef: {kept} nets kept, {dropped} unrouted nets left out, "
      f"{missing} unrouted nets not in the SPEF (new)")
