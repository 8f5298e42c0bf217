#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DB = "build/flow/results/ihp-sg13g2/seacoast_cfw/base/6_final.odb"
TESTBENCH = Path("tb/scan/scan_shift_tb.v")
MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
CHAINS = 9
CORE_CHAINS = 8
MARGIN = 16
PATTERN_DEPTH = 8192
SEED = 13

# cells that pass a scan or clock signal through unchanged or inverted
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*|assign$")
INVERTER = re.compile(r"sg13g2_inv_\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\w+")
ANY_FLOP = re.compile(r"sg13g2_s?df\w+")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*")
SPARE_FLOP = re.compile(r"spare_\w+")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


class CheckError(Exception):
    pass


class Instance:
    def __init__(self, name, cell, pins, span):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.span = span


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    stdcell = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    paths = {
        "stdcell": stdcell / "sg13g2_stdcell.v",
        "udp": stdcell / "sg13g2_udp.v",
        "macro": sram / f"{MACRO}.v",
        "sram_core": sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    }
    for path in paths.values():
        if not path.is_file():
            raise CheckError(f"missing kit model {path}")
    return paths


def run(command, seconds, log):
    with open(log, "w") as output:
        try:
            result = subprocess.run(["timeout", str(seconds)] + command, stdout=output, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}")
    if result.returncode == 124:
        raise CheckError(f"{command[0]} timed out after {seconds} s (log in {log})")
    return result.returncode


def write_netlist(database, out, seconds):
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    netlist.unlink(missing_ok=True)
    # physical-only masters are collected from the database itself, because the final one has fill and decap
    script.write_text(f"""read_db {{{database}}}
set physical {{}}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {{[$inst getMaster] getName}}]] {{
  if {{[regexp {{{PHYSICAL.pattern}}} $master]}} {{
    lappend physical $master
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""")
    status = run(["openroad", "-no_init", "-exit", str(script)], seconds, out / "write_netlist.log")
    if status != 0 or not netlist.is_file() or netlist.stat().st_size == 0:
        raise CheckError(f"openroad did not write the netlist (log in {out / 'write_netlist.log'})")
    return netlist


def output_pins(models):
    outputs = {}
    for path in models:
        cell = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if match and cell:
                outputs[cell].update(name.strip() for name in match.group(1).split(",") if name.strip())
    return outputs


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def parse_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
    statements = []
    start = 0
    for index, (token, _, _) in enumerate(tokens):
        if token == ";":
            statements.append(tokens[start:index + 1])
            start = index + 1

    ports = {}
    instances = {}
    aliases = 0
    for statement in statements:
        words = [token for token, _, _ in statement]
        head = words[0]
        if head == "module":
            body = words[words.index("(") + 1:] if "(" in words else []
            statement = statement[len(words) - len(body):]
            words = body
            head = words[0] if words else ""
            if head not in ("input", "output", "inout"):
                continue
        if head in ("input", "output", "inout"):
            width = 1
            names = words[1:-1]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = abs(high - low) + 1
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width == 1:
                    ports[net_name(name)] = head
                else:
                    for bit in range(width):
                        ports[f"{net_name(name)}[{bit}]"] = head
        elif head == "assign":
            aliases += 1
            equals = words.index("=")
            instances[f"assign#{aliases}"] = Instance(
                f"assign#{aliases}", "assign", {"X": net_name(words[1]), "A": net_name(words[equals + 1])},
                (statement[0][1], statement[-1][2]))
        elif head in ("wire", "endmodule") or head.startswith("`"):
            continue
        else:
            if len(words) < 3 or words[2] != "(":
                raise CheckError(f"netlist statement not understood: {' '.join(words[:6])}")
            pins = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                depth, index = 1, index + 3
                connected = []
                while depth:
                    word = words[index]
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth and word not in "{},":
                        connected.append(net_name(word))
                    index += 1
                pins[pin] = connected[0] if len(connected) == 1 else connected
                if words[index] == ",":
                    index += 1
            name = net_name(words[1])
            instances[name] = Instance(name, head, pins, (statement[0][1], statement[-1][2]))
    return ports, instances


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.text = path.read_text()
        self.ports, self.instances = parse_netlist(self.text)
        self.drivers = {}
        for instance in self.instances.values():
            if instance.cell == "assign":
                self.drivers[instance.pins["X"]] = (instance, "X")
                continue
            if instance.cell not in outputs:
                raise CheckError(f"{instance.name} is a {instance.cell}, which no kit model defines")
            for pin, net in instance.pins.items():
                if pin in outputs[instance.cell]:
                    for bit in net if isinstance(net, list) else [net]:
                        self.drivers[bit] = (instance, pin)

    def trace_clock(self, flop):
        net = flop.pins.get("CLK")
        inverted = False
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                break
            instance, _ = driver
            if BUFFER.fullmatch(instance.cell):
                net = instance.pins["A"]
            elif INVERTER.fullmatch(instance.cell):
                inverted = not inverted
                net = instance.pins["A"]
            elif CLOCK_GATE.fullmatch(instance.cell):
                net = instance.pins["CLK"]
            else:
                break
        raise CheckError(f"clock of {flop.name} does not reach a clock port (stops at {net})")

    # walk back from scan_out through scan flops, buffers and inverters to scan_in
    def trace_chain(self, chain):
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        flops = []
        inverted = False
        seen = set()
        while net != start:
            if self.ports.get(net) == "input":
                raise CheckError(f"reaches {net} instead of {start}")
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"breaks at net {net}, which has no driver")
            instance, pin = driver
            if instance.name in seen:
                raise CheckError(f"loops at {instance.name}")
            seen.add(instance.name)
            if BUFFER.fullmatch(instance.cell):
                net = instance.pins["A"]
            elif INVERTER.fullmatch(instance.cell):
                inverted = not inverted
                net = instance.pins["A"]
            elif SCAN_FLOP.fullmatch(instance.cell) and pin in ("Q", "Q_N"):
                flops.append(instance)
                inverted ^= pin == "Q_N"
                net = instance.pins.get("SCD")
            else:
                raise CheckError(f"breaks at {instance.name} ({instance.cell} pin {pin})")
        flops.reverse()
        return flops, inverted


def expected_delay(phases):
    # scan_in moves and scan_out is sampled a quarter period after each rising edge
    time_point = 0.25
    for phase in phases:
        time_point = math.floor(time_point - phase) + 1 + phase
    return math.floor(time_point - 0.25) + 1


def describe_chains(netlist):
    chains = {}
    for chain in range(CHAINS):
        try:
            flops, inverted = netlist.trace_chain(chain)
            if not flops:
                raise CheckError("holds no scan flip-flop")
            clocks = [netlist.trace_clock(flop) for flop in flops]
        except CheckError as error:
            chains[chain] = {"error": str(error)}
            continue
        phases = [0.5 if falling else 0.0 for _, falling in clocks]
        chains[chain] = {
            "flops": flops,
            "inverted": inverted,
            "clocks": clocks,
            "falling": sum(1 for _, falling in clocks if falling),
            "delay": expected_delay(phases),
        }
    return chains


# flip-flops that no traced chain reaches, as left behind by a chain that skips a loop of its own flops. The spare
# flip-flops are off the chains by design, so they are counted apart.
def stray_flops(netlist, chains):
    if any("error" in info for info in chains.values()):
        return []
    chained = {flop.name for info in chains.values() for flop in info["flops"]}
    return sorted(instance.name for instance in netlist.instances.values()
                  if ANY_FLOP.fullmatch(instance.cell) and instance.name not in chained
                  and not SPARE_FLOP.fullmatch(instance.name))


def spare_flops(netlist, chains):
    chained = {flop.name for info in chains.values() if "error" not in info for flop in info["flops"]}
    return sum(1 for instance in netlist.instances.values()
               if ANY_FLOP.fullmatch(instance.cell) and SPARE_FLOP.fullmatch(instance.name)
               and instance.name not in chained)


def report_strays(strays):
    if strays:
        print(f"FAIL: {len(strays)} flip-flops are on no chain, among them {', '.join(strays[:3])}")


def chain_notes(chain, info):
    notes = []
    flops, clocks = info["flops"], info["clocks"]
    expected_clock = "clk_core" if chain < CORE_CHAINS else "reg_clk"
    foreign = sorted({port for port, _ in clocks if port != expected_clock})
    if foreign:
        notes.append(f"holds flip-flops on {', '.join(foreign)}")
    for index in range(1, len(clocks)):
        if clocks[index][1] and not clocks[index - 1][1]:
            notes.append(f"falling-edge {flops[index].name} follows a rising-edge flip-flop")
            break
    if re.search(r"sync\w*/stage1", flops[-1].name):
        notes.append(f"ends on the synchronizer first stage {flops[-1].name}")
    if info["inverted"]:
        notes.append("inverts the shifted data")
    return notes


def compile_and_run(netlist_path, out, kit, cycles, pattern, seconds):
    # with zero-delay models a flip-flop behind clock buffers takes the bit that its neighbour captured at the
    # same edge, so the flip-flop primitives in this copy of the cell models get a 1 ns clock-to-Q delay
    models = out / "models"
    models.mkdir(exist_ok=True)
    delayed, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", r"\1\2 #1 (", kit["stdcell"].read_text(), flags=re.M)
    if count == 0:
        raise CheckError("no flip-flop primitive found in the cell models")
    (models / "sg13g2_stdcell.v").write_text(delayed)

    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join("".join(str(word[chain]) for chain in reversed(range(CHAINS))) + "\n"
                                    for word in pattern))

    program = out / "sim.vvp"
    program.unlink(missing_ok=True)
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(program),
                  str(TESTBENCH), str(netlist_path), str(models / "sg13g2_stdcell.v"), str(kit["udp"]),
                  str(kit["macro"]), str(kit["sram_core"])], seconds, out / "compile.log")
    if status != 0 or not program.is_file():
        errors = [line for line in (out / "compile.log").read_text().splitlines() if "sorry:" not in line]
        raise CheckError("compile failed (log in {}):\n{}".format(out / "compile.log", "\n".join(errors[:10])))

    status = run(["vvp", "-n", str(program), f"+cycles={cycles}", f"+pattern={pattern_file}"], seconds,
                 out / "run.log")
    samples = []
    unexpected = []
    done = False
    for line in (out / "run.log").read_text().splitlines():
        match = re.fullmatch(r"SCAN (\d+) ([01xz]{%d})" % CHAINS, line)
        if match and int(match.group(1)) == len(samples) and not done:
            samples.append(match.group(2)[::-1])
        elif line == "SCAN DONE":
            done = True
        elif not re.fullmatch(r"\S+: \$finish called at \d+ \(\w+\)", line):
            unexpected.append(line)
    if status != 0 or not done or len(samples) != cycles or unexpected:
        detail = "\n".join(unexpected[:10])
        raise CheckError(f"simulation ended with status {status} after {len(samples)} of {cycles} cycles "
                         f"(log in {out / 'run.log'})" + (f":\n{detail}" if detail else ""))
    return samples


def compare(samples, pattern, chain, info):
    length, delay = len(info["flops"]), info["delay"]
    flip = int(info["inverted"])
    unknown = [cycle for cycle in range(delay, len(samples)) if samples[cycle][chain] not in "01"]
    if unknown:
        value = samples[unknown[0]][chain]
        return f"scan_out[{chain}] is {value} at cycle {unknown[0]}, with the pattern due from {delay}"

    def matches(shift):
        return all(samples[bit + shift][chain] == str(pattern[bit][chain] ^ flip)
                   for bit in range(length + MARGIN) if 0 <= bit + shift < len(samples))

    if matches(delay):
        return None
    others = [shift for shift in range(max(0, delay - 4), delay + 5) if shift != delay and matches(shift)]
    first = next(bit for bit in range(length + MARGIN)
                 if samples[bit + delay][chain] != str(pattern[bit][chain] ^ flip))
    seen = f", the pattern appears after {others[0]} cycles" if others else ""
    return f"bit {first} of the pattern differs at cycle {first + delay}{seen}"


def check(database, out, seconds, netlist_path=None):
    for tool in ("openroad", "iverilog", "vvp", "timeout"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    if not TESTBENCH.is_file():
        raise CheckError(f"missing testbench {TESTBENCH}")
    kit = kit_paths()
    out.mkdir(parents=True, exist_ok=True)

    if netlist_path is None:
        if not database.is_file():
            raise CheckError(f"missing database {database}")
        netlist_path = write_netlist(database, out, seconds)
    netlist = Netlist(netlist_path, output_pins([kit["stdcell"], kit["macro"]]))
    chains = describe_chains(netlist)
    strays = stray_flops(netlist, chains)

    traced = [info for info in chains.values() if "error" not in info]
    if not traced:
        raise CheckError("no chain could be traced")
    cycles = max(info["delay"] + len(info["flops"]) + MARGIN for info in traced)
    if cycles > PATTERN_DEPTH:
        raise CheckError(f"{cycles} cycles exceed the testbench pattern depth of {PATTERN_DEPTH}")
    generator = random.Random(SEED)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    samples = compile_and_run(netlist_path, out, kit, cycles, pattern, seconds)

    failed = []
    for chain in range(CHAINS):
        info = chains[chain]
        if "error" in info:
            print(f"chain {chain} length ? FAIL: {info['error']}")
            failed.append(chain)
            continue
        problem = compare(samples, pattern, chain, info)
        length = len(info["flops"])
        clock = info["clocks"][0][0]
        print(f"chain {chain} length {length} {'FAIL' if problem else 'PASS'}: {clock}, {info['falling']} falling, "
              f"expected delay {info['delay']} cycles" + (f", {problem}" if problem else ""))
        for note in chain_notes(chain, info):
            print(f"  note: chain {chain} {note}")
        if problem:
            failed.append(chain)
    lengths = sorted({len(chains[chain]["flops"]) for chain in range(CORE_CHAINS) if "error" not in chains[chain]})
    if len(lengths) > 1 and lengths[-1] - lengths[0] > 1:
        print(f"  note: clk_core chain lengths range from {lengths[0]} to {lengths[-1]}")
    report_strays(strays)
    print(f"  note: {spare_flops(netlist, chains)} spare flip-flops are on no chain, as intended")
    return failed, strays, cycles


def connection(text, flop, pin):
    begin, end = flop.span
    found = list(re.finditer(r"\.%s\s*\((\s*\\\S+\s*|[^()]*)\)" % pin, text[begin:end]))
    if len(found) != 1:
        raise CheckError(f"pin {pin} of {flop.name} not found in the netlist")
    return begin + found[0].start(), begin + found[0].end()


def edit_netlist(netlist, edits, path):
    text = netlist.text
    changes = []
    for flop, pin, source in edits:
        begin, end = connection(text, flop, pin)
        if source is None:
            value = f".{pin}(1'b0)"
        else:
            source_begin, source_end = connection(text, source, pin)
            value = text[source_begin:source_end]
        changes.append((begin, end, value))
    for begin, end, value in sorted(changes, reverse=True):
        text = text[:begin] + value + text[end:]
    path.write_text(text)


# chain 3 loses its scan enable on one flip-flop, which only the simulation sees, and chain 5 has a scan input
# tied low, which the trace sees. in a second copy two scan inputs on chain 7 are swapped, so the chain skips a
# loop of its own flip-flops and still shifts, and only the stray count sees it.
def selftest(database, out, seconds):
    if shutil.which("openroad") is None or shutil.which("timeout") is None:
        raise CheckError("openroad or timeout is not on PATH")
    if not database.is_file():
        raise CheckError(f"missing database {database}")
    kit = kit_paths()
    source = out / "selftest_source"
    source.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(write_netlist(database, source, seconds), output_pins([kit["stdcell"], kit["macro"]]))

    function_flops, _ = netlist.trace_chain(3)
    tied_flops, _ = netlist.trace_chain(5)
    skip_flops, _ = netlist.trace_chain(7)
    victim = next(flop for flop in function_flops[len(function_flops) // 2:]
                  if flop.pins.get("D") != flop.pins.get("SCD"))
    tied = tied_flops[len(tied_flops) // 2]
    first, second = skip_flops[len(skip_flops) // 3], skip_flops[2 * len(skip_flops) // 3]

    broken = out / "selftest"
    broken.mkdir(parents=True, exist_ok=True)
    edit_netlist(netlist, [(victim, "SCE", None), (tied, "SCD", None)], broken / "netlist.v")
    print(f"self-test: chain 3 has SCE of {victim.name} tied low")
    print(f"self-test: chain 5 has SCD of {tied.name} tied low")
    failed, _, _ = check(database, broken, seconds, broken / "netlist.v")
    passed = failed == [3, 5]
    print(f"self-test: failing chains {failed}, expected [3, 5]")

    skipped = out / "selftest_skip"
    skipped.mkdir(parents=True, exist_ok=True)
    edit_netlist(netlist, [(first, "SCD", second), (second, "SCD", first)], skipped / "netlist.v")
    print(f"self-test: chain 7 has the SCD nets of {first.name} and {second.name} swapped")
    copy = Netlist(skipped / "netlist.v", output_pins([kit["stdcell"], kit["macro"]]))
    chains = describe_chains(copy)
    strays = stray_flops(copy, chains)
    if "error" in chains[7]:
        print(f"self-test: chain 7 no longer traces: {chains[7]['error']}")
        return False
    print(f"self-test: chain 7 traces {len(chains[7]['flops'])} of {len(skip_flops)} flip-flops")
    report_strays(strays)
    return passed and len(strays) == len(skip_flops) - len(chains[7]["flops"])


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("database", nargs="?", default=DEFAULT_DB, help="OpenROAD database")
    parser.add_argument("--out", help="build folder (build/scan, or build/scan_selftest for --selftest)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each tool run")
    parser.add_argument("--selftest", action="store_true", help="show that a broken netlist fails")
    args = parser.parse_args()

    started = time.monotonic()
    os.chdir(ROOT)
    database = Path(args.database)
    out = Path(args.out or ("build/scan_selftest" if args.selftest else "build/scan"))
    try:
        if args.selftest:
            passed = selftest(database, out, args.timeout)
            elapsed = time.monotonic() - started
            print(f"SCAN SELFTEST {'PASS' if passed else 'FAIL'}: the check "
                  f"{'fails' if passed else 'does not fail'} on every broken copy ({elapsed:.0f} s)")
            return 0 if passed else 1
        failed, strays, cycles = check(database, out, args.timeout)
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    elapsed = time.monotonic() - started
    if failed or strays:
        print(f"SCAN FAIL: chains {failed} do not shift, {len(strays)} flip-flops on no chain "
              f"({cycles} cycles, {elapsed:.0f} s)")
        return 1
    print(f"SCAN PASS: {CHAINS} chains shift ({cycles} cycles, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
