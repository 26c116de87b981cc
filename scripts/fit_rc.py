"""Fit per-layer wire resistance and capacitance to an extracted SPEF.

Usage: fit_rc.py LENGTHS SPEF CAP_SCALE RUN OUTPUT
"""
import re
import sys

import numpy as np

lengths_path, spef_path, cap_scale, run, output = sys.argv[1:6]
cap_scale = float(cap_scale)
metals = ["Metal2", "Metal3", "Metal4", "Metal5"]
cuts = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5"}

# routed wire by layer
nets = {}
with open(lengths_path) as table:
    header = table.readline().rstrip("\n").split("\t")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            sys.exit(f"unparsed line in {lengths_path}: {line.strip()}")
        row = dict(zip(header, fields))
        nets[row["net"].replace("\\", "")] = row

# extracted totals by net
names = {}
capacitance = {}
resistance = {}
units = {}
current = None
section = None
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
            key, value, unit = line.split()[:3]
            units[key] = float(value) * {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
        elif line.startswith("*") and section is None and re.match(r"^\*\d+ ", line):
            index, name = line.split(maxsplit=1)
            names[index] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            _, index, total = line.split()
            current = names.get(index, index.replace("\\", ""))
            capacitance[current] = float(total) * units["*C_UNIT"] * cap_scale
            resistance[current] = 0.0
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = "end"
        elif section == "res" and line.strip():
            resistance[current] += float(line.split()[3]) * units["*R_UNIT"]
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "net"

missing = [name for name in nets if name not in capacitance]
if missing:
    sys.exit(f"{len(missing)} routed nets absent from {spef_path}, first {missing[0]}")

# least squares through the origin
# Capacitance is per um on each layer. Resistance has the single-cut via counts as further columns,
# so that the fitted via values can be set beside the cut resistances that extraction uses.
rows = [row for name, row in nets.items() if sum(float(row[m]) for m in metals) > 0]
length = np.array([[float(row[m]) for m in metals] for row in rows])
vias = np.array([[float(row[f"{cut}_cuts"]) for cut in cuts] for row in rows])
cap = np.array([capacitance[row["net"].replace("\\", "")] for row in rows])
res = np.array([resistance[row["net"].replace("\\", "")] for row in rows])

cap_fit, *_ = np.linalg.lstsq(length, cap, rcond=None)
res_design = np.hstack([length, vias])
res_fit, *_ = np.linalg.lstsq(res_design, res, rcond=None)


def residual(design, fit, measured):
    error = design @ fit - measured
    return np.sqrt(np.mean(error ** 2)), np.sum(np.abs(error)) / np.sum(measured), np.sum(error) / np.sum(measured)


cap_rms, cap_abs, cap_bias = residual(length, cap_fit, cap)
res_rms, res_abs, res_bias = residual(res_design, res_fit, res)
print(f"nets fitted {len(rows)}")
for index, metal in enumerate(metals):
    print(f"{metal} capacitance {cap_fit[index]:.5e} pF/um resistance {res_fit[index]:.5e} kohm/um")
for index, cut in enumerate(cuts):
    print(f"{cut} resistance {res_fit[len(metals) + index]:.5e} kohm a single cut")
print(f"capacitance residual rms {cap_rms * 1e3:.3f} fF, {cap_abs * 100:.1f}% of the total in absolute, bias {cap_bias * 100:+.2f}%")
print(f"resistance residual rms {res_rms * 1e3:.2f} ohm, {res_abs * 100:.1f}% of the total in absolute, bias {res_bias * 100:+.2f}%")

# wire averages for the placement estimate
# Each class of net takes the mean of the fitted values over its routed wire, vias included.
averages = {}
for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
    chosen = [i for i, row in enumerate(rows) if row["type"] == kind]
    if not chosen:
        sys.exit(f"no {kind.lower()} nets in {lengths_path}")
    total = length[chosen].sum()
    averages[flag] = ((res_design[chosen] @ res_fit).sum() / total, (length[chosen] @ cap_fit).sum() / total)
    print(f"{kind.lower()} average resistance {averages[flag][0]:.5e} kohm/um capacitance {averages[flag][1]:.5e} pF/um")

with open(output, "w") as rc:
    rc.write(f"# fitted by scripts/fit_rc.py to the slow-corner extraction of {run}\n")
    rc.write("# metal1 carries no routed wire, so it takes the values of metal2\n")
    rc.write(f"set_layer_rc -layer Metal1 -resistance {res_fit[0]:.5E} -capacitance {cap_fit[0]:.5E}\n")
    for index, metal in enumerate(metals):
        rc.write(f"set_layer_rc -layer {metal} -resistance {res_fit[index]:.5E} -capacitance {cap_fit[index]:.5E}\n")
    for flag, (r, c) in averages.items():
        rc.write(f"set_wire_rc {flag} -resistance {r:.5E} -capacitance {c:.5E}\n")
    rc.write("\n")
    for index, cut in enumerate(cuts):
        rc.write(f"set_layer_rc -via {cut} -resistance {res_fit[len(metals) + index]:.5E}\n")
