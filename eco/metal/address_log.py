"""Lists the free words that the locked bench's runs touch, from the logs of a logged run.

Reads every run log in the folders given, takes the 'AXI_LOG' lines that the bound logger prints,
and prints, for each word in 0x01C to 0x03C and 0x080 to 0x7FC that a run read or wrote, the runs
that did. It fails when a log holds no such line, when a line is unparsed, or when a run touched
the word chosen for PREDICT.
"""
import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^AXI_LOG (write|read) ([0-9a-fA-F]{3})(?: ([0-9a-fA-F]{8}) ([0-9a-fA-F]))?$")


def free(word):
    return 0x01C <= word <= 0x03C or 0x080 <= word <= 0x7FC


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--chosen", type=lambda text: int(text, 0), required=True)
    args = parser.parse_args()

    touched, runs = {}, 0
    for folder in args.folders:
        logs = sorted(folder.glob("*.log"))
        if not logs:
            sys.exit(f"address_log: no run log in {folder}")
        for log in logs:
            lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("AXI_LOG")]
            if not lines:
                sys.exit(f"address_log: {log} holds no logged command")
            runs += 1
            for line in lines:
                match = LINE.match(line)
                if not match:
                    sys.exit(f"address_log: unparsed line in {log}: {line}")
                word = int(match[2], 16)
                if free(word):
                    touched.setdefault(word, set()).add(f"{log.stem}:{match[1]}")

    print(f"runs logged {runs}, free words touched {len(touched)}")
    for word in sorted(touched):
        print(f"  0x{word:03X}  {' '.join(sorted(touched[word]))}")
    if args.chosen in touched:
        print(f"FAIL  address_log: 0x{args.chosen:03X} is touched by {' '.join(sorted(touched[args.chosen]))}")
        return 1
    print(f"PASS  address_log: no run touches 0x{args.chosen:03X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
