#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py  Size, checksum and commit of every hand-off file
# ----------------------------------------------------------------------------

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--chip-commit", required=True, help="commit that built the chip database")
    parser.add_argument("--lane-commit", required=True, help="commit that built the lane database")
    parser.add_argument("--checkout-commit", required=True, help="commit of the constraints")
    parser.add_argument("--chip-source", required=True)
    parser.add_argument("--lane-source", required=True)
    options = parser.parse_args()

    files = sorted(path for path in options.handoff.rglob("*") if path.is_file() and path.name != "MANIFEST")
    if not files:
        print(f"manifest: no files in {options.handoff}")
        return 1

    # The constraints come from the checkout, every other view from the
    # database of its own level.
    rows = []
    for path in files:
        name = path.relative_to(options.handoff).as_posix()
        if path.suffix == ".sdc":
            commit = options.checkout_commit
        elif path.name.startswith("gomera_lane"):
            commit = options.lane_commit
        else:
            commit = options.chip_commit
        rows.append((name, path.stat().st_size, sha256(path), commit))

    width = max(len(row[0]) for row in rows)
    with open(options.handoff / "MANIFEST", "w") as manifest:
        manifest.write(f"# Gomera-LSU hand-off, written by scripts/handoff/manifest.py\n")
        manifest.write(f"# chip database {options.chip_source} (commit {options.chip_commit})\n")
        manifest.write(f"# lane database {options.lane_source} (commit {options.lane_commit})\n")
        manifest.write(f"# constraints from commit {options.checkout_commit}\n")
        manifest.write(f"{'# file':{width}} {'bytes':>12}  {'sha256':64}  commit\n")
        for name, size, digest, commit in rows:
            manifest.write(f"{name:{width}} {size:12d}  {digest}  {commit}\n")
    print(f"manifest: {len(rows)} files in {options.handoff / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
