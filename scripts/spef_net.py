# Prints the total capacitance and the summed resistance of nets in SPEF files
# Usage: spef_net.py NET SPEF [SPEF ...]
# The resistance is the sum of the net's resistors, which is the whole wire's
# resistance for a trunk net without branches. A SPEF without the net, or a
# net without capacitance or resistors, is an error.
import re
import sys


def read_net(path, net):
    names = {}
    units = {"C": 1.0, "R": 1.0}
    section = None
    found = False
    capacitance = None
    resistance = 0.0
    resistors = 0
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                units["C"] = float(words[1]) * {"FF": 1.0, "PF": 1000.0}[words[2].upper()]
            elif words[0] == "*R_UNIT":
                units["R"] = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                if found:
                    break
                section = "net"
                name = names.get(words[1], words[1]).replace("\\", "")
                found = name == net
                if found:
                    capacitance = float(words[2]) * units["C"]
            elif found and words[0] == "*RES":
                section = "res"
            elif found and words[0] in ("*CAP", "*CONN"):
                section = words[0]
            elif found and section == "res" and words[0] == "*END":
                break
            elif found and section == "res":
                if len(words) != 4 or not re.match(r"^\d+$", words[0]):
                    raise SystemExit(f"{path}: cannot read the resistor line '{line.strip()}' of {net}")
                resistance += float(words[3]) * units["R"]
                resistors += 1
    if capacitance is None:
        raise SystemExit(f"{path}: no net {net}")
    if resistors == 0:
        raise SystemExit(f"{path}: net {net} has no resistor")
    return capacitance, resistance, resistors


net = sys.argv[1]
for path in sys.argv[2:]:
    capacitance, resistance, resistors = read_net(path, net)
    print(f"SPEF net {net}: {capacitance:.1f} fF, {resistance:.0f} ohm over {resistors} resistors, {path}")
