import re
import sys

GATE = re.compile(
    r"^  clock_gate (\w+) \(\n"
    r"\s*\.clk\s*\((?P<clk>[^)]*)\),\n"
    r"\s*\.enable\s*\((?P<enable>.*?)\),\n"
    r"\s*\.test_enable\s*\((?P<test>[^)]*)\),\n"
    r"\s*\.gclk\s*\((?P<gclk>\w+)\)\n"
    r"\s*\);\n",
    re.MULTILINE | re.DOTALL)


# A register behind a glitch-free clock gate on a single clock loads exactly when the gate's enable
# or test enable was high before the edge, so it is written as a register on the gate's input clock
# with that load enable.
def ungate(text):
    gates = list(GATE.finditer(text))
    for gate in gates:
        clocked = f"always_ff @(posedge {gate['gclk']}) begin"
        if text.count(clocked) != 1:
            sys.exit(f"ungate: {gate['gclk']} clocks {text.count(clocked)} blocks, expected 1")
        text = text.replace(gate.group(0), "")
        text = text.replace(clocked,
                            f"always_ff @(posedge {gate['clk']}) if (({gate['enable']}) || ({gate['test']})) begin")
    if "clock_gate" in text.replace("// clock_gate", ""):
        sys.exit("ungate: a clock_gate instance was not recognised")
    return text, len(gates)


if __name__ == "__main__":
    source, target = sys.argv[1], sys.argv[2]
    text, count = ungate(open(source).read())
    open(target, "w").write(text)
    print(f"ungate: {source}: {count} clock gates written as enables")
