#!/usr/bin/env python3
"""Drop the clock-tree-path arcs from slice views written before clock tree synthesis."""

import sys


def without_clock_tree_paths(lines):
    kept = []
    group = []
    depth = 0
    for line in lines:
        if depth == 0 and line.strip() == "timing() {":
            group = [line]
            depth = 1
            continue
        if depth > 0:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0 and not any("clock_tree_path" in entry for entry in group):
                kept.extend(group)
            continue
        kept.append(line)
    return kept


for path in sys.argv[1:]:
    with open(path) as view:
        lines = view.readlines()
    kept = without_clock_tree_paths(lines)
    with open(path, "w") as view:
        view.writelines(kept)
    print(f"{path}: {len(lines) - len(kept)} lines of clock-tree-path arcs dropped")
