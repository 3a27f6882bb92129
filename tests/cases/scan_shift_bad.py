# ==============================================================================
# scan_shift_bad.py  Netlist with two scan inputs swapped between chains
# ==============================================================================

import os
import re
import sys

path = os.environ["CHECK_NETLIST"]
text = open(path).read()

# SI pins in file order, each with the net that feeds it
pins = list(re.finditer(r"\.SI\((\\\S+ |[^()]+)\)", text))
if len(pins) < 2:
    sys.exit(f"fewer than two SI pins in {path}")

# The first flop on scan_in[0] and the last flop in the file trade scan
# inputs, so both of their chains break.
first = next((pin for pin in pins if pin.group(1).strip() == "scan_in[0]"), None)
if first is None:
    sys.exit(f"no SI pin on scan_in[0] in {path}")
last = pins[-1]
if last.start() < first.start():
    first, last = last, first
print(f"swapped SI nets {first.group(1).strip()} and {last.group(1).strip()}")

text = (text[:first.start(1)] + last.group(1) + text[first.end(1):last.start(1)]
        + first.group(1) + text[last.end(1):])
open(path, "w").write(text)
