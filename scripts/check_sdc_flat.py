#!/usr/bin/env python3
# Flat SDC check

import re
import sys


def main():
    if len(sys.argv) < 2:
        print("usage: check_sdc_flat.py SDC...")
        sys.exit(2)
    failed = False
    for path in sys.argv[1:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"check_sdc_flat: cannot read {path}: {error}")
            failed = True
            continue
        # A $ inside braces belongs to a cell name; outside them it is a variable
        faults = []
        for number, line in enumerate(lines, 1):
            bare = line
            while True:
                shorter = re.sub(r"\{[^{}]*\}", "", bare)
                if shorter == bare:
                    break
                bare = shorter
            if bare.lstrip().startswith("#"):
                continue
            if re.search(r"\bsource\b", bare) or "$" in bare:
                faults.append(f"{path}:{number}: {line.strip()[:120]}")
        commands = sum(1 for line in lines if line and not line.startswith(("#", " ")))
        if faults:
            failed = True
            print(f"FAIL {path}: {len(faults)} lines leave a source or a variable")
            for fault in faults[:5]:
                print(f"  {fault}")
        elif commands == 0:
            failed = True
            print(f"FAIL {path}: no commands")
        else:
            print(f"PASS {path}: {commands} commands, no source and no variable")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
