#!/usr/bin/env python3
# ============================================================================
# plan.py: metal-only ECO plan on the spare cells
# ============================================================================
import argparse
import copy
import csv
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_model
import prove

LIBRARY_PREFIX = "sky130_fd_sc_hd__"
CLOCK_PORTS = ("clk", "hclk")
TEST_PORTS = ("scan_en", "test_mode")

# Spare gate of each form, with the input and output polarity it takes
CELL_OPTIONS = {
    "AND2": [("and2_1", (1, 1), 1), ("nand2_1", (1, 1), 0), ("nor2_1", (0, 0), 1), ("or2_1", (0, 0), 0)],
    "OR2":  [("or2_1", (1, 1), 1), ("nor2_1", (1, 1), 0), ("nand2_1", (0, 0), 1), ("and2_1", (0, 0), 0)],
    "AND3": [("nand3_1", (1, 1, 1), 0), ("nor3_1", (0, 0, 0), 1)],
    "OR3":  [("nor3_1", (1, 1, 1), 0), ("nand3_1", (0, 0, 0), 1)],
    "AO21": [("a21oi_1", (1, 1, 1), 0), ("o21ai_1", (0, 0, 0), 1)],
    "OA21": [("o21ai_1", (1, 1, 1), 0), ("a21oi_1", (0, 0, 0), 1)],
}
INVERTER = "inv_2"


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
class Patterns:
    """Random words per source, widened by the counterexamples of failed proofs."""

    def __init__(self, names, width, seed):
        self.generator = random.Random(seed)
        self.names = sorted(names)
        self.words = {name: self.generator.getrandbits(width) for name in self.names}
        self.width = width

    @property
    def mask(self):
        return (1 << self.width) - 1

    def add(self, assignment, copies=64):
        block = (1 << copies) - 1
        for name in self.names:
            if name in assignment:
                word = block if assignment[name] else 0
            else:
                word = self.generator.getrandbits(copies)
            self.words[name] |= word << self.width
        self.width += copies

    def enrich(self, model, values, nets, copies, share):
        """More patterns around each rarely set net: its support as in one pattern, the rest random."""
        width = self.width
        mask = (1 << width) - 1
        added = 0
        for net in sorted(nets):
            word = values.get(net)
            if word is None or net in model.sources:
                continue
            ones = word.bit_count()
            rare = word if ones * 2 < width else ~word & mask
            count = rare.bit_count()
            if not 0 < count < width * share:
                continue
            column = (rare & -rare).bit_length() - 1
            support = [model.sources[name] for name in model.fanin_nets([net]) if name in model.sources]
            self.add({name: (self.words[name] >> column) & 1 for name in support}, copies)
            added += 1
        return added


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
def read_positions(path):
    positions = {}
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            name = row["instance"].replace("\\[", "[").replace("\\]", "]")
            positions[name] = (float(row["x_um"]), float(row["y_um"]))
    return positions


def read_spares(path):
    spares = []
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            spares.append({"instance": row["instance"], "master": row["master"], "island": row["island"],
                           "x": float(row["x_um"]), "y": float(row["y_um"])})
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------------
# Changed compare points
# ----------------------------------------------------------------------------
def simulate_pair(base, target, patterns):
    base_values = base.simulate(patterns.words, patterns.mask)
    target_values = target.simulate(patterns.words, patterns.mask)
    return base_values, target_values


def differing(names, base_values, target_values):
    return [name for name in names if base_values["@" + name] != target_values["@" + name]]


def changed_points(base, target, names, patterns, work_dir, time_limit, log):
    """Compare points that differ, each decided by simulation or by ABC."""
    proofs = 0
    while True:
        base_values, target_values = simulate_pair(base, target, patterns)
        changed = differing(names, base_values, target_values)
        rest = [name for name in names if name not in set(changed)]
        status, failing, assignment, abc_log = prove.prove(base, target, rest, work_dir, time_limit)
        proofs += 1
        if status == "equivalent":
            log(f"changed points: {len(changed)} by simulation, {len(rest)} proved equal ({proofs} ABC runs)")
            return changed
        if status != "different" or not assignment:
            raise RuntimeError(f"changed points: ABC left {len(rest)} points undecided")
        patterns.add(assignment)


# ----------------------------------------------------------------------------
# Rectification points
# ----------------------------------------------------------------------------
def excluded_nets(model):
    """Clock and test nets, which a patch must not read."""
    excluded = set()
    frontier = [net for net, source in model.sources.items()
                if source in CLOCK_PORTS or source.startswith("g:")]
    frontier += [port for port in TEST_PORTS if port in model.driver]
    excluded |= model.internal
    while frontier:
        net = frontier.pop()
        if net in excluded:
            continue
        excluded.add(net)
        for load in model.loads.get(net, ()):
            if not load.output.startswith("@"):
                frontier.append(load.output)
    return excluded


def cone_after(model, nodes, cache):
    """Nodes and compare points downstream of the given nodes, in order."""
    key = tuple(id(node) for node in nodes)
    if key not in cache:
        found = {}
        for node in nodes:
            for load in model.fanout_nodes(node):
                found[id(load)] = load
        cache[key] = sorted(found.values(), key=lambda node: (node.output.startswith("@"), node.order))
    return cache[key]


def try_point(model, values, target_values, point, mask, cache, wrong):
    """Care set of a rectification point.

    Every compare point downstream that is right now must stay right. Wrong
    ones are taken in while a single function at the point still rights
    them all; the others are left to later patches.
    """
    kind, net, node, index = point
    errors = []
    for forced in (0, mask):
        overlay = {}
        if kind == "net":
            overlay[net] = forced
            starts = model.loads.get(net, [])
            cone = list(starts) + cone_after(model, starts, cache)
        else:
            inputs = [values[name] for name in node.inputs]
            inputs[index] = forced
            overlay[node.output] = node.function.evaluate(inputs, mask)
            cone = [node] if node.output.startswith("@") else [node] + cone_after(model, [node], cache)
        error = {}
        for load in cone:
            if load.output not in overlay:
                if not any(name in overlay for name in load.inputs):
                    continue
                overlay[load.output] = load.function.evaluate(
                    [overlay.get(name, values[name]) for name in load.inputs], mask)
            if load.output.startswith("@"):
                error[load.output[1:]] = overlay[load.output] ^ target_values[load.output]
        errors.append(error)
    compare = sorted(set(errors[0]) | set(errors[1]))
    allow_low = allow_high = mask
    for name in compare:
        if name not in wrong:
            allow_low &= ~errors[0].get(name, 0)
            allow_high &= ~errors[1].get(name, 0)
    if (allow_low | allow_high) & mask != mask:
        return None
    fixed = []
    for name in compare:
        if name in wrong:
            low = allow_low & ~errors[0].get(name, 0)
            high = allow_high & ~errors[1].get(name, 0)
            if (low | high) & mask == mask:
                allow_low, allow_high = low, high
                fixed.append(name)
    return allow_high & ~allow_low & mask, allow_low & ~allow_high & mask, fixed


def candidate_points(model, changed, excluded):
    """Nets in the changed cones, and their load pins where the net has several loads."""
    cone = model.fanin_nets(net for name in changed for net in model.compare[name].inputs)
    points = []
    for net in sorted(cone):
        if net in excluded or net in ("1'b0", "1'b1"):
            continue
        loads = [load for load in model.loads.get(net, ()) if load.movable]
        if not loads or len(loads) != len(model.loads.get(net, ())):
            continue
        points.append(("net", net, None, None))
        if len(loads) > 1:
            for load in loads:
                if load.output in cone or load.output[1:] in changed:
                    for index, name in enumerate(load.inputs):
                        if name == net:
                            points.append(("pin", net, load, index))
    return points


def affected_points(model, instances):
    """Compare points downstream of the given cells."""
    reached = set()
    for node in model.nodes + list(model.compare.values()):
        if node.instance in instances:
            for load in [node] + model.fanout_nodes(node):
                if load.output.startswith("@"):
                    reached.add(load.output[1:])
    return sorted(reached)


def moved_pins(model, point):
    kind, net, node, index = point
    if kind == "pin":
        return [(node.instance, node.pins[index])]
    pins = []
    for load in model.loads.get(net, ()):
        for position, name in enumerate(load.inputs):
            if name == net:
                pins.append((load.instance, load.pins[position]))
    return pins


# ----------------------------------------------------------------------------
# Resubstitution
# ----------------------------------------------------------------------------
# A patch function is searched over literals (existing nets in either
# polarity) as one literal, one spare gate of literals, or one gate that
# takes a literal and another gate.
class Literal:
    __slots__ = ("word", "net", "polarity")

    def __init__(self, word, net, polarity):
        self.word = word
        self.net = net
        self.polarity = polarity


def literal_pool(nets, values, mask, near):
    seen = {}
    for net in sorted(nets, key=lambda name: (near(name), name)):
        word = values[net]
        if word in (0, mask):
            continue
        for polarity, value in ((1, word), (0, word ^ mask)):
            if value not in seen:
                seen[value] = Literal(value, net, polarity)
    return list(seen.values())


def single_forms(on, off, literals, limit):
    """One literal or one gate of literals that fits the care set."""
    found = []
    for literal in literals:
        if not on & ~literal.word and not off & literal.word:
            found.append(("lit", literal))
    if found:
        return found
    covering = sorted((l for l in literals if not on & ~l.word), key=lambda l: (off & l.word).bit_count())[:limit]
    avoiding = sorted((l for l in literals if not off & l.word), key=lambda l: (on & ~l.word).bit_count())[:limit]
    for position, first in enumerate(covering):
        rest = off & first.word
        for second in covering[position + 1:]:
            if not rest & second.word:
                found.append(("AND2", [("lit", first), ("lit", second)]))
    for position, first in enumerate(avoiding):
        rest = on & ~first.word
        for second in avoiding[position + 1:]:
            if not rest & ~second.word:
                found.append(("OR2", [("lit", first), ("lit", second)]))
    if found:
        return found
    short = covering[:60]
    for position, first in enumerate(short):
        rest = off & first.word
        for middle, second in enumerate(short[position + 1:], position + 1):
            left = rest & second.word
            for third in short[middle + 1:]:
                if not left & third.word:
                    found.append(("AND3", [("lit", first), ("lit", second), ("lit", third)]))
    short = avoiding[:60]
    for position, first in enumerate(short):
        rest = on & ~first.word
        for middle, second in enumerate(short[position + 1:], position + 1):
            left = rest & ~second.word
            for third in short[middle + 1:]:
                if not left & ~third.word:
                    found.append(("OR3", [("lit", first), ("lit", second), ("lit", third)]))
    for third in avoiding[:30]:
        for pair in single_pairs(on & ~third.word, off, covering_of(on & ~third.word, off, literals, limit)):
            found.append(("AO21", pair + [("lit", third)]))
    for third in covering[:30]:
        for pair in or_pairs(on, off & third.word, avoiding_of(on, off & third.word, literals, limit)):
            found.append(("OA21", pair + [("lit", third)]))
    return found


def covering_of(on, off, literals, limit):
    return sorted((l for l in literals if not on & ~l.word), key=lambda l: (off & l.word).bit_count())[:limit]


def avoiding_of(on, off, literals, limit):
    return sorted((l for l in literals if not off & l.word), key=lambda l: (on & ~l.word).bit_count())[:limit]


def single_pairs(on, off, covering):
    for position, first in enumerate(covering):
        rest = off & first.word
        for second in covering[position + 1:]:
            if not rest & second.word:
                yield [("lit", first), ("lit", second)]


def or_pairs(on, off, avoiding):
    for position, first in enumerate(avoiding):
        rest = on & ~first.word
        for second in avoiding[position + 1:]:
            if not rest & ~second.word:
                yield [("lit", first), ("lit", second)]


def search(on, off, literals, seconds=2.0):
    """Fitting trees, cheapest first; two levels only when one does not fit."""
    found = single_forms(on, off, literals, 250)
    if found:
        return found
    deadline = time.time() + seconds
    for outer in covering_of(on, off, literals, 25):
        if time.time() > deadline:
            break
        for inner in single_forms(on, off & outer.word, literals, 120):
            if inner[0] != "lit":
                found.append(("AND2", [("lit", outer), inner]))
        if len(found) > 40:
            break
    for outer in avoiding_of(on, off, literals, 25):
        if time.time() > deadline:
            break
        for inner in single_forms(on & ~outer.word, off, literals, 120):
            if inner[0] != "lit":
                found.append(("OR2", [("lit", outer), inner]))
        if len(found) > 80:
            break
    return found


def realize(tree, want):
    """Cheapest spare-gate form of a tree at the wanted polarity: (gates, structure)."""
    if tree[0] == "lit":
        literal = tree[1]
        if literal.polarity == want:
            return 0, ("net", literal.net)
        return 1, ("cell", INVERTER, [("net", literal.net)])
    form, children = tree
    best = None
    for cell, polarities, output in CELL_OPTIONS[form]:
        cost = 1
        inputs = []
        for child, polarity in zip(children, polarities):
            child_cost, child_structure = realize(child, polarity)
            cost += child_cost
            inputs.append(child_structure)
        structure = ("cell", cell, inputs)
        if output != want:
            cost += 1
            structure = ("cell", INVERTER, [structure])
        if best is None or cost < best[0]:
            best = (cost, structure)
    return best


def structure_nets(structure):
    if structure[0] == "net":
        return [structure[1]]
    return [net for child in structure[2] for net in structure_nets(child)]


def structure_cells(structure):
    if structure[0] == "net":
        return []
    return [structure[1]] + [cell for child in structure[2] for cell in structure_cells(child)]


def best_patch(model, values, target_values, wrong, mask, excluded, support, positions, number, log,
               detail=lambda text: None):
    cache = {}
    scored = []
    points = candidate_points(model, wrong, excluded)
    wrong_set = set(wrong)
    for point in points:
        result = try_point(model, values, target_values, point, mask, cache, wrong_set)
        if result is None:
            continue
        on, off, fixed = result
        if fixed:
            scored.append((len(fixed), point, on, off, fixed))
    log(f"patch {number}: {len(wrong)} points wrong, {len(points)} candidates, {len(scored)} feasible")
    scored.sort(key=lambda item: (-item[0], item[1][0] == "pin"))
    best = None
    for count, point, on, off, fixed in scored[:40]:
        if best is not None and count * 4 < best[0][0]:
            break
        pins = moved_pins(model, point)
        anchor = positions.get(pins[0][0], (0.0, 0.0))

        def near(net):
            node = model.driver.get(net)
            source = model.sources.get(net, "")
            instance = node.instance if node is not None else source.split(":", 1)[-1]
            return distance(positions.get(instance, (1e6, 1e6)), anchor)

        starts = model.loads.get(point[1], []) if point[0] == "net" else [point[2]]
        blocked = {load.output for load in starts + cone_after(model, starts, {})}
        blocked.add(point[1])
        nets = [net for net in support if net not in blocked and (net in model.driver or net in model.sources)]
        literals = literal_pool(nets, values, mask, near)
        trees = search(on, off, literals)
        detail(f"   candidate {point[0]} {point[1]} {point[2].instance if point[2] else ''} fixes {count}: "
            f"{len(trees)} fits, on {on.bit_count()} off {off.bit_count()}, {len(literals)} literals")
        for tree in trees:
            cost, structure = realize(tree, 1)
            wire = sum(near(net) for net in structure_nets(structure))
            score = (count / (cost + 0.5), -cost, -len(pins), -wire)
            if best is None or score > best[1]:
                best = ((count, point, on, off, fixed, pins, structure, cost), score)
    if best is None:
        return None
    count, point, on, off, fixed, pins, structure, cost = best[0]
    log(f"patch {number}: {point[0]} {point[1]} fixes {count} points with {cost} gates "
        f"{structure_cells(structure)} over {structure_nets(structure)}")
    return Patch(number, point, structure, pins, fixed, on, off)


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, number, point, structure, pins, fixed, on, off):
        self.number = number
        self.point = point
        self.structure = structure
        self.pins = pins
        self.fixed = fixed
        self.on = on
        self.off = off
        self.cells = []
        self.root = None


def add_patch(netlist, cells, patch):
    """Placeholder cells for the patch gates, and its load pins moved to the root net."""
    counter = [0]

    def build(structure):
        if structure[0] == "net":
            return structure[1]
        inputs = [build(child) for child in structure[2]]
        counter[0] += 1
        name = f"eco_p{patch.number}_g{counter[0]}"
        master = LIBRARY_PREFIX + structure[1]
        cell = cells[master]
        output = f"eco_p{patch.number}_{counter[0]}"
        pins = dict(zip(cell.inputs, inputs))
        pins[cell.outputs[0]] = output
        netlist.instances[name] = [master, pins]
        patch.cells.append(name)
        return output

    patch.root = build(patch.structure)
    for instance, pin in patch.pins:
        netlist.instances[instance][1][pin] = patch.root


def dead_cells(netlist, cells, keep):
    """Cells of the base whose outputs no longer reach a load, found again after each tie."""
    dead = []
    while True:
        loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) != "output":
                    loads[net] = loads.get(net, 0) + 1
        for port in netlist.outputs:
            loads[port] = loads.get(port, 0) + 1
        found = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if name in keep or name in dead or cell is None or cell.sequential or not cell.outputs:
                continue
            outputs = [pins[pin] for pin in cell.outputs if pin in pins]
            if outputs and not any(loads.get(net, 0) for net in outputs):
                found.append(name)
        if not found:
            return dead
        for name in found:
            master, pins = netlist.instances[name]
            for pin in cells[master].inputs:
                pins.pop(pin, None)
            dead.append(name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="plan a metal-only ECO on spare cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="layout netlist")
    parser.add_argument("--base-synth", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--target", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--positions", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--max-patches", type=int, default=12)
    arguments = parser.parse_args()

    start = time.time()
    out = arguments.out
    work = os.path.join(out, "eco_work")
    reports = os.path.join(out, "reports")
    os.makedirs(work, exist_ok=True)
    os.makedirs(reports, exist_ok=True)
    log_lines = []

    def log(text):
        line = f"[{time.time() - start:7.1f} s] {text}"
        print(line, flush=True)
        log_lines.append(line)

    # Netlists and models
    cells = eco_model.read_liberty(arguments.liberty)
    base_netlist = eco_model.read_verilog(arguments.base)
    base = prove.build_model(base_netlist, cells)
    base_synth = prove.build_model(eco_model.read_verilog(arguments.base_synth), cells)
    target = prove.build_model(eco_model.read_verilog(arguments.target), cells)
    for label, model in (("base", base), ("base synthesis", base_synth), ("target", target)):
        if model.problems:
            raise SystemExit(f"eco-plan: {label} netlist: {model.problems[:5]}")
    names, missing, new_sources = prove.compare_names(base, target)
    if missing or new_sources:
        raise SystemExit(f"eco-plan: the target has {len(missing)} compare points and {len(new_sources)} "
                         f"flops, macros or inputs that the base lacks: {(missing + new_sources)[:5]}")
    spare_only = sorted(set(base.compare) - set(target.compare))
    log(f"base {len(base_netlist.instances)} cells, {len(names)} compare points, "
        f"{len(spare_only)} base-only compare points")

    positions = read_positions(arguments.positions)
    absent = [name for name, (master, pins) in base_netlist.instances.items()
              if name not in positions and master in cells and cells[master].outputs]
    if absent:
        raise SystemExit(f"eco-plan: {len(absent)} cells of the netlist have no position: {absent[:5]}")

    # Base layout against its own synthesis
    patterns = Patterns(set(base.sources.values()) | set(target.sources.values()), arguments.width,
                        arguments.seed)
    synth_names = sorted(set(base_synth.compare) & set(base.compare))
    started = time.time()
    status, failing, assignment, abc_log = prove.prove(base, base_synth, synth_names, work,
                                                       arguments.time_limit)
    if status != "equivalent":
        raise SystemExit(f"eco-plan: the base layout is not equivalent to its synthesis ({status}, {failing[:5]})")
    log(f"base layout equivalent to the base synthesis at {len(synth_names)} points "
        f"({time.time() - started:.1f} s)")

    # Changed points
    changed = changed_points(base, target, names, patterns, work, arguments.time_limit, log)

    # Rarely set nets of the changed cones get patterns of their own, so
    # that a patch function is not chosen on a handful of care patterns.
    for model in (target, base):
        cone = model.fanin_nets(net for name in changed for net in model.compare[name].inputs)
        values = model.simulate(patterns.words, patterns.mask)
        added = patterns.enrich(model, values, cone, 16, 0.05)
        log(f"{added} rare nets of the changed cones enriched, {patterns.width} patterns")

    # Cross-check on the two synthesized netlists
    synth_changed = changed_points(base_synth, target, synth_names, patterns, work, arguments.time_limit, log)
    if set(synth_changed) != set(changed):
        log(f"warning: {len(set(changed) ^ set(synth_changed))} points differ between layout and synthesis")

    # Rectification
    netlist = copy.deepcopy(base_netlist)
    model = base
    patches = []
    excluded = excluded_nets(base)
    support = base.fanin_nets(net for name in changed for net in base.compare[name].inputs)
    target_cone = target.fanin_nets(net for name in changed for net in target.compare[name].inputs)
    target_support = {source for net, source in target.sources.items() if net in target_cone}
    support |= {net for net, source in base.sources.items() if source in target_support}
    support -= excluded
    rejected = 0
    while True:
        base_values, target_values = simulate_pair(model, target, patterns)
        wrong = differing(names, base_values, target_values)
        if not wrong:
            break
        if len(patches) >= arguments.max_patches:
            raise SystemExit(f"eco-plan: {len(wrong)} points still wrong after {len(patches)} patches")
        patch = best_patch(model, base_values, target_values, wrong, patterns.mask, excluded, support,
                           positions, len(patches) + 1, log)
        if patch is None:
            raise SystemExit(f"eco-plan: no rectification point for {wrong[:5]}")

        # A patch stands only when ABC proves every point that simulation
        # now finds right; otherwise its counterexample joins the patterns.
        trial_netlist = copy.deepcopy(netlist)
        add_patch(trial_netlist, cells, patch)
        trial = prove.build_model(trial_netlist, cells)
        if trial.problems:
            raise SystemExit(f"eco-plan: patch {patch.number}: {trial.problems[:5]}")
        trial_base, trial_target = simulate_pair(trial, target, patterns)
        still = set(differing(names, trial_base, trial_target))
        reached = affected_points(trial, {instance for instance, _ in patch.pins})
        started = time.time()
        status, failing, assignment, abc_log = prove.prove(trial, target, [n for n in reached if n not in still],
                                                           work, arguments.time_limit)
        if status == "equivalent":
            log(f"patch {patch.number} proved ({time.time() - started:.1f} s), {len(still)} points left")
            netlist, model = trial_netlist, trial
            patches.append(patch)
            continue
        if status != "different" or not assignment:
            raise SystemExit(f"eco-plan: patch {patch.number}: proof {status}")
        rejected += 1
        log(f"patch {patch.number} rejected at {failing[:3]}, counterexample added")
        patterns.add(assignment)
        if rejected > 60:
            raise SystemExit("eco-plan: 60 patches rejected by the proof")

    log(f"{len(patches)} patches, {sum(len(p.cells) for p in patches)} gates")

    # Spare cells
    spares = read_spares(arguments.spares)
    assignment = map_spares(patches, netlist, model, spares, base_netlist, positions, cells)
    if assignment is None:
        raise SystemExit("eco-plan: the islands lack the spare gates for the patch")
    if any(spare["master"].split("__")[-1].startswith("sdf") for spare in assignment.values()):
        raise SystemExit("eco-plan: the patch needs a spare flop, which needs clock and scan handling")

    # Dead gates
    keep = set(dead_cells(copy.deepcopy(base_netlist), cells, set()))
    keep |= {cell for patch in patches for cell in patch.cells}
    dead = dead_cells(copy.deepcopy(netlist), cells, keep)
    ties = island_ties(spares, base_netlist)

    # Plan
    commands, touched = plan_commands(patches, netlist, base_netlist, assignment, dead, ties, spares,
                                      positions, cells)
    plan_path = os.path.join(out, "eco_plan.tcl")
    write_plan(plan_path, commands, base_netlist)
    log(f"plan: {len(commands)} commands, {len(touched)} nets touched")

    # Proof of the plan as written
    started = time.time()
    planned = prove.build_model(prove.apply_plan(base_netlist, prove.read_plan(plan_path)), cells)
    if planned.problems:
        raise SystemExit(f"eco-plan: the planned netlist: {planned.problems[:5]}")
    status, failing, counterexample, abc_log = prove.prove(planned, target, names, work, arguments.time_limit)
    proof_time = time.time() - started
    log(f"proof of the written plan: {status} at {len(names)} compare points ({proof_time:.1f} s)")

    write_spares_csv(os.path.join(out, "eco_spares.csv"), assignment, netlist, model, positions)
    write_plan_report(os.path.join(reports, "eco_plan.rpt"), arguments, patches, assignment, spares, dead,
                      netlist, model, touched, commands, status, names, proof_time, time.time() - start,
                      positions, base_netlist)
    write_changed_report(os.path.join(reports, "eco_changed.rpt"), changed, base_synth, target, base, patterns)
    with open(os.path.join(out, "eco_plan.log"), "w") as stream:
        stream.write("\n".join(log_lines) + "\n")
    if status != "equivalent":
        print(f"eco-plan: FAIL the written plan is {status} against the target at {failing[:5]}")
        return 1
    print(f"eco-plan: PASS {len(patches)} patch points, {len(assignment)} spare gates, "
          f"{len(dead)} dead gates, {len(touched)} nets")
    return 0


# ----------------------------------------------------------------------------
# Spare mapping
# ----------------------------------------------------------------------------
def island_ties(spares, netlist):
    ties = {}
    for spare in spares:
        if spare["master"].endswith("conb_1"):
            pins = netlist.instances[spare["instance"]][1]
            ties[spare["island"]] = (pins["LO"], (spare["x"], spare["y"]))
    return ties


def connected_instances(model, name):
    """Cells on the pins of one placeholder gate."""
    found = []
    for node in model.nodes:
        if node.instance == name:
            for net in node.inputs:
                driver = model.driver.get(net)
                if driver is not None and driver.instance:
                    found.append(driver.instance)
                elif net in model.sources and model.sources[net].startswith("q:"):
                    found.append(model.sources[net][2:])
            for load in model.loads.get(node.output, ()):
                if load.instance:
                    found.append(load.instance)
    return found


def map_spares(patches, netlist, model, spares, base_netlist, positions, cells):
    """Each gate on the free spare nearest the cells it connects.

    A gate of the patch that is not placed yet counts with the cells it
    connects, so that a gate does not run off towards its own driver alone.
    """
    free = []
    for spare in spares:
        pins = base_netlist.instances[spare["instance"]][1]
        cell = cells[spare["master"]]
        if not any(pin in pins for pin in cell.outputs) and not spare["master"].endswith("conb_1"):
            free.append(spare)
    placeholders = {cell for patch in patches for cell in patch.cells}
    links = {name: connected_instances(model, name) for name in placeholders}
    assignment = {}
    for patch in patches:
        for name in patch.cells:
            master = netlist.instances[name][0]
            points = []
            for instance in links[name]:
                if instance in assignment:
                    points.append((assignment[instance]["x"], assignment[instance]["y"]))
                elif instance in placeholders:
                    points += [positions[other] for other in links[instance]
                               if other not in placeholders and other in positions]
                elif instance in positions:
                    points.append(positions[instance])
            candidates = [spare for spare in free if spare["master"] == master]
            if not candidates:
                return None
            spare = min(candidates, key=lambda s: sum(distance((s["x"], s["y"]), point) for point in points))
            free.remove(spare)
            assignment[name] = spare
    return assignment


# ----------------------------------------------------------------------------
# Plan commands
# ----------------------------------------------------------------------------
def tcl_name(name, netlist):
    if name in netlist.escaped:
        name = name.replace("[", "\\[").replace("]", "\\]")
    if any(character in name for character in "[]$\\ {}\";"):
        return "{" + name + "}"
    return name


def plan_commands(patches, netlist, base_netlist, assignment, dead, ties, spares, positions, cells):
    """Commands in apply.tcl's terms, and the nets they touch."""
    commands = []
    touched = set()

    def reconnect(instance, pin, net):
        old = base_netlist.instances[instance][1].get(pin)
        if old is not None:
            commands.append(("eco_disconnect", instance, pin))
            touched.add(old)
        if net is not None:
            commands.append(("eco_connect", instance, pin, net))
            touched.add(net)

    # Every new net first, because a later patch can feed an earlier one's gate
    for patch in patches:
        for name in patch.cells:
            master, pins = netlist.instances[name]
            output = pins[cells[master].outputs[0]]
            commands.append(("eco_create_net", output))
            touched.add(output)

    # Spare gates take their final inputs, which include the moves of later
    # patches, so a moved pin of a spare gate needs no command of its own.
    for patch in patches:
        for name in patch.cells:
            master, pins = netlist.instances[name]
            spare = assignment[name]["instance"]
            cell = cells[master]
            for pin in cell.inputs:
                reconnect(spare, pin, pins[pin])
            commands.append(("eco_connect", spare, cell.outputs[0], pins[cell.outputs[0]]))
        for instance, pin in patch.pins:
            if instance not in assignment:
                reconnect(instance, pin, patch.root)

    for name in dead:
        master, pins = base_netlist.instances[name]
        cell = cells[master]
        island = min(ties, key=lambda key: distance(ties[key][1], positions[name]))
        for pin in cell.outputs:
            if pin in pins:
                commands.append(("eco_disconnect", name, pin))
                touched.add(pins[pin])
        for pin in cell.inputs:
            if pins.get(pin) != ties[island][0]:
                reconnect(name, pin, ties[island][0])
    return commands, touched


def write_plan(path, commands, netlist):
    with open(path, "w") as stream:
        stream.write("# ECO plan written by flow/eco/plan.py for flow/eco/apply.tcl\n")
        for command in commands:
            words = [command[0]]
            if command[0] == "eco_create_net":
                words.append(command[1])
            else:
                words += [tcl_name(command[1], netlist), command[2]]
                if command[0] == "eco_connect":
                    words.append(tcl_name(command[3], netlist))
            stream.write(" ".join(words) + "\n")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def gate_text(name, netlist, cells, assignment):
    master, pins = netlist.instances[name]
    cell = cells[master]
    inputs = []
    for pin in cell.inputs:
        net = pins[pin]
        producer = next((other for other in assignment if netlist.instances[other][1].get(
            cells[netlist.instances[other][0]].outputs[0]) == net), None)
        inputs.append(assignment[producer]["instance"] if producer else net)
    return f"{master.split('__')[-1]}({', '.join(inputs)})"


def write_spares_csv(path, assignment, netlist, model, positions):
    cells = model.cells
    placeholders = set(assignment)
    with open(path, "w") as stream:
        stream.write("# Spare gates of the ECO plan, written by flow/eco/plan.py\n")
        stream.write("instance,island,master,function,output_net,load_distance_um\n")
        for name, spare in assignment.items():
            master, pins = netlist.instances[name]
            output = pins[cells[master].outputs[0]]
            total = 0.0
            for load in model.loads.get(output, ()):
                point = positions.get(load.instance) if load.instance not in placeholders \
                    else (assignment[load.instance]["x"], assignment[load.instance]["y"])
                if point:
                    total += distance(point, (spare["x"], spare["y"]))
            function = gate_text(name, netlist, cells, assignment).replace(",", " ")
            stream.write(f"{spare['instance']},{spare['island']},{spare['master']},{function},"
                         f"{output},{total:.1f}\n")


def write_plan_report(path, arguments, patches, assignment, spares, dead, netlist, model, touched, commands,
                      status, names, proof_time, run_time, positions, base_netlist):
    cells = model.cells
    lines = ["ECO plan of the layout netlist, written by flow/eco/plan.py", ""]
    lines.append(f"base netlist     {os.path.basename(arguments.base)}")
    lines.append(f"target netlist   {os.path.basename(arguments.target)}")
    lines.append(f"plan commands    {len(commands)}")
    lines.append(f"nets touched     {len(touched)}")
    lines.append("")
    lines.append("Patch points")
    lines.append(f"{'patch':<6} {'kind':<5} {'net':<28} {'fixes':>5}  function")
    for patch in patches:
        root = patch.root if patch.cells else patch.structure[1]
        names_used = [gate_text(name, netlist, cells, assignment) for name in patch.cells]
        function = "; ".join(names_used) if names_used else f"existing net {root}"
        lines.append(f"{patch.number:<6} {patch.point[0]:<5} {patch.point[1]:<28} {len(patch.fixed):>5}  {function}")
    lines.append("")
    lines.append("Compare points each patch rights")
    for patch in patches:
        shown = ", ".join(patch.fixed[:4]) + (f" and {len(patch.fixed) - 4} more" if len(patch.fixed) > 4 else "")
        lines.append(f"  {patch.number}: {shown}")
    lines.append("")
    lines.append("Moved load pins")
    for patch in patches:
        root = patch.root if patch.cells else patch.structure[1]
        for instance, pin in patch.pins:
            if instance in assignment:
                lines.append(f"  {assignment[instance]['instance']}/{pin} (spare gate input) -> {root}")
            else:
                old = base_netlist.instances[instance][1].get(pin)
                lines.append(f"  {instance}/{pin}: {old} -> {root}")
    lines.append("")
    lines.append("Spare gates used and left")
    lines.append(f"{'island':<10} {'master':<28} {'used':>4} {'left':>4}")
    totals = {}
    for spare in spares:
        key = (spare["island"], spare["master"])
        used = sum(1 for chosen in assignment.values() if chosen["instance"] == spare["instance"])
        totals.setdefault(key, [0, 0])
        totals[key][0 if used else 1] += 1
    for (island, master), (used, left) in sorted(totals.items()):
        if any(chosen["island"] == island for chosen in assignment.values()):
            lines.append(f"{island:<10} {master.split('__')[-1]:<28} {used:>4} {left:>4}")
    islands = sorted({spare["island"] for spare in spares})
    lines.append(f"other islands: {len(islands) - len({c['island'] for c in assignment.values()})} untouched")
    lines.append("")
    lines.append("Dead gates (outputs cut, inputs tied low)")
    for name in dead:
        lines.append(f"  {name} ({base_netlist.instances[name][0].split('__')[-1]})")
    if not dead:
        lines.append("  none")
    lines.append("")
    lines.append("Proof")
    lines.append(f"  layout netlist with the plan against the patched synthesis, {len(names)} compare points")
    lines.append(f"  functional mode (scan_en = 0, test_mode = 0), flops matched by name, ABC cec")
    lines.append(f"  result {status}, {proof_time:.1f} s; planner run time {run_time:.0f} s")
    lines.append("  This proof guides the plan. The sign-off equivalence check of the ECO database decides.")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_changed_report(path, changed, base_synth, target, base, patterns):
    def cone_nodes(model):
        nets = model.fanin_nets(net for name in changed for net in model.compare[name].inputs)
        return [model.driver[net] for net in nets if net in model.driver and model.driver[net].instance]

    # A cell of the patched cones is new logic when no net of the base
    # synthesis has its function, in either polarity, on the patterns.
    mask = patterns.mask
    old_values = base_synth.simulate(patterns.words, mask)
    new_values = target.simulate(patterns.words, mask)
    old_words = set(old_values.values())
    new_cells = {node.instance for node in cone_nodes(target)
                 if new_values[node.output] not in old_words and new_values[node.output] ^ mask not in old_words}

    kinds = {"d": "flop next state", "r": "flop clear", "s": "flop preset", "e": "clock gate enable",
             "m": "macro input", "o": "primary output"}
    new_flops = sorted(set(target.compare) - set(base.compare))
    lines = ["Changed compare points of the patched synthesis, written by flow/eco/plan.py", ""]
    for kind, label in kinds.items():
        lines.append(f"{label:<28} {sum(1 for name in changed if name.startswith(kind + ':')):>5}")
    lines.append(f"{'total':<28} {len(changed):>5}")
    lines.append(f"{'new flops':<28} {len(new_flops):>5}")
    lines.append(f"{'cells, base synthesis cones':<28} {len({n.instance for n in cone_nodes(base_synth)}):>5}")
    lines.append(f"{'cells, patched cones':<28} {len({n.instance for n in cone_nodes(target)}):>5}")
    lines.append(f"{'cells of new function':<28} {len(new_cells):>5}  (by simulation, {patterns.width} patterns)")
    lines.append("")
    lines.append("Changed compare points (d: flop next state)")
    for name in sorted(changed):
        lines.append(f"  {name}")
    lines.append("")
    lines.append("Cells of the patched synthesis with a function that the base synthesis lacks")
    for name in sorted(new_cells):
        lines.append(f"  {name}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
