import sys

STAGES = ["floorplan", "pdn", "scan_swap", "place_global", "scan_stitch", "place_detail", "cts", "route_global", "route", "finish"]

# Fields of each kind of line after its first word. None takes the rest of the line.
FIELDS = {
    "stage": ["name"],
    "die": ["x0", "y0", "x1", "y1"],
    "core": ["x0", "y0", "x1", "y1"],
    "site": ["width", "height"],
    "setting": ["name", None],
    "macro": ["name", "master", "orient", "status", "x0", "y0", "x1", "y1"],
    "area": [None],
    "blockage": ["x0", "y0", "x1", "y1", "density", "soft"],
    "region": ["name", "x0", "y0", "x1", "y1", "cells"],
    "pin": ["name", "use", "layer", None],
    "address_pin": ["name", "kind", "reach", "status"],
    "scan": [None],
    "chain": [None],
    "scan_enable": [None],
    "end": [],
}
REQUIRED = ["stage", "die", "core", "site", "area", "macro", "pin", "scan", "end"]
NUMBERS = {"x0", "y0", "x1", "y1", "width", "height", "density", "soft", "cells", "reach"}


class CannotRun(Exception):
    pass


def pairs(words, line_number):
    if len(words) % 2:
        raise CannotRun(f"line {line_number}: expected name and value pairs")
    result = {}
    for key, value in zip(words[::2], words[1::2]):
        for kind in (int, float, str):
            try:
                result[key] = kind(value)
                break
            except ValueError:
                continue
    return result


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    facts = {kind: [] for kind in FIELDS}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if "end" in facts and facts["end"]:
            raise CannotRun(f"line {number}: text after the end line")
        kind, words = words[0], words[1:]
        if kind not in FIELDS:
            raise CannotRun(f"line {number}: unknown fact '{kind}'")
        names = FIELDS[kind]
        record = {}
        for index, name in enumerate(names):
            if name is None:
                record["rest"] = words[index:]
                break
            if index >= len(words):
                raise CannotRun(f"line {number}: {kind} lacks {name}")
            value = words[index]
            if name in NUMBERS:
                try:
                    value = float(value)
                except ValueError:
                    raise CannotRun(f"line {number}: {name} '{value}' is no number")
            record[name] = value
        else:
            if len(words) != len(names):
                raise CannotRun(f"line {number}: {kind} has {len(words)} fields, not {len(names)}")
        if kind in ("area", "scan", "chain", "scan_enable"):
            rest = record.pop("rest")
            if kind == "chain":
                if not rest or not rest[0].isdigit():
                    raise CannotRun(f"line {number}: a chain without its number")
                record = {"index": int(rest[0]), **pairs(rest[1:], number)}
            else:
                record = pairs(rest, number)
        facts[kind].append(record)
    for kind in REQUIRED:
        if not facts[kind]:
            raise CannotRun(f"no '{kind}' line: the facts are incomplete")
    stage = facts["stage"][0]["name"]
    if stage not in STAGES:
        raise CannotRun(f"unknown stage '{stage}'")
    facts["settings"] = {record["name"]: " ".join(record["rest"]) for record in facts["setting"]}
    facts["scan_summary"] = {key: value for record in facts["scan"] for key, value in record.items()}
    return facts


def stage_at_least(facts, stage):
    return STAGES.index(facts["stage"][0]["name"]) >= STAGES.index(stage)


class Verdicts:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def rule(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        print("NOTE  " + text)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def run(main):
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} FACTS")
    try:
        sys.exit(main(read(sys.argv[1])))
    except CannotRun as error:
        print(f"CANNOT RUN  {error}")
        sys.exit(2)
