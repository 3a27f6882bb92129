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
# inputs, so both of their chains break. Hold repair may have put buffers
# between the port and that flop, and they are followed.
net = "scan_in[0]"
first = None
for hop in range(8):
    first = next((pin for pin in pins if pin.group(1).strip() == net), None)
    if first is not None:
        break
    buffer = re.search(r"\.A\(" + re.escape(net) + r"\),\s*\.Y\((\\\S+ |[^()]+)\)", text)
    if buffer is None:
        break
    net = buffer.group(1).strip()
if first is None:
    sys.exit(f"no SI pin on scan_in[0] in {path}")
last = pins[-1]
print(f"swapped SI nets scan_in[0] and {last.group(1).strip()}, scan_in[0] reaching its flop as {net}")
if last.start() < first.start():
    first, last = last, first

text = (text[:first.start(1)] + last.group(1) + text[first.end(1):last.start(1)]
        + first.group(1) + text[last.end(1):])
open(path, "w").write(text)
