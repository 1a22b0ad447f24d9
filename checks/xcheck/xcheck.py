import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import simulate  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="label of the run in the result line")
parser.add_argument("--top", required=True)
parser.add_argument("--build", required=True, help="folder of the checks' build products")
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("sources", nargs="+", help="RTL files or a netlist")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL xcheck {arguments.name}: {message}")
    sys.exit(1)


run_dir = os.path.join(arguments.build, "xcheck", arguments.name)
os.makedirs(run_dir, exist_ok=True)
with open(os.path.join(run_dir, "check_config.svh"), "w") as handle:
    handle.write(f"`define CHECK_TOP {arguments.top}\n")

sources = list(arguments.sources) + [os.path.join(HERE, "xcheck_port.sv"), os.path.join(HERE, "xcheck_tb.sv")]
log_path = os.path.join(run_dir, "xcheck.log")
status, log = simulate.simulate("xcheck_tb", sources, simulate.model_files(arguments.build),
                                [run_dir], log_path, arguments.timeout)

ports = re.findall(r"^XCHECK (\S+) samples (\d+) unknown (\d+) first_unknown_ns (\S+)$", log, re.M)
unknown = [(name, int(count), first) for name, _, count, first in ports if int(count)]
unsampled = [name for name, samples, _, _ in ports if int(samples) == 0]
if status != 0 or "XCHECK RESULT PASS" not in log or len(ports) != 8:
    if unknown:
        detail = ", ".join(f"{name} unknown in {count} samples from {first} ns" for name, count, first in unknown)
    elif unsampled:
        detail = "never sampled: " + ", ".join(unsampled)
    else:
        detail = simulate.first_error(log, status)
    fail(f"{detail} (log {log_path})")

samples = sum(int(count) for _, count, _, _ in ports)
start = re.search(r"^XCHECK START unknown_ports (\d+)$", log, re.M)
print(f"PASS xcheck {arguments.name}: 8 control outputs known in all {samples} samples "
      f"from 32 cycles after each reset release ({start.group(1) if start else '?'} of 8 unknown before reset)")
