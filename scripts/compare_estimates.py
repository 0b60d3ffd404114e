#!/usr/bin/env python3
# Stage estimate against extraction

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(|(max|min)_delay/(setup|hold) group .+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def fail(message):
    print(f"compare_estimates: FAIL {message}", flush=True)
    sys.exit(1)


def read_ends(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ROW.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
        elif not SKIP.match(line) and not line.startswith("Warning") and not line.startswith("[WARNING"):
            fail(f"{path}:{number}: unparsed line: {line[:80]!r}")
    if not slacks:
        fail(f"{path} lists no ends")
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="Compare each end's slack on a stage's estimate with the extracted one.")
    parser.add_argument("--estimate", type=Path, required=True, help="ends written on the stage's estimate")
    parser.add_argument("--extracted", type=Path, required=True, help="ends written on the extracted wires")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--below", type=float, required=True, help="compare ends whose estimated slack is under this, in ps")
    args = parser.parse_args()

    estimate = read_ends(args.estimate)
    extracted = read_ends(args.extracted)
    common = [name for name, slack in estimate.items() if slack < args.below and name in extracted]
    if len(common) < 10:
        fail(f"only {len(common)} {args.check} ends under {args.below} ps are in both tables")
    differences = sorted(extracted[name] - estimate[name] for name in common)
    print(f"compare_estimates: {args.check}, {len(common)} ends under {args.below:.0f} ps on the estimate")
    print("compare_estimates: extracted minus estimated slack in ps: "
          + ", ".join(f"{label} {percentile(differences, share):+.1f}"
                      for label, share in (("min", 0.0), ("5%", 0.05), ("25%", 0.25), ("median", 0.5),
                                           ("75%", 0.75), ("95%", 0.95), ("max", 1.0))))
    print(f"compare_estimates: worst {min(estimate.values()):.1f} ps estimated, {min(extracted.values()):.1f} ps extracted")


if __name__ == "__main__":
    main()
