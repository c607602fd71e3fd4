#!/usr/bin/env python3
"""usage: SIMULATE="COMMAND" scripts/pattern_sim.py gsd_partition|gsd_top PATTERNS [RUN_FOLDER]

SIMULATE runs a four-state simulation of the file list given after it and
exits non-zero on an error of the testbench."""
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402
import scan_patterns  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("gsd_partition", "gsd_top")
SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
# held at these levels between captures; scan_in is driven by the shift
SHIFT_VALUES = {"test_mode": 1, "rst_n": 1, "ring_rst_n": 1, "scan_en": 1, "clk": 0, "ring_clk": 0}
CONTROLS = {"clk": "0", "ring_clk": "0", "scan_en": "0", "test_mode": "1"}


class SimulationError(Exception):
    pass


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def netlists(level):
    given = setting("PATTERN_NETLISTS", "")
    if given:
        return given.split()
    files = [f"build/{level}/final/final.v"]
    if level == "gsd_top":
        files.append("build/gsd_partition/final/final.v")
    return files


def models():
    kit = setting("KIT_DIR", "build/kit")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(kit, "sg13g2_udp.v"), os.path.join(kit, "sg13g2_stdcell.v"),
             os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
             os.path.join(sram, f"{SRAM}.v")]
    for path in files:
        if not os.access(path, os.R_OK):
            raise SimulationError(f"cannot read {path}")
    return files


def load_design(level, files):
    for path in files:
        if not os.access(path, os.R_OK):
            raise SimulationError(f"cannot read {path}")
    modules = scan_netlist.read_netlists(files)
    return scan_netlist.Design(modules, level)


def bit_reference(module, name):
    """A port bit of the pattern file as a testbench expression."""
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", name)
    if not match or match.group(1) not in module.port_info:
        return None
    base, index = match.group(1), match.group(2)
    kind, msb, lsb = module.port_info[base]
    if (index is None) != (msb is None):
        return None
    if index is not None and not min(msb, lsb) <= int(index) <= max(msb, lsb):
        return None
    return kind, name


def words(bits_by_step, longest):
    return "".join(reversed(bits_by_step)).rjust(longest, "0")


def check_against_design(patterns, design, path):
    module = design.modules[design.top]
    if patterns.design != design.top:
        raise SimulationError(f"{path} is for {patterns.design}, not {design.top}")
    traced = {chain.scan_in: chain for chain in design.chains()}
    order = []
    for index in sorted(patterns.chains):
        length, scan_in, scan_out = patterns.chains[index]
        if scan_in not in traced:
            raise SimulationError(f"{path}: chain {index} starts at {scan_in}, which starts no chain of {design.top}")
        chain = traced[scan_in]
        if chain.scan_out != scan_out:
            raise SimulationError(f"{path}: chain {index} ends at {scan_out}, the netlist's at {chain.scan_out}")
        if chain.length != length:
            raise SimulationError(f"{path}: chain {index} has {length} flops, the netlist's {chain.length}")
        order.append((index, chain))
    missing = sorted(set(traced) - {patterns.chains[index][1] for index in patterns.chains})
    if missing:
        raise SimulationError(f"{path} declares no chain for {', '.join(missing)}")
    for name in patterns.inputs:
        reference = bit_reference(module, name)
        if reference is None or reference[0] != "input":
            raise SimulationError(f"{path}: {name} is no input of {design.top}")
    for name in patterns.outputs:
        reference = bit_reference(module, name)
        if reference is None or reference[0] != "output":
            raise SimulationError(f"{path}: {name} is no output of {design.top}")
    for pattern in patterns.patterns:
        for position, name in enumerate(patterns.inputs):
            base = name.split("[")[0]
            if base in CONTROLS and pattern.force[position] != CONTROLS[base]:
                raise SimulationError(f"{path}: pattern {pattern.number} forces {name} to {pattern.force[position]}, "
                                      f"which the capture cycle holds at {CONTROLS[base]}")
        for clock in pattern.capture:
            if clock not in module.port_info:
                raise SimulationError(f"{path}: pattern {pattern.number} captures on {clock}, which {design.top} lacks")
    return order


def write_setup(run, patterns, design, order, dump=None):
    module = design.modules[design.top]
    longest = max(chain.length for _, chain in order)
    count = len(patterns.patterns)
    files = {name: os.path.join(run, f"{name}.mem") for name in
             ("load", "unload", "care", "force", "expect", "expect_care", "capture", "number")}

    # memories, one word a pattern and chain, bit k for shift edge k
    load_lines, unload_lines, care_lines = [], [], []
    for pattern in patterns.patterns:
        for index, chain in order:
            filler = longest - chain.length
            load_lines.append(words(["0"] * filler + list(pattern.loads[index]), longest))
            unload = pattern.unloads[index]
            unload_lines.append(words([bit if bit != "X" else "0" for bit in unload], longest))
            care_lines.append(words(["0" if bit == "X" else "1" for bit in unload], longest))
    inputs = max(1, len(patterns.inputs))
    outputs = max(1, len(patterns.outputs))
    tables = {
        "load": load_lines, "unload": unload_lines, "care": care_lines,
        "force": [words(list(pattern.force), inputs) for pattern in patterns.patterns],
        "expect": [words([bit if bit != "X" else "0" for bit in pattern.expect], outputs) for pattern in patterns.patterns],
        "expect_care": [words(["0" if bit == "X" else "1" for bit in pattern.expect], outputs) for pattern in patterns.patterns],
        "capture": ["".join("1" if clock in pattern.capture else "0" for clock in reversed(scan_patterns.CLOCKS))
                    for pattern in patterns.patterns],
        "number": [f"{pattern.number:08x}" for pattern in patterns.patterns],
    }
    for name, lines in tables.items():
        with open(files[name], "w") as handle:
            handle.write("\n".join(lines) + "\n")

    lines = [f"localparam CHAINS = {len(order)};", f"localparam LONGEST = {longest};",
             f"localparam PATTERNS = {count};", f"localparam INPUT_BITS = {inputs};",
             f"localparam OUTPUT_BITS = {outputs};", f"localparam real PERIOD = {patterns.period};", ""]
    for name, path in files.items():
        lines.append(f'`define {name.upper()}_FILE "{path}"')
    if dump:
        lines.append(f'`define UNLOAD_DUMP "{dump}"')
    lines.append("")

    # ports
    for name in module.ports:
        kind, msb, lsb = module.port_info[name]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if kind == "input":
            lines.append(f"reg {width}{name} = {SHIFT_VALUES.get(name, 0)};")
        else:
            lines.append(f"wire {width}{name};")
    for name, value in SHIFT_VALUES.items():
        if name not in module.port_info:
            lines.append(f"reg {name} = {value};")
    lines.append("")
    lines.append(f"{design.top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in module.ports))
    lines.append(");")
    lines.append("")

    lines.append("task drive_chains(input [CHAINS-1:0] bits);")
    lines.append("    begin")
    for position, (index, chain) in enumerate(order):
        lines.append(f"        {chain.scan_in} = bits[{position}];")
    lines.append("    end")
    lines.append("endtask")
    lines.append("")
    lines.append("wire [CHAINS-1:0] chain_out;")
    for position, (index, chain) in enumerate(order):
        lines.append(f"assign chain_out[{position}] = {chain.scan_out};")
    lines.append("")
    lines.append("task apply_force(input [INPUT_BITS-1:0] bits);")
    lines.append("    begin")
    for position, name in enumerate(patterns.inputs):
        lines.append(f"        {name} = bits[{position}];")
    lines.append("    end")
    lines.append("endtask")
    lines.append("")
    lines.append("wire [OUTPUT_BITS-1:0] observed;")
    for position, name in enumerate(patterns.outputs):
        lines.append(f"assign observed[{position}] = {name};")
    if not patterns.outputs:
        lines.append("assign observed = 1'b0;")
    lines.append("")
    lines.append("function integer chain_number(input integer position);")
    lines.append("    case (position)")
    for position, (index, chain) in enumerate(order):
        lines.append(f"        {position}: chain_number = {index};")
    lines.append("        default: chain_number = -1;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function integer chain_length(input integer position);")
    lines.append("    case (position)")
    for position, (index, chain) in enumerate(order):
        lines.append(f"        {position}: chain_length = {chain.length};")
    lines.append("        default: chain_length = 0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function [8*64-1:0] output_name(input integer position);")
    lines.append("    case (position)")
    for position, name in enumerate(patterns.outputs):
        lines.append(f'        {position}: output_name = "{name}";')
    lines.append('        default: output_name = "?";')
    lines.append("    endcase")
    lines.append("endfunction")
    with open(os.path.join(run, "pattern_setup.vh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return longest


class Result:
    def __init__(self):
        self.passed = False
        self.mismatches = []
        self.compared = 0
        self.patterns = 0
        self.seconds = 0
        self.log = None
        self.summary = None


MISMATCH = re.compile(r"^pattern sim: mismatch pattern (\d+) chain (\d+) bit (\d+) seen (\S+) expected (\S+)")
SUMMARY = re.compile(r"^pattern sim: (\d+) patterns, (\d+) bits compared, (\d+) mismatches")


def run(level, pattern_path, run, files=None, model_files=None, timeout=None, dump=None):
    if not setting("SIMULATE", ""):
        raise SimulationError("SIMULATE is not set")
    patterns = scan_patterns.read_patterns(pattern_path)
    design = load_design(level, files or netlists(level))
    order = check_against_design(patterns, design, pattern_path)
    os.makedirs(run, exist_ok=True)
    longest = write_setup(run, patterns, design, order, dump)

    sources = os.path.join(run, "sources.f")
    with open(sources, "w") as handle:
        handle.write("\n".join([f"+incdir+{run}"] + (model_files or models()) + (files or netlists(level))
                               + ["tests/pattern_sim_tb.v"]) + "\n")
    result = Result()
    result.log = os.path.join(run, "sim.log")
    limit = timeout or int(setting("PATTERN_SIM_TIMEOUT", "3600"))
    started = time.time()
    with open(result.log, "w") as log:
        try:
            status = subprocess.run(os.environ["SIMULATE"].split() + [sources], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=limit, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            status = None
    result.seconds = time.time() - started
    with open(result.log) as log:
        for line in log:
            match = MISMATCH.match(line)
            if match:
                result.mismatches.append(tuple(int(value) if value.isdigit() else value for value in match.groups()))
            match = SUMMARY.match(line)
            if match:
                result.summary = line.strip()
                result.patterns, result.compared, mismatches = (int(value) for value in match.groups())
    if status is None:
        result.summary = f"timed out after {limit} s"
    elif result.summary is None:
        result.summary = f"ended without its summary (exit {status})"
    else:
        result.passed = status == 0 and mismatches == 0 and result.compared > 0 \
            and result.patterns == len(patterns.patterns)
        if result.compared == 0:
            result.summary += ", but no bit was compared"
    result.shift_cycles = (len(patterns.patterns) + 1) * longest
    return result


def main(arguments):
    if len(arguments) not in (2, 3) or arguments[0] not in LEVELS:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    level, path = arguments[0], arguments[1]
    name = os.path.splitext(os.path.basename(path))[0]
    folder = arguments[2] if len(arguments) == 3 else os.path.join(setting("DFT_DIR", "build/dft"), "pattern_sim", name)
    try:
        result = run(level, path, folder)
    except (SimulationError, scan_patterns.PatternError, scan_netlist.NetlistError) as error:
        print(f"pattern sim: {error}", file=sys.stderr)
        return 1
    shown = 0
    for line in open(result.log):
        if MISMATCH.match(line):
            shown += 1
            if shown > 50:
                continue
        if line.startswith("pattern sim: "):
            print(line.rstrip())
    rate = result.seconds / max(1, result.patterns)
    print(f"pattern sim: {level}, {path}: {result.summary}; {result.seconds:.0f} s, "
          f"{rate:.1f} s a pattern, {result.shift_cycles} shift cycles")
    if not result.passed:
        print(f"pattern sim: {level} failed, see {result.log}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
