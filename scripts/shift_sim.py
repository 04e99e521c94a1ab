import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
LIBRARY = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

TILE_CHAINS = 4
TOP_CHAINS = 37
SPINE_CLK_CHAINS = range(32, 36)
REG_CLK_CHAIN = 36
BALANCE_LIMIT = 0.02
MATCH_WINDOW = 64            # shortest overlap accepted when a length is measured
SHORTEST_CHECK = 256         # bits compared beyond the recorded length, at least

failures = []


def report(passed, message):
    print(("PASS  " if passed else "FAIL  ") + message, flush=True)
    if not passed:
        failures.append(message)
    return passed


def finish():
    print(f"shift simulation: {'PASS' if not failures else f'FAIL, {len(failures)} failed'}")
    sys.exit(1 if failures else 0)


def stop(message):
    report(False, message)
    finish()


def run(command, log, timeout):
    """Runs one tool with its output in log. A time-out or a non-zero exit stops the check."""
    started = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            stop(f"{command[0]} timed out after {timeout} s (log {log})")
    if code != 0:
        print("".join(open(log).readlines()[-20:]), end="")
        stop(f"{command[0]} exited with {code} (log {log})")
    return time.time() - started


# CELL MODELS
# Yosys turns each Liberty function into a Verilog model. It does not read the statetable of the clock
# gates, so every ICG gets a latch model of its own, open while the clock is low.
ICG_MODEL = """module {name} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg open_q;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


def liberty_files():
    files = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(str(LIBRARY / f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if len(found) != 1:
                stop(f"expected one TT Liberty file for {group} {threshold} in {LIBRARY}, found {len(found)}")
            files.append(found[0])
    return files


def write_models(directory):
    directory.mkdir(parents=True, exist_ok=True)
    files = liberty_files()
    script = " ".join(f"read_liberty -ignore_miss_func {name};" for name in files)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {directory / 'asap7_cells.v'}"],
        directory / "yosys.log", 600)

    gates = set()
    for name in files:
        if "_SEQ_" in name:
            gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", open(name).read()))
    with open(directory / "asap7_icg.v", "w") as out:
        for name in sorted(gates):
            out.write(ICG_MODEL.format(name=name))
    print(f"models: {directory / 'asap7_cells.v'} from {len(files)} Liberty files, {len(gates)} clock gates")


def model_names(directory):
    names = set()
    for name in ("asap7_cells.v", "asap7_icg.v"):
        path = directory / name
        if not path.exists():
            stop(f"cell models missing: {path}")
        names.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    return names


# NETLISTS
def netlist_cells(path):
    """Cell types used by each module of a netlist, with their counts."""
    if not path.exists():
        stop(f"netlist missing: {path}")
    modules = {}
    current = None
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    for line in open(path):
        if line.startswith("module "):
            current = modules.setdefault(line.split()[1].split("(")[0], {})
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                current[found.group(1)] = current.get(found.group(1), 0) + 1
    return modules


def scan_flops(cells):
    return sum(count for name, count in cells.items() if name.startswith("SDF"))


# CHAIN RECORDS
def read_record(path, first, count):
    """Chains of one record, by scan port index."""
    if not path.exists():
        stop(f"chain record missing: {path}")
    try:
        record = json.loads(path.read_text())
        chains = {}
        for entry in record["chains"]:
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", entry["scan_in"]).group(1))
            if entry["scan_out"] != f"scan_out[{index}]" or index in chains:
                raise ValueError(f"chain {entry['scan_in']} is listed twice or ends on {entry['scan_out']}")
            if not isinstance(entry["inverting"], bool) or int(entry["length"]) < 1:
                raise ValueError(f"chain {entry['scan_in']} has no length or inversion")
            chains[index] = {"length": int(entry["length"]), "inverting": entry["inverting"],
                             "clock": entry.get("clock", "clk")}
        if sorted(chains) != list(range(first, first + count)):
            raise ValueError(f"chains {sorted(chains)} where {first} to {first + count - 1} are expected")
        return record, chains
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        stop(f"chain record {path} cannot be read: {error}")


# SIMULATION
def simulate(level, sources, out, simulator, cycles, timeout):
    out.mkdir(parents=True, exist_ok=True)
    trace = out / "trace.txt"
    trace.unlink(missing_ok=True)
    defines = ["SCAN_TOP"] if level == "top" else []
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(out / "obj"), "-o", "shift",
                   "-CFLAGS", "-O1"] + [f"+define+{name}" for name in defines] + [str(name) for name in sources]
        build = run(command, out / "build.log", timeout)
        simulation = run([str(out / "obj" / "shift"), f"+cycles={cycles}", f"+trace={trace}"],
                         out / "run.log", timeout)
    else:
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "shift.vvp")] + \
                  [f"-D{name}" for name in defines] + [str(name) for name in sources]
        build = run(command, out / "build.log", timeout)
        simulation = run(["vvp", "-n", str(out / "shift.vvp"), f"+cycles={cycles}", f"+trace={trace}"],
                         out / "run.log", timeout)
    print(f"{simulator}: built in {build:.0f} s, shifted {cycles} cycles in {simulation:.0f} s")

    if not trace.exists():
        stop(f"the simulation wrote no trace ({trace})")
    inputs, outputs = [], []
    for line in open(trace):
        parts = line.split()
        if len(parts) != 2:
            stop(f"trace line cannot be read: {line.strip()}")
        inputs.append(parts[0])
        outputs.append(parts[1])
    if len(inputs) != cycles:
        stop(f"trace holds {len(inputs)} cycles, {cycles} expected")
    width = TOP_CHAINS if level == "top" else TILE_CHAINS
    if any(len(row) != width for row in inputs + outputs):
        stop(f"trace rows are not {width} chains wide")
    # Trace vectors are written with the highest chain first.
    streams_in = ["".join(row[width - 1 - chain] for row in inputs) for chain in range(width)]
    streams_out = ["".join(row[width - 1 - chain] for row in outputs) for chain in range(width)]
    return streams_in, streams_out


INVERT = str.maketrans("01", "10")


def delay(entered, seen, inverting):
    """The smallest delay at which seen repeats entered, or None."""
    expected = entered.translate(INVERT) if inverting else entered
    for cycles in range(len(entered) - MATCH_WINDOW + 1):
        if seen[cycles:] == expected[:len(entered) - cycles]:
            return cycles
    return None


def measure(streams_in, streams_out, chain):
    for inverting in (False, True):
        found = delay(streams_in[chain], streams_out[chain], inverting)
        if found is not None:
            return found, inverting
    return None, None


def source_of(streams_in, streams_out, chain):
    """For a chain that does not follow its own input, the input that it follows, if any."""
    for other in range(len(streams_in)):
        for inverting in (False, True):
            found = delay(streams_in[other], streams_out[chain], inverting)
            if found is not None:
                return f", follows scan_in[{other}] after {found} cycles{' inverted' if inverting else ''}"
    return ""


def check_chains(label, chains, streams_in, streams_out, names):
    lengths = {}
    for index, chain in sorted(chains.items()):
        found, inverting = measure(streams_in, streams_out, index)
        recorded = f"{chain['length']} recorded{' inverting' if chain['inverting'] else ''}"
        if found is None:
            report(False, f"{label} chain {index} {names(index)}: no match, {recorded}"
                          f"{source_of(streams_in, streams_out, index)}")
            continue
        measured = f"{found} measured{' inverting' if inverting else ''}"
        report(found == chain["length"] and inverting == chain["inverting"],
               f"{label} chain {index} {names(index)}: {measured}, {recorded}")
        lengths[index] = found
    return lengths


def check_tile_balance(label, lengths, indices, flops):
    if any(index not in lengths for index in indices):
        report(False, f"balance {label}: not every chain was measured")
        return 0
    longest = max(lengths[index] for index in indices)
    share = flops / len(indices)
    over = longest / share - 1
    report(over <= BALANCE_LIMIT,
           f"balance {label}: longest chain {longest}, {flops} flops over {len(indices)} = {share:.2f}, "
           f"{100 * over:+.2f}% (at most +{100 * BALANCE_LIMIT:.0f}%)")
    on_chains = sum(lengths[index] for index in indices)
    report(on_chains == flops, f"coverage {label}: {on_chains} flops on chains, {flops} scan flops in the netlist")
    return longest


def window(longest):
    return longest + max(longest // 2, SHORTEST_CHECK)


def check_tile(arguments):
    out = Path(arguments.out)
    write_models(out / "models")
    models = model_names(out / "models")
    netlist = Path(arguments.netlist)
    cells = netlist_cells(netlist).get("mlu_tile")
    if cells is None:
        stop(f"{netlist} holds no module mlu_tile")
    missing = sorted(set(cells) - models)
    if missing:
        stop(f"no cell model for {', '.join(missing)}")
    record, chains = read_record(Path(arguments.chains), 0, TILE_CHAINS)
    flops = scan_flops(cells)
    report(record.get("flops") == flops, f"record of mlu_tile: {record.get('flops')} flops, netlist {flops}")

    cycles = window(max(chain["length"] for chain in chains.values()))
    print(f"mlu_tile: {sum(cells.values())} cells, {flops} scan flops, {len(chains)} chains")
    streams_in, streams_out = simulate("tile", [TESTBENCH, netlist, out / "models" / "asap7_cells.v",
                                                out / "models" / "asap7_icg.v"],
                                       out / arguments.simulator, arguments.simulator, cycles, arguments.timeout)
    lengths = check_chains("mlu_tile", chains, streams_in, streams_out,
                           lambda index: f"(scan_in[{index}] to scan_out[{index}])")
    check_tile_balance("mlu_tile", lengths, range(TILE_CHAINS), flops)
    finish()


def check_top(arguments):
    out = Path(arguments.out)
    write_models(out / "models")
    models = model_names(out / "models")
    netlist = Path(arguments.netlist)
    tile_netlist = Path(arguments.tile_netlist)
    top_cells = netlist_cells(netlist).get("mlu")
    tile_cells = netlist_cells(tile_netlist).get("mlu_tile")
    if top_cells is None or tile_cells is None:
        stop(f"module mlu in {netlist} and mlu_tile in {tile_netlist} are both needed")
    tiles = top_cells.pop("mlu_tile", 0)
    report(tiles == 8, f"mlu instantiates mlu_tile {tiles} times")
    missing = sorted((set(top_cells) | set(tile_cells)) - models)
    if missing:
        stop(f"no cell model for {', '.join(missing)}")

    tile_record, tile_chains = read_record(Path(arguments.tile_chains), 0, TILE_CHAINS)
    spine_record, spine_chains = read_record(Path(arguments.chains), 32, TOP_CHAINS - 32)
    chains = dict(spine_chains)
    for tile in range(8):
        for index, chain in tile_chains.items():
            chains[4 * tile + index] = chain
    if spine_chains[REG_CLK_CHAIN]["clock"] != "reg_clk":
        report(False, f"chain {REG_CLK_CHAIN} is recorded on {spine_chains[REG_CLK_CHAIN]['clock']}, not reg_clk")

    tile_flops = scan_flops(tile_cells)
    spine_flops = scan_flops(top_cells)
    report(tile_record.get("flops") == tile_flops, f"record of mlu_tile: {tile_record.get('flops')} flops, netlist {tile_flops}")
    report(spine_record.get("flops") == spine_flops, f"record of mlu: {spine_record.get('flops')} spine flops, netlist {spine_flops}")

    cycles = window(max(chain["length"] for chain in chains.values()))
    print(f"mlu: {sum(top_cells.values())} spine cells and 8 tiles of {sum(tile_cells.values())}, "
          f"{spine_flops + 8 * tile_flops} scan flops, {len(chains)} chains")
    streams_in, streams_out = simulate("top", [TESTBENCH, netlist, tile_netlist, out / "models" / "asap7_cells.v",
                                               out / "models" / "asap7_icg.v"],
                                       out / arguments.simulator, arguments.simulator, cycles, arguments.timeout)

    def names(index):
        if index < 32:
            return f"(u_tile_{index // 4} chain {index % 4})"
        return "(spine reg_clk)" if index == REG_CLK_CHAIN else "(spine clk)"

    lengths = check_chains("mlu", chains, streams_in, streams_out, names)

    # BALANCE
    longest_tile = 0
    for tile in range(8):
        longest_tile = max(longest_tile, check_tile_balance(f"u_tile_{tile}", lengths, range(4 * tile, 4 * tile + 4),
                                                            tile_flops))
    spine = [index for index in list(SPINE_CLK_CHAINS) + [REG_CLK_CHAIN] if index in lengths]
    if len(spine) != len(SPINE_CLK_CHAINS) + 1:
        report(False, "balance spine: not every spine chain was measured")
        finish()
    clk_flops = sum(lengths[index] for index in SPINE_CLK_CHAINS)
    longest = max(lengths[index] for index in SPINE_CLK_CHAINS)
    share = clk_flops / len(SPINE_CLK_CHAINS)
    report(longest < longest_tile,
           f"balance spine clk: longest chain {longest}, {clk_flops} flops over {len(SPINE_CLK_CHAINS)} = {share:.2f}, "
           f"{100 * (longest / share - 1):+.2f}%, shorter than the longest tile chain ({longest_tile})")
    print(f"      balance spine reg_clk: one chain of {lengths[REG_CLK_CHAIN]} flops")
    on_chains = sum(lengths[index] for index in spine)
    report(on_chains == spine_flops, f"coverage spine: {on_chains} flops on chains, {spine_flops} scan flops in the netlist")
    finish()


def main():
    parser = argparse.ArgumentParser()
    levels = parser.add_subparsers(dest="level", required=True)
    models = levels.add_parser("models")
    models.add_argument("out")
    for level in ("tile", "top"):
        sub = levels.add_parser(level)
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--chains", required=True)
        sub.add_argument("--out", required=True)
        sub.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
        sub.add_argument("--timeout", type=int, default=1800, help="seconds for each build and each run")
        if level == "top":
            sub.add_argument("--tile-netlist", required=True)
            sub.add_argument("--tile-chains", required=True)
    arguments = parser.parse_args()

    if arguments.level == "models":
        write_models(Path(arguments.out))
    elif arguments.level == "tile":
        check_tile(arguments)
    else:
        check_top(arguments)


if __name__ == "__main__":
    main()
