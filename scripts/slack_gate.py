import re
import sys

# A stage's timing report must give its worst setup slack in functional mode, which must be at least 0.


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slack_gate.py GATE REPORT")
    gate, path = sys.argv[1:]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  {gate} gate: cannot read {path}: {error}")
        return 1
    found = re.findall(r"^functional worst setup slack (\S+) ns$", text, re.M)
    if len(found) != 1:
        print(f"FAIL  {gate} gate: {path} gives {len(found)} functional worst setup slacks, not one")
        return 1
    try:
        slack = float(found[0])
    except ValueError:
        print(f"FAIL  {gate} gate: worst setup slack '{found[0]}' is not a number")
        return 1
    result = "PASS" if slack >= 0 else "FAIL"
    print(f"{result}  {gate} gate: functional worst setup slack {slack:+.3f} ns (at least 0) in {path}")
    return 0 if slack >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
