#!/usr/bin/env python3
# Flow stage input stamp

import hashlib
import os
import sys


def main():
    # Usage: flow_stamp.py STAMP FILE... -- VALUE...
    args = sys.argv[1:]
    if len(args) < 1:
        sys.exit("flow_stamp: give the stamp file")
    stamp = args[0]
    files, values = args[1:], []
    if "--" in files:
        cut = files.index("--")
        files, values = files[:cut], files[cut + 1:]

    digest = hashlib.sha256()
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"flow_stamp: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for value in values:
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so that make sees a new date only then
    old = open(stamp).read() if os.path.isfile(stamp) else ""
    name = os.path.basename(stamp)
    if old == text:
        print(f"flow_stamp: {name} unchanged")
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"flow_stamp: {name} changed")


if __name__ == "__main__":
    main()
