#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def digest(files, settings):
    total = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp: input {name} does not exist")
        total.update(name.encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        total.update(b"\0" + setting.encode())
    return total.hexdigest()


# make compares dates, so the stamp is rewritten only when the digest of the inputs changes, and a stage
# that depends on it is redone when an input's content changes, not when a file is only touched
def main():
    arguments = sys.argv[1:]
    if not arguments:
        sys.exit("usage: content_stamp.py STAMP FILE... [-- SETTING...]")
    stamp = Path(arguments[0])
    rest = arguments[1:]
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]
    else:
        files, settings = rest, []
    value = digest(files, settings) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
