import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT_PS = 5.0


def context(netlist, cell, out):
    # A netlist with the block's ports and one instance of its Liberty cell, so that the model is timed under the
    # block's own constraints.
    text = Path(netlist).read_text()
    header = re.search(rf"^module {re.escape(cell)}\s*\(.*?\);\n", text, re.S | re.M)
    if not header:
        sys.exit(f"no module {cell} in {netlist}")
    declarations = []
    for line in text[header.end():].splitlines():
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        if not found:
            break
        declarations.append(found.groups())
    if not declarations:
        sys.exit(f"module {cell} in {netlist} declares no ports")
    names = [name for _, _, name in declarations]
    lines = [f"module {cell}_context ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {cell} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"{out}: {len(names)} ports")


def read_session(path):
    slacks = {}
    lines = Path(path).read_text().splitlines() if Path(path).exists() else []
    if not lines or not lines[0].startswith("SESSION ") or lines[-1] != "DONE":
        sys.exit(f"FAIL  {path}: the session did not finish")
    for line in lines[1:-1]:
        words = line.split()
        if words[0] != "SLACK" or len(words) != 6:
            sys.exit(f"FAIL  {path}: unread line: {line}")
        _, label, side, direction, port, slack = words
        value = float(slack) if slack not in ("INF", "-INF", "") else math.inf
        slacks[(label, side, port)] = (direction, value if abs(value) < 1e20 else math.inf)
    return slacks


def bus(port):
    found = re.match(r"(.*)\[(\d+)\]$", port)
    return (found.group(1), int(found.group(2))) if found else (port, None)


def compare(args):
    rows = []
    details = []
    for pair in args.pair:
        mode, corner, block_path, model_path = pair.split(",")
        block = read_session(block_path)
        model = read_session(model_path)
        if set(block) != set(model):
            sys.exit(f"FAIL  {mode} {corner}: the block and the model have different ports")
        for label in ("with", "without"):
            for side in ("max", "min"):
                keys = [key for key in block if key[0] == label and key[1] == side]
                compared = over = only_block = only_model = 0
                worst = 0.0
                for key in keys:
                    direction, block_slack = block[key]
                    model_slack = model[key][1]
                    if math.isinf(block_slack) and math.isinf(model_slack):
                        continue
                    if math.isinf(model_slack):
                        only_block += 1
                        details.append((mode, corner, label, side, direction, key[2], block_slack, None))
                        continue
                    if math.isinf(block_slack):
                        only_model += 1
                        details.append((mode, corner, label, side, direction, key[2], None, model_slack))
                        continue
                    compared += 1
                    difference = model_slack - block_slack
                    worst = max(worst, abs(difference))
                    if abs(difference) > LIMIT_PS:
                        over += 1
                        details.append((mode, corner, label, side, direction, key[2], block_slack, model_slack))
                rows.append((mode, corner, label, side, compared, worst, over, only_block, only_model))
    return rows, details


def group(details):
    # Ports of one kind (tile*_bank_data, scan_in) with the same outcome are listed as one line with the range of
    # their differences.
    groups = defaultdict(list)
    for mode, corner, label, side, direction, port, block_slack, model_slack in details:
        name = re.sub(r"\d+", "*", bus(port)[0])
        kind = "block only" if model_slack is None else "model only" if block_slack is None else "differs"
        groups[(mode, corner, label, side, direction, name, kind)].append((port, block_slack, model_slack))
    lines = []
    order = {"func": 0, "shift": 1, "SS": 0, "TT": 1, "FF": 2, "with": 0, "without": 1, "max": 0, "min": 1}
    for (mode, corner, label, side, direction, name, kind), ports in sorted(
            groups.items(), key=lambda item: ([order.get(word, 9) for word in item[0][:4]], item[0][4:])):
        where = f"{name} ({len(ports)})" if len(ports) > 1 else ports[0][0]
        if kind == "differs":
            differences = [model - block for _, block, model in ports]
            figure = f"{min(differences):+.1f} to {max(differences):+.1f} ps"
        elif kind == "block only":
            figure = f"timed in the block only (block slack {min(block for _, block, _ in ports):.1f} ps)"
        else:
            figure = f"timed in the model only (model slack {min(model for _, _, model in ports):.1f} ps)"
        check = "setup" if side == "max" else "hold"
        lines.append(f"{mode:5} {corner:6} {label:7} {check:5} {direction:6} {where:30} {figure}")
    return lines


def write_details(details, path):
    with open(path, "w") as out:
        out.write("mode\tcorner\tderates\tcheck\tdirection\tport\tblock_ps\tmodel_ps\n")
        for mode, corner, label, side, direction, port, block_slack, model_slack in details:
            values = ["" if value is None else f"{value:.1f}" for value in (block_slack, model_slack)]
            check = "setup" if side == "max" else "hold"
            out.write("\t".join([mode, corner, label, check, direction, port] + values) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make_context = commands.add_parser("context")
    make_context.add_argument("netlist")
    make_context.add_argument("cell")
    make_context.add_argument("out")
    report = commands.add_parser("compare")
    report.add_argument("--pair", action="append", required=True, help="MODE,CORNER,BLOCK_SESSION,MODEL_SESSION")
    report.add_argument("--report", required=True)
    report.add_argument("--details", required=True)
    report.add_argument("--inputs", default="")
    args = parser.parse_args()

    if args.command == "context":
        context(args.netlist, args.cell, args.out)
        return

    rows, details = compare(args)
    write_details(details, args.details)
    lines = ["Port timing of the block's Liberty model against the routed block", ""]
    if args.inputs:
        lines += [args.inputs, ""]
    lines += ["Slack at each port, model minus block, in ps. A positive difference means the model is optimistic.",
              f"Every port beyond {LIMIT_PS:g} ps is in {Path(args.details).name}.", ""]
    lines.append(f"{'mode':5} {'corner':6} {'derates':7} {'check':5} {'compared':>8} {'worst':>8} {'over':>5} "
                 f"{'block only':>10} {'model only':>10}")
    for mode, corner, label, side, compared, worst, over, only_block, only_model in rows:
        check = "setup" if side == "max" else "hold"
        lines.append(f"{mode:5} {corner:6} {label:7} {check:5} {compared:8d} {worst:8.1f} {over:5d} "
                     f"{only_block:10d} {only_model:10d}")
    lines += ["", f"PORTS WHOSE SLACK DIFFERS BY MORE THAN {LIMIT_PS:g} PS, OR THAT ONE SIDE LEAVES UNTIMED", "",
              f"{'mode':5} {'corner':6} {'derates':7} {'check':5} {'side':6} {'ports':30} model - block"]
    lines += group(details) or ["none"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[: 10 + len(rows)]))


if __name__ == "__main__":
    main()
