import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402
import simulate  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="label of the run in the result line")
parser.add_argument("--netlist", required=True, help="flat netlist with stitched chains")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--max-length", type=int, default=1200)
parser.add_argument("--clocks", nargs="+", default=["core_clk", "phy_clk", "emu_clk", "apb_clk"])
parser.add_argument("--build", required=True, help="folder of the checks' build products")
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("--pending", default="signoff/pending", help="open items; a length miss listed as scan_chain_length is open")
arguments = parser.parse_args()

problems = []
too_long = []


def fail(message):
    print(f"FAIL scan-sim {arguments.name}: {message}")
    sys.exit(1)


run_dir = os.path.join(arguments.build, "scan_sim", arguments.name)
os.makedirs(run_dir, exist_ok=True)

if not os.path.isfile(arguments.netlist):
    fail(f"missing netlist {arguments.netlist}")
modules = netlist.parse(arguments.netlist)
if arguments.top not in modules:
    fail(f"no module {arguments.top} in {arguments.netlist}")
module = modules[arguments.top]
for port in ("scan_in", "scan_out", "scan_en", "scan_clk", "test_mode"):
    if port not in module.ports:
        fail(f"the netlist has no port {port}")
for port in ("scan_in", "scan_out"):
    if len(module.port_bits(port)) != arguments.chains:
        fail(f"{port} has {len(module.port_bits(port))} bits for {arguments.chains} chains")
connectivity = netlist.Connectivity(module)
clock_ports = set(arguments.clocks)
scan_out_bits = set(module.port_bits("scan_out"))


def is_scan_flop(instance):
    return instance != "assign" and instance.cell.startswith("SDF")


def chain_successors(net):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    frontier = [(netlist.net_key(net), 0)]
    seen = set()
    while frontier:
        key, inversions = frontier.pop()
        if key in seen:
            continue
        seen.add(key)
        if key in scan_out_bits:
            found.append(("port", key, inversions))
        for instance, pin in connectivity.loads.get(key, []):
            if instance == "assign":
                frontier.append((pin, inversions))
            elif is_scan_flop(instance) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif instance.cell.startswith(("BUF", "HB")) and pin == "A":
                frontier.append((netlist.net_key(instance.pins["Y"]), inversions))
            elif instance.cell.startswith(("INV", "CKINV")) and pin == "A":
                frontier.append((netlist.net_key(instance.pins["Y"]), inversions + 1))
    return found


# CHAIN TRACE
chains = []
on_chain = set()
for index in range(arguments.chains):
    start = f"scan_in[{index}]"
    flops = []
    inversions = 0
    net = start
    end = None
    while True:
        successors = chain_successors(net)
        if len(successors) != 1:
            where = flops[-1].name if flops else start
            targets = ", ".join(item[1] if item[0] == "port" else item[1].name for item in successors) or "nothing"
            problems.append(f"chain {index} forks or ends after {where}: reaches {targets}")
            break
        kind, target, steps = successors[0]
        inversions += steps
        if kind == "port":
            end = target
            break
        if target.name in on_chain:
            problems.append(f"chain {index} reaches {target.name} a second time")
            break
        on_chain.add(target.name)
        flops.append(target)
        inversions += 1  # every ASAP7 scan flop has only an inverting output
        net = target.pins.get("QN", "")
        if not net:
            problems.append(f"chain {index} stops at {target.name}, whose QN is open")
            break
    if end is not None and end != f"scan_out[{index}]":
        problems.append(f"chain {index} ends at {end}")

    domains = {}
    for flop in flops:
        source, reason = connectivity.clock_source(flop.pins.get("CLK", ""), clock_ports)
        domains.setdefault(source or f"unknown ({reason})", []).append(flop.name)
    chains.append({"index": index, "length": len(flops), "invert": inversions % 2, "domains": domains,
                   "complete": end is not None})

# STRUCTURE
for chain in chains:
    if chain["length"] == 0:
        problems.append(f"chain {chain['index']} holds no flop")
    if chain["length"] > arguments.max_length:
        too_long.append(f"chain {chain['index']} holds {chain['length']} flops, more than {arguments.max_length}")
    if len(chain["domains"]) > 1:
        counts = ", ".join(f"{name} {len(flops)}" for name, flops in chain["domains"].items())
        problems.append(f"chain {chain['index']} crosses clock domains: {counts}")
    for name in chain["domains"]:
        if name not in clock_ports:
            problems.append(f"chain {chain['index']}: clock of a flop not traced, {name}")

# SCAN ENABLE
# A flop whose SE pin is not buffered from scan_en would still shift, but never capture.
badly_enabled = []
scan_flops = [instance for instance in module.instances if is_scan_flop(instance)]
for flop in scan_flops:
    if flop.name not in on_chain:
        continue
    source, inversions = connectivity.buffered_source(flop.pins.get("SE", ""), {"scan_en"})
    if source != "scan_en" or inversions % 2:
        badly_enabled.append(flop.name)
if badly_enabled:
    problems.append(f"{len(badly_enabled)} scan flops with SE not buffered from scan_en, first {badly_enabled[0]}")

off_chain = [instance.name for instance in scan_flops if instance.name not in on_chain]
if off_chain:
    problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

with open(os.path.join(run_dir, "chains.txt"), "w") as handle:
    handle.write("chain length invert domain\n")
    for chain in chains:
        handle.write(f"{chain['index']} {chain['length']} {chain['invert']} {' '.join(chain['domains'])}\n")
    handle.write(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}\n")

lengths = " ".join(str(chain["length"]) for chain in chains)
if problems:
    fail(f"{problems[0]} ({len(problems)} problems, lengths {lengths}; see {run_dir}/chains.txt)")

# SHIFT SIMULATION
with open(os.path.join(run_dir, "check_config.svh"), "w") as handle:
    handle.write(f"`define CHECK_TOP {arguments.top}\n")
with open(os.path.join(run_dir, "scan_chains.svh"), "w") as handle:
    handle.write(f"localparam int CHAINS = {arguments.chains};\n")
    handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
    handle.write("localparam bit CHAIN_INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};\n")

sources = [arguments.netlist, os.path.join(HERE, "scan_sim_tb.sv")]
log_path = os.path.join(run_dir, "scan_sim.log")
status, log = simulate.simulate("scan_sim_tb", sources, simulate.model_files(arguments.build),
                                [run_dir], log_path, arguments.timeout)
results = re.findall(r"^SCAN chain (\d+) length (\d+) latency (-?\d+) invert (\d) mismatches (\d+)$", log, re.M)
bad = [f"chain {index} emerged after {latency} shifts with {mismatches} mismatches (length {length})"
       for index, length, latency, _, mismatches in results if int(mismatches) or latency != length]
if status != 0 or "SCAN RESULT PASS" not in log or len(results) != arguments.chains:
    detail = bad[0] if bad else simulate.first_error(log, status)
    fail(f"{detail} (log {log_path})")

domains = {}
for chain in chains:
    name = next(iter(chain["domains"]))
    domains[name] = domains.get(name, 0) + 1
spread = ", ".join(f"{count} on {name}" for name, count in sorted(domains.items()))
summary = (f"{arguments.chains} chains ({spread}), lengths {lengths}, longest {max(c['length'] for c in chains)} "
           f"of {arguments.max_length}, every pattern out after exactly its length")

# CHAIN LENGTH
# The shift is simulated whatever the lengths, and a length miss is judged last.
if too_long:
    listed = False
    if os.path.isfile(arguments.pending):
        for line in open(arguments.pending):
            words = line.split()
            listed = listed or (bool(words) and words[0] == "scan_chain_length")
    if not listed:
        fail(f"{too_long[0]} ({len(too_long)} chains too long); {summary}")
    print(f"OPEN scan-sim {arguments.name}: {too_long[0]} ({len(too_long)} chains too long, listed as scan_chain_length); {summary}")
    sys.exit(0)
print(f"PASS scan-sim {arguments.name}: {summary}")
