import os
import sys

work, output = sys.argv[1:3]
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
cuts = ["Via1", "Via2", "Via3", "Via4"]


def spef_totals(path):
    # total capacitance (pF) and resistance (kohm) by net
    totals = {}
    units = {"*C_UNIT": None, "*R_UNIT": None}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                key, value, unit = line.split()[:3]
                units[key] = float(value) * {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                current = name
                totals[current] = [float(total) * units["*C_UNIT"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and line.strip():
                totals[current][1] += float(line.split()[3]) * units["*R_UNIT"]
    if None in units.values():
        sys.exit(f"no units in {path}")
    return totals


types = {}
with open(os.path.join(work, "types.tsv")) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"unparsed line in types.tsv: {line.strip()}")
        types[fields[0]] = fields[1]

# a layer's length is its capacitance at 1 pF/um, a cut's count its resistance at 1 kohm
columns = {}
for metal in metals:
    columns[metal] = {name: values[0] for name, values in spef_totals(os.path.join(work, f"basis_{metal}.spef")).items()}
for cut in cuts:
    columns[f"{cut}_cuts"] = {name: values[1] for name, values in spef_totals(os.path.join(work, f"basis_{cut}.spef")).items()}
columns["placement"] = {name: values[0] for name, values in spef_totals(os.path.join(work, "basis_placement.spef")).items()}

names = sorted(columns["Metal2"])
with open(output, "w") as out:
    out.write("\t".join(["net", "type"] + list(columns)) + "\n")
    for name in names:
        if name not in types:
            sys.exit(f"{name} of the estimate is not in the database")
        out.write("\t".join([name, types[name]] + [f"{columns[key].get(name, 0.0):.3f}" for key in columns]) + "\n")
print(f"{len(names)} nets written to {output}")
