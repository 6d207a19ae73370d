#!/usr/bin/env python3
"""Verdict of make signoff.

usage: signoff_verdict.py --level NAME LOG... --check-dir DIR CHECK...
"""
import argparse
import sys
from pathlib import Path


def level_verdict(log):
    path = Path(log)
    if not path.is_file():
        return False, f"no sign-off log {log}"
    lines = path.read_text(errors="replace").strip().splitlines()
    if not lines:
        return False, f"empty sign-off log {log}"
    return lines[-1].startswith("SIGNOFF PASS"), lines[-1].strip()


# A check writes its exit code into CHECK.status and its output into
# CHECK.log. A check without a status file did not run, which fails.
def check_verdict(folder, check):
    status = Path(folder) / f"{check}.status"
    log = Path(folder) / f"{check}.log"
    if not status.is_file():
        return False, f"did not run, no {status}"
    code = status.read_text().strip()
    if not code.isdigit():
        return False, f"unread exit code '{code}' in {status}"
    if int(code) != 0:
        return False, f"exit code {code}, see {log}"
    return True, "exit code 0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "LOG"))
    parser.add_argument("--check-dir", required=True)
    parser.add_argument("checks", nargs="+")
    args = parser.parse_args()

    results = [(name, *level_verdict(log)) for name, log in args.level]
    results += [(check, *check_verdict(args.check_dir, check)) for check in args.checks]

    width = max(len(name) for name, _, _ in results)
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {text}")

    failed = [name for name, passed, _ in results if not passed]
    if failed:
        print(f"make signoff: FAIL ({', '.join(failed)})")
        return 1
    print("make signoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
