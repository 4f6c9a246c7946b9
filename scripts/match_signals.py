#!/usr/bin/env python3
# Signal matching between two netlists

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

# Each net carries 512 random patterns in one integer. Nets equal on all of them are taken as one
# signal, and a constant net matches every other constant one.
WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_functions(paths):
    """Combinational output functions of every cell in the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def python_expression(function):
    """A Liberty function as a Python expression over the dictionary pins"""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Cell instances of a flat netlist, each its master, name and pins' nets, and its assigns"""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(connections)}
        cells.append((master, name.lstrip("\\").strip(), pins))
    assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    return cells, assigns


def evaluate(path, functions, seed_of):
    """Value of every net under one set of random patterns. Registers, ports, macro outputs and
    undriven nets take patterns seeded by their names, so that both netlists see the same ones."""
    cells, assigns = read_netlist(path)
    driver = {}
    values = {}
    for master, name, pins in cells:
        outputs = functions.get(master)
        for pin, net in pins.items():
            if not net:
                continue
            if outputs is not None and pin in outputs:
                function = outputs[pin]
                if "IQ" in function or master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")):
                    state = seed_of(name)
                    values[net] = (~state & MASK) if "IQN" in function or pin.startswith("QN") else state
                else:
                    inputs = {p: n for p, n in pins.items() if p not in outputs}
                    driver[net] = (master, name, pin, inputs, python_expression(function))
            elif outputs is None and pin.startswith(("rd_out", "Q", "dout")):
                values[net] = seed_of(name + "/" + pin)
    for target, source in assigns:
        driver.setdefault(target, ("assign", target, "", {"A": source}, "pins['A']"))

    def value(net):
        if net in values:
            return values[net]
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        if net not in driver:
            values[net] = seed_of(net)
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            master, name, out, pins, expression = driver[top]
            missing = [n for p, n in pins.items() if p != out and n and n not in values and n in driver]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for p, n in pins.items():
                if p == out or not n:
                    continue
                if n not in values:
                    values[n] = (MASK if n.endswith("1") else 0) if n.startswith("1'b") else seed_of(n)
                inputs[p] = values[n]
            values[top] = eval(expression, {}, {"pins": inputs}) & MASK
            stack.pop()
        return values[net]

    for net in list(driver):
        value(net)
    return values, driver


def main():
    parser = argparse.ArgumentParser(description="Find the nets of a new netlist that carry the named nets of an old one")
    parser.add_argument("--old", required=True, help="old gate-level netlist")
    parser.add_argument("--new", required=True, help="new gate-level netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell that the netlists use")
    parser.add_argument("--signals", required=True, help="file of lines 'name net', the net named in the old netlist")
    args = parser.parse_args()
    functions = read_functions(args.lib)
    print(f"match: {len(functions)} cells from {len(args.lib)} Liberty files", file=sys.stderr)
    cache = {}

    def seed_of(name):
        if name not in cache:
            cache[name] = random.Random(name).getrandbits(WIDTH)
        return cache[name]

    old_values, old_driver = evaluate(args.old, functions, seed_of)
    print(f"match: {len(old_values)} nets of {args.old} simulated", file=sys.stderr)
    new_values, new_driver = evaluate(args.new, functions, seed_of)
    print(f"match: {len(new_values)} nets of {args.new} simulated", file=sys.stderr)
    by_value = {}
    for net, v in new_values.items():
        by_value.setdefault(v, []).append(net)
    for line in Path(args.signals).read_text().split("\n"):
        if not line.strip():
            continue
        name, net = line.split()[:2]
        if net not in old_values:
            print(f"{name} {net}: not in the old netlist")
            continue
        v = old_values[net]
        same = by_value.get(v, [])
        inverse = by_value.get(~v & MASK, [])
        describe = lambda n: f"{n}<{new_driver[n][0]}:{new_driver[n][1]}/{new_driver[n][2]}>" if n in new_driver else f"{n}<source>"
        old = f"{old_driver[net][0]}:{old_driver[net][1]}" if net in old_driver else "source"
        print(f"{name} {net} [{old}]: same " + " ".join(describe(n) for n in same[:8]) + (f" (+{len(same)-8})" if len(same) > 8 else "")
              + " | inverse " + " ".join(describe(n) for n in inverse[:4]))


if __name__ == "__main__":
    main()
