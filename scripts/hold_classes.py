import argparse
import collections
import re

from openroad import Design, Tech


def is_hold(inst):
    return inst.getName().startswith("hold")


def data_input(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def data_output(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def group(name):
    # Instance path with indices and escapes folded, so that a bus or an array of entries counts once.
    return re.sub(r"[\[\]\\\d]+", "*", name.rsplit(".", 1)[0] if "." in name else name)


def source(inst):
    # The driver ahead of a chain of hold buffers: a port, a tile pin or a spine cell.
    net = data_input(inst).getNet()
    while True:
        driver = net.getFirstOutput()
        if driver is None:
            ports = list(net.getBTerms())
            return "port " + re.sub(r"\[\d+\]$", "", ports[0].getName()) if ports else "undriven"
        if is_hold(driver.getInst()):
            net = data_input(driver.getInst()).getNet()
            continue
        master = driver.getInst().getMaster()
        if master.isBlock():
            return "tile"
        if master.getName().startswith("SDF"):
            return "flop " + group(driver.getInst().getName())
        return "logic"


def loads(inst):
    # What the chain ends on: a tile pin, a flop's scan input, a flop's data input or other logic.
    found = set()
    stack = [data_output(inst).getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if is_hold(load):
                stack.append(data_output(load).getNet())
            elif load.getMaster().isBlock():
                found.add("tile pin")
            elif load.getMaster().getName().startswith("SDF"):
                found.add("scan input" if iterm.getMTerm().getName() == "SI" else "flop")
            else:
                found.add("logic")
        if list(net.getBTerms()):
            found.add("port")
    return "+".join(sorted(found)) or "none"


def per_bit(block, prefix):
    # Hold buffers from each bit of a bus of input ports to the cells past its buffers, the most on any path.
    counts = {}
    for bterm in block.getBTerms():
        if not re.fullmatch(re.escape(prefix) + r"\[\d+\]", bterm.getName()) or bterm.getNet() is None:
            continue
        most = 0
        stack = [(bterm.getNet(), 0)]
        while stack:
            net, count = stack.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if re.match(r"(BUF|HB)", load.getMaster().getName()):
                    stack.append((data_output(load).getNet(), count + is_hold(load)))
                else:
                    most = max(most, count)
        counts[bterm.getName()] = most
    return counts


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a database by source and load")
    parser.add_argument("database")
    parser.add_argument("--port", help="also count them for each bit of this input bus")
    args = parser.parse_args()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    if args.port:
        bits = per_bit(design.getBlock(), args.port)
        if not bits:
            raise SystemExit(f"no input port bits named {args.port}[N]")
        spread = collections.Counter(bits.values())
        print(f"{args.port}: {len(bits)} bits, at most {max(bits.values())} hold buffers a bit, "
              f"{sum(bits.values()) / len(bits):.2f} on average")
        for count, number in sorted(spread.items()):
            print(f"{number:8d} bits with {count}")
    counts = collections.Counter()
    for inst in design.getBlock().getInsts():
        if is_hold(inst):
            counts[(source(inst), loads(inst))] += 1
    print(f"{args.database}: {sum(counts.values())} hold buffers")
    print(f"{'buffers':>8}  {'source':50} load")
    for (origin, load), count in counts.most_common():
        print(f"{count:8d}  {origin:50} {load}")


if __name__ == "__main__":
    main()
