#!/usr/bin/env python3
# ============================================================================
# prove.py: functional proof of an ECO plan against a netlist
# ============================================================================
import argparse
import copy
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_model

FUNCTIONAL = {"scan_en": 0, "test_mode": 0}
TEST_OUTPUTS = [r"scan_out\[\d+\]"]


# ----------------------------------------------------------------------------
# Plan commands
# ----------------------------------------------------------------------------
def read_plan(path):
    """Commands of a plan file; names lose their braces and bracket escapes."""
    commands = []
    word = re.compile(r"\{([^}]*)\}|([^\s{}]+)")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = [(braced or bare).replace("\\[", "[").replace("\\]", "]")
                     for braced, bare in word.findall(line)]
            expected = {"eco_create_net": 2, "eco_disconnect": 3, "eco_connect": 4}
            if words[0] not in expected or len(words) != expected[words[0]]:
                raise ValueError(f"{path}:{number}: not a plan command: {line}")
            commands.append(words)
    return commands


def apply_plan(netlist, commands):
    """The netlist after the plan, with the checks that apply.tcl makes."""
    patched = copy.deepcopy(netlist)
    nets = set(patched.inputs) | set(patched.outputs)
    for master, pins in patched.instances.values():
        nets.update(pins.values())
    for command in commands:
        if command[0] == "eco_create_net":
            name = command[1]
            if not name.startswith("eco_") or name in nets:
                raise ValueError(f"eco_create_net {name}: not new or not eco_")
            nets.add(name)
            continue
        instance, pin = command[1], command[2]
        if instance not in patched.instances:
            raise ValueError(f"{command[0]}: no instance {instance}")
        pins = patched.instances[instance][1]
        if command[0] == "eco_disconnect":
            if pin not in pins:
                raise ValueError(f"eco_disconnect: {instance}/{pin} is not connected")
            del pins[pin]
        else:
            net = command[3]
            if net not in nets:
                raise ValueError(f"eco_connect: no net {net}")
            if pin in pins:
                raise ValueError(f"eco_connect: {instance}/{pin} is still on {pins[pin]}")
            pins[pin] = net
    return patched


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
def build_model(netlist, cells):
    return eco_model.Model(netlist, cells, FUNCTIONAL, skip_outputs=TEST_OUTPUTS)


def compare_names(base, target):
    """Compare points of the target, which the base must hold as well."""
    missing = sorted(set(target.compare) - set(base.compare))
    sources = set(base.sources.values())
    new_sources = sorted(set(target.sources.values()) - sources)
    return sorted(target.compare), missing, new_sources


def prove(base, target, names, work_dir, time_limit):
    """ABC cec of the base and target models at the named compare points."""
    sources = sorted(set(base.sources.values()) | set(target.sources.values()))
    source_ids = {name: f"i{index}" for index, name in enumerate(sources)}
    compare_ids = {name: f"o{index}" for index, name in enumerate(names)}
    base_file = os.path.join(work_dir, "base.blif")
    target_file = os.path.join(work_dir, "target.blif")
    eco_model.write_blif(base, base_file, source_ids, compare_ids)
    eco_model.write_blif(target, target_file, source_ids, compare_ids)
    status, log, pattern = eco_model.run_abc_cec(base_file, target_file, time_limit)
    names_of = {value: key for key, value in source_ids.items()}
    outputs_of = {value: key for key, value in compare_ids.items()}
    failing = [outputs_of.get(name, name) for name in re.findall(r"Output (o\d+):", log)]
    assignment = {names_of[key]: value for key, value in (pattern or {}).items() if key in names_of}
    return status, failing, assignment, log


def main():
    parser = argparse.ArgumentParser(description="prove an ECO plan against the patched netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="netlist the plan applies to")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--target", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--time-limit", type=int, default=600)
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    cells = eco_model.read_liberty(arguments.liberty)
    commands = read_plan(arguments.plan)
    patched = apply_plan(eco_model.read_verilog(arguments.base), commands)
    base = build_model(patched, cells)
    target = build_model(eco_model.read_verilog(arguments.target), cells)
    for label, model in (("patched base", base), ("target", target)):
        for problem in model.problems:
            print(f"eco-prove: {label}: {problem}")
    names, missing, new_sources = compare_names(base, target)
    if missing or new_sources or base.problems or target.problems:
        print(f"eco-prove: FAIL {len(missing)} compare points and {len(new_sources)} sources "
              f"of the target are not in the base, {len(base.problems) + len(target.problems)} model problems")
        return 1

    status, failing, assignment, log = prove(base, target, names, arguments.work, arguments.time_limit)
    elapsed = time.time() - start
    if status == "equivalent":
        print(f"eco-prove: PASS {len(names)} compare points equivalent ({len(commands)} plan commands, "
              f"{elapsed:.1f} s)")
        return 0
    if status == "different":
        print(f"eco-prove: FAIL not equivalent at {' '.join(failing) or 'an unnamed output'} "
              f"({len(commands)} plan commands, {elapsed:.1f} s)")
        return 1
    print(f"eco-prove: FAIL undecided after {elapsed:.1f} s")
    print(log[-2000:])
    return 1


if __name__ == "__main__":
    sys.exit(main())
