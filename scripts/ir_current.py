#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from ir_nodes import digest


def main():
    if len(sys.argv) < 3:
        print("usage: ir_current.py RESULTS LEVEL=DEF ...")
        return 2
    results = Path(sys.argv[1])
    try:
        run = re.search(r"^Run: (.*) \(sha256 of the DEF\)\.$", results.read_text(), re.M)
    except OSError as error:
        print(f"ir-results: FAIL, {error}")
        return 1
    if not run:
        print(f"ir-results: FAIL, {results} names no layouts")
        return 1
    named = dict(re.findall(r"(\w+) layout ([0-9a-f]{12})", run.group(1)))
    verdict = 0
    for entry in sys.argv[2:]:
        level, path = entry.split("=", 1)
        try:
            held = digest(path)
        except OSError as error:
            print(f"ir-results: FAIL, {error}")
            return 1
        if named.get(level) != held:
            print(f"ir-results: FAIL, {results} is of {level} layout {named.get(level, 'none')}, and {path} is {held}")
            verdict = 1
        else:
            print(f"ir-results: {level} layout {held} as in {results}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
