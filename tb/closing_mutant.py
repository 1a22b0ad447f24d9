#!/usr/bin/env python3
# Writes the RTL of the block with the receive packer of port 0 mutated as in design review M8: its
# closing flag is left out of the reset and flush clear. The other seven ports keep the original.
import argparse
import json
import pathlib
import sys


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"closing_mutant: {what}: found {text.count(old)} times")
    return text.replace(old, new)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
files = json.load(open(arguments.design))["files"]
rx_path = next(path for path in files if path.endswith("/port_rx.sv"))
top_path = next(path for path in files if path.endswith("/tavua_ssa.sv"))

rx = pathlib.Path(rx_path).read_text()
rx = replace_once(rx, "module port_rx #(\n", "module port_rx_mutant #(\n  parameter bit MUTATED = 1'b0,\n", "module header")
rx = replace_once(rx, "      in_data        <= 1'b0;\n      closing        <= 1'b0;\n",
                  "      in_data        <= 1'b0;\n      if (!MUTATED)\n        closing <= 1'b0;\n", "closing clear")
(out / "port_rx_mutant.sv").write_text(rx)

top = pathlib.Path(top_path).read_text()
top = replace_once(top, "    port_rx #(\n      .STAGE_BANKS (STAGE_BANKS)\n    ) u_port_rx (",
                   "    port_rx_mutant #(\n      .MUTATED     (p == 0),\n      .STAGE_BANKS (STAGE_BANKS)\n    ) u_port_rx (",
                   "port_rx instance")
(out / "tavua_ssa.sv").write_text(top)

mutated = [str(out / "tavua_ssa.sv") if path == top_path else str(out / "port_rx_mutant.sv") if path == rx_path else path
           for path in files]
(out / "rtl.list").write_text(" ".join(mutated) + "\n")
