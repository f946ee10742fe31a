#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size and SHA-256, and the commit it was built from."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    """HEAD's hash, with -dirty when a tracked file is changed or an unignored file is untracked."""
    def git(*words):
        return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout
    head = git("rev-parse", "HEAD").strip()
    return head + ("-dirty" if git("status", "--porcelain").strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("sources", nargs="+", help="the databases and files that the views were made from")
    arguments = parser.parse_args()

    manifest = os.path.join(arguments.folder, "MANIFEST.txt")
    files = []
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.join(root, name)
            if path != manifest:
                files.append(os.path.relpath(path, arguments.folder))
    if not files:
        sys.exit(f"views_manifest: {arguments.folder} is empty")
    for source in arguments.sources:
        if not os.path.isfile(source):
            sys.exit(f"views_manifest: missing source {source}")

    lines = ["# Dugong-PSR hand-off views, written by scripts/views_manifest.py (make views)",
             f"commit {commit()}",
             "",
             "# sources: bytes, SHA-256, path"]
    for source in arguments.sources:
        lines.append(f"{os.path.getsize(source):>12} {digest(source)} {source}")
    lines += ["", "# files: bytes, SHA-256, path in this folder"]
    for name in sorted(files):
        path = os.path.join(arguments.folder, name)
        lines.append(f"{os.path.getsize(path):>12} {digest(path)} {name}")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views_manifest: {len(files)} files listed in {manifest}")


if __name__ == "__main__":
    main()
