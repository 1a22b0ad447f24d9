import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--memories", nargs="+", required=True, help="kit memory models")
parser.add_argument("--macros", nargs="*", default=[], help="the project's own macro models")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
listing = []

# KIT CELLS
cell_files = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*_RVT_*.v")))
cell_files.append(os.path.join(arguments.cells, "empty.v"))  # tap, fill and decap cells
if len(cell_files) < 2 or not os.path.isfile(cell_files[-1]):
    sys.exit(f"FAIL no cell models in {arguments.cells}")
listing.extend(cell_files)

# OTHER THRESHOLD VOLTAGES
# The kit models RVT cells only. LVT and SLVT cells share their function, so run-time
# copies are renamed. The user primitives are left out of the copies, as they are
# already defined once by the RVT files.
for flavour in ("L", "SL"):
    parts = []
    for path in cell_files:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        parts.append(text)
    target = os.path.join(arguments.out, f"asap7_cells_{flavour}.v")
    with open(target, "w") as handle:
        handle.write("\n".join(parts))
    listing.append(target)

# KIT MEMORIES
# The kit models OR new data into a word on a write. Run-time copies overwrite it, as the
# memory does. Reads while the memory is idle still return X.
for path in arguments.memories:
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
    if count != 1:
        sys.exit(f"FAIL write statement not found in {path}")
    target = os.path.join(arguments.out, os.path.basename(path))
    with open(target, "w") as handle:
        handle.write(text)
    listing.append(target)

# OWN MACROS
for path in arguments.macros:
    if not os.path.isfile(path):
        sys.exit(f"FAIL missing macro model {path}")
    listing.append(os.path.abspath(path))

with open(os.path.join(arguments.out, "models.list"), "w") as handle:
    handle.write("\n".join(listing) + "\n")
print(f"models: {len(listing)} files in {arguments.out}")
