# =============================================================================
# check_scan.py -- scan shift simulation of the partition netlist
# =============================================================================

import os
import re
import shutil
import subprocess
import sys

# No bytecode in the source tree
sys.dont_write_bytecode = True
import verilog_netlist  # noqa: E402

CHAINS = 8
TOP = "are_port"
BENCH = "scripts/are_port_scan_tb.sv"
MEMORY_MODEL = "tb/fakeram_256x64.v"
KIT_FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class CannotRun(Exception):
    pass


def verdict(passed, item, figure):
    print(f"{'PASS' if passed else 'FAIL':7} scan {item}: {figure}")
    return passed


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def kit_models():
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = []
    for family in KIT_FAMILIES:
        found = [name for name in sorted(os.listdir(folder)) if re.match(rf"asap7sc7p5t_{family}_RVT_TT_\d+\.v$", name)]
        if len(found) != 1:
            raise CannotRun(f"{len(found)} RVT models of the {family} cells in {folder}")
        models.append(os.path.join(folder, found[0]))
    return models


def output_pins(paths):
    """Output pins of every module in the model files."""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                pins.update(name.strip() for name in declaration.split(","))
            outputs[match.group(1)] = pins
    return outputs


def flavour_models(models, flavours, work):
    """The kit ships its Verilog models for RVT only. The other flavours have
    the same functions, so run-time copies are renamed to their suffix."""
    copies = []
    os.makedirs(work, exist_ok=True)
    for flavour in sorted(flavours - {"R"}):
        for path in models:
            with open(path) as source:
                text = source.read()
            copy = os.path.join(work, os.path.basename(path).replace("_RVT_", f"_{flavour}VT_"))
            with open(copy, "w") as target:
                target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(copy)
    return copies


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace_chains(module, outputs):
    """Each chain traced back from scan_out through flops, buffers and
    inverters to its scan_in. Returns per chain the flops from scan_in on,
    the number of inverting stages and the reason of a break, if any."""
    drivers = {}
    for inst in module.instances:
        base = inst.master
        match = KIT_CELL.match(base)
        if match:
            base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in outputs:
            raise CannotRun(f"no simulation model of {inst.master} ({inst.name})")
        for pin, net in inst.pins.items():
            if pin in outputs[base] and net:
                if net in drivers:
                    raise CannotRun(f"net {net} has two drivers")
                drivers[net] = (inst, pin)
    assigns = dict(module.assigns)

    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inverting = 0
        broken = None
        visited = set()
        while net != f"scan_in[{chain}]":
            if not net:
                broken = f"{flops[-1] if flops else 'scan_out'} has no scan input connection"
            elif net in visited:
                broken = f"loop at net {net}"
            elif re.match(r"^scan_in\[\d+\]$", net):
                broken = f"reaches {net}"
            elif net in assigns:
                visited.add(net)
                net = assigns[net]
                continue
            elif net not in drivers:
                broken = f"net {net} has no driver"
            if broken:
                break
            visited.add(net)
            inst, pin = drivers[net]
            stem = KIT_CELL.match(inst.master).group(1) if KIT_CELL.match(inst.master) else inst.master
            if "SI" in inst.pins and pin in ("Q", "QN"):
                flops.append(inst.name)
                inverting += pin == "QN"
                net = inst.pins["SI"]
            elif re.match(r"^(BUF|HB|CKBUF)", stem) and pin == "Y":
                net = inst.pins.get("A", "")
            elif re.match(r"^(INV|CKINV)", stem) and pin == "Y":
                inverting += 1
                net = inst.pins.get("A", "")
            else:
                broken = f"driven by {inst.name}/{pin} ({inst.master})"
                break
        chains.append((list(reversed(flops)), inverting, broken))
    return chains


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Icarus reports these for the kit models. It leaves out their timing checks
# and the paths named, and keeps their function.
KNOWN_COMPILE = [
    r"sorry: ifnone with an edge-sensitive path is not supported\.$",
    r"warning: Timing checks are not supported\.( Delayed reference and data signals "
    r"become copies of the original reference and data signals\.)?$",
]
SIM_LINE = re.compile(
    r"^(CHAIN \d+ (PASS|FAIL) length \d+ invert \d+ checked \d+ mismatches \d+"
    r"|MISMATCH chain \d+ cycle \d+ expected [01] got [01xz]"
    r"|LINK cycle \d+ tx_valid [01xz] rx_credit [01xz]{2} up_out [01xz]"
    r"|LINKS (PASS|FAIL) low in \d+ of \d+ samples with scan_en high"
    r"|NOT RUN .*"
    r"|.*: \$finish called at .*)$"
)


def simulation_netlist(netlist, module, path):
    """A copy of the netlist in which scan flop N is named scan_flop_N.
    Icarus splits an SDF instance name at every dot, escaped or not, so the
    partition's flattened names cannot be annotated as they are."""
    flops = {inst.name for inst in module.instances if "SI" in inst.pins}
    names = {}

    def rename(match):
        if match.group(3) not in flops or match.group(3) in names:
            return match.group(0)
        names[match.group(3)] = f"scan_flop_{len(names)}"
        return f"{match.group(1)}{match.group(2)} {names[match.group(3)]}{match.group(4)}"

    with open(netlist) as source:
        text = source.read()
    text = re.sub(r"^(\s*)(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    if len(names) != len(flops):
        raise CannotRun(f"{len(names)} of {len(flops)} scan flops found for renaming in {netlist}")
    with open(path, "w") as target:
        target.write(text)
    return names


# Icarus reads SDF values in the time unit of the annotated cell, 1 ns for
# the kit's models, whatever the file's TIMESCALE says. The file is written
# in that unit so that both readings agree.
def write_flop_delays(module, names, path):
    with open(path, "w") as sdf:
        sdf.write(f'(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "{TOP}")\n(TIMESCALE 1ns)\n')
        for inst in module.instances:
            if "SI" in inst.pins:
                output = "QN" if "QN" in inst.pins else "Q"
                sdf.write(f'(CELL (CELLTYPE "{inst.master}") (INSTANCE {names[inst.name]})\n'
                          f'  (DELAY (ABSOLUTE (IOPATH (posedge CLK) {output} (0.01) (0.01)))))\n')
        sdf.write(")\n")


def simulate(netlist, models, chains, delays, work):
    image = os.path.join(work, "are_port_scan.vvp")
    if os.path.exists(image):
        os.remove(image)
    sources = [BENCH, netlist, MEMORY_MODEL] + models
    compile_run = subprocess.run(["iverilog", "-g2012", "-gspecify", "-o", image, "-s", "are_port_scan_tb"] + sources,
                                 capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(compile_run.stdout + compile_run.stderr)
    unknown = [line for line in (compile_run.stdout + compile_run.stderr).splitlines()
               if line and not any(re.search(pattern, line) for pattern in KNOWN_COMPILE)]
    if compile_run.returncode != 0 or unknown or not os.path.exists(image):
        for line in unknown[:20]:
            print("  " + line)
        raise CannotRun(f"iverilog stopped or reported {len(unknown)} unexpected lines, see {work}/compile.log")

    # A chain broken right at its output is still shifted, as one stage, so
    # that its output is shown.
    arguments = [f"+sdf={delays}"]
    for chain, (flops, inverting, _) in enumerate(chains):
        arguments += [f"+length{chain}={max(len(flops), 1)}", f"+invert{chain}={inverting % 2}"]
    run = subprocess.run(["vvp", "-n", image] + arguments, capture_output=True, text=True)
    with open(os.path.join(work, "simulate.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = run.stdout.splitlines() + run.stderr.splitlines()
    if run.returncode != 0:
        raise CannotRun(f"vvp exited with {run.returncode}, see {work}/simulate.log")
    for line in lines:
        if not SIM_LINE.match(line):
            raise CannotRun(f"unparsed simulation line: {line}")
        if line.startswith("NOT RUN"):
            raise CannotRun(line[len("NOT RUN "):])
    return lines


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(netlist, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} not found")
    for path in (netlist, BENCH, MEMORY_MODEL):
        if not os.path.exists(path):
            raise CannotRun(f"{path} not found")
    models = kit_models()
    outputs = output_pins(models + [MEMORY_MODEL])

    try:
        modules = verilog_netlist.read(netlist)
    except verilog_netlist.NetlistError as error:
        raise CannotRun(f"{netlist}: {error}")
    if TOP not in modules:
        raise CannotRun(f"{netlist} holds no module {TOP}")
    module = modules[TOP]
    for port in ("scan_in", "scan_out"):
        if module.ports.get(port, (None, 0))[1] != CHAINS:
            raise CannotRun(f"{TOP} has no {CHAINS}-bit port {port}")
    for inst in module.instances:
        if inst.master.startswith(PHYSICAL_PREFIXES):
            raise CannotRun(f"physical cell {inst.name} ({inst.master}) in the netlist")

    flavours = {match.group(2) for match in (KIT_CELL.match(inst.master) for inst in module.instances) if match}
    models = models + flavour_models(models, flavours, os.path.join(work, "models"))

    chains = trace_chains(module, outputs)
    renamed = os.path.join(work, "are_port_sim.v")
    names = simulation_netlist(netlist, module, renamed)
    delays = os.path.join(work, "flop_delays.sdf")
    write_flop_delays(module, names, delays)
    lines = simulate(renamed, models, chains, delays, work)
    for line in lines:
        if line.startswith(("MISMATCH", "LINK ")):
            print("  " + line)

    passed = True
    results = {int(match.group(1)): match for match in
               (re.match(r"^CHAIN (\d+) (PASS|FAIL) length (\d+) invert (\d+) checked (\d+) mismatches (\d+)", line)
                for line in lines) if match}
    for chain, (flops, inverting, broken) in enumerate(chains):
        result = results.get(chain)
        if result is None:
            raise CannotRun(f"the simulation gave no result for chain {chain}")
        shifted = f"{result.group(5)} bits checked at scan_out, {result.group(6)} wrong"
        if broken:
            passed = verdict(False, f"chain {chain}", f"broken, {broken}; {len(flops)} flops from there to scan_out; {shifted}") and passed
        else:
            parity = "inverts" if inverting % 2 else "does not invert"
            passed = verdict(result.group(2) == "PASS", f"chain {chain}", f"{len(flops)} flops, {parity}; {shifted}") and passed

    links = [line for line in lines if line.startswith("LINKS ")]
    if len(links) != 1:
        raise CannotRun("the simulation gave no result for the link outputs")
    figure = re.sub(r"^LINKS (PASS|FAIL) ", "", links[0])
    passed = verdict(links[0].startswith("LINKS PASS"), "link outputs", "tx_valid, rx_credit and up_out " + figure) and passed

    scan_flops = [inst.name for inst in module.instances if "SI" in inst.pins]
    in_chains = [name for flops, _, _ in chains for name in flops]
    outside = set(scan_flops) - set(in_chains)
    twice = len(in_chains) - len(set(in_chains))
    passed = verdict(not outside and not twice and len(scan_flops) > 0, "flops",
                     f"{len(set(in_chains) & set(scan_flops))} of {len(scan_flops)} scan flops in chains, "
                     f"{twice} in two chains" + (f", first outside {sorted(outside)[0]}" if outside else "")) and passed
    return passed


def main(arguments):
    netlist = arguments[0] if arguments else "build/checks/scan/are_port_4_place.v"
    work = os.environ.get("WORK", "build/checks/scan/4_place")
    os.makedirs(work, exist_ok=True)
    try:
        return 0 if check(netlist, work) else 1
    except (CannotRun, OSError) as error:
        print(f"NOT RUN scan {netlist}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
