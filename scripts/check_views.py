import argparse
import pathlib
import re
import sys

# Constraints that the chip top can read with no file of ours beside them.
OUTSIDE = [
    (re.compile(r"(^|[;\[{]\s*)source\b"), "sources a file"),
    (re.compile(r"(^|[\s{\"\[=])/\w"), "names an absolute path"),
    (re.compile(r"\bsdc\.tcl\b|/opt/signoff"), "names the sign-off installation"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "calls a clock-arrival helper"),
    (re.compile(r"\$(::)?env\b|\[\s*file\s|\[\s*info\s+script|\bpackage\s+require\b"), "depends on its surroundings"),
]


def check_sdc(path):
    problems = []
    text = path.read_text()
    for number, line in enumerate(text.splitlines(), start=1):
        for pattern, what in OUTSIDE:
            if pattern.search(line):
                problems.append(f"line {number} {what}: {line.strip()[:100]}")
    if not re.search(r"^create_clock\b", text, re.M):
        problems.append("no create_clock")
    return problems


def check_model(path):
    problems = []
    text = path.read_text()
    clock_pins = 0
    for block in re.split(r"\n\s*pin\(", text)[1:]:
        name = re.match(r'"?([^")]+)"?\)', block)
        if not name or not re.search(r"^\s*clock\s*:\s*true\s*;", block, re.M):
            continue
        clock_pins += 1
        for arc in ("min_clock_tree_path", "max_clock_tree_path"):
            if not re.search(rf"timing_type\s*:\s*{arc}\s*;", block):
                problems.append(f"clock pin {name[1]} has no {arc} arc")
    if not clock_pins:
        problems.append("no clock pin")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    failed = 0
    for name in args.views:
        path = pathlib.Path(args.folder) / name
        if not path.is_file():
            problems = ["missing"]
        elif path.stat().st_size == 0:
            problems = ["empty"]
        elif path.suffix == ".sdc":
            problems = check_sdc(path)
        elif path.suffix == ".lib":
            problems = check_model(path)
        else:
            problems = []
        for problem in problems:
            print(f"FAIL  {name}: {problem}")
        if not problems:
            print(f"PASS  {name}: {path.stat().st_size:,} bytes")
        failed += bool(problems)
    print(f"{len(args.views) - failed} views pass, {failed} fail in {args.folder}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
