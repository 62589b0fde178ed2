#!/usr/bin/env python3
# Port budgets of the sign-off configuration

import sys
import tomllib
from pathlib import Path


def entries(path, root):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    for name in config.get("include", []):
        found += entries(root / name, root)
    found += config.get("timing", {}).get("port", [])
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_budgets.py CONFIG OUTPUT")
    config = Path(sys.argv[1])
    root = config.parent.parent
    lines = []
    for entry in entries(config, root):
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        modes = entry.get("modes", ["func", "shift", "capture"])
        # Write each pair of bounds in ps: the -min delay is at most the first, the -max at least the second
        limits = []
        for key in ("input_ns", "output_ns"):
            limits.append("{%s %s}" % tuple(bound * 1000.0 for bound in entry[key]) if key in entry else "-")
        for mode in modes:
            lines.append("{%s} {%s} %s %s" % (mode, " ".join(names), *limits))
    if not lines:
        sys.exit(f"port_budgets: no [[timing.port]] entry with a budget in {config}")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print(f"port_budgets: wrote {len(lines)} budgets to {sys.argv[2]}")


if __name__ == "__main__":
    main()
