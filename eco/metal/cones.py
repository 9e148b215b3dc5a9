"""Cone-by-cone comparison of two gate-level netlists of the same design.

Both netlists are simulated from the same random values on their sources, matched by name: input
ports, register and latch outputs by instance name, and macro outputs by instance and pin. Every
register present in both is then compared at its data input; a register whose data input differs
heads a cone that the change alters, and registers present in one netlist only are listed apart.
Equal signatures are evidence, not proof: the equivalence check on the finished ECO is the proof.
"""
import argparse
import random
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist as netlist_module

DATA_PINS = ("D",)


def registers(design):
    found = {}
    for name, (cell, pins) in design.instances.items():
        if cell in design.cells and design.cells[cell]["sequential"] and "D" in pins:
            found[name] = pins
    return found


def source_values(design, width, seed):
    """values of every source net, drawn from the source's name so that both netlists agree"""
    fixed = {}
    for port, direction in design.ports.items():
        if direction == "input":
            fixed[port] = random.Random(f"{seed}:port:{port}").getrandbits(width)
    for name, (cell, pins) in design.instances.items():
        if cell == "assign" or not design.is_source(name):
            continue
        for pin, net in pins.items():
            if design.direction(cell, pin) == "output":
                fixed[net] = random.Random(f"{seed}:cell:{name}:{pin}").getrandbits(width)
    return fixed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="the finished netlist before the change")
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--hold", action="append", default=[], help="NET=0|1, held in both")
    parser.add_argument("--focus", action="append", default=[],
                        help="NET=0|1,NET=0|1,...: one more pass with these nets held as well")
    args = parser.parse_args()

    cells = netlist_module.read_liberty(args.liberty)
    designs = [netlist_module.Netlist(path, cells) for path in (args.reference, args.layout)]
    mask = (1 << args.width) - 1
    flops = [registers(design) for design in designs]
    if not flops[0] or not flops[1]:
        sys.exit("cones: a netlist has no register")
    both = sorted(set(flops[0]) & set(flops[1]))

    differ = {}
    for number, focus in enumerate([""] + args.focus):
        holds = args.hold + [item for item in focus.split(",") if item]
        values = []
        for design in designs:
            fixed = source_values(design, args.width, 7 + number)
            for hold in holds:
                net, _, level = hold.partition("=")
                if net not in design.driver and net not in design.ports:
                    sys.exit(f"cones: no net {net} to hold")
                fixed[net] = mask if level == "1" else 0
            values.append(design.simulate(width=args.width, fixed=fixed))
        for name in both:
            signatures = []
            for design, table, value in zip(designs, flops, values):
                net = table[name]["D"]
                if net not in value:
                    sys.exit(f"cones: {name}/D ({net}) has no value")
                signatures.append(value[net])
            if signatures[0] != signatures[1]:
                differ.setdefault(name, []).append(f"pass {number} in {bin(signatures[0] ^ signatures[1]).count('1')}")

    print(f"registers compared {len(both)}, passes {1 + len(args.focus)} of {args.width} random patterns")
    for number, focus in enumerate(args.focus, 1):
        print(f"  pass {number} holds {focus}")
    print(f"registers whose data input differs {len(differ)}")
    for name, passes in differ.items():
        print(f"  differs  {name:48s} {', '.join(passes)}")
    only = [(tag, sorted(set(a) - set(b))) for tag, a, b in
            (("reference", flops[0], flops[1]), ("layout", flops[1], flops[0]))]
    for tag, names in only:
        kept = [n for n in names if not re.match(r"spare_\d+_flop$|scan_lockup_", n)] if tag == "layout" else names
        print(f"registers only in the {tag} {len(kept)}" + (" (spare flops and lockup latches aside)" if tag == "layout" else ""))
        for name in kept:
            print(f"  only     {name}")


if __name__ == "__main__":
    main()
