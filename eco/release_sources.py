#!/usr/bin/env python3
"""The sources that build release 1.0.1, against the list of their SHA-256 sums taken at that release.

An ECO leaves them as they are: its changes are patches applied to copies. The check fails on a file
that changed, went missing or was added under the listed folders.

    release_sources.py --list eco/release_sources.sha256 [--root DIR]     compare
    release_sources.py --list FILE --write                                 write the list (at the release only)
"""
import argparse
import hashlib
import pathlib
import sys

# the folders and files that make signoff builds release 1.0.1 from; the CI script is not among them, and
# the Makefile and tools/tools.mk gain the ECO's includes and command lines
FOLDERS = ["rtl", "tb", "model", "constraints", "flow", "scripts", "tools/hooks"]
FILES = ["tools/synth.tcl", "designs/hisq_cluster.json", "designs/hisq_tile.json",
         "signoff/hisq_cluster.toml", "signoff/hisq_tile.toml", "signoff/hisq_cluster.bumps.toml"]
LEFT_OUT = {"scripts/ci.sh"}
# tb/pending, the open-items list that the sign-off reads, is empty at release 1.0.1; rows of the speed grade's
# own configurations, whose sign-off alone reads them, are left out of its sum, so that any other row fails
SPEED_GRADE_ROWS = ("hisq_tile_1ghz:", "hisq_cluster_1ghz:")


def content(path, name):
    data = path.read_bytes()
    if name == "tb/pending":
        lines = data.decode().splitlines(keepends=True)
        data = "".join(line for line in lines if not line.startswith(SPEED_GRADE_ROWS)).encode()
    return data


def sums(root):
    found = {}
    names = [path for folder in FOLDERS for path in sorted((root / folder).rglob("*")) if path.is_file()]
    names += [root / name for name in FILES if (root / name).is_file()]
    for path in names:
        name = path.relative_to(root).as_posix()
        if name in LEFT_OUT or "__pycache__" in name:
            continue
        found[name] = hashlib.sha256(content(path, name)).hexdigest()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root)
    found = sums(root)
    if arguments.write:
        with open(arguments.list, "w") as channel:
            channel.write("# SHA-256 of the sources of release 1.0.1, written by eco/release_sources.py --write\n")
            for name, digest in sorted(found.items()):
                channel.write(f"{digest}  {name}\n")
        return 0
    listed = {}
    for number, line in enumerate(open(arguments.list), 1):
        if line.startswith("#") or not line.strip():
            continue
        digest, separator, name = line.rstrip("\n").partition("  ")
        if not separator or len(digest) != 64:
            print(f"FAIL {arguments.list} line {number} does not read")
            return 1
        listed[name] = digest
    if not listed:
        print(f"FAIL {arguments.list} lists no file")
        return 1
    faults = [f"FAIL changed {name}" for name in sorted(listed) if name in found and found[name] != listed[name]]
    faults += [f"FAIL missing {name}" for name in sorted(listed) if name not in found]
    faults += [f"FAIL new {name}" for name in sorted(found) if name not in listed]
    for fault in faults:
        print(fault)
    if faults:
        return 1
    print(f"release sources: {len(listed)} files as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
