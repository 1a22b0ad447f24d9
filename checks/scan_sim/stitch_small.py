import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--clocks", nargs="+", default=["core_clk", "phy_clk", "emu_clk", "apb_clk"])
parser.add_argument("--unscanned", nargs="*", default=["u_occ_*", "u_rst_*"], help="instance prefixes left off the chains")
arguments = parser.parse_args()

module = netlist.parse(arguments.input)[arguments.top]
connectivity = netlist.Connectivity(module)
skipped = [re.compile(pattern.replace("*", ".*")) for pattern in arguments.unscanned]

# SCAN FLOPS BY DOMAIN
domains = {}
for instance in module.instances:
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", instance.cell)
    if not match or any(pattern.match(instance.name) for pattern in skipped):
        continue
    source, reason = connectivity.clock_source(instance.pins["CLK"], set(arguments.clocks))
    if source is None:
        sys.exit(f"cannot place {instance.name} in a domain: {reason}")
    instance.cell = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    domains.setdefault(source, []).append(instance)

# CHAINS PER DOMAIN
# Chains are shared out in proportion to the flop count, at least one per domain.
total = sum(len(flops) for flops in domains.values())
shares = {name: max(1, round(arguments.chains * len(flops) / total)) for name, flops in domains.items()}
while sum(shares.values()) > arguments.chains:
    largest = max(shares, key=lambda name: shares[name])
    shares[largest] -= 1
while sum(shares.values()) < arguments.chains:
    largest = max(domains, key=lambda name: len(domains[name]) / shares[name])
    shares[largest] += 1

# STITCH
link_count = 0
chain_index = 0
for name in sorted(domains):
    flops = sorted(domains[name], key=lambda instance: instance.name)
    count = shares[name]
    for part in range(count):
        members = flops[part * len(flops) // count:(part + 1) * len(flops) // count]
        previous = f"scan_in[{chain_index}]"
        for flop in members:
            flop.pins["SE"] = "scan_en"
            flop.pins["SI"] = previous
            if not flop.pins.get("QN"):
                link_count += 1
                flop.pins["QN"] = f"scan_link_{link_count}"
                module.wires.append(f"wire scan_link_{link_count};")
            previous = flop.pins["QN"]
        output = f"scan_out[{chain_index}]"
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if netlist.net_key(net) == output:
                    instance.pins[pin] = ""
        module.assigns = [(left, right) for left, right in module.assigns if netlist.net_key(left) != output]
        module.assigns.append((output, previous))
        print(f"chain {chain_index}: {len(members)} flops on {name}")
        chain_index += 1

with open(arguments.output, "w") as handle:
    handle.write(module.text())
