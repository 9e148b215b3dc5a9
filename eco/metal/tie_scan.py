"""Writes a copy of a netlist whose top module lacks the scan ports, for a bench of the RTL's ports.

scan_en, test_mode and scan_in become wires held at 0, and scan_out a wire left open, so that the
netlist runs in functional mode with the bench's instance of the top.
"""
import re
import sys

HELD = ("scan_en", "test_mode", "scan_in")
OPEN = ("scan_out",)


def main():
    text = open(sys.argv[1]).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("tie_scan: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in HELD + OPEN if port not in ports]
    if missing:
        sys.exit(f"tie_scan: the netlist has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in HELD + OPEN)
    body = text[header.end():]
    for port in HELD + OPEN:
        body, count = re.subn(rf"^(\s*)(input|output)(\s+(?:\[\d+:\d+\]\s+)?{port}\s*;)", r"\1wire\3", body, flags=re.M)
        if count != 1:
            sys.exit(f"tie_scan: no single declaration of {port}")
    ties = "".join(f" assign {port} = '0;\n" for port in HELD)
    body = re.sub(r"^(\s*endmodule)", ties + r"\1", body, count=1, flags=re.M)
    sys.stdout.write(text[:header.start(1)] + kept + text[header.end(1):header.end()] + body)


if __name__ == "__main__":
    main()
