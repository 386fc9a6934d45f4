#!/usr/bin/env python3
"""Path classes of a setup report"""

import re
import sys

# Classes in the order of the plan, by start and end point
PORT_CLASSES = [("link intake", "link_"), ("home pipeline", "hp_"), ("poison", "poison_"),
                ("viral", "viral_"), ("APB", "apb_"), ("test", "test_")]


def classify(start, end):
    for name, prefix in PORT_CLASSES:
        if start.startswith(prefix) or end.startswith(prefix):
            return "port: " + name
    if end.endswith("/ENA") or end.endswith(".u_icg"):
        return "clock-gate enables"
    if "u_mbist" in start or "u_mbist" in end:
        return "BIST"
    if re.match(r"u_(race|map)\.|u_intake\.rsp_member|u_trk\[\d+\]\.u_ctrl\.map_member", start) or \
            re.match(r"u_(race|map)\.", end):
        return "race window and pending map (L+1)"
    if re.match(r"u_lane\[\d+\]\.u_ctrl\.(s4_|read_q|u_decode)", start):
        return "SEC-DED check and hit compare (R+1 to R+2)"
    if start.endswith("u_macro"):
        return "macro read"
    return "other"


def read_paths(path):
    paths = []
    start = end = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^Startpoint: (\S+)", line)
            if match:
                start = match.group(1)
                continue
            match = re.match(r"^Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
                continue
            match = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    sys.exit(f"classes: FAIL, a slack line without its start and end in {path}")
                paths.append((start.replace("$_DFF_P_", ""), end, float(match.group(1))))
                start = end = None
    return paths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_classes.py REPORT BELOW_PS")
    paths = read_paths(sys.argv[1])
    below = float(sys.argv[2])
    if not paths:
        sys.exit(f"classes: FAIL, no path in {sys.argv[1]}")
    print(f"classes: {len(paths)} endpoints read, worst {min(p[2] for p in paths):.1f} ps, "
          f"listing those below {below:g} ps")
    classes = {}
    for start, end, slack in paths:
        if slack < below:
            classes.setdefault(classify(start, end), []).append((slack, start, end))
    print(f"{'class':46} {'endpoints':>9} {'failing':>7} {'worst ps':>8}  worst path")
    for name, items in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        slack, start, end = min(items)
        failing = sum(1 for item in items if item[0] < 0)
        print(f"{name:46} {len(items):9d} {failing:7d} {slack:8.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
