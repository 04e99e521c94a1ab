import re
import sys

PORT = "ingress_credit"

netlist, out = sys.argv[1:3]
text = open(netlist).read()

# The cell that drives the port now reads a net that nothing drives.
pattern = re.compile(r"(\.A\()([^)]*?)(\),\s*\.Y\(" + re.escape(PORT) + r"\)\))", re.S)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"{PORT}: {len(found)} driving buffers in {netlist}")
driver = found[0]
text = text[:driver.start(2)] + "open_" + PORT + text[driver.end(2):]
open(out, "w").write(text)
print(f"the driver of {PORT} now reads open_{PORT} in place of {driver.group(2)}")
