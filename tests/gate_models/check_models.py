#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

STEPS = 4000    # single-input toggles per sequential cell
MODULE = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
HEADER_PORT = re.compile(r"^\s*(input|output|inout)?\s*(?:wire\b|reg\b)?\s*(?:\[[^\]]*\])?\s*(\w+)\s*$")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|reg\b)?\s*(?:\[[^\]]*\])?\s*([^;]*);")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"\b(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")


class CheckError(Exception):
    pass


def block(text, start):
    """The text of the brace group that opens at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise CheckError("unbalanced braces in the Liberty file")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in CELL.finditer(text):
        body = block(text, match.start())
        cell = {"pins": {}, "sequential": False, "statetable": None, "functions": {}}
        position = body.index("{") + 1
        while True:
            group = GROUP.search(body, position)
            if group is None:
                break
            kind, names = group.group(1), group.group(2).replace('"', "").strip()
            inner = block(body, group.start())
            if kind == "pin":
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner).group(1)
                if direction != "internal":
                    cell["pins"][names] = direction
                state_function = re.search(r"\bstate_function\s*:\s*\"([^\"]*)\"", inner)
                if state_function:
                    cell["functions"][names] = state_function.group(1)
            elif kind in ("ff", "latch"):
                cell["sequential"] = True
            else:
                inputs, state = [part.split() for part in names.split(",")]
                table = re.search(r"\btable\s*:\s*\"(.*?)\"\s*;", inner, re.S).group(1)
                rows = []
                for row in table.replace("\\", "").split(","):
                    values, current, following = [part.split() for part in row.split(":")]
                    rows.append((values, current[0], following[0]))
                cell["sequential"] = True
                cell["statetable"] = (inputs, state[0], rows)
            # test_cell groups repeat the flop for scan, so they are stepped over.
            position = group.start() + len(inner)
        cells[match.group(1)] = cell
    return cells


def read_models(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for name, header, body in MODULE.findall(re.sub(r"//[^\n]*", "", text)):
        pins = {}
        direction = None
        for entry in header.split(","):
            match = HEADER_PORT.match(entry)
            if match and (match.group(1) or direction):
                direction = match.group(1) or direction
                pins[match.group(2)] = direction
        for direction, names in DECLARATION.findall(body):
            for pin in names.split(","):
                if pin.strip():
                    pins[pin.strip()] = direction
        modules[name] = pins
    return modules, text


def liberty_value(symbol, value):
    return symbol == "-" or (symbol == "H") == bool(value)


def settle(table, values, state):
    inputs, name, rows = table
    for _ in range(4):
        for row_values, current, following in rows:
            if all(liberty_value(symbol, values[pin]) for symbol, pin in zip(row_values, inputs)) and \
                    (current == "-" or (state is not None and liberty_value(current, state))):
                break
        else:
            raise CheckError(f"no statetable row for {values} in state {state}")
        after = state if following == "N" else int(following == "H")
        if after == state:
            return state
        state = after
    raise CheckError(f"statetable does not settle for {values}")


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(bool(eval(expression, {"__builtins__": {}}, values)))


def bench(cells, with_kit):
    """A bench that walks the inputs of every cell and prints what its model drives."""
    lines = ["`timescale 1ns / 1ps", "module check_models;", "    integer step;", "    reg [31:0] lfsr;",
             "    integer compared;", "    integer unknown;", "    integer mismatched;"]
    body = []
    for name in sorted(cells):
        cell = cells[name]
        inputs = [pin for pin, direction in sorted(cell["pins"].items()) if direction == "input"]
        outputs = [pin for pin, direction in sorted(cell["pins"].items()) if direction == "output"]
        if not outputs:
            continue
        tag = name.removeprefix("sg13g2_")
        lines.append(f"    reg [{max(len(inputs), 1) - 1}:0] {tag}_in;")
        lines.append(f"    wire [{len(outputs) - 1}:0] {tag}_model;")
        connections = [f".{pin}({tag}_in[{bit}])" for bit, pin in enumerate(inputs)]
        model_pins = ", ".join(connections + [f".{pin}({tag}_model[{bit}])" for bit, pin in enumerate(outputs)])
        lines.append(f"    gen_{name} model_{tag} ({model_pins});")
        if with_kit:
            lines.append(f"    wire [{len(outputs) - 1}:0] {tag}_kit;")
            kit_pins = ", ".join(connections + [f".{pin}({tag}_kit[{bit}])" for bit, pin in enumerate(outputs)])
            lines.append(f"    {name} kit_{tag} ({kit_pins});")
        body += ["        compared = 0;", "        unknown = 0;", "        mismatched = 0;",
                 f"        {tag}_in = 0;", "        #1;"]
        if cell["sequential"]:
            # One input changes per step, so that no clock edge meets a data change.
            body += [f"        for (step = 0; step < {STEPS}; step = step + 1) begin",
                     "            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
                     f"            {tag}_in = {tag}_in ^ ({len(inputs)}'d1 << (lfsr[15:0] % {len(inputs)}));"]
        else:
            body += [f"        for (step = 0; step < {2 ** len(inputs)}; step = step + 1) begin",
                     f"            {tag}_in = step;"]
        body += ["            #1;", f"            $display(\"STEP {name} %b %b\", {tag}_in, {tag}_model);"]
        if with_kit:
            unknown_bits = " || ".join(f"{tag}_kit[{bit}] === 1'bx" for bit in range(len(outputs)))
            body += [f"            if ({unknown_bits})",
                     "                unknown = unknown + 1;",
                     "            else begin",
                     "                compared = compared + 1;",
                     f"                if ({tag}_model !== {tag}_kit) begin",
                     "                    mismatched = mismatched + 1;",
                     "                    if (mismatched <= 5)",
                     f"                        $display(\"MISMATCH {name} {' '.join(reversed(inputs))} = %b: "
                     f"model %b, kit %b\", {tag}_in, {tag}_model, {tag}_kit);",
                     "                end",
                     "            end"]
        body += ["        end"]
        if with_kit:
            body += [f"        $display(\"CELL {name} compared %0d unknown %0d mismatched %0d\", "
                     "compared, unknown, mismatched);"]
        body += [f"        $display(\"PINS {name} {' '.join(inputs)}\");"]
    lines += ["    initial begin", "        lfsr = 32'h00002938;"] + body + ["        $display(\"DONE\");",
                                                                         "        $finish;", "    end", "endmodule"]
    return "\n".join(lines) + "\n"


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log}")
    return text


def check_gates(output, cells, simulator):
    """Replays the printed clock gate steps through the Liberty statetable."""
    orders = dict(re.findall(r"^PINS (\w+) (.*)$", output, re.M))
    states = {}
    checked = {}
    problems = []
    for name, inputs, model in re.findall(r"^STEP (\w+) ([01xz]+) ([01xz]+)$", output, re.M):
        cell = cells[name]
        if not cell["statetable"]:
            continue
        order = orders[name].split()
        values = {pin: int(inputs[len(order) - 1 - bit]) for bit, pin in enumerate(order)}
        table = cell["statetable"]
        states[name] = settle(table, values, states.get(name))
        if states[name] is None:
            continue
        outputs = [pin for pin, direction in sorted(cell["pins"].items()) if direction == "output"]
        for bit, pin in enumerate(outputs):
            expected = evaluate(cell["functions"][pin], values | {table[1]: states[name]})
            if model[len(outputs) - 1 - bit] != str(expected):
                problems.append(f"{simulator}: {name} {pin} is {model[len(outputs) - 1 - bit]} for "
                                f"{values}, the statetable gives {expected}")
        checked[name] = checked.get(name, 0) + 1
    for name, cell in cells.items():
        if cell["statetable"] and checked.get(name, 0) < STEPS // 2:
            problems.append(f"{simulator}: {name} was compared in only {checked.get(name, 0)} steps")
    return checked, problems


def main():
    parser = argparse.ArgumentParser(description="Checks the gate-level models against the Liberty and the kit.")
    parser.add_argument("--models", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's standard-cell Verilog models")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        problems = check(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL gate_models: cannot run: {error}")
        return 2
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL gate_models: {len(problems)} problems")
        return 1
    print("PASS gate_models")
    return 0


def check(arguments):
    cells = read_liberty(arguments.liberty)
    modules, text = read_models(arguments.models)
    problems = []

    # PORTS
    for name, cell in sorted(cells.items()):
        if name not in modules:
            problems.append(f"{name} has no model")
        elif modules[name] != cell["pins"]:
            problems.append(f"{name}: model pins {modules[name]} differ from the Liberty pins {cell['pins']}")
    for name in sorted(set(modules) - set(cells)):
        problems.append(f"model {name} is not in the Liberty")
    print(f"ports: {len(modules)} models, {len(cells)} Liberty cells")

    # The models are renamed so that they sit beside the kit's own.
    renamed = os.path.join(arguments.work, "renamed_models.v")
    with open(renamed, "w") as handle:
        handle.write(re.sub(r"\bmodule\s+(sg13g2_\w+)", r"module gen_\1", text))

    # KIT MODELS
    path = os.path.join(arguments.work, "check_models.v")
    with open(path, "w") as handle:
        handle.write(bench(cells, with_kit=True))
    kit = [os.path.join(arguments.kit, "sg13g2_udp.v"), os.path.join(arguments.kit, "sg13g2_stdcell.v")]
    run(["iverilog", "-g2005", "-s", "check_models", "-o", os.path.join(arguments.work, "check_models.vvp"),
         path, renamed] + kit, os.path.join(arguments.work, "icarus_build.log"))
    icarus = run(["vvp", "-n", os.path.join(arguments.work, "check_models.vvp")],
                 os.path.join(arguments.work, "icarus_run.log"))
    if "DONE" not in icarus:
        raise CheckError("the Icarus bench did not finish")
    reported = 0
    for name, compared, unknown, mismatched in re.findall(
            r"^CELL (\w+) compared (\d+) unknown (\d+) mismatched (\d+)$", icarus, re.M):
        reported += 1
        compared, unknown, mismatched = int(compared), int(unknown), int(mismatched)
        if mismatched:
            problems.append(f"{name} differs from the kit model in {mismatched} of {compared} steps")
        if compared < (unknown + compared) * 9 // 10:
            problems.append(f"{name}: the kit model is unknown in {unknown} of {compared + unknown} steps")
    problems += re.findall(r"^(MISMATCH .*)$", icarus, re.M)
    print(f"kit models: {reported} cells compared in Icarus")

    # STATETABLES
    checked, gate_problems = check_gates(icarus, cells, "icarus")
    problems += gate_problems
    print(f"clock gates against the statetable: {checked}")

    # VERILATOR
    # The same walk in Verilator must give what Icarus gave, wherever Icarus
    # knows the value.
    path = os.path.join(arguments.work, "check_verilator.v")
    with open(path, "w") as handle:
        handle.write(bench(cells, with_kit=False))
    objects = os.path.join(arguments.work, "verilator")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-LATCH", "--top-module", "check_models",
         "-Mdir", objects, "-o", "check_verilator", path, renamed], os.path.join(arguments.work, "verilator_build.log"))
    verilator = run([os.path.join(objects, "check_verilator")], os.path.join(arguments.work, "verilator_run.log"))
    expected = re.findall(r"^STEP (\w+) ([01xz]+) ([01xz]+)$", icarus, re.M)
    seen = re.findall(r"^STEP (\w+) ([01xz]+) ([01xz]+)$", verilator, re.M)
    if len(seen) != len(expected):
        raise CheckError(f"Verilator printed {len(seen)} steps, Icarus {len(expected)}")
    differ = {}
    for (name, inputs, model), (seen_name, seen_inputs, seen_model) in zip(expected, seen):
        if (name, inputs) != (seen_name, seen_inputs):
            raise CheckError(f"the Verilator walk left the Icarus walk at {name} {inputs}")
        if any(known in "01" and known != value for known, value in zip(model, seen_model)):
            differ[name] = differ.get(name, 0) + 1
    for name, count in sorted(differ.items()):
        problems.append(f"{name}: Verilator differs from Icarus in {count} steps")
    print(f"verilator: {len(seen)} steps of {len({step[0] for step in seen})} cells compared with Icarus")
    checked, gate_problems = check_gates(verilator, cells, "verilator")
    problems += gate_problems
    return problems


if __name__ == "__main__":
    sys.exit(main())
