#!/usr/bin/env python3
"""Content stamps of source files"""

import hashlib
import sys
from pathlib import Path


def main():
    folder = Path(sys.argv[1])
    changed = 0
    for name in sys.argv[2:]:
        source = Path(name)
        if not source.is_file():
            continue
        digest = hashlib.sha256(source.read_bytes()).hexdigest()
        stamp = folder / (name + ".sha")

        # Rewrite the stamp only when the content differs, so its date moves with the content
        if stamp.is_file() and stamp.read_text().strip() == digest:
            continue
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(digest + "\n")
        changed += 1
    if changed:
        print(f"stamp: {changed} of {len(sys.argv) - 2} sources changed", file=sys.stderr)


if __name__ == "__main__":
    main()
