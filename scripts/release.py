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


# PEAK MEMORY
# The resident memory of a step is the sum of VmRSS over the step's process and all its
# descendants, read once a second; shared pages count once in each process, so the sum is an
# upper bound. The peak and the process that held most at that moment go into the step's result.
def descendants(root):
    children = {}
    for status in pathlib.Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = status.read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(status.parent.name))
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def resident_kb(pid):
    try:
        text = pathlib.Path(f"/proc/{pid}/status").read_text()
    except OSError:
        return 0, ""
    match = re.search(r"^VmRSS:\s+(\d+) kB", text, re.M)
    name = re.search(r"^Name:\s+(\S+)", text, re.M)
    return (int(match[1]) if match else 0), (name[1] if name else "?")


def wait_sampling(process, memory_log):
    peak, peak_top = 0, ""
    while process.poll() is None:
        sizes = [resident_kb(pid) for pid in descendants(process.pid)]
        total = sum(size for size, _ in sizes)
        if total > peak:
            top = max(sizes, default=(0, "?"))
            peak, peak_top = total, f"{top[1]} {top[0] // 1024} MB"
        if memory_log:
            memory_log.write(f"{round(time.time())}\t{total // 1024}\n")
        time.sleep(1)
    return process.returncode, peak, peak_top


def run(folder, name, command, judge):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "order", "a") as order:
        order.write(name + "\n")
    log = folder / f"{name}.log"
    print(f"== {name}: {' '.join(command)}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as output, open(folder / f"{name}.memory", "w") as memory_log:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
            status, peak, peak_top = wait_sampling(process, memory_log)
    except OSError as error:
        log.write_text(f"cannot run {command[0]}: {error}\n")
        status, peak, peak_top = 127, 0, ""
    result, detail = judge(status, log)
    seconds = round(time.time() - start)
    (folder / f"{name}.peak").write_text(f"{peak // 1024}\t{peak_top}\n")
    (folder / f"{name}.result").write_text(f"{result}\t{seconds}\t{detail}\n")
    print(f"{result:6s} {name} in {seconds} s, peak {peak // 1024} MB{', ' + detail if detail else ''}", flush=True)


# SIGN-OFF RUNS
# A sign-off run holds most of its memory while its checks run side by side, and then runs the DRC
# deck alone on one core for about as long again. The runs are started one after another: a run
# starts when every run already going has only its DRC left (no process in its tree but the main
# one and the deck's), and when the memory that the running runs hold now, plus the measured peak
# of the next run, stays within the budget. Each run's own peak is recorded as for a step.
def is_deck(pid):
    try:
        arguments = pathlib.Path(f"/proc/{pid}/cmdline").read_bytes().split(b"\0")
    except OSError:
        return False
    return any(argument.endswith(b".drc") for argument in arguments)


def only_deck_left(process):
    others = [pid for pid in descendants(process.pid)[1:] if not is_deck(pid)]
    return not others and any(is_deck(pid) for pid in descendants(process.pid))


def schedule(folder, budget_mb, plan):
    folder.mkdir(parents=True, exist_ok=True)
    waiting = list(plan)
    running = {}
    deck_since = {}
    while waiting or running:
        now = time.time()
        held = 0
        for name, run in list(running.items()):
            process = run["process"]
            sizes = [resident_kb(pid) for pid in descendants(process.pid)]
            total = sum(size for size, _ in sizes)
            held += total
            if total > run["peak"]:
                top = max(sizes, default=(0, "?"))
                run["peak"], run["top"] = total, f"{top[1]} {top[0] // 1024} MB"
            run["memory"].write(f"{round(now)}\t{total // 1024}\n")
            if only_deck_left(process):
                deck_since.setdefault(name, now)
            else:
                deck_since.pop(name, None)
            if process.poll() is not None:
                run["output"].close()
                run["memory"].close()
                result, detail = judge_signoff(process.returncode, run["log"])
                seconds = round(now - run["start"])
                (folder / f"{name}.result").write_text(f"{result}\t{seconds}\t{detail}\n")
                (folder / f"{name}.peak").write_text(f"{run['peak'] // 1024}\t{run['top']}\n")
                print(f"{result:6s} {name} in {seconds} s, peak {run['peak'] // 1024} MB"
                      f"{', ' + detail if detail else ''}", flush=True)
                del running[name]
                deck_since.pop(name, None)
        settled = all(now - deck_since.get(name, now) >= 60 and name in deck_since for name in running)
        if waiting and settled:
            name, command, peak_mb = waiting[0]
            if held // 1024 + peak_mb <= budget_mb:
                waiting.pop(0)
                with open(folder / "order", "a") as order:
                    order.write(name + "\n")
                log = folder / f"{name}.log"
                print(f"== {name}: {' '.join(command)} (held {held // 1024} MB, its peak {peak_mb} MB, "
                      f"budget {budget_mb} MB)", flush=True)
                output = open(log, "w")
                running[name] = {"process": subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT),
                                 "output": output, "log": log, "start": time.time(), "peak": 0, "top": "",
                                 "memory": open(folder / f"{name}.memory", "w")}
        time.sleep(2)


def read_plan(path):
    """name, peak in MB and command of each run, one a line: NAME PEAK_MB COMMAND..."""
    plan = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[1].isdigit():
            sys.exit(f"release: {path}, line {number} is not understood: {line}")
        plan.append((fields[0], fields[2:], int(fields[1])))
    if not plan:
        sys.exit(f"release: {path} plans no run")
    return plan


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
        peak_path = folder / f"{name}.peak"
        peak = peak_path.read_text().split("\t")[0] if peak_path.exists() else "-"
        print(f"{result:6s} {name:28s} {seconds:>6s} s {peak:>6s} MB  {detail}".rstrip())
        passed += result == "PASS"
        opened += result == "OPEN"
    if opened:
        print(f"{opened} of the sign-off runs ended OPEN, which does not sign the block off")
    print(f"release: {passed} passed, {len(names) - passed} failed")
    return 0 if passed == len(names) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "signoff", "summary", "schedule"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("name", nargs="?")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    if args.action == "summary":
        return summary(args.folder)
    if args.action == "schedule":
        if not args.name or len(args.command) != 1:
            parser.error("schedule needs a budget in MB and a plan file")
        schedule(args.folder, int(args.name), read_plan(args.command[0]))
        return 0
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not args.name or not command:
        parser.error("a step needs a name and a command after --")
    run(args.folder, args.name, command, judge_signoff if args.action == "signoff" else judge_exit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
