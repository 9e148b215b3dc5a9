"""Compares the wiring of two DEF files of one layout, net by net and layer by layer.

A net is rerouted when its set of routing segments differs. Each segment counts for the layer
it lies on, and each via for its cut layer, so the per-layer counts give the masks that the
change touches. Special nets (the power grid) are compared the same way. It fails when either
file has no routed net, and, with --held, when any of the named layers changed.
"""
import argparse
import re
import sys

VIA_LAYERS = [(re.compile(r"^L1M1"), "mcon"), (re.compile(r"^M1M2"), "via"), (re.compile(r"^M2M3"), "via2"),
              (re.compile(r"^M3M4"), "via3"), (re.compile(r"^M4M5"), "via4")]


def via_layer(name):
    for pattern, layer in VIA_LAYERS:
        if pattern.match(name):
            return layer
    return f"via {name}"


def pin_count(text):
    head = text.split(" + ", 1)[0]
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))


PINS = {}


def read_nets(path):
    nets = {"NETS": {}, "SPECIALNETS": {}}
    pins = PINS.setdefault(path, {})
    section = None
    name, text = None, []

    def close():
        if name is not None:
            joined = " ".join(text)
            nets[section][name] = segments(joined)
            if section == "NETS":
                pins[name] = pin_count(joined)

    with open(path) as channel:
        for line in channel:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                close()
                name, text, section = None, [], None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                close()
                name, text = stripped.split()[1].replace("\\", ""), [stripped]
            else:
                text.append(stripped)
    return nets


def segments(text):
    found = set()
    text = re.sub(r"\+ (SHAPE \w+|MASK \d+|STYLE \d+)\b", "", text)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", text)[1:]:
        part = part.split(" + ", 1)[0].split(" ;", 1)[0].strip()
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        found.add((layer, " ".join(tokens)))
    return found


def layer_counts(a, b):
    counts = {}
    for layer, text in a ^ b:
        counts[layer] = counts.get(layer, 0) + 1
        vias = [token for token in text.split()[1:] if re.match(r"^[A-Za-z]\w*$", token)
                and token not in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "DO", "BY", "STEP")]
        for via in vias:
            cut = via_layer(via)
            counts[cut] = counts.get(cut, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--named", help="file of the nets that the change list names, one a line")
    parser.add_argument("--held", default="", help="layers that must not change, with commas")
    args = parser.parse_args()

    before, after = read_nets(args.before), read_nets(args.after)
    for label, nets in (("before", before), ("after", after)):
        if not any(nets["NETS"].values()):
            sys.exit(f"wires: the {label} layout has no routed net")
    named = set()
    if args.named:
        named = {line.strip().replace("\\", "") for line in open(args.named) if line.strip() and not line.startswith("#")}
        if not named:
            sys.exit(f"wires: {args.named} names no net")

    held = {layer for layer in args.held.split(",") if layer}
    failed = False
    for section in ("NETS", "SPECIALNETS"):
        old, new = before[section], after[section]
        changed = sorted(n for n in set(old) | set(new) if old.get(n, set()) != new.get(n, set()))
        totals = {}
        for net in changed:
            for layer, count in layer_counts(old.get(net, set()), new.get(net, set())).items():
                totals[layer] = totals.get(layer, 0) + count
        print(f"{section}: {len(old)} before, {len(new)} after, {len(changed)} with other wiring")
        if section == "NETS" and named:
            listed = [n for n in changed if n in named]
            others = [n for n in changed if n not in named]
            unrouted = sorted(n for n in named if n in new and not new[n] and PINS[args.after].get(n, 0) > 1)
            print(f"  rerouted nets named by the change list {len(listed)}, others {len(others)}")
            for net in others:
                print(f"    other {net}")
            for net in unrouted:
                failed = True
                print(f"FAIL  wires: {net} has {PINS[args.after][net]} pins and no wire")
        for layer in sorted(totals):
            print(f"  segments and vias differing on {layer}: {totals[layer]}")
            if layer in held:
                failed = True
                print(f"FAIL  wires: held layer {layer} changed")
    if held and not failed:
        print(f"PASS  wires: {', '.join(sorted(held))} unchanged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
