#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    arguments = sys.argv[2:]
    files, words = arguments, []
    if "--" in arguments:
        split = arguments.index("--")
        files, words = arguments[:split], arguments[split + 1:]
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if path.is_dir():
            members = sorted(member for member in path.rglob("*") if member.is_file())
        elif path.is_file():
            members = [path]
        else:
            sys.exit(f"stamp: {name} is missing")
        for member in members:
            digest.update(str(member).encode() + b"\0")
            digest.update(hashlib.sha256(member.read_bytes()).digest())
    for word in words:
        digest.update(word.encode() + b"\0")

    # the stamp keeps its date while the sum is the same
    line = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main()
