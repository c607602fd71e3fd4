#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

KIT = "ihp-sg13g2"
CELL = "sg13g2_sdfrbpq_1"
CORNERS = {
    "slow": ("mos_ss", 1.08, 125),
    "typ": ("mos_tt", 1.20, 25),
    "fast": ("mos_ff", 1.32, -40),
}
EDGES = ("rise", "fall")
WORKERS = 4
RUN_TIMEOUT = 300

# transient, in seconds; the first clock edge loads the old value, the second
# is the one the data edge is swept across
CLOCK_SLEW = 0.1e-9
# data edges are smooth, so that a dozen edges femtoseconds apart set no
# breakpoints that the time step control would have to squeeze between;
# 10 to 90 % of the tanh takes 2.197 spreads
DATA_SPREAD = 0.08e-9 / 2.197
LOAD_EDGE = 0.3e-9
CLOCK_FALL = 1.2e-9
TEST_EDGE = 2.2e-9
TRAN_STOP = 4.7e-9
TRAN_MAX_STEP = 10e-12
WIRE_LOAD = 5e-15

# Newton's tolerance of reltol times the node voltage moves the flip point: at
# 1e-5 it sits a picosecond off and wanders by some 1e-14 s from deck to deck,
# so the search narrows the offset at 1e-5 to 20 ps and goes on at 1e-7,
# which takes three times longer, in a bracket widened by 5 ps
COARSE_RELTOL = 1e-5
FINE_RELTOL = 1e-7
FINE_FROM = 2e-11
FINE_MARGIN = 5e-12

# search, in seconds of data-to-clock offset (data 50 % minus clock 50 %)
SEARCH_EARLY = -1.2e-9
SEARCH_LATE = 0.5e-9
INSTANCES = 12
GROWTH = 4
RESOLUTION = 2e-14
MAX_DECKS = 14

# the fit deck brackets its own flip point again, since even at 1e-7 the flip
# point moves by a few 1e-15 s from deck to deck: copies 1e-14 s apart around
# the point the search found, then copies further before it, up to 2e-13 s
# where the slow corner's rising edge is not yet log-linear, and two past it
BRACKET_STEP = 1e-14
BRACKET_COPIES = 4
FIT_DISTANCES = [10 ** (-13.5 + step / 4) for step in range(4)]
HOLD_DISTANCES = [1e-13, 1e-12]
FIT_POINTS_LEAST = 6
FLIP_GAP_SMALLEST = 1e-19
FLIP_GAP_STEPS = 200
LINEAR_TOLERANCE = 0.2

# mtbf at sign-off's slow corner
MTBF_CORNER = "slow"
CORNER_NAME = "slow_1p08V_125C"
TIMING = os.path.join("timing", "func", CORNER_NAME)

# request and acknowledge change at most once a ring access, never faster than
# every 4 ring_clk cycles; the reset pins a few times a second, taken as 1 MHz
TABLE_COLUMNS = ("name", "first", "second", "clock", "rate", "resolution")
SYNCHRONIZERS = [dict(zip(TABLE_COLUMNS, row)) for row in (
    ("request", "u_ring_bridge.u_request_sync.first", "u_ring_bridge.u_request_sync.second",
     "clk", "ring_clk/4", "signoff"),
    ("acknowledge", "u_ring_node.u_acknowledge_sync.first", "u_ring_node.u_acknowledge_sync.second",
     "ring_clk", "ring_clk/4", "signoff"),
    ("ring_core_reset", "u_ring_node.u_core_reset_sync.first", "u_ring_node.u_core_reset_sync.second",
     "ring_clk", "1e6", "signoff"),
    ("core_reset", "u_core_reset.stage[0]", "u_core_reset.stage[1]", "clk", "1e6", "signoff"),
    ("ring_reset", "u_ring_reset.stage[0]", "u_ring_reset.stage[1]", "ring_clk", "1e6", "signoff"),
)]

FAILURE = re.compile(r"\berror\b|too small|singular|aborted|failed|no convergence|iteration limit", re.I)
YEAR = 365.25 * 24 * 3600


class MtbfError(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise MtbfError("PDK_ROOT is not set")
    base = os.path.join(root, KIT)
    paths = {
        "netlist": os.path.join(base, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
        "models": os.path.join(base, "libs.tech/ngspice/models/cornerMOSlv.lib"),
        "spiceinit": os.path.join(base, "libs.tech/ngspice/.spiceinit"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise MtbfError(f"kit file missing: {path}")
    return root, paths


def cell_pins(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 2 and words[0].lower() == ".subckt" and words[1] == CELL:
                return words[2:]
    raise MtbfError(f"{CELL} is not in {path}")


# decks
def ramp(start, slew, low, high):
    return f"{start!r} {low} {start + slew!r} {high}"


def sweep_deck(paths, pins, corner, edge, offsets, reltol, data):
    section, supply, temperature = CORNERS[corner]
    old, new = (0, supply) if edge == "rise" else (supply, 0)
    clock_start = TEST_EDGE - CLOCK_SLEW / 2
    lines = [
        f"* {corner} {edge}",
        f".lib {paths['models']} {section}",
        f".include {paths['netlist']}",
        f".temp {temperature}",
        f".options reltol={reltol} abstol=1e-15 vntol=1e-9 method=gear",
        f"vdd vdd 0 {supply}",
        f"vclk clk 0 pwl(0 0 {ramp(LOAD_EDGE, CLOCK_SLEW, 0, supply)} "
        f"{ramp(CLOCK_FALL, CLOCK_SLEW, supply, 0)} {ramp(clock_start, CLOCK_SLEW, 0, supply)})",
    ]

    # each copy sees its own data edge and drives the D pin of a next stage plus wire
    for index, offset in enumerate(offsets):
        centre = TEST_EDGE + offset
        edge_shape = f"(1 + tanh((time - {centre!r}) / {DATA_SPREAD!r})) / 2"
        lines.append(f"bd{index} d{index} 0 v={old} + {new - old} * {edge_shape}")
        stage = {"CLK": "clk", "D": f"d{index}", "Q": f"q{index}", "RESET_B": "vdd",
                 "SCD": "0", "SCE": "0", "VDD": "vdd", "VSS": "0"}
        load = dict(stage, CLK="0", D=f"q{index}", Q=f"n{index}")
        lines.append(f"xs{index} " + " ".join(stage[pin] for pin in pins) + f" {CELL}")
        lines.append(f"xl{index} " + " ".join(load[pin] for pin in pins) + f" {CELL}")
        lines.append(f"cw{index} q{index} 0 {WIRE_LOAD!r}")

    vectors = " ".join(["v(clk)"] + [f"v(q{index})" for index in range(len(offsets))])
    lines += [
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        "set wr_precision=12",
        f"tran {TRAN_MAX_STEP / 5!r} {TRAN_STOP!r} 0 {TRAN_MAX_STEP!r}",
        f"wrdata {data} {vectors}",
        "quit",
        ".endc",
        ".end",
    ]
    return lines


def run_deck(run_dir, root, stem, lines, columns):
    deck = os.path.join(run_dir, stem + ".sp")
    data = os.path.join(run_dir, stem + ".dat")
    log = os.path.join(run_dir, stem + ".log")
    for path in (data, log):
        if os.path.exists(path):
            os.remove(path)
    with open(deck, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    env = dict(os.environ, PDK=KIT, PDK_ROOT=root, OMP_NUM_THREADS="1")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=run_dir, env=env,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise MtbfError(f"{stem}: ngspice ran longer than {RUN_TIMEOUT} s, see {log}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        raise MtbfError(f"{stem}: ngspice exit code {result.returncode}, see {log}")
    problem = FAILURE.search(text)
    if problem:
        line = text[text.rfind("\n", 0, problem.start()) + 1:].split("\n")[0].strip()
        raise MtbfError(f"{stem}: ngspice reported '{line}', see {log}")
    return read_table(data, columns)


def read_table(path, columns):
    if not os.path.isfile(path):
        raise MtbfError(f"ngspice wrote no output {path}")
    with open(path) as stream:
        lines = stream.read().split("\n")
    header = lines[0].split()
    if len(header) != columns:
        raise MtbfError(f"{path}: expected {columns} columns, header has {len(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        try:
            row = [float(word) for word in line.split()]
        except ValueError:
            raise MtbfError(f"{path}:{number}: unreadable row")
        if len(row) != columns:
            raise MtbfError(f"{path}:{number}: {len(row)} columns instead of {columns}")
        rows.append(row)
    if len(rows) < 2:
        raise MtbfError(f"{path}: no data rows")
    return [list(column) for column in zip(*rows)]


# waveform reading
def last_crossing(times, values, level, after):
    found = None
    for index in range(1, len(times)):
        if times[index] <= after:
            continue
        low, high = values[index - 1] - level, values[index] - level
        if low == 0 or low * high < 0:
            share = low / (low - high)
            found = times[index - 1] + share * (times[index] - times[index - 1])
    return found


def read_outcomes(what, supply, table, offsets, edge):
    times, clock = table[0], table[1]
    if times[-1] < TRAN_STOP * (1 - 1e-6):
        raise MtbfError(f"{what}: transient stopped at {times[-1]:.3e} s")
    half = supply / 2
    clock_edge = last_crossing(times, clock, half, TEST_EDGE - CLOCK_SLEW)
    if clock_edge is None or abs(clock_edge - TEST_EDGE) > 1e-12:
        raise MtbfError(f"{what}: clock edge not found at {TEST_EDGE:.3e} s")

    outcomes = []
    load_sample = min(range(len(times)), key=lambda index: abs(times[index] - (TEST_EDGE - 0.2e-9)))
    for index, offset in enumerate(offsets):
        output = table[2 + index]
        old = output[load_sample]
        if (edge == "rise" and old > 0.1 * supply) or (edge == "fall" and old < 0.9 * supply):
            raise MtbfError(f"{what}: copy {index} holds {old:.3f} V before the test edge")
        final = output[-1]
        if 0.1 * supply < final < 0.9 * supply:
            raise MtbfError(f"{what}: copy {index} at offset {offset:.4e} s still unresolved at {final:.3f} V")
        flipped = (final > half) == (edge == "rise")
        delay = None
        if flipped:
            delay = last_crossing(times, output, half, clock_edge) - clock_edge
        outcomes.append((offset, flipped, delay))
    return outcomes


# flip point search
def run_offsets(corner, edge, stem, offsets, reltol, context):
    run_dir, root, paths, pins = context
    supply = CORNERS[corner][1]
    lines = sweep_deck(paths, pins, corner, edge, offsets, reltol, stem + ".dat")
    table = run_deck(run_dir, root, stem, lines, 2 + len(offsets))
    return read_outcomes(f"{corner} {edge} {stem}", supply, table, offsets, edge)


def search_flip(corner, edge, context):
    # every deck holds the ends of the bracket, since a tighter tolerance or
    # other neighbours move the flip point; a bracket that no longer holds it
    # grows outward
    early, late = SEARCH_EARLY, SEARCH_LATE
    nominal = None
    reltol = COARSE_RELTOL
    for deck in range(MAX_DECKS):
        if reltol == COARSE_RELTOL and late - early < FINE_FROM:
            reltol = FINE_RELTOL
            early, late = early - FINE_MARGIN, late + FINE_MARGIN
        step = (late - early) / (INSTANCES - 1)
        offsets = [early + step * index for index in range(INSTANCES - 1)] + [late]
        stem = f"{corner}-{edge}-search{deck:02d}"
        outcomes = run_offsets(corner, edge, stem, offsets, reltol, context)
        flips = [offset for offset, flipped, _ in outcomes if flipped]
        holds = [offset for offset, flipped, _ in outcomes if not flipped]
        if flips and holds and max(flips) > min(holds):
            raise MtbfError(f"{corner} {edge} {stem}: the outcome is not monotonic in the offset "
                            f"(flip at {max(flips):.6e} s, hold at {min(holds):.6e} s)")
        if deck == 0:
            if not outcomes[0][1] or outcomes[-1][1]:
                raise MtbfError(f"{corner} {edge}: no flip point between {early:.3e} and {late:.3e} s")
            nominal = outcomes[0][2]

        width = late - early
        if not holds:
            early, late = late, late + GROWTH * width
        elif not flips:
            early, late = early - GROWTH * width, early
        else:
            early, late = max(flips), min(holds)
            if late - early < RESOLUTION and reltol == FINE_RELTOL:
                return {"flip": (early + late) / 2, "interval": late - early, "nominal": nominal, "decks": deck + 1}
    raise MtbfError(f"{corner} {edge}: no flip point within {RESOLUTION:.0e} s after {MAX_DECKS} decks")


# metastability fit
def line_fit(xs, ys):
    count = len(xs)
    mean_x, mean_y = sum(xs) / count, sum(ys) / count
    spread = sum((x - mean_x) ** 2 for x in xs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / spread
    return slope, mean_y - slope * mean_x


def regression(offsets, delays, flip):
    logs = [math.log(flip - offset) for offset in offsets]
    slope, intercept = line_fit(logs, delays)
    error = sum((intercept + slope * x - y) ** 2 for x, y in zip(logs, delays))
    return error, slope, intercept, logs


def fit_points(what, nominal, points, above, below):
    # t_cq = t_cq0 - tau * ln((flip - offset) / T0), with t_cq0 the clock-to-Q far
    # from the flip point; the flip point of the deck is fitted too, between its
    # last flipping copy (above) and its first holding one (below)
    points = sorted(points, reverse=True)
    offsets = [offset for offset, _ in points]
    delays = [delay for _, delay in points]
    if any(later >= earlier for earlier, later in zip(delays, delays[1:])):
        listing = ", ".join(f"{(above - offset):.1e} s: {delay * 1e9:.4f} ns" for offset, delay in points)
        raise MtbfError(f"{what}: clock-to-Q does not fall as the data moves away from the flip point ({listing})")

    # coarse scan of the gap on a log scale, then golden section around the best
    low, high = math.log(FLIP_GAP_SMALLEST), math.log(below - above)
    if high <= low:
        raise MtbfError(f"{what}: flip point bracket {below - above:.1e} s is too narrow to fit")
    def error_at(gap):
        return regression(offsets, delays, above + math.exp(gap))[0]

    grid = [low + (high - low) * index / FLIP_GAP_STEPS for index in range(FLIP_GAP_STEPS + 1)]
    best = min(range(len(grid)), key=lambda index: error_at(grid[index]))
    left, right = grid[max(best - 1, 0)], grid[min(best + 1, FLIP_GAP_STEPS)]
    ratio = (math.sqrt(5) - 1) / 2
    for _ in range(60):
        first, second = right - ratio * (right - left), left + ratio * (right - left)
        if error_at(first) < error_at(second):
            right = second
        else:
            left = first
    flip = above + math.exp((left + right) / 2)
    _, slope, intercept, logs = regression(offsets, delays, flip)
    tau = -slope
    if tau <= 0:
        raise MtbfError(f"{what}: fitted tau {tau:.3e} s is not positive")

    # every local slope has to agree with the fit, else the points are not log-linear
    for index in range(1, len(points)):
        local = -(delays[index] - delays[index - 1]) / (logs[index] - logs[index - 1])
        if abs(local - tau) > LINEAR_TOLERANCE * tau:
            raise MtbfError(f"{what}: local tau {local * 1e12:.1f} ps between {math.exp(logs[index - 1]):.1e} and "
                            f"{math.exp(logs[index]):.1e} s from the flip point departs from the fit "
                            f"{tau * 1e12:.1f} ps")
    # a copy that misses leaves Q still and shows no delay, so the window of
    # the side that flips is taken for the other side as well
    window = math.exp((intercept - nominal) / tau)
    residual = max(abs(intercept + slope * x - y) for x, y in zip(logs, delays))
    return {"tau": tau, "t0": 2 * window, "residual": residual, "fit_flip": flip,
            "points": [[math.exp(x), y] for x, y in zip(logs, delays)]}


def characterize(corner, edge, context):
    found = search_flip(corner, edge, context)

    flip = found["flip"]
    offsets = [flip + BRACKET_STEP * step for step in range(-BRACKET_COPIES, BRACKET_COPIES + 1)]
    offsets += [flip - distance for distance in FIT_DISTANCES] + [flip + distance for distance in HOLD_DISTANCES]
    outcomes = run_offsets(corner, edge, f"{corner}-{edge}-fit", offsets, FINE_RELTOL, context)
    flips = [(offset, delay) for offset, flipped, delay in outcomes if flipped]
    holds = [offset for offset, flipped, _ in outcomes if not flipped]
    if not holds or len(flips) < FIT_POINTS_LEAST or max(offset for offset, _ in flips) > min(holds):
        listing = ", ".join(f"{offset - flip:+.1e} s {'flips' if flipped else 'holds'}"
                            for offset, flipped, _ in outcomes)
        raise MtbfError(f"{corner} {edge}: the fit deck needs {FIT_POINTS_LEAST} or more flips "
                        f"before the flip point and holds only past it ({listing})")
    above = max(offset for offset, _ in flips)
    result = fit_points(f"{corner} {edge}", found["nominal"], flips, above, min(holds))
    result.update(flip=flip, interval=found["interval"], nominal=found["nominal"], decks=found["decks"] + 1)
    return result


# synchronizers
def read_synchronizers(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != len(TABLE_COLUMNS):
                raise MtbfError(f"{path}:{number}: {len(words)} fields, expected {' '.join(TABLE_COLUMNS)}")
            rows.append(dict(zip(TABLE_COLUMNS, words)))
    if not rows:
        raise MtbfError(f"{path}: no synchronizers")
    return rows


def data_rate(text, clocks, what):
    match = re.fullmatch(r"(\w+)/(\d+)", text)
    if match:
        if match.group(1) not in clocks:
            raise MtbfError(f"{what}: rate {text} names no clock of the run ({', '.join(sorted(clocks))})")
        return 1 / (clocks[match.group(1)] * int(match.group(2)))
    try:
        rate = float(text)
    except ValueError:
        raise MtbfError(f"{what}: rate {text} is neither a number in Hz nor CLOCK/N")
    if rate <= 0:
        raise MtbfError(f"{what}: rate {text} is not positive")
    return rate


# sign-off timing
def read_signoff(folder):
    facts = os.path.join(folder, TIMING, "sta.tsv")
    if not os.path.isfile(facts):
        raise MtbfError(f"sign-off timing missing: {facts}")
    clocks, slacks, complete = {}, [], False
    with open(facts) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "clock":
                    clocks[words[1]] = float(words[2]) * 1e-9
                elif words[0] == "slack" and words[1:3] == ["max", "setup"]:
                    slacks.append((words[5], words[6], float(words[4]) * 1e-9))
                elif words[0] == "end":
                    complete = True
            except (IndexError, ValueError):
                raise MtbfError(f"{facts}:{number}: unreadable {words[0]} row")
    if not complete:
        raise MtbfError(f"{facts} has no end row, the run is unfinished")
    if not clocks or not slacks:
        raise MtbfError(f"{facts}: no clock or no setup slack rows")
    return {"folder": folder, "facts": facts, "clocks": clocks, "slacks": slacks}


def instance_pattern(name, pin):
    # the register cells carry a suffix from synthesis, as in first$_DFF_PP0_
    return re.compile(re.escape(name) + r"(\$[^/]*)?/" + pin)


def signoff_slack(run, first, second):
    ends = instance_pattern(second, "D")
    starts = instance_pattern(first, "Q")
    found = [slack for end, start, slack in run["slacks"] if ends.fullmatch(end)]
    if len(found) > 1:
        raise MtbfError(f"{run['facts']}: {len(found)} setup rows end at {second}/D")
    if not found:
        return None
    start = next(start for end, start, _ in run["slacks"] if ends.fullmatch(end))
    if not starts.fullmatch(start):
        raise MtbfError(f"{run['facts']}: the worst path to {second}/D starts at {start}, not at {first}/Q")
    return found[0]


def run_libraries(folder):
    # the run names its libraries by the tree it was started in, which need
    # not be on this machine; the same files sit under the run's build folder
    script = os.path.join(folder, TIMING, "sta.tcl")
    if not os.path.isfile(script):
        raise MtbfError(f"sign-off script missing: {script}")
    with open(script) as stream:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    if not match:
        raise MtbfError(f"{script}: no library list")
    build = os.path.dirname(os.path.dirname(os.path.abspath(folder)))
    libraries = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        if not os.path.isfile(path):
            moved = re.sub(r"^.*?/build/", build + "/", path)
            if not os.path.isfile(moved):
                raise MtbfError(f"library {path} of {script} is missing, also as {moved}")
            path = moved
        libraries.append(path)
    return libraries


def netlist_instance(netlist, name):
    # the instance, not the net of its output, which often carries the same name
    pattern = re.compile(r"^\s*\w+\s+\\(" + re.escape(name) + r"(?:\$\S*)?) +\(", re.M)
    with open(netlist) as stream:
        found = set(pattern.findall(stream.read()))
    if len(found) != 1:
        raise MtbfError(f"{netlist}: {len(found)} instances named {name}")
    return found.pop()


def opensta_slack(folder, first, second, run_dir):
    netlist = os.path.join(folder, "layout", "final.v")
    parasitics = os.path.join(folder, "parasitics", CORNER_NAME + ".spef")
    constraints = os.path.join(folder, TIMING, "effective.sdc")
    for path in (netlist, parasitics, constraints):
        if not os.path.isfile(path):
            raise MtbfError(f"no sign-off slack for {first} to {second} and {path} is missing for OpenSTA")
    if shutil.which("sta") is None:
        raise MtbfError(f"no sign-off slack for {first} to {second} and OpenSTA (sta) is not on PATH")
    with open(netlist) as stream:
        design = re.search(r"^module\s+(\w+)", stream.read(), re.M)
    if not design:
        raise MtbfError(f"{netlist}: no module")
    start = netlist_instance(netlist, first)
    end = netlist_instance(netlist, second)

    stem = os.path.join(run_dir, "sta-" + re.sub(r"\W+", "_", os.path.basename(folder) + "-" + second))
    lines = [f"read_liberty {{{path}}}" for path in run_libraries(folder)]
    lines += [
        f"read_verilog {{{netlist}}}",
        f"link_design {design.group(1)}",
        f"read_spef {{{parasitics}}}",
        f"read_sdc {{{constraints}}}",
        f"report_checks -path_delay max -from [get_pins {{{start}/CLK}}] -to [get_pins {{{end}/D}}] -digits 6",
    ]
    with open(stem + ".tcl", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    try:
        with open(stem + ".log", "w") as stream:
            result = subprocess.run(["sta", "-no_splash", "-exit", stem + ".tcl"], stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise MtbfError(f"OpenSTA ran longer than {RUN_TIMEOUT} s, see {stem}.log")
    with open(stem + ".log") as stream:
        text = stream.read()
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if result.returncode != 0 or "Error" in text or not slack:
        raise MtbfError(f"OpenSTA found no path from {first} to {second}, see {stem}.log")
    if f"Startpoint: {start}" not in text or f"Endpoint: {end}" not in text:
        raise MtbfError(f"OpenSTA reported another path than {first} to {second}, see {stem}.log")
    return float(slack.group(1)) * 1e-9


# mtbf
def log10_years(resolution, fit, clock_rate, rate):
    # logarithms, since exp(t_r / tau) overflows for the ring clock's 50 ns
    return (resolution / fit["tau"] / math.log(10) - math.log10(fit["t0"] * clock_rate * rate)
            - math.log10(YEAR))


def years_text(log_years):
    exponent = math.floor(log_years)
    return f"{10 ** (log_years - exponent):.2f}e{exponent:+d}"


def assess(synchronizers, grades, fits, run_dir, use_opensta):
    edges = {edge: fits[MTBF_CORNER][edge] for edge in EDGES}
    results = []
    for grade, folder in grades:
        run = read_signoff(folder)
        for row in synchronizers:
            what = f"{grade} {row['name']}"
            if row["clock"] not in run["clocks"]:
                raise MtbfError(f"{what}: clock {row['clock']} is not in {run['facts']}")
            clock_rate = 1 / run["clocks"][row["clock"]]
            rate = data_rate(row["rate"], run["clocks"], what)
            if row["resolution"] == "signoff":
                resolution = None if use_opensta else signoff_slack(run, row["first"], row["second"])
                source = "sta.tsv"
                if resolution is None:
                    resolution = opensta_slack(folder, row["first"], row["second"], run_dir)
                    source = "OpenSTA"
            else:
                try:
                    resolution = float(row["resolution"]) * 1e-9
                except ValueError:
                    raise MtbfError(f"{what}: resolution {row['resolution']} is neither signoff nor ns")
                source = "given"
            if resolution <= 0:
                raise MtbfError(f"{what}: resolution time {resolution * 1e9:.3f} ns, the path fails setup")
            worst = min(EDGES, key=lambda edge: log10_years(resolution, edges[edge], clock_rate, rate))
            results.append({
                "grade": grade, "name": row["name"], "clock": row["clock"], "clock_rate": clock_rate,
                "rate": rate, "resolution": resolution, "source": source, "edge": worst,
                "tau": edges[worst]["tau"], "t0": edges[worst]["t0"],
                "log10_years": log10_years(resolution, edges[worst], clock_rate, rate),
            })
    return results


# fits
def characterize_all(corners, run_dir):
    root, paths = kit_paths()
    if shutil.which("ngspice") is None:
        raise MtbfError("ngspice is not on PATH")
    pins = cell_pins(paths["netlist"])
    os.makedirs(run_dir, exist_ok=True)
    shutil.copy(paths["spiceinit"], os.path.join(run_dir, ".spiceinit"))
    context = (run_dir, root, paths, pins)
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        jobs = {(corner, edge): pool.submit(characterize, corner, edge, context)
                for corner in corners for edge in EDGES}
        try:
            found = {key: job.result() for key, job in jobs.items()}
        except MtbfError:
            pool.shutdown(wait=True, cancel_futures=True)
            raise
    fits = {}
    for corner in corners:
        section, supply, temperature = CORNERS[corner]
        fits[corner] = {"model": section, "supply": supply, "temperature": temperature}
        fits[corner].update({edge: found[corner, edge] for edge in EDGES})
    return fits


def load_fits(path):
    try:
        with open(path) as stream:
            fits = json.load(stream)["fits"]
        for edge in EDGES:
            fit = fits[MTBF_CORNER][edge]
            if not (fit["tau"] > 0 and fit["t0"] > 0):
                raise MtbfError(f"{path}: {MTBF_CORNER} {edge} fit has no positive tau and T0")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise MtbfError(f"{path}: no {MTBF_CORNER} corner fits ({error})")
    return fits


def self_test():
    # clock-to-Q that shrinks toward the flip point is no metastable curve
    flip = -0.3e-9
    points = [(flip - distance, 0.3e-9 + 0.1e-9 * math.log10(distance / 1e-15)) for distance in FIT_DISTANCES]
    fit_points("self-test rising curve", 0.3e-9, points, points[0][0], flip + HOLD_DISTANCES[0])
    raise MtbfError("self-test: the fit accepted a curve that falls toward the flip point")


def main():
    parser = argparse.ArgumentParser(description=f"Metastability of {CELL} with ngspice and the MTBF of "
                                                 "the synchronizers from sign-off's setup slack.")
    parser.add_argument("--run-dir", help="folder for decks and logs, outside the repository")
    parser.add_argument("--out", help="JSON result file")
    parser.add_argument("--corners", default=MTBF_CORNER, help="comma separated, from slow,typ,fast")
    parser.add_argument("--fits", help="take the cell's fits from an earlier --out file instead of ngspice")
    parser.add_argument("--table", help="synchronizer table, columns " + " ".join(TABLE_COLUMNS))
    parser.add_argument("--grade", action="append", default=[], metavar="NAME=FOLDER",
                        help="a speed grade and its top level sign-off run folder")
    parser.add_argument("--min-years", type=float, help="smallest MTBF allowed, in years")
    parser.add_argument("--opensta", action="store_true",
                        help="time every synchronizer with OpenSTA on the run's netlist instead of reading sta.tsv")
    parser.add_argument("--self-test", action="store_true", help="feed the fit a bad curve, expect exit 1")
    options = parser.parse_args()

    if options.self_test:
        self_test()
    if not options.run_dir or options.min_years is None:
        raise MtbfError("--run-dir and --min-years are required")

    grades = []
    for entry in options.grade:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            raise MtbfError(f"--grade {entry}: expected NAME=FOLDER")
        grades.append((name, folder))
    if not grades:
        raise MtbfError("no --grade given")
    synchronizers = read_synchronizers(options.table) if options.table else SYNCHRONIZERS
    run_dir = os.path.abspath(options.run_dir)
    os.makedirs(run_dir, exist_ok=True)

    started = time.monotonic()
    if options.fits:
        fits = load_fits(options.fits)
        print(f"cell fits from {options.fits}")
    else:
        corners = [name for name in options.corners.split(",") if name]
        unknown = [name for name in corners if name not in CORNERS]
        if unknown or MTBF_CORNER not in corners:
            raise MtbfError(f"corners {corners}: choose from {','.join(CORNERS)}, {MTBF_CORNER} included")
        fits = characterize_all(corners, run_dir)
    for corner, fit in fits.items():
        for edge in EDGES:
            one = fit[edge]
            print(f"{CELL} {corner} ({fit['model']}, {fit['supply']:.2f} V, {fit['temperature']} C) {edge} data: "
                  f"tau {one['tau'] * 1e12:.1f} ps, T0 {one['t0'] * 1e12:.2f} ps, "
                  f"flip at {one['flip'] * 1e12:.1f} ps, t_cq {one['nominal'] * 1e12:.1f} ps, "
                  f"fit residual {one['residual'] * 1e12:.1f} ps")

    results = assess(synchronizers, grades, fits, run_dir, options.opensta)
    failed = 0
    for result in results:
        low = result["log10_years"] < math.log10(options.min_years)
        failed += low
        print(f"{result['grade']} {result['name']}: {result['clock']} {result['clock_rate'] / 1e6:.0f} MHz, "
              f"data {result['rate'] / 1e6:.3g} MHz, t_r {result['resolution'] * 1e9:.3f} ns ({result['source']}), "
              f"tau {result['tau'] * 1e12:.1f} ps, T0 {result['t0'] * 1e12:.2f} ps ({result['edge']}), "
              f"MTBF {years_text(result['log10_years'])} years {'FAIL' if low else 'ok'}")
    if options.out:
        with open(options.out, "w") as stream:
            json.dump({"fits": fits, "synchronizers": results, "min_years": options.min_years}, stream, indent=1)
            stream.write("\n")
    print(f"sync_mtbf: {len(results)} synchronizer grades, {failed} under {options.min_years:g} years, "
          f"{time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MtbfError as error:
        print(f"sync_mtbf: error: {error}", file=sys.stderr)
        sys.exit(1)
