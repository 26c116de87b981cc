#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

CORE_CLOCK = "core_clk"
AXI_CLOCK = "axi_clk"
CLOCKS = ("core_clk", "axi_clk", "rx_clk", "tx_clk")
CORE_RESET = "core_rst_n"
AXI_RESET = "axi_rst_n"

DIRECTIONS = {
    "core_to_axi": "core reset to axi",
    "axi_to_core": "axi reset to core",
}
KINDS = ("synchronizer", "capture", "qualifier", "configuration", "order_free")
ENTRY_KEYS = {"direction", "kind", "receivers", "sources", "reason"}

# data and asynchronous pins of each flop type
FLOP_DATA = {
    "$dff": ("D",), "$dffe": ("D", "EN"),
    "$adff": ("D",), "$adffe": ("D", "EN"),
    "$aldff": ("D",), "$aldffe": ("D", "EN"),
    "$sdff": ("D", "SRST"), "$sdffe": ("D", "EN", "SRST"), "$sdffce": ("D", "EN", "SRST"),
    "$dffsr": ("D",), "$dffsre": ("D", "EN"),
}
FLOP_ASYNC = {
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}

BITWISE = {"$and", "$or", "$xor", "$xnor"}
UNARY = {"$not", "$pos", "$buf"}
ARITHMETIC = {"$add", "$sub", "$neg"}
WHOLE = {
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
}
SELECTS = {"$mux", "$pmux", "$bwmux", "$bmux", "$demux"}

CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACROS = {"RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"}


def stop(message):
    print(f"FAIL inputs: {message}")
    sys.exit(1)


def macro_clock_pin(pin):
    side = pin.split("_", 1)[0]
    return f"{side}_BIST_CLK" if "_BIST_" in pin else f"{side}_CLK"


def read_list(path):
    try:
        with open(path, "rb") as handle:
            document = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read the list {path}: {error}")
    if set(document) != {"crossing"} or not isinstance(document["crossing"], list):
        stop(f"{path} must hold [[crossing]] entries and nothing else")
    entries = []
    for number, entry in enumerate(document["crossing"], 1):
        if set(entry) != ENTRY_KEYS:
            stop(f"entry {number} of {path} has keys {sorted(entry)}, expected {sorted(ENTRY_KEYS)}")
        if entry["direction"] not in DIRECTIONS or entry["kind"] not in KINDS:
            stop(f"entry {number} of {path} has an unknown direction or kind")
        for key in ("receivers", "sources"):
            if not entry[key] or not all(isinstance(pattern, str) and pattern for pattern in entry[key]):
                stop(f"entry {number} of {path} needs a list of {key}")
        if not isinstance(entry["reason"], str) or len(entry["reason"].split()) < 5:
            stop(f"entry {number} of {path} needs a written reason")
        entry["number"] = number
        entry["used"] = 0
        entries.append(entry)
    return entries


def synthesize(root, design, work):
    files = [os.path.join(root, name) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            stop(f"RTL file {name} not found")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in sorted(MACROS)]
    for name in libraries:
        if not os.path.isfile(name):
            stop(f"Liberty file {name} not found")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_crossings.tcl")
    netlist = os.path.join(work, "netlist.json")
    log = os.path.join(work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, TOP=design["top"], RTL_FILES=" ".join(files), LIBERTY=" ".join(libraries),
                       NETLIST=netlist)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-c", script], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except OSError as error:
        stop(f"cannot run yosys: {error}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        stop(f"yosys ended with exit {result.returncode}, see {log}")
    try:
        with open(netlist) as handle:
            return json.load(handle)["modules"][design["top"]]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the netlist {netlist}: {error}")


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = {}
        self.driver = {}
        self.public = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.ports[bit] = name
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int) and bit not in self.public:
                    self.public[bit] = name
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not (kind in FLOP_DATA or kind in BITWISE or kind in UNARY or kind in ARITHMETIC or kind in WHOLE
                    or kind in SELECTS or kind in CLOCK_GATES or kind in MACROS):
                stop(f"cell {name} of type {kind} is not understood")
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    if isinstance(bit, int):
                        if bit in self.driver:
                            stop(f"net bit {bit} has two drivers, {self.driver[bit][0]} and {name}")
                        self.driver[bit] = (name, pin, index)
        self.dependencies = {}

    # register names without the element index, so that arrays read as one register
    def register(self, name):
        cell = self.cells[name]
        if cell["type"] in MACROS:
            return name
        if name.startswith("$driver$"):
            return re.sub(r"(\[[^]]*\])+$", "", name[len("$driver$"):])
        for bit in cell["connections"]["Q"]:
            if bit in self.public:
                return re.sub(r"(\[[^]]*\])+$", "", self.public[bit])
        return name

    def inputs(self, name):
        cell = self.cells[name]
        return [pin for pin, direction in cell["port_directions"].items() if direction == "input"]

    # input bits that each output bit of a combinational cell depends on
    def cell_dependencies(self, name):
        if name in self.dependencies:
            return self.dependencies[name]
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell["parameters"]

        def signed(pin):
            return int(parameters.get(f"{pin}_SIGNED", "0"), 2) != 0

        def extended(pin, index):
            bits = pins[pin]
            if index < len(bits):
                return [bits[index]]
            return [bits[-1]] if bits and signed(pin) else []

        output = pins["Y"]
        table = []
        for index in range(len(output)):
            if kind in BITWISE:
                table.append(extended("A", index) + extended("B", index))
            elif kind in UNARY:
                table.append(extended("A", index))
            elif kind in ARITHMETIC:
                table.append(pins["A"][:index + 1] + (pins["B"][:index + 1] if "B" in pins else []))
            elif kind == "$mux":
                table.append([pins["A"][index], pins["B"][index]] + pins["S"])
            elif kind == "$bwmux":
                table.append([pins["A"][index], pins["B"][index], pins["S"][index]])
            elif kind == "$pmux":
                width = len(output)
                table.append([pins["A"][index]] + pins["B"][index::width] + pins["S"])
            elif kind == "$bmux":
                width = len(output)
                table.append(pins["A"][index::width] + pins["S"])
            elif kind == "$demux":
                width = len(pins["A"])
                table.append([pins["A"][index % width]] + pins["S"])
            else:
                table.append([bit for pin in self.inputs(name) for bit in pins[pin]])
        self.dependencies[name] = table
        return table

    def is_sequential(self, name):
        kind = self.cells[name]["type"]
        return kind in FLOP_DATA or kind in MACROS

    # clock ports that reach a net through logic and clock gates
    def clock_ports(self, bit, seen=None):
        seen = set() if seen is None else seen
        if not isinstance(bit, int) or bit in seen:
            return set()
        seen.add(bit)
        if bit in self.ports:
            return {self.ports[bit]}
        if bit not in self.driver:
            return set()
        name, pin, index = self.driver[bit]
        kind = self.cells[name]["type"]
        if kind in CLOCK_GATES:
            source = self.cells[name]["connections"][CLOCK_GATES[kind][0]]
            return self.clock_ports(source[0], seen)
        if self.is_sequential(name):
            stop(f"clock net of bit {bit} comes from the register {self.register(name)}")
        found = set()
        for source in self.cell_dependencies(name)[index]:
            found |= self.clock_ports(source, seen)
        return found

    def domain(self, name, pin="CLK"):
        ports = self.clock_ports(self.cells[name]["connections"][pin][0])
        if not ports:
            return None
        if len(ports) != 1 or next(iter(ports)) not in CLOCKS:
            stop(f"{self.register(name)} is clocked by {sorted(ports)}")
        return next(iter(ports))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--list", default="scripts/reset_crossings.toml")
    parser.add_argument("--work", default="build/checks/reset_crossings")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        stop(f"cannot read {arguments.design}: {error}")
    entries = read_list(arguments.list)
    os.makedirs(arguments.work, exist_ok=True)
    netlist = Netlist(synthesize(arguments.root, design, arguments.work))
    cells = netlist.cells

    # clock domain of every register, and of every macro pin
    domains = {}
    for name, cell in cells.items():
        if cell["type"] in FLOP_DATA:
            domains[name] = netlist.domain(name)
            if domains[name] is None:
                stop(f"register {netlist.register(name)} has no clock")

    # ports whose assertion clears a register at once, followed through reset synchronizers
    async_memo = {}

    def async_ports(name):
        if name in async_memo:
            return async_memo[name]
        async_memo[name] = set()
        kind = cells[name]["type"]
        found = set()
        stack = [bit for pin in FLOP_ASYNC.get(kind, ()) for bit in cells[name]["connections"][pin]]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in netlist.ports:
                found.add(netlist.ports[bit])
            elif bit in netlist.driver:
                driver, _, index = netlist.driver[bit]
                if netlist.is_sequential(driver):
                    if cells[driver]["type"] in FLOP_DATA:
                        found |= async_ports(driver)
                else:
                    stack.extend(netlist.cell_dependencies(driver)[index])
        async_memo[name] = found
        return found

    def source_class(name):
        kind = cells[name]["type"]
        if kind not in FLOP_ASYNC:
            return None
        pins = cells[name]["connections"]
        if kind.startswith("$aldff") and pins["AD"] == pins["Q"]:
            return None
        if domains[name] == CORE_CLOCK and CORE_RESET in async_ports(name):
            return "core_to_axi"
        if domains[name] == AXI_CLOCK and AXI_RESET in async_ports(name):
            return "axi_to_core"
        return None

    # registers behind each net through combinational logic, kept only where they clear at once
    empty = frozenset()
    memo = {}

    def sources(start):
        if not isinstance(start, int):
            return empty
        stack = [(start, False)]
        open_bits = set()
        while stack:
            bit, expanded = stack.pop()
            if not isinstance(bit, int):
                continue
            if expanded:
                name, _, index = netlist.driver[bit]
                found = set()
                for source in netlist.cell_dependencies(name)[index]:
                    if isinstance(source, int):
                        found |= memo[source]
                memo[bit] = frozenset(found) if found else empty
                open_bits.discard(bit)
                continue
            if bit in memo:
                continue
            if bit in open_bits:
                stop(f"combinational loop through {netlist.public.get(bit, bit)}")
            if bit not in netlist.driver:
                memo[bit] = empty
                continue
            name, _, index = netlist.driver[bit]
            if netlist.is_sequential(name):
                crossing = source_class(name) if cells[name]["type"] in FLOP_DATA else None
                memo[bit] = frozenset({(crossing, netlist.register(name))}) if crossing else empty
                continue
            open_bits.add(bit)
            stack.append((bit, True))
            for source in netlist.cell_dependencies(name)[index]:
                if isinstance(source, int) and source not in memo:
                    stack.append((source, False))
        return memo[start]

    # receiving registers and macros, with the domain of each data pin
    receivers = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in FLOP_DATA:
            bits = [bit for pin in FLOP_DATA[kind] for bit in cell["connections"][pin]]
            receivers.append((netlist.register(name), domains[name], bits))
        elif kind in MACROS:
            for pin in netlist.inputs(name):
                if pin.endswith("CLK"):
                    continue
                bits = [bit for bit in cell["connections"][pin] if isinstance(bit, int)]
                if bits:
                    receivers.append((name, netlist.domain(name, macro_clock_pin(pin)), bits))

    wanted = {AXI_CLOCK: "core_to_axi", CORE_CLOCK: "axi_to_core"}
    crossings = {}
    counted = {AXI_CLOCK: set(), CORE_CLOCK: set()}
    for receiver, domain, bits in receivers:
        if domain not in wanted:
            continue
        counted[domain].add(receiver)
        for bit in bits:
            for crossing, source in sources(bit):
                if crossing == wanted[domain]:
                    crossings.setdefault((crossing, receiver, source), None)
    if not counted[AXI_CLOCK] or not counted[CORE_CLOCK]:
        stop("the netlist has no registers on axi_clk or on core_clk")

    def allowed(crossing, receiver, source):
        for entry in entries:
            if entry["direction"] != crossing:
                continue
            if any(fnmatch.fnmatchcase(receiver, pattern) for pattern in entry["receivers"]) and \
                    any(fnmatch.fnmatchcase(source, pattern) for pattern in entry["sources"]):
                entry["used"] += 1
                return entry
        return None

    failures = []
    for crossing, receiver, source in sorted(crossings):
        entry = allowed(crossing, receiver, source)
        if entry is None:
            failures.append(f"FAIL {DIRECTIONS[crossing]}: {receiver} <- {source}")
    for entry in entries:
        if entry["used"] == 0:
            failures.append(f"FAIL list: entry {entry['number']} ({entry['kind']}, {', '.join(entry['sources'])}) "
                            "allows no crossing")
        else:
            print(f"allowed by entry {entry['number']} ({entry['kind']}, {', '.join(entry['sources'])}): "
                  f"{entry['used']} crossings")
    for line in failures:
        print(line)
    print(f"reset crossings: {len(counted[AXI_CLOCK])} axi and {len(counted[CORE_CLOCK])} core registers checked, "
          f"{len(crossings)} crossings from registers cleared at once, {len(failures)} failures")
    if failures:
        print("FAIL reset crossings")
        sys.exit(1)
    print("PASS reset crossings")


if __name__ == "__main__":
    try:
        main()
    except (KeyError, IndexError, ValueError, TypeError) as error:
        stop(f"the netlist could not be read as expected: {error!r}")
