#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_log.py PATTERNS LOG..")
    patterns = []
    with open(sys.argv[1]) as listing:
        for line in listing:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(re.compile(line))
    if not patterns:
        sys.exit(f"{sys.argv[1]} lists no pattern")
    found = 0
    for log in sys.argv[2:]:
        with open(log, errors="replace") as text:
            for number, line in enumerate(text, 1):
                if any(pattern.search(line) for pattern in patterns):
                    print(f"{log}:{number}: {line.rstrip()}")
                    found += 1
    if found:
        sys.exit(f"{found} fault lines in the logs")


if __name__ == "__main__":
    main()
