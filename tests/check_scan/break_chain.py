# =============================================================================
# break_chain.py -- scan shift check on a netlist with one chain opened
# =============================================================================

import os
import re
import subprocess
import sys

# No bytecode in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")
import verilog_netlist  # noqa: E402

source = sys.argv[1] if len(sys.argv) > 1 else "build/checks/scan/are_port_4_place.v"
work = os.environ.get("WORK", "build/tests/check_scan")
broken = os.path.join(work, "are_port_broken.v")

# -----------------------------------------------------------------------------
# Faulty copy
# -----------------------------------------------------------------------------

# The scan input of the 1000th scan flop in netlist order is left open, which
# cuts one chain in two.
if not os.path.exists(source):
    print(f"NOT RUN check_scan test: {source} not found")
    sys.exit(2)
module = verilog_netlist.read(source)["are_port"]
flops = [inst for inst in module.instances if "SI" in inst.pins]
if len(flops) < 1000:
    print(f"NOT RUN check_scan test: {len(flops)} scan flops in {source}")
    sys.exit(2)
victim = flops[999]

with open(source) as netlist:
    text = netlist.read()
header = re.search(rf"^\s*{re.escape(victim.master)}\s+{re.escape(victim.name)}\s*\(", text, re.M)
if header is None:
    print(f"NOT RUN check_scan test: {victim.name} not found in {source}")
    sys.exit(2)
connection = re.compile(r"\.SI\(\s*[^()]*\)")
found = connection.search(text, header.end())
end = text.find(";", header.end())
if found is None or found.start() > end:
    print(f"NOT RUN check_scan test: no SI connection of {victim.name}")
    sys.exit(2)
os.makedirs(work, exist_ok=True)
with open(broken, "w") as copy:
    copy.write(text[:found.start()] + ".SI()" + text[found.end():])
print(f"check_scan test: SI of {victim.name} opened in {broken}")

# -----------------------------------------------------------------------------
# Check on the copy
# -----------------------------------------------------------------------------

run = subprocess.run([sys.executable, "scripts/check_scan.py", broken],
                     env=dict(os.environ, WORK=os.path.join(work, "sim")),
                     capture_output=True, text=True)
print(run.stdout, end="")
chains = re.findall(r"^(PASS|FAIL)\s+scan chain \d+: (.*)$", run.stdout, re.M)
failed = [figure for verdict, figure in chains if verdict == "FAIL"]
seen = failed and re.search(r"^broken, .* ([1-9]\d*) wrong$", failed[0])
if run.returncode == 1 and len(chains) == 8 and len(failed) == 1 and seen:
    print("check_scan test: the opened chain fails in the trace and in the simulation, as it must")
    sys.exit(0)
print(f"check_scan test: the opened chain did not fail as expected (exit {run.returncode})")
sys.exit(1)
