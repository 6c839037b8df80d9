#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Tracer, pin_directions, read_netlist  # noqa: E402

MODES = {
    "swap": "two flops at the same position of two chains exchange their scan inputs",
    "skip": "a flop takes the scan input of the flop before it, which drops that flop from the chain",
    "rewire": "a flop takes its functional input on its scan input",
    "invert": "an inverter is put in front of a scan input",
    "extra": "a flop is added in front of a scan input",
    "float": "a scan input is left on an undriven net",
}
DEFAULT_CHAIN = {"swap": 1, "skip": 2, "rewire": 3, "invert": 5, "extra": 6, "float": 0}
SWAP_PARTNER = 4
NEW_NET = "scan_damage"


def written(net):
    return f"{net} " if net.startswith("\\") else net


def statement(text, instance):
    """Start and end of the statement that instantiates a cell."""
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(written(instance)) + r"\s*\(", text)
    if match is None:
        sys.exit(f"damage: instance {instance} not found")
    return match.start(), text.index(";", match.end())


def set_pin(text, instance, pin, net):
    start, end = statement(text, instance)
    connection = f".{pin}({written(net)})"
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: connection, text[start:end])
    if count != 1:
        sys.exit(f"damage: {instance} has {count} {pin} connections")
    return text[:start] + body + text[end:]


def add_cells(text, lines):
    header = text.index(";", text.index("module")) + 1
    text = text[:header] + f"\n wire {NEW_NET};" + text[header:]
    end = text.rindex("endmodule")
    return text[:end] + "".join(line + "\n" for line in lines) + text[end:]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one scan chain damaged.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=sorted(MODES), default="swap")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--position", type=int, help="flop index in the chain, the middle by default")
    arguments = parser.parse_args()

    directions = pin_directions(arguments.models)
    netlist = read_netlist(arguments.netlist, directions)
    tracer = Tracer(netlist, directions)
    index = DEFAULT_CHAIN[arguments.mode] if arguments.chain is None else arguments.chain
    chain = tracer.trace(index)
    if chain.problems:
        sys.exit(f"damage: chain {index} is already damaged: {chain.problems[0]}")
    position = len(chain.flops) // 2 if arguments.position is None else arguments.position
    if not 1 <= position < len(chain.flops):
        sys.exit(f"damage: position {position} is outside 1 to {len(chain.flops) - 1}")
    flop = netlist.cells[chain.flops[position]]
    instance = escaped(flop.name)
    scan_net = flop.pins["SCD"]
    damaged = [index]

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.mode == "swap":
        partner = tracer.trace(SWAP_PARTNER)
        if partner.problems or len(partner.flops) <= position:
            sys.exit(f"damage: chain {SWAP_PARTNER} cannot take part in the swap")
        other = netlist.cells[partner.flops[position]]
        text = set_pin(text, instance, "SCD", other.pins["SCD"])
        text = set_pin(text, escaped(other.name), "SCD", scan_net)
        damaged.append(SWAP_PARTNER)
    elif arguments.mode == "skip":
        before = netlist.cells[chain.flops[position - 1]]
        text = set_pin(text, instance, "SCD", before.pins["SCD"])
    elif arguments.mode == "rewire":
        text = set_pin(text, instance, "SCD", flop.pins["D"])
    elif arguments.mode == "invert":
        text = set_pin(text, instance, "SCD", NEW_NET)
        text = add_cells(text, [f" sg13g2_inv_1 scan_damage_inverter (.A({written(scan_net)}), .Y({NEW_NET}));"])
    elif arguments.mode == "extra":
        pins = ", ".join(f".{pin}({written(flop.pins[pin])})" for pin in ("CLK", "D", "RESET_B", "SCE"))
        text = set_pin(text, instance, "SCD", NEW_NET)
        text = add_cells(text, [f" {flop.master} scan_damage_flop ({pins}, .SCD({written(scan_net)}), "
                                f".Q({NEW_NET}));"])
    elif arguments.mode == "float":
        text = set_pin(text, instance, "SCD", NEW_NET)
        text = add_cells(text, [])

    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(arguments.out + ".chains", "w") as handle:
        handle.write(" ".join(str(chain) for chain in damaged) + "\n")
    print(f"damage {arguments.mode}: {MODES[arguments.mode]}")
    print(f"damage at {flop.name} (chain {index}, position {position}), written to {arguments.out}")


if __name__ == "__main__":
    main()
