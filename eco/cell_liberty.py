#!/usr/bin/env python3
"""Cell Liberty of the ECO database"""

import argparse
import os
import re
import sys

REVISION = re.compile(r'revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"')


def revision_of(path):
    """Revision string from the head of a Liberty file"""
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            match = REVISION.search(line)
            if match:
                return match.group(1)
            if number >= 60:
                break
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the cell Liberty")
    parser.add_argument("--revision", required=True, help="revision that every file must give")
    parser.add_argument("--out", required=True, help="folder for the links")
    parser.add_argument("corners", nargs="+", help="corner names, as the Liberty files end")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failed = 0
    for corner in args.corners:
        source = os.path.join(args.source, f"sg13g2_stdcell_{corner}.lib")
        link = os.path.join(args.out, os.path.basename(source))

        # Check the revision before linking
        try:
            revision = revision_of(source)
        except OSError as error:
            print(f"cell_liberty: FAIL cannot read {source}: {error}")
            failed += 1
            continue
        if revision != args.revision:
            print(f"cell_liberty: FAIL {source} is revision {revision}, not {args.revision}")
            failed += 1
            continue

        # Link the file where sign-off and the ECO read it
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(source), link)
        print(f"cell_liberty: {corner} revision {revision} from {source}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
