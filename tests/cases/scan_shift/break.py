#!/usr/bin/env python3
import re
import sys

FLOP = re.compile(r"(\n\s*SDF\w+\s+(\S+)\s*\([^;]*?\.SI\()([^)]*)(\))")
GATE = re.compile(r"(\n\s*ICG\w+\s+(\S+)\s*\([^;]*?\.SE\()([^)]*)(\))")


# cut: a flop halfway along the netlist takes SI from a constant, so its chain stops there
# gate: a clock gate's test enable is tied low, so its flops do not shift; the wiring of SI and SE is intact
def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    pattern = {"cut": FLOP, "gate": GATE}[fault]
    found = list(pattern.finditer(text))
    if not found:
        sys.exit(f"break: nothing to break for {fault} in {source}")
    chosen = found[len(found) // 2 if fault == "cut" else 0]
    text = text[:chosen.start(3)] + "1'b0" + text[chosen.end(3):]
    open(target, "w").write(text)
    print(f"break: {fault} at {chosen.group(2)}, was {chosen.group(3)}")


if __name__ == "__main__":
    main()
