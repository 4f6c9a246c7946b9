#!/usr/bin/env python3
# Comal-MXU equivalence

import argparse
import os
import re
import shutil
import subprocess
import sys


def kit_libraries(flavours, macros):
    library_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    names = []
    for flavour in flavours:
        names += [
            f"asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib",
        ]

    # macros last, after the cells that set the units
    names += [f"{macro}.lib" for macro in macros]

    paths = [os.path.realpath(os.path.join(library_dir, name)) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"equiv: missing libraries: {' '.join(missing)}")
    return paths


def run(command, log_path):
    print(f"equiv: {' '.join(command[:3])} .. (log {log_path})", flush=True)
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


def strip_outputs(source, target, top, ports):
    # Turn each removed output into a plain wire, so the cells that drove it stay legal.
    text = open(source).read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equiv: {source} lacks some of the ports {' '.join(ports)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {source}")
    open(target, "w").write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the job, emptied first")
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the proof")
    parser.add_argument("--remove-output", action="append", default=[], help="output taken off both designs")
    parser.add_argument("--ignore-cell", action="append", default=[], help="physical cell without function")
    parser.add_argument("--flavour", action="append", default=[], help="threshold flavours of the netlist")
    parser.add_argument("--define", action="append", default=[], help="macro of the design file")
    parser.add_argument("--macro", action="append", required=True, help="SRAM of the design file, by cell name")
    parser.add_argument("--x-dont-care", action="store_true", help="an x of the RTL may take any value")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock seconds")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    # fresh job folder
    # The checker refuses paths through symbolic links and inputs in its own folder.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = kit_libraries(arguments.flavour or ["LVT"], arguments.macro)
    rtl = [os.path.realpath(path) for path in arguments.rtl]
    print(f"equiv: {arguments.netlist} against {len(rtl)} RTL files in {work}", flush=True)

    # reference from the RTL
    reference = [
        "gatesyn", "ref", "--top", arguments.top, "--ignore-assertions",
        "--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v"),
    ]
    for library in libraries:
        reference += ["--lib", library]
    for port in arguments.remove_output:
        reference += ["--remove-port", port]
    for name in arguments.define:
        reference += ["-D", name]
    if run(reference + rtl, os.path.join(work, "reference.log")) != 0:
        sys.exit(f"equiv: FAIL, the reference was not written (see {work}/reference.log)")

    # unknown values in the RTL
    # The netlist must agree whatever an x of the RTL holds, unless --x-dont-care lets an x take any value.
    open_kinds = {"x", "undriven", "full_case", "parallel_case", "z", "latch", "async"}
    for line in open(os.path.join(inputs, "ref.findings")):
        if line.split() and line.split()[0] in open_kinds:
            print(f"equiv: reference finding: {line.strip()}")
    golden_x = "dont_care" if arguments.x_dont_care else "free"

    # candidate netlist
    candidate = os.path.join(inputs, "net.v")
    if arguments.remove_output:
        strip_outputs(arguments.netlist, candidate, arguments.top, arguments.remove_output)
    else:
        shutil.copyfile(arguments.netlist, candidate)

    # synthesis hints
    hints = []
    if arguments.hints:
        if not os.path.isdir(arguments.hints):
            sys.exit(f"equiv: FAIL, no hints folder {arguments.hints}")
        shutil.copytree(arguments.hints, os.path.join(inputs, "hints"))
        hints = ["in/hints"]

    # job
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    # Glitch and crossing rules judge one clock; the block has two asynchronous ones.
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    if arguments.hold:
        pairs = [hold.split("=") for hold in arguments.hold]
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in pairs) + "}")
    if arguments.ignore_cell:
        job.append(f"ignored_cells: {quoted(arguments.ignore_cell)}")
    if hints:
        job.append(f"hints: {quoted(hints)}")
    job += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # proof
    # Only exit 0 is a pass. Exit 2 (no answer) can hide a real fault.
    print(f"equiv: eqcheck --config {work}/job.yaml", flush=True)
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    verdicts = [line.rstrip() for line in open(os.path.join(work, "eqcheck.out")) if "Verdict" in line]
    for line in verdicts[-1:]:
        print("equiv: " + line.split("[eqcheck] ", 1)[-1])
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "checker could not run"}
    print(f"equiv: {'PASS' if status == 0 else 'FAIL'}, exit {status} ({meaning.get(status, 'unknown')}), log {work}/eqcheck.out")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
