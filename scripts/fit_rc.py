import argparse
import sys

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--estimate", required=True, help="table of grt_lengths.py")
parser.add_argument("--routed", help="table of wire_lengths.py")
parser.add_argument("--spef", required=True, help="extraction of the routed database")
parser.add_argument("--cap-scale", type=float, required=True, help="capacitance scale of the corner")
parser.add_argument("--run", required=True, help="what was fitted, for the comment")
parser.add_argument("--output", required=True)
args = parser.parse_args()

metals = ["Metal2", "Metal3", "Metal4", "Metal5"]
cuts = ["Via1", "Via2", "Via3", "Via4"]


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"unparsed line in {path}: {line.strip()}")
            row = dict(zip(header, fields))
            rows[plain(row["net"])] = row
    return rows


def read_spef(path, scale):
    # total capacitance (pF) and resistance (kohm) by net
    names = {}
    totals = {}
    units = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                key, value, unit = line.split()[:3]
                units[key] = float(value) * {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif current is None and section is None and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = plain(name.strip())
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                current = names.get(index, plain(index))
                totals[current] = [float(total) * units["*C_UNIT"] * scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and line.strip():
                totals[current][1] += float(line.split()[3]) * units["*R_UNIT"]
    return totals


def fit(design, measured):
    values, *_ = np.linalg.lstsq(design, measured, rcond=None)
    error = design @ values - measured
    residual = (np.sqrt(np.mean(error ** 2)), np.sum(np.abs(error)) / np.sum(measured), np.sum(error) / np.sum(measured))
    return values, residual


def columns(rows, names, keys):
    return np.array([[float(rows[name][key]) for key in keys] for name in names])


def report_residual(label, residual, unit, factor):
    rms, absolute, bias = residual
    print(f"{label} residual rms {rms * factor:.2f} {unit}, {absolute * 100:.1f}% of the total in absolute, "
          f"bias {bias * 100:+.1f}%")


extracted = read_spef(args.spef, args.cap_scale)
estimate = read_table(args.estimate)
missing = [name for name in estimate if name not in extracted]
if missing:
    sys.exit(f"{len(missing)} estimated nets absent from {args.spef}, first {missing[0]}")
names = [name for name in estimate if float(estimate[name]["placement"]) > 0 or
         sum(float(estimate[name][metal]) for metal in metals) > 0]
capacitance = np.array([extracted[name][0] for name in names])
resistance = np.array([extracted[name][1] for name in names])
print(f"nets fitted {len(names)}")

# layer values for the global-route estimate
# They are fitted to the estimate's own lengths, not to the routed ones. The estimate runs each pin
# to the middle of its routing cell on Metal2 and counts a Via1 there as well as on the route, so
# a short net reads up to twice its routed wire.
lengths = columns(estimate, names, metals)
counts = columns(estimate, names, [f"{cut}_cuts" for cut in cuts])
cap_values, cap_residual = fit(lengths, capacitance)
res_values, res_residual = fit(np.hstack([lengths, counts]), resistance)
for index, metal in enumerate(metals):
    print(f"{metal} capacitance {cap_values[index]:.5e} pF/um resistance {res_values[index]:.5e} kohm/um")
for index, cut in enumerate(cuts):
    print(f"{cut} resistance {res_values[len(metals) + index]:.5e} kohm")
report_residual("capacitance", cap_residual, "fF", 1e3)
report_residual("resistance", res_residual, "ohm", 1e3)

# wire averages for the placement estimate
averages = {}
for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
    chosen = [index for index, name in enumerate(names) if estimate[name]["type"] == kind]
    if not chosen:
        sys.exit(f"no {kind.lower()} nets in {args.estimate}")
    placement = columns(estimate, [names[index] for index in chosen], ["placement"])
    cap_average, cap_fit = fit(placement, capacitance[chosen])
    res_average, res_fit = fit(placement, resistance[chosen])
    averages[flag] = (res_average[0], cap_average[0])
    print(f"{kind.lower()} nets {len(chosen)} placement average resistance {res_average[0]:.5e} kohm/um "
          f"capacitance {cap_average[0]:.5e} pF/um")
    report_residual(f"{kind.lower()} capacitance", cap_fit, "fF", 1e3)
    report_residual(f"{kind.lower()} resistance", res_fit, "ohm", 1e3)

# the routed wires themselves
if args.routed:
    routed = read_table(args.routed)
    chosen = [name for name in routed if name in extracted and sum(float(routed[name][m]) for m in metals) > 0]
    routed_lengths = columns(routed, chosen, metals)
    routed_counts = columns(routed, chosen, [f"{cut}_cuts" for cut in cuts])
    routed_cap, routed_cap_residual = fit(routed_lengths, np.array([extracted[name][0] for name in chosen]))
    routed_res, routed_res_residual = fit(np.hstack([routed_lengths, routed_counts]),
                                          np.array([extracted[name][1] for name in chosen]))
    print(f"routed wires, nets {len(chosen)}")
    for index, metal in enumerate(metals):
        print(f"routed {metal} capacitance {routed_cap[index]:.5e} pF/um resistance {routed_res[index]:.5e} kohm/um "
              f"length {routed_lengths[:, index].sum():.0f} um, estimated {lengths[:, index].sum():.0f} um")
    for index, cut in enumerate(cuts):
        print(f"routed {cut} resistance {routed_res[len(metals) + index]:.5e} kohm a single cut, "
              f"cuts {routed_counts[:, index].sum():.0f}, estimated {counts[:, index].sum():.0f}")
    report_residual("routed capacitance", routed_cap_residual, "fF", 1e3)
    report_residual("routed resistance", routed_res_residual, "ohm", 1e3)

with open(args.output, "w") as rc:
    rc.write(f"# fitted by scripts/fit_rc.py to the slow-corner extraction of {args.run}\n")
    rc.write("# metal1 carries no wire in the estimate, so it takes the values of metal2\n")
    rc.write(f"set_layer_rc -layer Metal1 -resistance {res_values[0]:.5E} -capacitance {cap_values[0]:.5E}\n")
    for index, metal in enumerate(metals):
        rc.write(f"set_layer_rc -layer {metal} -resistance {res_values[index]:.5E} -capacitance {cap_values[index]:.5E}\n")
    for flag, (res_average, cap_average) in averages.items():
        rc.write(f"set_wire_rc {flag} -resistance {res_average:.5E} -capacitance {cap_average:.5E}\n")
    rc.write("\n")
    for index, cut in enumerate(cuts):
        rc.write(f"set_layer_rc -via {cut} -resistance {res_values[len(metals) + index]:.5E}\n")
