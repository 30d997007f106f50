#!/usr/bin/env python3
import os
import pathlib
import re
import sys

LIBERTY = "hisq_cluster/hisq_cluster_ss.lib"
CLOCKS = "hisq_cluster/hisq_cluster_ss_clocks.rpt"


def pin_group(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"break: no pin {pin} in {LIBERTY}")
    depth, end = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            return start, end


def later(match):
    values = re.sub(r"-?[0-9][0-9.eE+-]*", lambda number: f"{float(number.group()) + 1000.0:g}", match.group(2))
    return match.group(1) + values


# a copy of the hand-off, by links, with one fault:
# pin: the SS timing view without the group of one pin
# missing: no FF timing view
# truncated: the SS timing view cut off halfway
# slow: every arc of one output pin in the SS timing view 1 ns longer
# arcless: one output pin of the SS timing view kept without its timing groups
# source: the func constraints read a file of the sign-off's installation
# undelayed: the func constraints without the input delays of link_data
# unclocked: the SS clocks report without the line of cfg_clk
# garbled: the SS clocks report with its clk line cut after the clock's name
# outside: the SS clocks report with the mean of clk 200 ps later than given
def main():
    fault, source, target = sys.argv[1:4]
    source, target = pathlib.Path(source).resolve(), pathlib.Path(target)
    files = [path.relative_to(source) for path in source.rglob("*") if path.is_file()]
    if not files:
        sys.exit(f"break: {source} holds no hand-off")
    for name in files:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        os.symlink(source / name, target / name)

    text = (source / LIBERTY).read_text()
    (target / LIBERTY).unlink()
    if fault == "pin":
        start, end = pin_group(text, "red_sum_valid")
        text = text[:start] + text[end:]
        print(f"break: pin red_sum_valid taken out of {LIBERTY}")
    elif fault == "arcless":
        start, end = pin_group(text, "red_sum_valid")
        group, kept, at = text[start:end], "", 0
        while (found := group.find("timing()", at)) >= 0:
            depth, stop = 0, group.index("{", found)
            while True:
                depth += {"{": 1, "}": -1}.get(group[stop], 0)
                stop += 1
                if depth == 0:
                    break
            kept, at = kept + group[at:found], stop
        if not at:
            sys.exit(f"break: pin red_sum_valid of {LIBERTY} has no timing group")
        text = text[:start] + kept + group[at:] + text[end:]
        print(f"break: timing groups of red_sum_valid taken out of {LIBERTY}")
    elif fault == "slow":
        start, end = pin_group(text, "red_sum_valid")
        text = text[:start] + re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*)(values\([^;]*\);)", later, text[start:end]) + text[end:]
        print(f"break: arcs of red_sum_valid 1 ns longer in {LIBERTY}")
    elif fault == "source":
        constraints = target / "hisq_cluster/hisq_cluster_func.sdc"
        lines = constraints.read_text()
        constraints.unlink()
        constraints.write_text("source /opt/signoff/sdc.tcl\n" + lines)
        print(f"break: {constraints.name} sources a file")
    elif fault == "undelayed":
        constraints = target / "hisq_cluster/hisq_cluster_func.sdc"
        lines = constraints.read_text().splitlines(keepends=True)
        constraints.unlink()
        kept = [line for line in lines if not (line.startswith("set_input_delay") and "link_data[" in line)]
        constraints.write_text("".join(kept))
        print(f"break: {len(lines) - len(kept)} input delays of link_data taken out of {constraints.name}")
    elif fault in ("unclocked", "garbled", "outside"):
        report = target / CLOCKS
        lines = report.read_text().splitlines(keepends=True)
        report.unlink()
        if fault == "unclocked":
            kept = [line for line in lines if not line.startswith("cfg_clk ")]
        elif fault == "garbled":
            kept = ["clk\n" if line.startswith("clk ") else line for line in lines]
        else:
            kept = [f"clk {float(line.split()[1]) + 200.0:.1f}\n" if line.startswith("clk ") else line for line in lines]
        if kept == lines:
            sys.exit(f"break: {CLOCKS} has no line to change")
        report.write_text("".join(kept))
        print(f"break: {CLOCKS} {fault}")
    elif fault == "missing":
        (target / "hisq_cluster/hisq_cluster_ff.lib").unlink()
        print("break: hisq_cluster/hisq_cluster_ff.lib taken out")
    elif fault == "truncated":
        text = text[:len(text) // 2]
        print(f"break: {LIBERTY} cut off after {len(text)} characters")
    else:
        sys.exit(f"break: no fault {fault}")
    (target / LIBERTY).write_text(text)


if __name__ == "__main__":
    main()
