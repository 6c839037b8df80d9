#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, Tracer, is_scan_flop, pin_directions, read_netlist  # noqa: E402

CHAINS = 8
RING_CHAIN = 7
DOMAINS = {index: "clk" for index in range(RING_CHAIN)} | {RING_CHAIN: "ring_clk"}
MARGIN = 1024    # shift clocks beyond the longest chain
MIN_WINDOW = 256    # must match the bench
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush_tb.v")
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)\s*$")

# Power-up states of the 2-state runs: all zeros, all ones, and random. A
# chain whose output depends on them holds a source that the flush does
# not overwrite, which a 4-state simulator would show as X.
VERILATOR_RUNS = (
    ("zeros", ["+verilator+rand+reset+0"]),
    ("ones", ["+verilator+rand+reset+1"]),
    ("random", ["+verilator+rand+reset+2", "+verilator+seed+2938"]),
)


class CannotRun(Exception):
    pass


class Log:
    def __init__(self, path):
        self.handle = open(path, "w")

    def __call__(self, text=""):
        print(text, flush=True)
        self.handle.write(text + "\n")
        self.handle.flush()


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read chain report {path}: {error.strerror}")
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: cannot parse {line!r}")
        index, domain, length, first, last = match.groups()
        index = int(index)
        if index in chains:
            raise CannotRun(f"{path}:{number}: chain {index} appears twice")
        chains[index] = {
            "domain": domain,
            "length": int(length),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def check_structure(netlist, directions, report, log):
    """Traces every chain in the netlist and returns its length and problems per chain."""
    tracer = Tracer(netlist, directions)
    traced = {}
    on_chains = set()
    for index in range(CHAINS):
        chain = tracer.trace(index)
        expected = report[index]
        problems = list(chain.problems)
        if not chain.problems:
            if len(chain.flops) != expected["length"]:
                problems.append(f"has {len(chain.flops)} flops, the report {expected['length']}")
            if chain.flops[0] != expected["first"] or chain.flops[-1] != expected["last"]:
                problems.append(f"runs from {chain.flops[0]} to {chain.flops[-1]}, not as in the report")
            if chain.inverted:
                problems.append("inverts between scan_in and scan_out")
        domains = sorted(chain.domains)
        if len(domains) > 1:
            counts = ", ".join(f"{chain.domains[root]} on {root}" for root in domains)
            problems.append(f"crosses clock domains ({counts})")
        elif domains and (domains[0] != expected["domain"] or domains[0] != DOMAINS[index]):
            problems.append(f"is clocked by {domains[0]}, expected {DOMAINS[index]}")
        on_chains.update(chain.flops)
        if chain.problems:
            behind, source = tracer.trace_back(index)
            on_chains.update(behind)
            if behind:
                if source is None:
                    origin = "an undriven net"
                elif source[0] == "port":
                    origin = source[1]
                else:
                    origin = f"pin {source[1]} of {source[0]} ({netlist.cells[source[0]].master})"
                problems.append(f"ends with {len(behind)} flops from {behind[-1]} to scan_out[{index}], "
                                f"whose scan input comes from {origin}")
        traced[index] = (len(chain.flops) if not chain.problems else None, problems)

    scan_flops = [cell.name for cell in netlist.cells.values() if is_scan_flop(directions, cell.master)]
    stray = [name for name in scan_flops if name not in on_chains]
    others = [cell for cell in netlist.cells.values()
              if not is_scan_flop(directions, cell.master) and "CLK" in directions[cell.master]
              and not cell.master.startswith(("sg13g2_lgcp", "sg13g2_slgcp", "RM_IHPSG13"))]
    log(f"netlist: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, {len(on_chains)} on the chains, "
        f"{len(others)} other clocked cells")
    return traced, stray


def write_stimulus(work, report):
    cycles = max(chain["length"] for chain in report.values()) + MARGIN
    streams = []
    for index in range(CHAINS):
        generator = random.Random(f"scan_in[{index}]")
        streams.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(work, "lengths.mem"), "w") as handle:
        for index in range(CHAINS):
            handle.write(f"{report[index]['length']:x}\n")
    return cycles, streams


def run(command, log_path, log, what):
    started = time.monotonic()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CannotRun(f"{what}: cannot start {command[0]}: {error.strerror}")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        with open(log_path) as handle:
            tail = handle.read().splitlines()[-20:]
        for line in tail:
            log(f"  {line}")
        raise CannotRun(f"{what} failed with exit code {result.returncode}, see {log_path}")
    log(f"{what}: {seconds:.1f} s")
    return seconds


def build(simulator, work, netlist_path, models, threads, log):
    sources = [BENCH, netlist_path] + models
    if simulator == "verilator":
        # The clock gate models hold a latch by design.
        command = ["verilator", "--binary", "--timing", "-O2", "-j", str(threads), "--threads", "1",
                   "-Wno-fatal", "-Wno-LATCH", "-DFUNCTIONAL", "--top-module", "scan_flush_tb",
                   "-Mdir", os.path.join(work, "obj"), "-o", "scan_flush"] + sources
        run(command, os.path.join(work, "build.log"), log, "verilator build")
        with open(os.path.join(work, "build.log")) as handle:
            warnings = sorted({match.group(1) for match in re.finditer(r"%Warning-(\w+)", handle.read())})
        if warnings:
            log(f"verilator warnings: {', '.join(warnings)} (see build.log)")
        return [(name, [os.path.join(work, "obj", "scan_flush")] + arguments) for name, arguments in VERILATOR_RUNS]
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o",
               os.path.join(work, "scan_flush.vvp")] + sources
    run(command, os.path.join(work, "build.log"), log, "icarus build")
    return [("four-state", ["vvp", "-n", os.path.join(work, "scan_flush.vvp")])]


def read_trace(path, cycles):
    observed = {index: [None] * cycles for index in range(CHAINS)}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read trace {path}: {error.strerror}")
    for line in lines:
        parts = line.split()
        if len(parts) != 3 or parts[0] not in ("c", "r"):
            raise CannotRun(f"{path}: cannot parse {line!r}")
        edges = int(parts[1])
        bits = parts[2].lower()
        if not 1 <= edges <= cycles:
            raise CannotRun(f"{path}: strobe {edges} outside 1 to {cycles}")
        if parts[0] == "c":
            if len(bits) != RING_CHAIN:
                raise CannotRun(f"{path}: compute strobe {edges} has {len(bits)} bits")
            for index in range(RING_CHAIN):
                observed[index][edges - 1] = bits[RING_CHAIN - 1 - index]
        else:
            observed[RING_CHAIN][edges - 1] = bits
    for index in range(CHAINS):
        if None in observed[index]:
            raise CannotRun(f"{path}: chain {index} misses strobe {observed[index].index(None) + 1}")
    return {index: "".join(bits) for index, bits in observed.items()}


def measure(observed, stream):
    """Shift clocks after which the stream, or its complement, leaves the chain."""
    cycles = len(stream)
    complement = stream.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - MIN_WINDOW + 2):
        window = observed[delay - 1:]
        if window == stream[:cycles - delay + 1]:
            return delay, False
        if window == complement[:cycles - delay + 1]:
            return delay, True
    return None, False


def judge(observed, streams, index, length):
    """The measured length and what is wrong with the chain, if anything."""
    stream = streams[index]
    window = observed[length - 1:]
    unknown = sum(1 for bit in window if bit not in "01")
    if unknown:
        return None, f"X or Z at scan_out in {unknown} of {len(window)} strobes after {length} clocks"
    delay, inverted = measure(observed, stream)
    if delay is None:
        for other in range(CHAINS):
            delay, inverted = measure(observed, streams[other]) if other != index else (None, False)
            if delay is not None:
                return None, (f"scan_out carries the pattern of scan_in[{other}] after {delay} clocks, "
                              f"so the chain is crossed with chain {other}")
        mismatched = sum(1 for bit, expected in zip(window, stream) if bit != expected)
        return None, (f"pattern never leaves the chain ({mismatched} of {len(window)} bits wrong after "
                      f"{length} clocks), so it is broken or longer than {len(stream) - MIN_WINDOW + 1}")
    if inverted:
        return delay, f"scan_out is the complement of the pattern after {delay} clocks"
    if delay < length:
        return delay, f"pattern leaves after {delay} clocks, {length - delay} early: the chain is too short"
    if delay > length:
        return delay, f"pattern leaves after {delay} clocks, {delay - length} late: the chain is too long"
    return delay, None


def main():
    parser = argparse.ArgumentParser(description="Scan-shift flush of every chain of a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    log = Log(os.path.join(arguments.work, "scan_flush.log"))
    try:
        failures = flush(arguments, log)
    except (CannotRun, NetlistError) as error:
        log(f"FAIL scan_flush: cannot run: {error}")
        return 2
    if failures:
        log(f"FAIL scan_flush: {failures}")
        return 1
    log(f"PASS scan_flush: {CHAINS} chains shift correctly")
    return 0


def flush(arguments, log):
    started = time.monotonic()
    log(f"netlist {arguments.netlist}")
    log(f"report {arguments.report}")
    report = read_report(arguments.report)
    for path in [arguments.netlist] + arguments.models:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CannotRun(f"{path} is missing or empty")
    tool = "verilator" if arguments.simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None:
        raise CannotRun(f"{tool} is not on PATH")

    # STRUCTURE
    directions = pin_directions(arguments.models)
    netlist = read_netlist(arguments.netlist, directions)
    if netlist.module != "dijon_wdrc":
        raise CannotRun(f"netlist module is {netlist.module}, not dijon_wdrc")
    traced, stray = check_structure(netlist, directions, report, log)
    log(f"structure: {time.monotonic() - started:.1f} s")

    # SIMULATION
    cycles, streams = write_stimulus(arguments.work, report)
    log(f"stimulus: {cycles} shift clocks per chain")
    runs = build(arguments.simulator, arguments.work, arguments.netlist, arguments.models, arguments.threads, log)
    verdicts = {index: [] for index in range(CHAINS)}
    outputs = {index: {} for index in range(CHAINS)}
    for name, command in runs:
        trace = os.path.join(arguments.work, f"trace_{name}.txt")
        if os.path.exists(trace):
            os.remove(trace)
        command = command + [f"+pattern={os.path.join(arguments.work, 'pattern.mem')}",
                             f"+lengths={os.path.join(arguments.work, 'lengths.mem')}",
                             f"+trace={trace}", f"+cycles={cycles}"]
        output = os.path.join(arguments.work, f"run_{name}.log")
        run(command, output, log, f"run {name}")
        with open(output) as handle:
            text = handle.read()
        bench = re.findall(r"^(PASS|FAIL) scan_flush\b.*$", text, re.M)
        if len(bench) != 1:
            raise CannotRun(f"run {name} printed no verdict, see {output}")
        observed = read_trace(trace, cycles)
        for index in range(CHAINS):
            delay, problem = judge(observed[index], streams, index, report[index]["length"])
            verdicts[index].append((name, delay, problem))
            outputs[index][name] = observed[index][report[index]["length"] - 1:]
        judged = all(problem is None for index in range(CHAINS) for run_name, delay, problem in verdicts[index]
                     if run_name == name)
        if judged != (bench[0] == "PASS"):
            raise CannotRun(f"run {name}: the bench says {bench[0]} and the trace disagrees, see {output}")

    # RESULTS
    log("")
    log(f"{'chain':>5}  {'clock':<8}  {'report':>6}  {'netlist':>7}  {'measured':>8}  result")
    failed = 0
    for index in range(CHAINS):
        length, structure = traced[index]
        problems = [f"netlist: the chain {problem}" for problem in structure]
        measured = sorted({str(delay) if delay else "-" for name, delay, problem in verdicts[index]})
        for name, delay, problem in verdicts[index]:
            if problem:
                problems.append(f"{name} run: {problem}")
        windows = list(outputs[index].values())
        differing = sum(1 for bits in zip(*windows) if len(set(bits)) > 1)
        if differing:
            problems.append(f"scan_out differs between the {', '.join(outputs[index])} runs in {differing} "
                            f"strobes, so it depends on the power-up state, which is X in four states")
        log(f"{index:>5}  {report[index]['domain']:<8}  {report[index]['length']:>6}  "
            f"{length if length is not None else '-':>7}  {'/'.join(measured):>8}  {'FAIL' if problems else 'PASS'}")
        for problem in problems:
            log(f"FAIL chain {index}: {problem}")
        failed += bool(problems)
    failures = []
    if failed:
        failures.append(f"{failed} of {CHAINS} chains do not shift correctly")
    if stray:
        log(f"FAIL netlist: {len(stray)} scan flops on no chain, first {stray[0]}")
        failures.append(f"{len(stray)} scan flops on no chain")
    log(f"total {time.monotonic() - started:.1f} s")
    return ", ".join(failures)


if __name__ == "__main__":
    sys.exit(main())
