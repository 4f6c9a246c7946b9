#!/usr/bin/env python3
"""Hold slack on global routes against extracted wires"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(min_delay/hold group .*|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$")


def fail(text):
    print(f"hold gap: FAIL: {text}")
    sys.exit(1)


def read_listing(path):
    """Endpoint slacks of one listing, in ps"""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = ROW.match(line.strip())
        if match:
            endpoint = match.group(1)
            slack = float(match.group(5))
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        elif not SKIPPED.match(line.strip()):
            fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not slacks:
        fail(f"{path} lists no endpoint")
    print(f"hold gap: {len(slacks)} endpoints in {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimated", required=True, help="listing on the global routes")
    parser.add_argument("--extracted", required=True, help="listing on the extracted wires")
    parser.add_argument("--near", type=float, default=20.0,
                        help="endpoints whose estimated slack is below this many ps count as near the repair")
    args = parser.parse_args()

    estimated = read_listing(args.estimated)
    extracted = read_listing(args.extracted)
    common = sorted(set(estimated) & set(extracted))
    if len(common) < 0.9 * min(len(estimated), len(extracted)):
        fail(f"only {len(common)} endpoints are in both listings")

    # Take the difference as the estimate's optimism: positive where the extracted wires give less slack.
    gaps = [estimated[name] - extracted[name] for name in common]
    near = [estimated[name] - extracted[name] for name in common if estimated[name] < args.near]
    if not near:
        fail(f"no endpoint has less than {args.near} ps of estimated hold slack")
    print(f"hold gap: {len(common)} endpoints in both, {len(near)} with under {args.near:.0f} ps estimated")
    for label, values in (("all", gaps), ("near", near)):
        print(f"hold gap: {label:4s} estimated less extracted slack, ps: mean {sum(values) / len(values):6.2f},"
              f" 5% {percentile(values, 0.05):6.2f}, median {percentile(values, 0.5):6.2f},"
              f" 95% {percentile(values, 0.95):6.2f}, 99% {percentile(values, 0.99):6.2f}, most {max(values):6.2f}")
    late = sum(1 for name in common if extracted[name] < 0)
    print(f"hold gap: {late} endpoints miss hold on the extracted wires")


if __name__ == "__main__":
    main()
