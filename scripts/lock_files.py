#!/usr/bin/env python3
"""Compare the locked files with their sums as locked, where the sign-off lock can't be judged."""
import argparse
import hashlib
import pathlib
import sys


def read_manifest(path):
    entries = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"FAIL  lock_files: {path}:{number}: unparsed line: {line}")
        entries[fields[1]] = fields[0]
    if not entries:
        sys.exit(f"FAIL  lock_files: {path} lists no file")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--awaiting", action="append", default=[], help="a locked file changed on purpose")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    entries = read_manifest(args.manifest)
    failures = []
    for name in args.awaiting:
        if name not in entries:
            failures.append(f"{name} is awaiting the lock but is not a locked file")
    for name, locked_sum in sorted(entries.items()):
        path = pathlib.Path(args.root) / name
        if not path.is_file():
            failures.append(f"{name} is missing")
            continue
        same = hashlib.sha256(path.read_bytes()).hexdigest() == locked_sum
        if name in args.awaiting and same:
            failures.append(f"{name} equals its locked copy, so its pending row must go")
        elif name not in args.awaiting and not same:
            failures.append(f"{name} differs from its locked copy")

    for line in failures:
        print(f"FAIL  lock_files: {line}")
    if failures:
        return 1
    print(f"PASS  lock_files: {len(entries) - len(args.awaiting)} locked files unchanged, "
          f"{len(args.awaiting)} awaiting the lock ({', '.join(args.awaiting)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
