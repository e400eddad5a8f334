#!/usr/bin/env python3
"""Write an edited copy of a level's netlist, for the bad cases of the gate-level runs."""

import argparse
import sys

from scan_chains import BUFFER, INVERTER, Parser, read_level


def break_chain(args, text):
    """One scan input left open, or fed from the same net as the element before it."""
    level = read_level(args.top, [args.netlist] + args.more)
    chain = level.chains[args.chain]
    if chain.faults or args.position + 1 >= len(chain.inputs):
        sys.exit(f"chain {args.chain} is not whole or has no element {args.position + 1}")
    instance, pin, position = chain.inputs[args.position]
    net, start, end = instance.pins[pin][position]
    if args.kind == "open":
        replacement = "1'bz"
    else:
        # a space ends an escaped name before the closing parenthesis
        replacement = text[start:end] + " "
        instance, pin, position = chain.inputs[args.position + 1]
        net, start, end = instance.pins[pin][position]
    print(f"chain {args.chain}: {pin} of {instance.name} (net {net}) now on {replacement.strip()}")
    return start, end, replacement


def lose_reset(args, text):
    """The register behind a one-bit output port loads its own output, so it keeps its start state."""
    modules = Parser(text, args.netlist).modules()
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    drivers = {}
    for instance in modules[args.top].instances:
        for pin in ("Y", "QN", "Q"):
            for net, _, _ in instance.pins.get(pin, []):
                drivers[net] = instance

    # back through buffers and inverters to the register
    net = args.port
    while True:
        instance = drivers.get(net)
        if instance is None:
            sys.exit(f"{net} has no driver in {args.top}")
        if instance.master.startswith(("DFF", "SDF")):
            break
        if not (BUFFER.match(instance.master) or INVERTER.match(instance.master) or instance.master == "assign"):
            sys.exit(f"{args.port} comes from {instance.name} ({instance.master}), not from a register")
        net = instance.pins["A"][0][0]

    _, start, end = instance.pins["D"][0]
    _, output_start, output_end = instance.pins["QN"][0]
    print(f"{args.port}: D of {instance.name} ({instance.master}) now on its own QN")
    return start, end, text[output_start:output_end] + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="the edited copy of the level's own netlist")
    edits = parser.add_subparsers(dest="edit", required=True)
    chain = edits.add_parser("break-chain", help=break_chain.__doc__)
    chain.add_argument("--chain", type=int, required=True)
    chain.add_argument("--position", type=int, required=True,
                       help="flop or partition segment of the chain, counted from scan_in")
    chain.add_argument("--kind", choices=("open", "skip"), required=True,
                       help="open: that scan input floats; skip: the next element takes the same net, "
                       "so the chain bypasses this one")
    reset = edits.add_parser("lose-reset", help=lose_reset.__doc__)
    reset.add_argument("--port", required=True)
    for edit in (chain, reset):
        edit.add_argument("netlist", help="the level's own netlist")
        edit.add_argument("more", nargs="*", help="netlists of the partitions it holds")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    edit = break_chain if args.edit == "break-chain" else lose_reset
    start, end, replacement = edit(args, text)
    with open(args.out, "w") as out:
        out.write(text[:start] + replacement + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
