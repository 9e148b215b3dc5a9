import re
import sys

CHAIN = 3
DEPTH = 300                                     # flops back from the scan output

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


# Copies a netlist with one flop of scan chain 3 bypassed, so the chain is one bit short.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_link_bypass.py NETLIST OUT")
    netlist_path, out_path = sys.argv[1:]
    text = open(netlist_path).read()

    # DRIVERS
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match[3])}
        cells[match[2].strip()] = (match[1], pins, match)
        for output in ("Q", "X", "Y"):
            if output in pins:
                driver[pins[output]] = match[2].strip()

    # WALK BACK FROM THE SCAN OUTPUT
    net = f"scan_out[{CHAIN}]"
    flops = []
    while len(flops) < DEPTH + 2:
        name = driver.get(net)
        if name is None:
            sys.exit(f"no driver for {net}")
        master, pins, _ = cells[name]
        if "SCD" in pins:
            flops.append(name)
            net = pins["SCD"]
        elif "A" in pins and len(pins) == 2:
            net = pins["A"]
        elif "GATE_N" in pins:
            net = pins["D"]
        else:
            sys.exit(f"chain {CHAIN} runs through {master} {name}, which this script does not follow")

    # BYPASS
    # The flop after the bypassed one takes the bypassed flop's own scan input.
    later, bypassed = flops[DEPTH], flops[DEPTH + 1]
    _, later_pins, later_match = cells[later]
    new_net = cells[bypassed][1]["SCD"]
    if new_net.startswith("\\"):
        new_net += " "
    old_pin = f".SCD({later_pins['SCD']}"
    block = later_match[0]
    if block.count(old_pin) != 1:
        sys.exit(f"cannot find the scan input of {later}")
    new_block = block.replace(old_pin, f".SCD({new_net}")
    text = text[:later_match.start()] + new_block + text[later_match.end():]

    with open(out_path, "w") as out:
        out.write(text)
    print(f"chain {CHAIN}: {bypassed} bypassed, {later} now shifts from {new_net.strip()}")


if __name__ == "__main__":
    main()
