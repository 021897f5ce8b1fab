"""Copy of a SPEF without the parasitics of one net"""

import re
import sys

source, net, target = sys.argv[1:]

with open(source) as file:
    lines = file.read().split("\n")

# The net's name, or its index where the file has a name map
names = {net}
for line in lines:
    entry = re.match(r"(\*\d+) (\S+)$", line)
    if entry and entry.group(2) == net:
        names.add(entry.group(1))

kept = []
removed = 0
skipping = False
for line in lines:
    words = line.split()
    if words[:1] == ["*D_NET"] and words[1] in names:
        skipping = True
        removed += 1
    if not skipping:
        kept.append(line)
    elif words[:1] == ["*END"]:
        skipping = False

if removed != 1:
    sys.exit(f"{source} has {removed} parasitic nets named {net}, expected one")
with open(target, "w") as file:
    file.write("\n".join(kept))
print(f"Wrote {target} without the parasitics of {net}.")
