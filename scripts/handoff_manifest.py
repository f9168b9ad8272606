#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    folder = Path(sys.argv[1])
    manifest = folder / "MANIFEST.csv"
    files = sorted(path for path in folder.iterdir() if path.is_file() and path != manifest)
    if not files:
        sys.exit(f"handoff: FAIL {folder} holds no files")
    revision = commit()

    # List each file with its size and hash
    with open(manifest, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "commit"])
        for path in files:
            writer.writerow([path.name, path.stat().st_size, sha256(path), revision])
            print(f"handoff: {path.name} {path.stat().st_size} bytes")
    print(f"handoff: {len(files)} files at commit {revision} in {manifest}")


if __name__ == "__main__":
    main()
