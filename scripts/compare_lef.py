#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef.py  Abstract of one release against another
# ----------------------------------------------------------------------------

import argparse
import sys


# Statements grouped by the part of the macro that holds them. The line that
# names the writer is not part of the abstract.
def sections(path):
    parts = {}
    name = "header"
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "PIN":
            name = "pin " + words[1]
        elif words[0] == "OBS":
            name = "obstructions"
        elif words[0] == "END" and len(words) > 1 and name == "pin " + words[1]:
            parts.setdefault(name, []).append(text)
            name = "macro"
            continue
        elif words[0] == "END" and name == "obstructions":
            parts.setdefault(name, []).append(text)
            name = "macro"
            continue
        parts.setdefault(name, []).append(text)
    return parts


def main():
    parser = argparse.ArgumentParser(description="Compare two abstracts of the block")
    parser.add_argument("reference", help="LEF of the earlier release")
    parser.add_argument("candidate", help="LEF of the new release")
    args = parser.parse_args()

    reference = sections(args.reference)
    candidate = sections(args.candidate)
    differ = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in reference:
            differ.append("%s is new" % name)
        elif name not in candidate:
            differ.append("%s is missing" % name)
        elif reference[name] != candidate[name]:
            differ.append("%s differs" % name)

    pins = sum(1 for name in candidate if name.startswith("pin "))
    for line in differ:
        print("compare_lef: " + line)
    if differ:
        print("compare_lef: %d parts differ FAIL" % len(differ))
        return 1
    print("compare_lef: outline, %d pins and obstructions equal PASS" % pins)
    return 0


if __name__ == "__main__":
    sys.exit(main())
