#!/usr/bin/env python3
"""Check that the hand-off GDS is the one sign-off judged."""

import argparse
import hashlib
import sys
import tomllib


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--digest", required=True, help="sha256 file written beside the view")
    parser.add_argument("--config", required=True, help="sign-off configuration naming the judged GDS")
    args = parser.parse_args()

    # Find the GDS that sign-off reads
    try:
        judged = tomllib.load(open(args.config, "rb"))["files"]["gds"]
        view, recorded, signed = digest(args.view), open(args.digest).read().split()[0], digest(judged)
    except (OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_gds: FAIL  cannot compare: {error}")
        return 1
    print(f"check_gds: {args.view} {view[:16]}..., {judged} {signed[:16]}..., recorded {recorded[:16]}...")

    # Compare the bytes and the recorded digest
    failures = 0
    if view != signed:
        print(f"check_gds: FAIL  {args.view} differs from {judged}, which sign-off judged")
        failures += 1
    if recorded != view:
        print(f"check_gds: FAIL  {args.view} differs from the digest recorded in {args.digest}")
        failures += 1
    print(f"check_gds: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
