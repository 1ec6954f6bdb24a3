#!/usr/bin/env python3
"""Regenerated cases against the committed ones."""

import argparse
import filecmp
import sys
from pathlib import Path


def names(folder):
    return {path.name for path in folder.iterdir() if path.is_file()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed", type=Path, help="folder of the committed cases")
    parser.add_argument("regenerated", type=Path, help="folder of the regenerated cases")
    parser.add_argument("--changes", nargs="+", required=True, help="files that must differ or be new")
    parser.add_argument("--locked", nargs="*", default=[], help="files that must exist and stay byte-identical")
    options = parser.parse_args()

    # Read both folders
    for folder in (options.committed, options.regenerated):
        if not folder.is_dir() or not names(folder):
            print(f"case_changes: FAIL no cases in {folder}")
            return 1
    committed = names(options.committed)
    regenerated = names(options.regenerated)
    print(f"case_changes: {len(regenerated)} regenerated files in {options.regenerated} against {len(committed)} "
          f"in {options.committed}")

    # Compare file by file
    failures = []
    changed = []
    for name in sorted(committed | regenerated):
        expected = name in options.changes
        if name not in regenerated:
            failures.append(f"{name} is missing from the regenerated cases")
        elif name not in committed:
            print(f"case_changes: added {name}")
            changed.append(name)
            if not expected:
                failures.append(f"{name} is new, which no change of the patch explains")
        elif filecmp.cmp(options.committed / name, options.regenerated / name, shallow=False):
            if expected:
                failures.append(f"{name} is unchanged, but the patch changes it")
        else:
            print(f"case_changes: changed {name}")
            changed.append(name)
            if name in options.locked:
                failures.append(f"{name} changed, and the locked power workload must stay byte-identical")
            elif not expected:
                failures.append(f"{name} changed, which no change of the patch explains")
    for name in options.locked:
        if name not in committed:
            failures.append(f"{name} is missing from the committed cases")

    # Report
    for failure in failures:
        print(f"case_changes: {failure}")
    unchanged = len(regenerated) - len(changed)
    if failures:
        print(f"case_changes: FAIL {len(failures)} unexpected differences")
        return 1
    print(f"case_changes: PASS {len(changed)} files changed or added as expected, {unchanged} byte-identical, "
          f"{', '.join(options.locked) or 'no locked files'} among them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
