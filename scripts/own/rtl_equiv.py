"""Module-by-module equivalence of the RTL and the synthesized netlist, for the modules whose registers signoff's rtl check cannot pair."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LIBRARIES = [
    "lib/NLDM/asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "lib/NLDM/asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "lib/NLDM/asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "lib/NLDM/asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "lib/NLDM/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
BLACKBOX_LIBRARIES = [
    "lib/NLDM/fakeram_256x64.lib",
    "lib/NLDM/fakeram7_256x32.lib",
    "lib/NLDM/fakeregfile_128x64.lib",
    "lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
]

# Instances that hold the registers and macro inputs left unproved by signoff's rtl check, with the
# modules under them whose inputs change with those registers. * matches any text.
MODULES = [
    "regfile*",
    "g_lane[*].lane_unit.u_fifo*",
    "ssc",
    "ssc.u_accumulator*",
    "ssc.u_correction",
    "merge",
    "track.edge_queue",
    "track.g_slot[*].phase_detector",
    "track.loop",
    "track.loop_filter",
    "track.repack*",
]

# Product and carry-save registers, whose next states are multiplications. signoff's rtl check pairs
# and proves them (a few bits rest on its random runs), and none of them is among the points it leaves
# unproved. The SAT solver used here does not finish on multipliers of this size, so they are assumed
# equal and only the logic that reads them is proved.
ASSUMED = {
    "track.g_slot[*].phase_detector": ["byte?_p2"],
    "track.loop": ["p2_advance_byte*"],
    "track.loop_filter": ["f2_product"],
    "ssc.u_correction": ["base_p5", "*step_p5"],
}

EQUIV_TO_ASSUME = """attribute \\techmap_celltype "$equiv"
module \\equiv_to_assume
  wire input 1 \\A
  wire input 2 \\B
  wire output 3 \\Y
  wire \\same
  cell $eq \\compare
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH 1
    parameter \\B_WIDTH 1
    parameter \\Y_WIDTH 1
    connect \\A \\A
    connect \\B \\B
    connect \\Y \\same
  end
  cell $assume \\assume
    connect \\A \\same
    connect \\EN 1'1
  end
  connect \\Y \\A
end
"""

FLOP = re.compile(r"^\s*DFFHQNx1_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", re.S | re.M)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    sys.exit(f"rtl_equiv: {message}")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def net(name):
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def run_yosys(script, log, timeout):
    command = ["nice", "yosys", "-q", "-l", log, "-s", script]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "ERROR" in line]
        return errors[-1] if errors else f"yosys exited with {result.returncode}"
    return None


def split_modules(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return {match.group(1).lstrip("\\"): match.group(0) for match in MODULE.finditer(text)}


def gold_registers(module):
    """Each register bit of a module in a Yosys JSON dump, with every public name that reaches it."""
    names = {}
    for name, entry in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    registers = set()
    for cell in module["cells"].values():
        if "Q" in cell["connections"]:
            registers.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return {bit: sorted(names.get(bit, [])) for bit in registers}


def gate_text(body, merged, machines, widths):
    """The netlist module renamed to gate, with each register's value on a wire of its RTL name.

    equiv_make pairs signals by name, and the netlist names a register only on its flop instance
    (rename -wire in the synthesis script), so the value behind QN gets a wire of that name here.
    """
    declared = {}
    for match in DECLARATION.finditer(body):
        width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
        declared[match.group(3).lstrip("\\").strip()] = width
    flops = {}

    def visit(match):
        instance = match.group(1).lstrip("\\")
        pins = dict(PIN.findall(match.group(2)))
        if not FLOP_SUFFIX.search(instance) or not pins.get("QN", "").strip():
            return match.group(0)
        name = FLOP_SUFFIX.sub("", instance)
        indexed = re.fullmatch(r"(.*)\[(\d+)\]", name)
        key = (indexed.group(1), int(indexed.group(2))) if indexed else (name, None)
        flops[key] = net(pins["QN"])
        return match.group(0)

    FLOP.sub(visit, body)

    # Registers that synthesis merged into one flop read that flop
    filled = {}
    for group in merged:
        present = [key for key in group if key in flops]
        for key in group:
            if key not in flops and present:
                filled[key] = flops[present[0]]
    values = dict(flops)
    values.update(filled)

    lines = []
    bases = {}
    for (base, bit), qn in values.items():
        bases.setdefault(base, {})[bit] = qn
    for base, bits in sorted(bases.items()):
        if base in declared:
            continue
        if list(bits) == [None]:
            lines.append(f"  (* keep *) wire {escape(base)};")
            lines.append(f"  assign {escape(base)} = ~{bits[None]};")
            continue
        width = max(widths.get(base, 0), max(bit for bit in bits if bit is not None) + 1)
        lines.append(f"  (* keep *) wire [{width - 1}:0] {escape(base)};")
        lines += [f"  assign {escape(base)}[{bit}] = ~{qn};" for bit, qn in sorted(bits.items()) if bit is not None]

    # Recoded state machines hold one of their codes
    for signal, codes in machines.items():
        width = len(codes[0])
        bits = bases.get(signal, {})
        if sorted(bit for bit in bits if bit is not None) != list(range(width)):
            fail(f"the state register {signal} has no {width}-bit recoded form in the netlist")
        state = "own_state_" + re.sub(r"\W", "_", signal)
        lines.append(f"  wire [{width - 1}:0] {state} = {{{', '.join('~' + bits[bit] for bit in reversed(range(width)))}}};")
        legal = " || ".join(f"{state} == {width}'b{code}" for code in codes)
        lines.append(f"  always @* assume ({legal});")

    body = re.sub(r"^module\s+(\\\S+|\w+)", "module gate", body, count=1)
    cut = body.rindex("endmodule")
    shared = sum(1 for base, _ in filled if base not in declared)
    return body[:cut] + "\n".join(lines) + "\nendmodule\n", len(flops), shared


def read_machines(path):
    machines = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == [".fsm"]:
                current = machines.setdefault(fields[1], {}).setdefault(fields[2], [])
            elif fields[:1] == [".map"]:
                current.append((fields[1], fields[2]))
    return machines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the hierarchy kept (1_2_yosys.v)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--module", action="append", help="instance path to check instead of the default list")
    parser.add_argument("--seq", type=int, default=1, help="cycles of equal points that the induction assumes")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each Yosys run")
    arguments = parser.parse_args()

    if shutil.which("yosys") is None:
        fail("yosys not found")
    for path in [arguments.netlist, arguments.design]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    cells = [os.path.join(PLATFORM, library.format(vt=vt)) for library in CELL_LIBRARIES for vt in ("LVT", "SLVT")]
    boxes = [os.path.join(PLATFORM, library) for library in BLACKBOX_LIBRARIES]
    for path in cells + boxes:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    with open(arguments.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(arguments.design))
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    assume_map = os.path.join(work, "equiv_to_assume.il")
    with open(assume_map, "w") as handle:
        handle.write(EQUIV_TO_ASSUME)
    started = time.time()

    # RTL read and coarse steps as in the flow's synthesis, so that memories become registers under the
    # same names. The state machines are left binary and only their codes are kept, and a gate-level copy
    # shows which registers synthesis can merge.
    gold = os.path.join(work, "gold.il")
    script = os.path.join(work, "gold.ys")
    with open(script, "w") as handle:
        handle.write("".join(f"read_liberty -lib {path}\n" for path in boxes))
        handle.write(f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {design['top']} "
                     + " ".join(os.path.join(root, path) for path in design["files"]) + "\n")
        handle.write(f"hierarchy -top {design['top']} -purge_lib\n"
                     "proc\nopt_expr\nopt_clean\nopt -nodffe -nosdff\n"
                     "design -save coarse\n"
                     f"fsm -encfile {work}/fsm.enc\n"
                     "design -load coarse\n"
                     "opt\nwreduce\npeepopt\nopt_clean\nalumacc\nshare\nopt\nmemory -nomap\nopt_clean\n"
                     "opt -fast -full\nmemory_map\nopt -full\n"
                     f"write_rtlil {gold}\n"
                     "techmap\nopt -fast\nopt -full\n"
                     f"write_json {work}/merged.json\n")
    error = run_yosys(script, os.path.join(work, "gold.log"), arguments.timeout)
    if error:
        fail(f"reading the RTL: {error}")
    machines = read_machines(os.path.join(work, "fsm.enc"))
    with open(os.path.join(work, "merged.json")) as handle:
        merged_design = json.load(handle)["modules"]

    netlist = split_modules(arguments.netlist)
    top = design["top"]
    instances = {}
    for name in netlist:
        if f"${top}." in name:
            instances[name.split(f"${top}.", 1)[1]] = name
    wanted = arguments.module or MODULES
    selected = []
    for entry in wanted:
        matches = sorted(path for path in instances if pattern(entry).match(path))
        if not matches:
            fail(f"no module of the netlist matches {entry}")
        selected += [path for path in matches if path not in selected]

    rows = []
    for path in selected:
        module = instances[path]
        tag = re.sub(r"\W+", "_", path)
        if module not in merged_design:
            rows.append((path, "FAIL", "not in the RTL", 0))
            print(f"FAIL  {path}  not in the RTL", flush=True)
            continue

        # Gate side
        netnames = merged_design[module]["netnames"]
        groups = [[(name, index if len(netnames[name]["bits"]) > 1 else None) for name, index in group]
                  for group in gold_registers(merged_design[module]).values() if len(group) > 1]
        codes = {signal: [re.sub(r"-", "0", new) for _, new in maps]
                 for signal, maps in machines.get(module, {}).items()}
        widths = {name: len(entry["bits"]) for name, entry in netnames.items()}
        text, flop_count, filled = gate_text(netlist[module], groups, codes, widths)
        gate = os.path.join(work, f"{tag}.v")
        with open(gate, "w") as handle:
            handle.write(text)
        encoding = os.path.join(work, f"{tag}.enc")
        with open(encoding, "w") as handle:
            for signal, maps in machines.get(module, {}).items():
                handle.write(f".fsm gold {signal}\n" + "".join(f".map {old} {new}\n" for old, new in maps))

        # Proof
        script = os.path.join(work, f"{tag}.ys")
        with open(script, "w") as handle:
            handle.write(f"read_rtlil {gold}\n"
                         f"rename {module} gold\n"
                         "hierarchy -top gold\n"
                         "blackbox =* gold %d\n")
            handle.write("".join(f"read_liberty -ignore_miss_func {path}\n" for path in cells))
            handle.write(f"read_verilog -formal {gate}\n"
                         "proc gate\nchformal -lower gate\nflatten -noscopeinfo gate\ndelete gate/t:$specify*\nopt_clean gate\n")
            if codes:
                # The state codes are an invariant of the netlist: from a legal code, every next state is legal
                handle.write("copy gate gate_invariant\nchformal -assume2assert gate_invariant\n"
                             f"select -assert-count {len(codes)} gate_invariant/t:$assert\n"
                             "sat -tempinduct -tempinduct-inductonly -maxsteps 1 -prove-asserts -verify "
                             "-ignore_unknown_cells gate_invariant\n"
                             "delete gate_invariant\n")
            # Child modules stay black boxes shared by both sides, and the solver takes their outputs as
            # inputs. Nothing else may be unknown to it, because -ignore-unknown-cells would drop it silently.
            # equiv_simple is left out: a point it proves is cut from the gate side, whose logic reads the
            # flops rather than the named wires, so the induction would lose that point.
            handle.write(f"equiv_make -encfile {encoding} gold gate equiv\n"
                         "select -assert-none equiv/c:*_gold equiv/c:*_gate %u equiv/t:$* %d\n"
                         "select -assert-none equiv/t:$check equiv/t:$print equiv/t:$specify* equiv/t:$mem* %u %u %u\n"
                         + "".join(f"select -assert-min 1 equiv/w:{name} %ci1 equiv/t:$equiv %i\n"
                                   f"techmap -map {assume_map} equiv/w:{name} %ci1 equiv/t:$equiv %i\n"
                                   for entry, names in ASSUMED.items() if pattern(entry).match(path)
                                   for name in names)
                         + "select -module equiv\n"
                         f"equiv_induct -seq {arguments.seq} -set-assumes -ignore-unknown-cells\n"
                         "equiv_status -assert\n")
        began = time.time()
        log = os.path.join(work, f"{tag}.log")
        error = run_yosys(script, log, arguments.timeout)
        seconds = time.time() - began
        proven = ""
        if os.path.isfile(log):
            with open(log) as handle:
                found = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", handle.read())
            if found:
                proven = f"{found[-1][0]} of {int(found[-1][0]) + int(found[-1][1])} points proven"
        detail = f"{flop_count} flops, {filled} register bits on a merged flop, {len(codes)} recoded, {proven}"
        rows.append((path, "FAIL" if error else "PASS", error or detail, seconds))
        print(f"{rows[-1][1]}  {path}  {rows[-1][2]}  ({seconds:.0f} s)", flush=True)

    failed = [row for row in rows if row[1] != "PASS"]
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write(f"RTL against {os.path.abspath(arguments.netlist)}, {len(rows)} modules, "
                     f"{time.time() - started:.0f} s\n")
        for path, status, detail, seconds in rows:
            handle.write(f"{status}  {path}  {detail}  ({seconds:.0f} s)\n")
    print(f"rtl_equiv: {len(rows) - len(failed)} of {len(rows)} modules equivalent to the RTL, "
          f"{time.time() - started:.0f} s; report in {work}/summary.txt")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
