#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

KIT = "ihp-sg13g2"
CORNERS = {
    "slow": ("mos_ss", 1.08, 125),
    "typ": ("mos_tt", 1.20, 25),
    "fast": ("mos_ff", 1.32, -40),
}
DEFAULT_CELLS = (
    "sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16",
    "sg13g2_buf_8", "sg13g2_buf_16", "sg13g2_dlygate4sd3_1", "sg13g2_mux2_1",
    "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2",
    "sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_o21ai_1",
)
OUTPUT_PINS = ("Y", "X", "Q", "Q_N")
SUPPLY_PINS = ("VDD", "VSS")

# pushed pins and the levels of the other inputs, "held" meaning the pushed
# pin's level; the other inputs of a gate sit at the level that lets the
# pushed pin through
SIDE_INPUTS = {
    "sg13g2_mux2_1": [("A0", {"S": "0", "A1": "held"})],
    "sg13g2_nand2_1": [("A", {"B": "1"}), ("B", {"A": "1"})],
    "sg13g2_nand3_1": [("A", {"B": "1", "C": "1"}), ("B", {"A": "1", "C": "1"}), ("C", {"A": "1", "B": "1"})],
    "sg13g2_o21ai_1": [("B1", {"A1": "1", "A2": "0"})],
}
REGISTER_INPUTS = {"D": "1", "SCE": "0", "SCD": "0"}

SWEEP_STEP = 0.001
GRID_STEP = 0.001
CURVE_POINTS = 48
CURVE_REACH = 1.2
WORKERS = 4
RUN_TIMEOUT = 600

# register transient, in seconds. The RESET_B ramp takes 1 us: over 200 ns
# the latch still lagged the ramp and the upset came out some 15 mV higher.
CLOCK_RISE = 5e-9
CLOCK_FALL = 10e-9
EDGE = 0.1e-9
RAMP_START = 20e-9
RAMP_TIME = 1e-6
TRAN_STOP = RAMP_START + RAMP_TIME + 10e-9
TRAN_MAX_STEP = 0.25e-9

FAILURE = re.compile(r"\berror\b|too small|singular|aborted|failed|no convergence|iteration limit", re.I)


class MarginError(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise MarginError("PDK_ROOT is not set")
    base = os.path.join(root, KIT)
    paths = {
        "netlist": os.path.join(base, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
        "models": os.path.join(base, "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "spiceinit": os.path.join(base, "libs.tech/ngspice/.spiceinit"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise MarginError(f"kit file missing: {path}")
    return root, paths


def read_subcircuits(path):
    cells = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                name = words[1]
                cells[name] = {"pins": words[2:], "devices": []}
            elif keyword == ".ends":
                name = None
            elif name and keyword.startswith("x") and len(words) >= 6:
                cells[name]["devices"].append(words[1:5])
    return cells


def first_reset_node(cell):
    # walk back from Q one gate level at a time to the first node a RESET_B gate drives
    reset_nodes = set()
    for drain, gate, source, _ in cell["devices"]:
        if gate == "RESET_B":
            reset_nodes.update((drain, source))
    reset_nodes -= set(SUPPLY_PINS)
    seen = {"Q"}
    level = {"Q"}
    for _ in range(3):
        level = {gate for drain, gate, source, _ in cell["devices"] if drain in level or source in level}
        level -= seen | set(SUPPLY_PINS) | {"RESET_B"}
        found = sorted(level & reset_nodes)
        if found:
            return found[0] if len(found) == 1 else None
        seen |= level
    return None


# receivers
def plan_receivers(names, cells):
    receivers = []
    for name in names:
        if name not in cells:
            raise MarginError(f"cell {name} is not in the kit's netlist")
        pins = cells[name]["pins"]
        unknown = [pin for pin in pins if pin.startswith("V") and pin not in SUPPLY_PINS]
        if unknown:
            raise MarginError(f"{name}: unexpected supply pins {unknown}")
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS + SUPPLY_PINS]
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]

        if "RESET_B" in inputs:
            others = [pin for pin in inputs if pin not in ("RESET_B", "CLK")]
            missing = [pin for pin in others if pin not in REGISTER_INPUTS]
            if "CLK" not in inputs or "Q" not in outputs or missing:
                raise MarginError(f"{name}: no register setup for pins {pins}")
            receivers.append({
                "cell": name, "pin": "RESET_B", "held": 1, "kind": "register",
                "ties": {pin: REGISTER_INPUTS[pin] for pin in others},
                "output": "Q", "node": first_reset_node(cells[name]),
            })
            continue

        if name in SIDE_INPUTS:
            setups = SIDE_INPUTS[name]
        elif len(inputs) == 1:
            setups = [(inputs[0], {})]
        else:
            raise MarginError(f"{name}: several inputs {inputs}, add the cell to SIDE_INPUTS")
        for pin, ties in setups:
            if len(outputs) != 1 or pin not in inputs or set(ties) != set(inputs) - {pin}:
                raise MarginError(f"{name}: pins {pins} do not fit the setup for {pin}")
            for held in (0, 1):
                receivers.append({
                    "cell": name, "pin": pin, "held": held, "kind": "gate",
                    "ties": ties, "output": outputs[0],
                })
    return receivers


def receiver_key(receiver):
    return f"{receiver['cell']}/{receiver['pin']}/{receiver['held']}"


# decks
def instance(label, cell, pins, nets):
    return f"{label} " + " ".join(nets[pin] for pin in pins) + f" {cell}"


def deck_head(paths, corner):
    section, supply, temperature = CORNERS[corner]
    return [
        f"* {corner}",
        f".lib {paths['models']} {section}",
        f".include {paths['netlist']}",
        f".temp {temperature}",
        f"vdd vdd 0 {supply}",
    ]


def level_net(level):
    return "vdd" if level == "1" else "0"


def gate_deck(paths, corner, receiver, pins, data):
    supply = CORNERS[corner][1]
    cell = receiver["cell"]
    nets = {"VDD": "vdd", "VSS": "0", receiver["pin"]: "in", receiver["output"]: "out"}
    for pin, level in receiver["ties"].items():
        nets[pin] = level_net(str(receiver["held"]) if level == "held" else level)
    lines = deck_head(paths, corner)

    # push source: the input sits at held level plus or minus vpush
    if receiver["held"]:
        lines.append("vpush vdd in 0")
    else:
        lines.append("vpush in 0 0")
    lines += [
        instance("x1", cell, pins, nets),
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        "set wr_precision=9",
        f"dc vpush 0 {supply} {SWEEP_STEP}",
        f"wrdata {data} v(in) v(out)",
        "quit",
        ".endc",
        ".end",
    ]
    return lines


def register_deck(paths, corner, receiver, pins, data):
    supply = CORNERS[corner][1]
    cell = receiver["cell"]
    lines = deck_head(paths, corner)
    lines += [
        f"vclk clk 0 pwl(0 0 {CLOCK_RISE} 0 {CLOCK_RISE + EDGE} {supply} "
        f"{CLOCK_FALL} {supply} {CLOCK_FALL + EDGE} 0)",
        f"vramp ramp 0 pwl(0 {supply} {RAMP_START} {supply} {RAMP_START + RAMP_TIME} 0)",
    ]

    # x2 keeps RESET_B at the rail and shows the register holds without the ramp
    for label, reset, output in (("x1", "ramp", "q"), ("x2", "vdd", "qhold")):
        nets = {"VDD": "vdd", "VSS": "0", "CLK": "clk", "RESET_B": reset, "Q": output}
        for pin in pins:
            if pin not in nets:
                nets[pin] = level_net(receiver["ties"][pin]) if pin in receiver["ties"] else f"{label}_{pin}"
        lines.append(instance(label, cell, pins, nets))

    vectors = "v(ramp) v(q) v(qhold)"
    if receiver["node"]:
        vectors += f" v(x1.{receiver['node'].lower()})"
    lines += [
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        "set wr_precision=9",
        f"tran {TRAN_MAX_STEP / 2} {TRAN_STOP} 0 {TRAN_MAX_STEP}",
        f"wrdata {data} {vectors}",
        "quit",
        ".endc",
        ".end",
    ]
    return lines


# ngspice runs
def run_deck(run_dir, root, stem, lines, columns):
    deck = os.path.join(run_dir, stem + ".sp")
    data = os.path.join(run_dir, stem + ".dat")
    log = os.path.join(run_dir, stem + ".log")
    for path in (data, log):
        if os.path.exists(path):
            os.remove(path)
    with open(deck, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    env = dict(os.environ, PDK=KIT, PDK_ROOT=root)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=run_dir, env=env,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise MarginError(f"{stem}: ngspice ran longer than {RUN_TIMEOUT} s, see {log}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        raise MarginError(f"{stem}: ngspice exit code {result.returncode}, see {log}")
    problem = FAILURE.search(text)
    if problem:
        line = text[text.rfind("\n", 0, problem.start()) + 1:].split("\n")[0].strip()
        raise MarginError(f"{stem}: ngspice reported '{line}', see {log}")
    return read_table(data, columns)


def read_table(path, columns):
    if not os.path.isfile(path):
        raise MarginError(f"ngspice wrote no output {path}")
    with open(path) as stream:
        lines = stream.read().split("\n")
    header = lines[0].split()
    if len(header) != columns:
        raise MarginError(f"{path}: expected {columns} columns, header has {header}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        try:
            row = [float(word) for word in line.split()]
        except ValueError:
            raise MarginError(f"{path}:{number}: unreadable row")
        if len(row) != columns:
            raise MarginError(f"{path}:{number}: {len(row)} columns instead of {columns}")
        rows.append(row)
    if len(rows) < 2:
        raise MarginError(f"{path}: no data rows")
    return [list(column) for column in zip(*rows)]


# curve arithmetic
def interpolate(xs, ys, x):
    low, high = 0, len(xs) - 1
    if not xs[low] <= x <= xs[high]:
        raise MarginError(f"{x:.4f} lies outside {xs[low]:.4f}..{xs[high]:.4f}")
    while high - low > 1:
        middle = (low + high) // 2
        if xs[middle] <= x:
            low = middle
        else:
            high = middle
    if xs[high] == xs[low]:
        return ys[low]
    share = (x - xs[low]) / (xs[high] - xs[low])
    return ys[low] + share * (ys[high] - ys[low])


def unity_point(xs, ys, what):
    # resample on a fixed grid so transient time steps do not disturb the slope
    count = int((xs[-1] - xs[0]) / GRID_STEP + 1e-9) + 1
    grid = [xs[0] + index * GRID_STEP for index in range(count)]
    values = [interpolate(xs, ys, x) for x in grid]
    slopes = [0.0] * count
    for index in range(1, count - 1):
        slopes[index] = abs(values[index + 1] - values[index - 1]) / (2 * GRID_STEP)
    for index in range(2, count - 1):
        if slopes[index] >= 1.0:
            before = slopes[index - 1]
            share = (1.0 - before) / (slopes[index] - before)
            return grid[index - 1] + share * GRID_STEP
    raise MarginError(f"{what}: slope stays below 1 over {xs[0]:.3f}..{xs[-1]:.3f} V")


def sample_curve(xs, ys, margin):
    reach = min(xs[-1], margin * CURVE_REACH)
    points = sorted({round(reach * index / CURVE_POINTS, 6) for index in range(CURVE_POINTS + 1)} | {round(margin, 6)})
    return [[round(x, 5), round(interpolate(xs, ys, x), 6)] for x in points if x <= xs[-1]]


def check_sweep(xs, supply, what):
    expected = int(round(supply / SWEEP_STEP)) + 1
    if len(xs) != expected or abs(xs[0]) > 1e-9 or abs(xs[-1] - supply) > SWEEP_STEP / 2:
        raise MarginError(f"{what}: sweep covers {xs[0]:.4f}..{xs[-1]:.4f} V in {len(xs)} points, "
                          f"expected 0..{supply} V in {expected}")


def rail_deviation(values, start, supply, what):
    # positive toward the opposite rail, like the input deviation
    if start > 0.9 * supply:
        return [start - value for value in values]
    if start < 0.1 * supply:
        return [value - start for value in values]
    raise MarginError(f"{what}: held output {start:.3f} V is not a logic level")


def measure_gate(what, supply, push, output):
    check_sweep(push, supply, what)
    deviation = rail_deviation(output, output[0], supply, what)
    margin = unity_point(push, deviation, what)
    return {
        "margin": round(margin, 5),
        "output_at_margin": round(interpolate(push, deviation, margin), 6),
        "curve": sample_curve(push, deviation, margin),
    }


def measure_register(what, supply, table, node):
    times, ramp, stored, holding = table[:4]
    if times[-1] < TRAN_STOP * (1 - 1e-6):
        raise MarginError(f"{what}: transient stopped at {times[-1]:.3e} s")

    loaded = interpolate(times, stored, RAMP_START)
    if loaded < 0.9 * supply:
        raise MarginError(f"{what}: Q is {loaded:.3f} V after loading a 1")
    settled = [value for time_point, value in zip(times, holding) if time_point >= CLOCK_FALL + 2e-9]
    if min(settled) < 0.9 * supply:
        raise MarginError(f"{what}: Q drops to {min(settled):.3f} V with RESET_B held high")

    # ramp window only, where the deviation rises with time
    window = [index for index, time_point in enumerate(times) if RAMP_START <= time_point <= RAMP_START + RAMP_TIME]
    push = [supply - ramp[index] for index in window]
    gap = 2 * supply * TRAN_MAX_STEP / RAMP_TIME
    if push[0] > gap or push[-1] < supply - gap:
        raise MarginError(f"{what}: ramp covers {push[0]:.4f}..{push[-1]:.4f} V only")
    deviation = [loaded - stored[index] for index in window]

    upset = None
    for index in range(1, len(window)):
        if stored[window[index]] < supply / 2:
            upset = interpolate([deviation[index - 1], deviation[index]], [push[index - 1], push[index]],
                                loaded - supply / 2)
            break
    if upset is None:
        raise MarginError(f"{what}: Q never falls below {supply / 2:.2f} V on the RESET_B ramp")

    result = {"margin": round(upset, 5), "upset": round(upset, 5), "curve": sample_curve(push, deviation, upset)}
    if node:
        inner = table[4]
        result["unity_node"] = node
        result["unity"] = round(unity_point(push, [inner[index] - inner[window[0]] for index in window],
                                            f"{what} {node}"), 5)
    return result


# characterization
def characterize(corner, receiver, pins, run_dir, root, paths):
    supply = CORNERS[corner][1]
    what = f"{corner} {receiver_key(receiver)}"
    stem = f"{corner}-{receiver['cell']}-{receiver['pin']}-{receiver['held']}"
    if receiver["kind"] == "gate":
        table = run_deck(run_dir, root, stem, gate_deck(paths, corner, receiver, pins, stem + ".dat"), 3)
        return measure_gate(what, supply, table[0], table[2])
    columns = 5 if receiver["node"] else 4
    table = run_deck(run_dir, root, stem, register_deck(paths, corner, receiver, pins, stem + ".dat"), columns)
    return measure_register(what, supply, table, receiver["node"])


def self_test():
    # a shallow line never reaches unity gain, so the margin finder has to refuse it
    supply = CORNERS["typ"][1]
    count = int(round(supply / SWEEP_STEP)) + 1
    push = [index * SWEEP_STEP for index in range(count)]
    output = [supply - 0.5 * value for value in push]
    measure_gate("self-test shallow curve", supply, push, output)
    raise MarginError("self-test: the margin finder accepted a curve without unity gain")


def main():
    parser = argparse.ArgumentParser(description="Static noise margins of reset receivers with ngspice.")
    parser.add_argument("--run-dir", help="folder for decks, logs and tables, outside the repository")
    parser.add_argument("--out", help="JSON result file")
    parser.add_argument("--cells", nargs="+", default=list(DEFAULT_CELLS), help="cell names, spaces or commas")
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma separated, from slow,typ,fast")
    parser.add_argument("--self-test", action="store_true", help="feed the margin finder a bad curve, expect exit 1")
    options = parser.parse_args()

    if options.self_test:
        self_test()
    if not options.run_dir or not options.out:
        raise MarginError("--run-dir and --out are required")
    corners = [name for name in options.corners.split(",") if name]
    unknown = [name for name in corners if name not in CORNERS]
    if unknown or not corners:
        raise MarginError(f"unknown corners {unknown}, choose from {','.join(CORNERS)}")
    names = list(dict.fromkeys(name for entry in options.cells for name in entry.split(",") if name))
    if shutil.which("ngspice") is None:
        raise MarginError("ngspice is not on PATH")

    root, paths = kit_paths()
    cells = read_subcircuits(paths["netlist"])
    receivers = plan_receivers(names, cells)
    run_dir = os.path.abspath(options.run_dir)
    os.makedirs(run_dir, exist_ok=True)
    shutil.copy(paths["spiceinit"], os.path.join(run_dir, ".spiceinit"))

    started = time.monotonic()
    jobs = {}
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        for corner in corners:
            for receiver in receivers:
                pins = cells[receiver["cell"]]["pins"]
                jobs[corner, receiver_key(receiver)] = pool.submit(
                    characterize, corner, receiver, pins, run_dir, root, paths)
        try:
            results = {key: job.result() for key, job in jobs.items()}
        except MarginError:
            pool.shutdown(wait=True, cancel_futures=True)
            raise

    report = {}
    for corner in corners:
        section, supply, temperature = CORNERS[corner]
        found = {key: results[corner, key] for key in map(receiver_key, receivers)}
        report[corner] = {"supply": supply, "temperature": temperature, "model": section, "receivers": found}
        weakest = min(found, key=lambda key: found[key]["margin"])
        print(f"{corner}: {supply:.2f} V {temperature} C, smallest margin {found[weakest]['margin']:.3f} V "
              f"at {weakest} ({len(found)} receivers)")

    with open(options.out, "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")
    print(f"{len(jobs)} ngspice runs in {time.monotonic() - started:.1f} s, results in {options.out}")


if __name__ == "__main__":
    try:
        main()
    except MarginError as error:
        print(f"receiver_margins: error: {error}", file=sys.stderr)
        sys.exit(1)
