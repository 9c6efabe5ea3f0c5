#!/usr/bin/env python3
"""Content stamps for the layout stages.

stage.py same STAMP FILE...   exit 0 if STAMP holds the digests of exactly these files
stage.py write STAMP FILE...  write the digests into STAMP
"""
import hashlib
import os
import sys


def digests(paths):
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"stage: input {path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("same", "write"):
        raise SystemExit(__doc__)
    action, stamp, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = digests(paths)
    if action == "write":
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        return 0
    if not os.path.isfile(stamp):
        return 1
    with open(stamp) as handle:
        return 0 if handle.read() == text else 1


if __name__ == "__main__":
    sys.exit(main())
