#!/usr/bin/env python3
"""Content hash of a stage's inputs, rewritten only when it changes."""

import hashlib
import os
import sys


def digest_path(path, digest):
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs.sort()
            for name in sorted(files):
                digest_path(os.path.join(root, name), digest)
        return
    digest.update(path.encode() + b"\0")
    if os.path.exists(path):
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    else:
        digest.update(b"missing")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE|DIR|NAME=VALUE]..")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            digest.update(item.encode() + b"\0")
        else:
            digest_path(item, digest)
    text = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as current:
            old = current.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
