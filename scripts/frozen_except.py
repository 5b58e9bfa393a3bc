#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py  Frozen exceptions of an ECO into its sign-off file
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Replace the [frozen] except list of a configuration")
    parser.add_argument("config", help="sign-off configuration (TOML)")
    parser.add_argument("listing", help="except list that scripts/eco_changes.py wrote")
    args = parser.parse_args()

    text = open(args.config).read()
    listing = open(args.listing).read().rstrip("\n") + "\n"
    if not listing.startswith("except = [") or not listing.rstrip().endswith("]"):
        sys.exit(f"frozen_except: {args.listing} is not an except list")

    # The list runs from its key to the first line that closes it
    pattern = re.compile(r"^except = \[\n(?:.*\n)*?\]\n", re.M)
    frozen = text.find("\n[frozen]\n")
    match = pattern.search(text, frozen if frozen >= 0 else 0)
    if frozen < 0 or match is None:
        sys.exit(f"frozen_except: no [frozen] except list in {args.config}")

    updated = text[:match.start()] + listing + text[match.end():]
    if updated != text:
        open(args.config, "w").write(updated)
        print(f"frozen_except: {args.config} updated")
    else:
        print(f"frozen_except: {args.config} unchanged")


if __name__ == "__main__":
    main()
