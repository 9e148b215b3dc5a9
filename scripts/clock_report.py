import argparse
import re
import sys

CLOCKS = ("clk_core", "clk_cfg")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
NUMBER = r"(-?[0-9.]+)"
LINES = {
    "registers": re.compile(rf"  registers ([0-9]+)$"),
    "insertion": re.compile(rf"  insertion min {NUMBER} mean {NUMBER} max {NUMBER} ns$"),
    "skew": re.compile(rf"  skew {NUMBER} ns$"),
    "port registers": re.compile(rf"  port registers ([0-9]+)(, arrival {NUMBER} to {NUMBER} ns, furthest {NUMBER} ns from the mean)?$"),
    "macro clock pins": re.compile(rf"  macro clock pins ([0-9]+)(, arrival {NUMBER} to {NUMBER} ns, furthest {NUMBER} ns from the register mean)?$"),
}


def read(path):
    sections = {}
    balance = {}
    problems = []
    current = None
    ended = False
    try:
        lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        return None, None, [f"cannot read {path}: {error}"]
    if not lines or not lines[0].startswith("stage "):
        problems.append("no stage line")
    for number, line in enumerate(lines[1:], start=2):
        if ended:
            problems.append(f"line {number} follows the end")
            break
        heading = re.fullmatch(r"clock (\S+) corner (\S+)", line)
        if heading:
            current = heading.groups()
            if current in sections:
                problems.append(f"line {number}: {current[0]} at {current[1]} appears twice")
            sections[current] = {}
            continue
        even = re.fullmatch(rf"balance corner (\S+) clk_cfg minus clk_core {NUMBER} ns", line)
        if even:
            balance[even[1]] = float(even[2])
            current = None
            continue
        if line == "end":
            ended = True
            continue
        for name, pattern in LINES.items():
            match = pattern.fullmatch(line)
            if match and current:
                sections[current][name] = match
                break
        else:
            problems.append(f"line {number} is not understood: {line!r}")
    if not ended:
        problems.append("the report has no end line")
    return sections, balance, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    sections, balance, problems = read(args.report)
    if sections is None:
        print(f"FAIL  {problems[0]}")
        return 2
    for corner in CORNERS:
        for clock in CLOCKS:
            section = sections.get((clock, corner))
            if section is None:
                problems.append(f"section {clock} at {corner} is missing")
                continue
            for name in LINES:
                if name not in section:
                    problems.append(f"{clock} at {corner} has no {name} line")
            if "registers" in section and int(section["registers"][1]) == 0:
                problems.append(f"{clock} at {corner} reaches no register")
            if all(name in section for name in ("insertion", "skew", "port registers")):
                low, mean, high = (float(value) for value in section["insertion"].groups())
                ports = section["port registers"]
                furthest = f"{float(ports[5]):.3f} ns" if ports[2] else "none"
                print(f"{clock:9s} {corner:13s} insertion {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns, "
                      f"skew {float(section['skew'][1]):.3f} ns, {ports[1]} port registers, furthest from the mean {furthest}")
        if corner in balance:
            print(f"{'balance':9s} {corner:13s} clk_cfg minus clk_core {balance[corner]:+.3f} ns")
        else:
            problems.append(f"the balance at {corner} is missing")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"FAIL  {len(problems)} problems in {args.report}")
        return 2
    print(f"PASS  every section of {args.report} is present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
