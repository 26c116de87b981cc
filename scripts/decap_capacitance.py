#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
FREQUENCIES = ("10e6", "137.5e6")
EPSILON_0 = 8.8541878128e-12

# model library section, supply and temperature of the kit's Liberty corners
CORNERS = (
    ("typ", "mos_tt", 1.2, 25),
    ("slow", "mos_ss", 1.08, 125),
)

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
parser = argparse.ArgumentParser()
parser.add_argument("--cdl", default=f"{flow_home}/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl")
parser.add_argument("--lef", default=f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
parser.add_argument("--models", default=f"{pdk_root}/ihp-sg13g2/libs.tech/ngspice")
parser.add_argument("--ngspice", default=os.environ.get("NGSPICE", "ngspice"))
parser.add_argument("--work", default="build/decap")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"{what} not readable: {error}")


# tools and models
arguments.models = os.path.abspath(arguments.models)
ngspice = shutil.which(arguments.ngspice)
if ngspice is None:
    fail(f"ngspice not found: {arguments.ngspice}")
corner_library = os.path.join(arguments.models, "models", "cornerMOSlv.lib")
parameter_library = os.path.join(arguments.models, "models", "sg13g2_moslv_parm.lib")
for path in (corner_library, parameter_library):
    if not os.path.isfile(path):
        fail(f"ngspice models not found: {path}")
osdi_modules = [os.path.join(arguments.models, "osdi", name) for name in ("psp103.osdi", "psp103_nqs.osdi")]
for path in osdi_modules:
    if not os.path.isfile(path):
        fail(f"PSP OSDI module not found: {path}")

corner_text = read(corner_library, "corner library")
for name, section, supply, temperature in CORNERS:
    if not re.search(rf"^\.LIB\s+{section}\s*$", corner_text, re.M | re.I):
        fail(f"corner {section} not in {corner_library}")

# cell netlists and sizes
cdl = read(arguments.cdl, "CDL")
lef = read(arguments.lef, "LEF")
cells = {}
for cell in CELLS:
    match = re.search(rf"^\.SUBCKT\s+{cell}\s+(.*?)\n(.*?)^\.ENDS", cdl, re.M | re.S | re.I)
    if match is None:
        fail(f"{cell} not in {arguments.cdl}")
    ports = match.group(1).split()
    devices = [line.split() for line in match.group(2).splitlines() if line[:1] in ("M", "m")]
    if sorted(ports) != ["VDD", "VSS"] or not devices:
        fail(f"{cell} in {arguments.cdl} is not a two-rail cell with transistors")

    # Each gate must sit on one rail with the channel and bulk on the other, otherwise the cell is
    # not a decap and ngspice still returns a small capacitance through the floating gate.
    for device in devices:
        drain, gate, source, bulk = device[1:5]
        other = {"VDD": "VSS", "VSS": "VDD"}.get(gate)
        if other is None or {drain, source, bulk} != {other}:
            fail(f"gate of {device[0]} in {cell} is not tied to the other rail ({' '.join(device[1:5])})")

    size = re.search(rf"^MACRO\s+{cell}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M | re.S)
    if size is None:
        fail(f"no SIZE for {cell} in {arguments.lef}")
    cells[cell] = {
        "subckt": match.group(0),
        "devices": devices,
        "area": float(size.group(1)) * float(size.group(2)),
    }


# The kit's transistors are subcircuits around the PSP model, so the CDL's M cards become X cards.
def deck(cell, section, supply, temperature):
    subckt = re.sub(r"^M", "XM", cells[cell]["subckt"], flags=re.M | re.I)
    frequency_list = " ".join(FREQUENCIES)
    return f"""{cell} supply capacitance, {section}, {supply} V, {temperature} C
.lib {corner_library} {section}
{subckt}
.temp {temperature}
vsupply vdd 0 dc {supply} ac 1
xcell vdd 0 {cell}
.control
pre_osdi {' '.join(osdi_modules)}
foreach point {frequency_list}
  ac lin 1 $point $point
  let capacitance = -imag(i(vsupply)) / (2 * pi * real(frequency))
  echo "capacitance $point $&capacitance"
end
.endc
.end
"""


# simulation
os.makedirs(arguments.work, exist_ok=True)
results = []
for cell in CELLS:
    for name, section, supply, temperature in CORNERS:
        deck_path = os.path.join(arguments.work, f"{cell}_{name}.cir")
        log_path = os.path.join(arguments.work, f"{cell}_{name}.log")
        with open(deck_path, "w") as file:
            file.write(deck(cell, section, supply, temperature))
        try:
            run = subprocess.run([ngspice, "-b", "-n", deck_path], capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"ngspice did not run on {deck_path}: {error}")
        output = run.stdout + run.stderr
        with open(log_path, "w") as file:
            file.write(output)

        # ngspice exits 0 after an error in a control block, so its output is searched as well
        errors = [line for line in output.splitlines() if re.match(r"\s*(error|fatal)", line, re.I)]
        if run.returncode != 0 or errors:
            fail(f"simulation of {deck_path} failed (exit {run.returncode}): {'; '.join(errors[:3])}, see {log_path}")

        lines = re.findall(r"^capacitance\s+(\S+)\s+(\S+)\s*$", output, re.M)
        if [line[0] for line in lines] != list(FREQUENCIES):
            fail(f"no capacitance for every frequency in {log_path}")
        for frequency, value in lines:
            try:
                capacitance = float(value)
            except ValueError:
                fail(f"capacitance {value!r} not a number in {log_path}")
            if not math.isfinite(capacitance) or capacitance <= 0:
                fail(f"capacitance {value} not positive in {log_path}")
            print(f"{cell} {name}: capacitance {frequency} {value}")
            results.append((cell, name, supply, temperature, float(frequency), capacitance * 1e15))

# results
print()
print(f"{'cell':16} {'corner':6} {'supply':>6} {'temp':>5} {'frequency':>10} {'C (fF)':>8} {'area (um2)':>10} {'fF/um2':>7}")
for cell, name, supply, temperature, frequency, capacitance in results:
    area = cells[cell]["area"]
    print(f"{cell:16} {name:6} {supply:6.2f} {temperature:5d} {frequency / 1e6:6.1f} MHz {capacitance:8.2f} "
          f"{area:10.4f} {capacitance / area:7.3f}")

# gate oxide estimate
parameters = read(parameter_library, "model parameters")
oxide = {}
for device in ("nmos", "pmos"):
    model = re.search(rf"^\.model\s+sg13g2_lv_{device}_psp\s.*?(?=^\.model|\Z)", parameters, re.M | re.S)
    thickness = model and re.search(r"\btoxo\s*=\s*'?([\d.eE+-]+)", model.group(0))
    permittivity = model and re.search(r"\bepsroxo\s*=\s*([\d.eE+-]+)", model.group(0))
    if not (thickness and permittivity):
        fail(f"no toxo or epsroxo for sg13g2_lv_{device}_psp in {parameter_library}")
    oxide[device] = EPSILON_0 * float(permittivity.group(1)) / float(thickness.group(1)) * 1e3
    print(f"\noxide estimate: sg13g2_lv_{device} toxo {thickness.group(1)} m, epsroxo {permittivity.group(1)}, "
          f"{oxide[device]:.2f} fF/um2", end="")
print()

units = {"n": 1e-3, "u": 1.0}
for cell in CELLS:
    total = 0.0
    for device in cells[cell]["devices"]:
        values = dict(field.split("=", 1) for field in device[6:] if "=" in field)
        sizes = []
        for key in ("w", "l", "m"):
            size = re.fullmatch(r"([\d.]+)([nu]?)", values.get(key, ""))
            if size is None:
                fail(f"size {key} of {device[0]} in {cell} not parsed")
            sizes.append(float(size.group(1)) * units.get(size.group(2), 1.0))
        kind = "nmos" if "nmos" in device[5] else "pmos"
        total += sizes[0] * sizes[1] * sizes[2] * oxide[kind]
    area = cells[cell]["area"]
    print(f"oxide estimate: {cell} {total:.2f} fF, {total / area:.3f} fF/um2")
