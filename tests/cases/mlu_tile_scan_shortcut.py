import re
import sys

CHAIN = 2
KEPT = 100

netlist, order, out = sys.argv[1:4]
text = open(netlist).read()

chains = {}
for line in open(order):
    if line.startswith("chain "):
        current = chains.setdefault(int(line.split()[1]), [])
    else:
        current.append(line.strip())
flops = chains[CHAIN]


def scan_input(name):
    pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^)]*?)(\s*\))", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"{name}: {len(found)} instances in {netlist}")
    return found[0]


# Chain 2 now starts at the flop that sat 100 places before its end, so it must measure 100 flops.
chain_input = scan_input(flops[0]).group(2)
shortcut = scan_input(flops[-KEPT])
text = text[:shortcut.start(2)] + chain_input + text[shortcut.end(2):]
open(out, "w").write(text)
print(f"{flops[-KEPT]} now shifts from {chain_input.strip()}, the input of chain {CHAIN}")
