#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

CHAIN_LIMIT = 800
EXTRA_CYCLES = 64
# a pass of random bits, then one for each bit of a flop's position along its chain
POSITION_BITS = CHAIN_LIMIT.bit_length()
PASSES = 1 + POSITION_BITS
HALF_PERIOD_NS = 5
REGISTER_MASTERS = ("DFF", "SDF", "DHL", "DLL")
# gsoa_sync and gsoa_reset_sync call their first stage capture, and each instance is named u_*_sync
FIRST_STAGE = re.compile(r"(^|\.)u_\w+_sync\.capture\$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlists(paths):
    """Modules of the netlists: their ports in order and their instances."""
    modules = {}
    for path in paths:
        module = None
        statement = ""
        for line in open(path):
            if line.strip() == "endmodule":
                module = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""
            header = re.match(r"module\s+(\S+)\s*\(", text)
            if header:
                module = {"ports": [], "instances": []}
                modules[header.group(1)] = module
                continue
            if module is None:
                raise ValueError(f"{path}: statement outside a module: {text[:60]}")
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                module["ports"].append((direction, name, width))
                continue
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text)
            if instance and instance.group(1) not in KEYWORDS:
                module["instances"].append((instance.group(1), instance.group(2).lstrip("\\")))
        if statement.strip():
            raise ValueError(f"{path}: unterminated statement {statement.strip()[:60]}")
    return modules


def registers(modules, top, prefix=""):
    """Every register below top, by hierarchical name."""
    found = {}
    for master, name in modules[top]["instances"]:
        if master in modules:
            found.update(registers(modules, master, f"{prefix}{name}."))
        elif master.startswith(REGISTER_MASTERS):
            found[f"{prefix}{name}"] = master
    return found


def read_chains(path, prefix="", offset=0):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            fields = dict(zip(words[0::2], words[1::2]))
            current = {"clock": fields["clock"], "length": int(fields["length"]), "flops": []}
            chains[int(fields["chain"]) + offset] = current
        elif current is None or len(words) != 1:
            raise ValueError(f"{path}: unread line {line.strip()}")
        else:
            current["flops"].append(prefix + words[0].replace("\\", ""))
    for bit, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"{path}: chain {bit} says {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def escaped(path):
    """A hierarchical reference whose parts may hold brackets and dots."""
    parts = []
    for part in path:
        parts.append(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} ")
    return ".".join(parts)


def write_bench(arguments):
    modules = read_netlists(arguments.netlist)
    top = arguments.top
    if top not in modules:
        raise ValueError(f"no module {top} in the netlists")
    chains = read_chains(arguments.chains) if arguments.chains else {}
    for part in arguments.part:
        instance, offset, path = part.split(":", 2)
        chains.update(read_chains(path, f"{instance}.", int(offset)))
    if not chains:
        raise ValueError("no chains given")

    # instances of partitions, so that a flop's path can name its instance apart from its own name
    partitions = {name for master, name in modules[top]["instances"] if master in modules}

    ports = {name: (direction, width) for direction, name, width in modules[top]["ports"]}
    scan_width = ports["scan_in"][1]
    clocks = sorted({chain["clock"] for chain in chains.values()})
    cycles = CHAIN_LIMIT + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    patterns = {}
    for clock in clocks:
        for index in range(PASSES):
            streams = {}
            for bit, chain in sorted(chains.items()):
                stream = [generator.getrandbits(1) for _ in range(cycles)]
                if index > 0:
                    # the flop at position p ends up holding bit index-1 of p on its QN
                    for position in range(1, min(chain["length"], cycles) + 1):
                        stream[cycles - position] = ((position >> (index - 1)) & 1) ^ (position & 1)
                streams[bit] = stream
            patterns[f"{clock}/{index}"] = streams

    inputs = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1"}
    lines = ["`timescale 1ns/10ps", "", "module scan_tb;", ""]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{scan_width - 1}:0] scan_out;")
    lines.append("")
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            zero = f"{max(width, 1)}'b0"
            connections.append(f".{name}({inputs.get(name, zero)})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  initial begin")
    for clock in clocks:
        own = [bit for bit in sorted(chains) if chains[bit]["clock"] == clock]
        for index in range(PASSES):
            name = f"{clock}/{index}"
            pattern = patterns[name]
            lines.append(f"    // {name}")
            for cycle in range(cycles):
                value = "".join(str(pattern[bit][cycle]) if bit in own else "0" for bit in reversed(range(scan_width)))
                lines.append(f"    scan_in = {scan_width}'b{value}; #{HALF_PERIOD_NS} {clock} = 1'b1; "
                             f"#{HALF_PERIOD_NS} {clock} = 1'b0; $display(\"SHIFT {name} {cycle} %b\", scan_out);")
            for bit in own:
                flops = []
                for flop in chains[bit]["flops"]:
                    head, _, rest = flop.partition(".")
                    path = ["dut", head, rest] if head in partitions else ["dut", flop]
                    flops.append(escaped(path) + ".QN")
                for start in range(0, len(flops), 64):
                    group = ", ".join(flops[start:start + 64])
                    lines.append(f"    $display(\"ORDER {name} {bit} {start} %b\", {{{group}}});")
    lines.append("    $display(\"SCAN BENCH END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.bench, "w") as output:
        output.write("\n".join(lines) + "\n")

    flops = registers(modules, top)
    with open(arguments.expect, "w") as output:
        json.dump({"width": scan_width, "cycles": cycles, "chains": chains, "patterns": patterns, "registers": flops}, output)
    print(f"scan bench: {len(chains)} chains on {', '.join(clocks)}, {len(flops)} registers, {cycles} cycles a pass")
    return 0


def judge(arguments):
    expect = json.load(open(arguments.expect))
    chains = {int(bit): chain for bit, chain in expect["chains"].items()}
    width = expect["width"]
    cycles = expect["cycles"]
    shifts = {}
    orders = {}
    ended = False
    for line in open(arguments.log):
        words = line.split()
        if not words:
            continue
        if words[0] == "SHIFT" and len(words) == 4:
            shifts.setdefault(words[1], {})[int(words[2])] = words[3]
        elif words[0] == "ORDER" and len(words) == 5:
            orders.setdefault((words[1], int(words[2])), {})[int(words[3])] = words[4]
        elif line.startswith("SCAN BENCH END"):
            ended = True

    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += 0 if passed else 1

    check("bench", ended, "the simulation reached its end" if ended else "the simulation stopped early")

    for bit, chain in sorted(chains.items()):
        length = chain["length"]
        results = []
        for name, pattern in expect["patterns"].items():
            if not name.startswith(chain["clock"] + "/"):
                continue
            stream = pattern[str(bit)]
            seen = shifts.get(name, {})
            outputs = [seen.get(cycle, "x" * width)[width - 1 - bit] for cycle in range(cycles)]
            # the random pass must match at exactly one length, the others at the chain file's
            candidates = [(delay, invert) for delay in range(1, CHAIN_LIMIT + 1) for invert in (0, 1)]
            if not name.endswith("/0"):
                candidates = [(length, length & 1)] if length <= CHAIN_LIMIT else []
            delays = [(delay, invert) for delay, invert in candidates
                      if all(outputs[cycle] == str(stream[cycle - delay + 1] ^ invert) for cycle in range(delay - 1, cycles))]
            # each flop of the chain holds the bit that entered it, inverted at every odd position
            words = orders.get((name, bit), {})
            held = "".join(words.get(start, "") for start in range(0, length, 64))
            wrong = [index for index in range(length)
                     if index >= len(held) or held[index] != str(stream[cycles - 1 - index] ^ ((index + 1) & 1))]
            results.append((name, delays, wrong))
        found = [delays for name, delays, wrong in results if name.endswith("/0")][0]
        missed = sum(1 for name, delays, wrong in results if delays != [(length, length & 1)])
        wrong = sorted({index for name, delays, held in results for index in held})
        described = ", ".join(f"{delay} flops{' inverted' if invert else ''}" for delay, invert in found) or "no match within the limit"
        check(f"chain{bit}/shift", missed == 0 and length <= CHAIN_LIMIT,
              f"scan_in[{bit}] reaches scan_out[{bit}] through {described} on {chain['clock']} alone, "
              f"chain file {length}, {missed} of {len(results)} passes off, limit {CHAIN_LIMIT}")
        check(f"chain{bit}/order", not wrong,
              f"{length - len(wrong)} of {length} flops hold their bits in chain order"
              + (f", first wrong at position {wrong[0] + 1}: {chain['flops'][wrong[0]] if wrong[0] < length else '?'}" if wrong else ""))

    # targets: every register on a chain but the synchronizers' first stages, none of which ends or sits on a chain
    registers = expect["registers"]
    placed = {}
    for bit, chain in chains.items():
        for flop in chain["flops"]:
            placed.setdefault(flop, []).append(bit)
    first_stages = sorted(name for name in registers if FIRST_STAGE.search(name))
    twice = sorted(flop for flop, bits in placed.items() if len(bits) > 1)
    unknown = sorted(flop for flop in placed if flop not in registers)
    off = sorted(name for name in registers if name not in placed and name not in first_stages)
    check("targets/registers", not twice and not unknown,
          f"{len(placed)} chain entries, {len(twice)} on two chains, {len(unknown)} not registers of the netlist"
          + (f", such as {(twice + unknown)[0]}" if twice or unknown else ""))
    check("targets/coverage", not off, f"{len(registers) - len(first_stages) - len(off)} of {len(registers) - len(first_stages)} registers "
          f"on chains, {len(first_stages)} synchronizer first stages left off" + (f"; off: {', '.join(off[:4])}" if off else ""))
    stages_on = sorted(stage for stage in first_stages if stage in placed)
    ends = sorted(chain["flops"][-1] for chain in chains.values() if chain["flops"] and FIRST_STAGE.search(chain["flops"][-1]))
    check("targets/first_stages", not stages_on and not ends,
          f"{len(stages_on)} synchronizer first stages on chains, {len(ends)} chains end on one"
          + (f": {(stages_on + ends)[0]}" if stages_on or ends else ""))
    unchained = sorted(set(range(width)) - set(chains))
    check("targets/ports", not unchained and set(chains) <= set(range(width)),
          f"{len(chains)} chains for {width} scan inputs" + (f", none from scan_in[{unchained[0]}]" if unchained else ""))
    longest = max(chain["length"] for chain in chains.values())
    check("targets/length", longest <= CHAIN_LIMIT, f"longest chain {longest} flops, limit {CHAIN_LIMIT}")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist, and the scan targets.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="writes a testbench that shifts patterns through every chain on its own clock")
    bench.add_argument("--top", required=True)
    bench.add_argument("--netlist", action="append", required=True)
    bench.add_argument("--chains", help="the level's own chains")
    bench.add_argument("--part", action="append", default=[], help="INSTANCE:FIRST_BIT:CHAIN_FILE of a partition")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--bench", required=True)
    bench.add_argument("--expect", required=True)
    verdict = commands.add_parser("judge", help="reads the simulation's log against the chain files")
    verdict.add_argument("--expect", required=True)
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return write_bench(arguments) if arguments.command == "bench" else judge(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL run: the check could not run: {error}")
        print("FAILED: 1 failures")
        return 1


if __name__ == "__main__":
    sys.exit(main())
