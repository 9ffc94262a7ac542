#!/usr/bin/env python3
# ============================================================================
# drop_power_rows.py: instances of a sign-off power table removed
# ============================================================================

import re
import sys


def main():
    path, name_pattern = sys.argv[1], sys.argv[2]
    lines = open(path).readlines()
    kept = lines[:1] + [line for line in lines[1:] if not re.match(name_pattern, line.split("\t")[0])]
    removed = len(lines) - len(kept)
    if removed == 0:
        print(f"no instance of {path} matches {name_pattern}")
        return 1
    open(path, "w").writelines(kept)
    print(f"{removed} instances matching {name_pattern} removed from {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
