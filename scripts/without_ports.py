#!/usr/bin/env python3
import re
import sys


def main():
    ports = sys.argv[1:]
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("without_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"without_ports: {' '.join(ports)} not all in the port list")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # the port becomes a wire that its driver still feeds
    for port in ports:
        text, count = re.subn(rf"\boutput(\s*\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"without_ports: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
