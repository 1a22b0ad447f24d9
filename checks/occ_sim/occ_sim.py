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
parser.add_argument("--netlist", help="flat netlist of the block")
parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources, when no netlist is given")
parser.add_argument("--top", required=True)
parser.add_argument("--core-mux", default="u_occ_core.u_mux.u_mux", help="clock mux instance of the core controller")
parser.add_argument("--phy-mux", default="u_occ_phy.u_mux.u_mux", help="clock mux instance of the phy controller")
parser.add_argument("--build", required=True, help="folder of the checks' build products")
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL occ-sim {arguments.name}: {message}")
    sys.exit(1)


run_dir = os.path.join(arguments.build, "occ_sim", arguments.name)
os.makedirs(run_dir, exist_ok=True)

# OUTPUT PROBES
# On a netlist the controller output is the output pin of its clock mux cell, found by
# instance name, because synthesis and the router rename the nets around it.
if arguments.netlist:
    if not os.path.isfile(arguments.netlist):
        fail(f"missing netlist {arguments.netlist}")
    try:
        modules = netlist.parse(arguments.netlist)
    except (ValueError, IndexError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    instances = {instance.name: instance for instance in modules[arguments.top].instances}
    probes = {}
    for label, name in (("OCC_CORE_OUT", arguments.core_mux), ("OCC_PHY_OUT", arguments.phy_mux)):
        candidates = [key for key in instances if key.replace("/", ".") == name]
        if len(candidates) != 1:
            fail(f"clock mux {name} not found in {arguments.netlist}")
        instance = instances[candidates[0]]
        if "Y" not in instance.pins:
            fail(f"clock mux {name} is a {instance.cell} without an output pin Y")
        probes[label] = f"dut.{netlist.escape(instance.name)}.Y"
    sources = [arguments.netlist]
else:
    if not arguments.rtl:
        fail("neither a netlist nor RTL given")
    probes = {
        "OCC_CORE_OUT": "dut.u_occ_core.clk_out",
        "OCC_PHY_OUT": "dut.u_occ_phy.clk_out",
    }
    sources = list(arguments.rtl)

with open(os.path.join(run_dir, "check_config.svh"), "w") as handle:
    handle.write(f"`define CHECK_TOP {arguments.top}\n")
    for label, path in probes.items():
        handle.write(f"`define {label} {path}\n")

# SIMULATION
sources += [os.path.join(HERE, "occ_monitor.sv"), os.path.join(HERE, "occ_sim_tb.sv")]
log_path = os.path.join(run_dir, "occ_sim.log")
status, log = simulate.simulate("occ_sim_tb", sources, simulate.model_files(arguments.build),
                                [run_dir], log_path, arguments.timeout)
if status != 0:
    errors = re.findall(r"^OCC \S+ ERROR.*$", log, re.M)
    detail = errors[0] if errors else f"simulator ended with {status}"
    fail(f"{detail} (log {log_path})")

figures = re.findall(
    r"^OCC (\S+) captures (\d+) high_ns (\S+) (\S+) spacing_ns (\S+) (\S+) first_pulse_cycles (\S+) unknowns (\d+) errors (\d+)$",
    log, re.M)
if "OCC RESULT PASS" not in log or len(figures) != 2:
    errors = re.findall(r"^OCC \S+ ERROR.*$", log, re.M)
    fail((errors[0] if errors else "no result line") + f" (log {log_path})")

summary = "; ".join(
    f"{name} {captures} captures of 2 pulses, high {high_min}-{high_max} ns, spacing {spacing_min}-{spacing_max} ns, "
    f"first pulse within {first} cycles"
    for name, captures, high_min, high_max, spacing_min, spacing_max, first, _, _ in figures)
print(f"PASS occ-sim {arguments.name}: {summary}")
