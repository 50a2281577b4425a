# -----------------------------------------------------------------------------
# break_chain.py
# Netlist copy with one scan link cut
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 2
text = Path(source).read_text()

# Instances as written by OpenROAD: master, name, then .PIN(net) pairs
statement = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")

instances = []
for match in statement.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    instances.append((match.group(1), match.group(2).strip(), pins, match.span(3)))

drivers = {}
for master, name, pins, span in instances:
    for output in ("Y", "QN", "Q"):
        if output in pins:
            drivers[pins[output]] = (master, name, pins, span)

# The link cut is the one into the chain's last flop, found back from the
# buffer at its scan_out pin through any hold buffers on the way.
buffer = next((entry for entry in instances if entry[1] == f"scan_out_buffer_{chain}"), None)
if buffer is None:
    sys.exit(f"break_chain: no scan_out_buffer_{chain} in {source}")
net = buffer[2]["A"]
while True:
    master, name, pins, span = drivers[net]
    if "SI" in pins:
        break
    if not re.match(r"(BUF|HB)", master):
        sys.exit(f"break_chain: {name} ({master}) drives the chain's end")
    net = pins["A"]

start, end = span
body = text[start:end]
cut = re.sub(r"\.SI\(\s*(\\\S+ |[^()\s]+)\s*\)", ".SI(1'b0)", body, count=1)
Path(target).write_text(text[:start] + cut + text[end:])
print(f"chain {chain} {name}")
