import argparse
import pathlib
import re
import subprocess
import sys
import time

VERDICT = re.compile(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def judge_exit(status, log):
    return ("PASS", "") if status == 0 else ("FAIL", f"exit {status}")


# Only SIGNOFF PASS signs the block off. OPEN exits 0 with items on the pending list, and is kept
# apart from PASS so that the summary cannot show it as one.
def judge_signoff(status, log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    verdict = VERDICT.match(lines[-1].strip()) if lines else None
    if not verdict:
        return "FAIL", f"exit {status}, no verdict on the last line"
    if verdict[1] == "PASS" and status == 0:
        return "PASS", "SIGNOFF PASS"
    if verdict[1] == "OPEN" and status == 0:
        return "OPEN", "SIGNOFF OPEN, failed items stand on the pending list"
    return "FAIL", f"exit {status}, SIGNOFF {verdict[1]}"


def run(folder, name, command, judge):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "order", "a") as order:
        order.write(name + "\n")
    log = folder / f"{name}.log"
    print(f"== {name}: {' '.join(command)}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        log.write_text(f"cannot run {command[0]}: {error}\n")
        status = 127
    result, detail = judge(status, log)
    seconds = round(time.time() - start)
    (folder / f"{name}.result").write_text(f"{result}\t{seconds}\t{detail}\n")
    print(f"{result:6s} {name} in {seconds} s{', ' + detail if detail else ''}", flush=True)


def summary(folder):
    names = (folder / "order").read_text().split() if (folder / "order").exists() else []
    if not names:
        print(f"FAIL  no step ran in {folder}")
        return 1
    passed = opened = 0
    print("== release summary")
    for name in names:
        path = folder / f"{name}.result"
        fields = path.read_text().rstrip("\n").split("\t") if path.exists() else []
        result, seconds, detail = fields if len(fields) == 3 else ("FAIL", "-", "no result recorded")
        if result != "PASS":
            detail = ", ".join(filter(None, [detail, f"log {folder / (name + '.log')}"]))
        print(f"{result:6s} {name:28s} {seconds:>6s} s  {detail}".rstrip())
        passed += result == "PASS"
        opened += result == "OPEN"
    if opened:
        print(f"{opened} of the sign-off runs ended OPEN, which does not sign the block off")
    print(f"release: {passed} passed, {len(names) - passed} failed")
    return 0 if passed == len(names) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "signoff", "summary"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("name", nargs="?")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    if args.action == "summary":
        return summary(args.folder)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not args.name or not command:
        parser.error("a step needs a name and a command after --")
    run(args.folder, args.name, command, judge_signoff if args.action == "signoff" else judge_exit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
