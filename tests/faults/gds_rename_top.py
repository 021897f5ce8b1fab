"""Copy of a GDS with its top cell renamed"""

import sys

import klayout.db as kdb

source, name, target = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
layout.top_cell().name = name
layout.write(target)
print(f"Wrote {target} with the top cell {name}.")
