import argparse
import pathlib
import re
import sys

# Kinds of TRACE line and the part of the comparison they belong to.
STIMULUS = {"column", "write", "read", "write_response", "read_response", "rst_core_n", "rst_cfg_n"}
PROFILE = {"profile"}
EXPECTATION = {"read_accepts", "register_accepts"}
COUNT_ADDRESS = "014"
SHOWN = 8


def run_name(path):
    name = re.sub(r"^(verilator|poppy)_", "", path.stem)
    return re.sub(r"_trace$", "", name)


# Choice lists inside a profile line are sets, so their order is not compared.
def normal_profile(text):
    def sort_list(match):
        values = sorted(match.group(2).split(","), key=int)
        return match.group(1) + ",".join(values)
    return re.sub(r"([zx] )(\d+(?:,\d+)*)", sort_list, text)


def read_log(path):
    lines = path.read_text(errors="replace").splitlines()
    parts = {"stimulus": [], "profile": [], "expectation": [], "result": []}
    for line in lines:
        if line.startswith("TRACE "):
            fields = line.split()
            if len(fields) < 2:
                raise ValueError(f"{path.name}: unparsed trace line: {line}")
            kind = fields[1]
            if kind in STIMULUS:
                parts["stimulus"].append(line)
            elif kind in PROFILE:
                parts["profile"].append(normal_profile(line))
            elif kind in EXPECTATION:
                parts["expectation"].append(line)
            else:
                raise ValueError(f"{path.name}: unknown trace line: {line}")
        elif line.startswith("FIGURE ") or line.startswith("BENCH ") or line.startswith("columns accepted"):
            parts["result"].append(line)
    if not parts["stimulus"]:
        raise ValueError(f"{path.name}: no trace lines")
    if not any(line.startswith("BENCH ") for line in parts["result"]):
        raise ValueError(f"{path.name}: no BENCH verdict")
    return parts


# A COUNT expectation: 'TRACE read_accepts CYCLE 014 OKAY with SET'.
def count_read(line):
    fields = line.split()
    if len(fields) >= 5 and fields[1] == "read_accepts" and fields[3] == COUNT_ADDRESS:
        return fields[2], " ".join(fields[6:])
    return None


# Pairs of drops and beats in an accepted set written as 'DROPS:LOW-HIGH ...'.
def count_pairs(text):
    pairs = []
    for item in text.split():
        match = re.fullmatch(r"(\d+):(\d+)-(\d+)", item)
        if not match:
            raise ValueError(f"unparsed COUNT set item '{item}'")
        drops, low, high = (int(value) for value in match.groups())
        pairs += [(drops, beats) for beats in range(low, high + 1)]
    if not pairs:
        raise ValueError("empty COUNT set")
    return pairs


# E8 moves COUNT's steps later and never earlier, so a read's new set may not run ahead of its old one.
def e8_shaped(old_text, new_text):
    old = count_pairs(old_text)
    new = count_pairs(new_text)
    return (max(d for d, b in new) <= max(d for d, b in old) and max(b for d, b in new) <= max(b for d, b in old)
            and min(d for d, b in new) <= min(d for d, b in old) and min(b for d, b in new) <= min(b for d, b in old))


def read_allowed(path):
    allowed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: expected run, cycle, old set and new set between tabs")
        if not e8_shaped(fields[2], fields[3]):
            raise ValueError(f"{path}:{number}: the new set runs ahead of the old, which E8 cannot explain")
        allowed[(fields[0], fields[1])] = (fields[2], fields[3])
    return allowed


def compare_run(name, old, new, allowed, used, listing):
    differences = []
    e8 = 0
    for part in ("stimulus", "profile", "expectation", "result"):
        old_lines = old[part]
        new_lines = new[part]
        if len(old_lines) != len(new_lines):
            differences.append(f"{part}: {len(old_lines)} lines before, {len(new_lines)} now")
        for index in range(min(len(old_lines), len(new_lines))):
            if old_lines[index] == new_lines[index]:
                continue
            old_count = count_read(old_lines[index])
            new_count = count_read(new_lines[index])
            if part == "expectation" and old_count and new_count and old_count[0] == new_count[0]:
                key = (name, old_count[0])
                if listing:
                    print(f"{name}\t{old_count[0]}\t{old_count[1]}\t{new_count[1]}")
                if allowed.get(key) == (old_count[1], new_count[1]):
                    used.add(key)
                    e8 += 1
                    continue
                differences.append(f"COUNT read at cycle {old_count[0]} accepts '{new_count[1]}', "
                                   f"before '{old_count[1]}', not listed as E8")
                continue
            differences.append(f"{part} line {index + 1}:\n    before {old_lines[index]}\n    now    {new_lines[index]}")
    return differences, e8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=pathlib.Path, help="folder of the old bench's logs")
    parser.add_argument("new", type=pathlib.Path, help="folder of the new bench's logs")
    parser.add_argument("--allowed", type=pathlib.Path, required=True, help="E8 differences, run by run")
    parser.add_argument("--list", action="store_true", help="print every COUNT difference in the allowed file's form")
    args = parser.parse_args()

    try:
        allowed = read_allowed(args.allowed)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  {error}")
    old_logs = {run_name(path): path for path in sorted(args.old.glob("*.log"))}
    new_logs = {run_name(path): path for path in sorted(args.new.glob("*.log"))}
    if not old_logs or not new_logs:
        sys.exit(f"FAIL  no logs in {args.old if not old_logs else args.new}")

    failed = False
    used = set()
    for name in sorted(set(old_logs) | set(new_logs)):
        if name not in old_logs or name not in new_logs:
            print(f"{name}: only in {'the new' if name in new_logs else 'the old'} logs")
            failed = True
            continue
        try:
            old = read_log(old_logs[name])
            new = read_log(new_logs[name])
        except ValueError as error:
            print(f"{name}: {error}")
            failed = True
            continue
        differences, e8 = compare_run(name, old, new, allowed, used, args.list)
        if differences:
            failed = True
            print(f"{name}: {len(differences)} differences")
            for text in differences[:SHOWN]:
                print(f"  {text}")
            if len(differences) > SHOWN:
                print(f"  and {len(differences) - SHOWN} more")
        elif e8:
            print(f"{name}: same but {e8} COUNT reads listed as E8")
        else:
            print(f"{name}: same")

    runs = set(old_logs) & set(new_logs)
    for key in sorted(set(allowed) - used):
        if key[0] in runs:
            print(f"{key[0]}: listed E8 difference at cycle {key[1]} not seen")
            failed = True
    print("BENCH COMPARE FAIL" if failed else "BENCH COMPARE PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
