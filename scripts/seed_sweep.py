import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

# A seed fails on its own verdict line, or on any of these lines while it runs.
FAILURE = re.compile(r"MISMATCH|MODEL FAULT|BENCH FAIL|[Ee]rror|ERROR|[Aa]ssertion")


def parse(text):
    """Verdicts of the seeds in one simulation: {seed: (passed, reason)}, and the last seed started."""
    verdicts = {}
    current = None
    reasons = []
    for line in text.splitlines():
        start = re.match(r"test random seed (\d+) ", line)
        if start:
            current = int(start.group(1))
            reasons = []
            continue
        verdict = re.match(r"seed (\d+) (PASS|FAIL)", line)
        if verdict and current == int(verdict.group(1)):
            passed = verdict.group(2) == "PASS" and not reasons
            verdicts[current] = (passed, reasons[0] if reasons else line)
            current = None
            continue
        if current is not None and FAILURE.search(line) and not line.startswith("BENCH PASS"):
            reasons.append(line.strip())
    return verdicts, current, reasons


def run_chunk(command, first, last, folder):
    """Runs seeds first to last, starting again after a seed that ends the simulation."""
    results = {}
    seed = first
    part = 0
    while seed <= last:
        log = folder / f"seeds_{first}_{last}_{part}.log"
        with open(log, "w") as handle:
            status = subprocess.run(command + [f"+seed={seed}:{last}"], stdout=handle, stderr=subprocess.STDOUT).returncode
        verdicts, current, reasons = parse(log.read_text(errors="replace"))
        results.update(verdicts)
        if current is not None:
            results[current] = (False, reasons[0] if reasons else f"simulation ended in this seed, exit {status}")
            seed = current + 1
        elif verdicts:
            seed = max(verdicts) + 1
            if seed <= last:
                results[seed] = (False, f"simulation ended before this seed started, exit {status}")
                seed += 1
        else:
            for missing in range(seed, last + 1):
                results[missing] = (False, f"no seed started, exit {status}")
            break
        part += 1
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--chunk", type=int, default=500)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the logs and the summary")
    parser.add_argument("command", nargs="+", help="the bench's command line without +seed")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    chunks = [(first, min(first + args.chunk - 1, args.last)) for first in range(args.first, args.last + 1, args.chunk)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for done in pool.map(lambda chunk: run_chunk(args.command, chunk[0], chunk[1], args.out), chunks):
            results.update(done)

    missing = [seed for seed in range(args.first, args.last + 1) if seed not in results]
    failed = sorted(seed for seed, (passed, _) in results.items() if not passed)
    with open(args.out / "summary.txt", "w") as summary:
        for seed in failed:
            summary.write(f"seed {seed} FAIL: {results[seed][1]}\n")
        for seed in missing:
            summary.write(f"seed {seed} FAIL: no verdict\n")
        total = args.last - args.first + 1
        line = f"seeds {args.first} to {args.last}: {total - len(failed) - len(missing)} passed, {len(failed) + len(missing)} failed"
        summary.write(line + "\n")
    print((args.out / "summary.txt").read_text(), end="")
    sys.exit(1 if failed or missing else 0)


if __name__ == "__main__":
    main()
