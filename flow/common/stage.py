#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed; file dates play no part."""
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

import yaml


LISTINGS = {"RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V"}

# the thread count changes no result, the sources reach later stages through the previous stage, and
# PART_VIEWS_TARGET only chooses which make target refreshes the partition views before the top
RUNNERS = {"OPENROAD_ARGS", "YOSYS_DEPENDENCIES", "PART_VIEWS_TARGET"}


def stage_variables(flow_home, stage):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        table = yaml.safe_load(handle)
    skipped = set()
    for name, entry in table.items():
        stages = entry.get("stages")
        if stages and "All stages" not in stages and stage not in stages:
            skipped.add(name)
    return skipped, set(table)


def read_dump(path, flow_home):
    values = {}
    pattern = re.compile(r'^export ([A-Za-z_][A-Za-z0-9_]*)="(.*)"$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2).replace("${FLOW_HOME}", flow_home)
    return values


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def stage_inputs(args, flow_home):
    """Each input with the hash of its content, in a fixed order."""
    inputs = []
    if args.after:
        if not os.path.exists(args.after):
            sys.exit(f"stage.py: {args.after} is missing, so the previous stage has not run")
        with open(args.after) as handle:
            inputs.append(("previous stage", handle.readline().strip()))

    # the listings of results and the block's own results are outputs, not inputs;
    # synthesis reads only the flow's own variables, while the project's hooks read its own ones later
    skipped, known = stage_variables(flow_home, args.stage)
    skipped |= LISTINGS | RUNNERS
    work = os.path.realpath(args.work) + os.sep
    values = read_dump(args.vars, flow_home)
    for name in sorted(values):
        if name in skipped or args.stage == "synth" and name not in known:
            continue
        value = values[name]
        inputs.append((f"variable {name}", hashlib.sha256(value.encode()).hexdigest()))
        for token in value.split():
            if os.path.isfile(token) and not os.path.realpath(token).startswith(work):
                inputs.append((f"file {token}", file_digest(token)))

    for pattern in args.files:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"stage.py: no file matches {pattern}")
        for path in matches:
            inputs.append((f"file {path}", file_digest(path)))

    for path in sorted(glob.glob(os.path.join(flow_home, "scripts", "*.tcl"))):
        inputs.append((f"file {path}", file_digest(path)))
    return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vars", required=True, help="variable dump of ORFS 'make vars'")
    parser.add_argument("--stage", required=True, help="ORFS stage whose variables count")
    parser.add_argument("--work", required=True, help="the block's own build folder")
    parser.add_argument("--stamp", required=True, help="file that keeps the key of the last run")
    parser.add_argument("--after", help="stamp of the previous stage")
    parser.add_argument("--output", required=True, help="result that must exist after the run")
    parser.add_argument("--files", nargs="*", default=[], help="further inputs (globs)")
    parser.add_argument("--command", required=True, help="shell command that runs the stage")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    inputs = stage_inputs(args, flow_home)
    key = hashlib.sha256("".join(f"{label} {value}\n" for label, value in inputs).encode()).hexdigest()
    name = os.path.basename(args.stamp)

    previous = {}
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            lines = handle.read().splitlines()
        if lines and lines[0] == key and os.path.exists(args.output):
            print(f"{name}: inputs unchanged, {os.path.basename(args.output)} kept")
            return
        for line in lines[1:]:
            label, _, value = line.rpartition(" ")
            previous[label] = value
        os.remove(args.stamp)

    changed = [label for label, value in inputs if previous.get(label) != value]
    changed += [label for label in previous if label not in dict(inputs)]
    if previous:
        print(f"{name}: running, changed: {', '.join(changed[:8]) or 'result missing'}")
    else:
        print(f"{name}: running")
    result = subprocess.run(args.command, shell=True)
    if result.returncode != 0:
        sys.exit(f"{name}: failed with exit code {result.returncode}")
    if not os.path.exists(args.output):
        sys.exit(f"{name}: {args.output} was not written")
    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
        for label, value in inputs:
            handle.write(f"{label} {value}\n")


if __name__ == "__main__":
    main()
