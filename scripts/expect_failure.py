import argparse
import pathlib
import re
import shlex
import subprocess
import sys

# Each case under the folder names what it expects on its first line:
#   # expect pass                          facts that both judges pass
#   # expect pass SCRIPT                   an input that scripts/SCRIPT passes
#   # expect SCRIPT: TEXT                  an input that scripts/SCRIPT fails, printing TEXT
#   # expect layout: TEXT                  a layout run that fails or warns of an unmatched constraint, printing TEXT
# A second line '# args: ...' gives the script's arguments ahead of the input.


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--unmatched", required=True, help="pattern of the warning for a constraint that matches nothing")
    parser.add_argument("folder")
    args = parser.parse_args()

    cases = sorted(path for path in pathlib.Path(args.folder).iterdir() if path.suffix in (".facts", ".tcl", ".def", ".clocks", ".timing"))
    if not cases:
        sys.exit(f"no cases in {args.folder}")
    passed = failed = 0
    for case in cases:
        lines = case.read_text().splitlines()
        first = lines[0]
        match = re.fullmatch(r"# expect (pass(?: ([\w.]+))?|([\w.]+): (.+))", first)
        if not match:
            print(f"FAIL  {case.name}: no expectation on its first line")
            failed += 1
            continue
        extra = shlex.split(lines[1][len("# args:"):]) if len(lines) > 1 and lines[1].startswith("# args:") else []
        if match[2]:
            code, output = run([sys.executable, f"scripts/{match[2]}", *extra, str(case)])
            good = code == 0
            why = f"exit {code}, " + ("passes" if good else "a good input failed")
        elif match[1] == "pass":
            results = [run([sys.executable, f"scripts/{script}", str(case)]) for script in ("check_floorplan.py", "utilization.py")]
            good = all(code == 0 for code, _ in results)
            why = "both judges pass" if good else "a judge failed on good facts"
        elif match[3] == "layout":
            code, output = run(shlex.split(args.layout) + [str(case)])
            caught = code != 0 or re.search(args.unmatched, output)
            good = bool(caught) and match[4] in output
            why = f"exit {code}, " + ("message found" if match[4] in output else f"no '{match[4]}' in the output")
        else:
            code, output = run([sys.executable, f"scripts/{match[3]}", *extra, str(case)])
            good = code != 0 and match[4] in output
            why = f"exit {code}, " + ("message found" if match[4] in output else f"no '{match[4]}' in the output")
        print(("PASS  " if good else "FAIL  ") + f"{case.name}: {why}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
