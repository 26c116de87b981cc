#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write a shift-mode testbench for them.

usage: scan_shift.py NETLIST OUT_DIR [CHAIN_LIST]

CHAIN_LIST is the flow's chain list (a tab-separated row for each flop, in shift order) or the text
of OpenROAD's report_dft_plan -verbose. The testbench is written to OUT_DIR/scan_shift_tb.sv, and the
traced chains to OUT_DIR/chains.txt.
"""

import re
import sys
from pathlib import Path

TOP = "src_translator"
CLOCKS = ["core_clk", "axi_clk", "rx_clk", "tx_clk"]
RESETS = ["core_rst_n", "axi_rst_n", "rx_rst_n", "tx_rst_n"]
SHIFT_PERIOD_NS = 40.0
INVERTING = re.compile(r"^sg13g2_inv_")
BUFFERING = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d)_")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# An escaped name keeps its backslash, so that \a[3] stays apart from bit 3 of a vector a.
def plain(name):
    return name.strip()


def expression(name):
    return f"{name} " if name.startswith("\\") else name


def read_top(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + TOP + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"no module {TOP} in {path}")
    return match.group(1)


def statements(body):
    # escaped identifiers may hold ';', so split only outside them
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        if character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)


def parse(body):
    ports = {}
    declared = []
    instances = []
    aliases = []
    declaration = re.compile(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
    for statement in statements(body):
        if not statement or statement.startswith("("):
            continue
        head = statement.split()[0]
        if head in ("input", "output"):
            found = declaration.match(statement)
            if not found:
                fail(f"unparsed declaration: {statement[:80]}")
            direction, _, high, low, names = found.groups()
            for name in re.findall(r"\\\S+|[^\s,]+", names):
                name = plain(name)
                declared.append((name, direction, high, low))
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            found = re.match(r"^assign\s+(\\\S+\s|[^=]+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not found:
                fail(f"unparsed assignment: {statement[:80]}")
            aliases.append((plain(found.group(1)), plain(found.group(2))))
            continue
        found = instance.match(statement)
        if not found:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, pins = found.groups()
        instances.append((cell, plain(name), {pin: plain(net) for pin, net in connection.findall(pins)}))
    return ports, declared, instances, aliases


def trace(ports, instances, aliases):
    flops = {}
    loads = {}
    drivers = {}
    tie_nets = set()
    for cell, name, pins in instances:
        if "SCD" in pins and "SCE" in pins:
            flops[name] = (cell, pins)
            loads.setdefault(pins["SCD"], []).append(("flop", name))
            for output in ("Q", "Q_N"):
                if pins.get(output):
                    drivers.setdefault(pins[output], []).append(name)
        elif (BUFFERING.match(cell) or INVERTING.match(cell)) and "A" in pins:
            output = pins.get("X", pins.get("Y"))
            loads.setdefault(pins["A"], []).append(("cell", (output, bool(INVERTING.match(cell)))))
            drivers.setdefault(output, []).append(name)
        else:
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "Q_N", "L_LO", "L_HI"):
                    drivers.setdefault(net, []).append(name)
                if pin in ("L_LO", "L_HI"):
                    tie_nets.add(net)
    for target, source in aliases:
        loads.setdefault(source, []).append(("cell", (target, False)))
        drivers.setdefault(target, []).append(f"assign from {source}")

    scan_in = sorted((int(m.group(1)), p) for p in ports if (m := re.fullmatch(r"\\?scan_in\[(\d+)\]", p)))
    scan_out = {p: int(m.group(1)) for p in ports if (m := re.fullmatch(r"\\?scan_out\[(\d+)\]", p))}
    problems = []
    for port in scan_out:
        if len(drivers.get(port, [])) > 1:
            problems.append(f"{port} has {len(drivers[port])} drivers: {', '.join(drivers[port][:3])}")

    def follow(net, inverted):
        # the flop or scan output reached from net through buffers and inverters
        reached = []
        pending = [(net, inverted)]
        while pending:
            current, parity = pending.pop()
            if current in scan_out:
                reached.append(("out", current, parity))
            for kind, item in loads.get(current, []):
                if kind == "flop":
                    reached.append(("flop", item, parity))
                else:
                    pending.append((item[0], parity ^ item[1]))
        return reached

    chains = []
    used = set()
    for index, port in scan_in:
        members = []
        net = port
        parity = False
        end = None
        while True:
            reached = follow(net, parity)
            if len(reached) != 1:
                problems.append(f"chain from {port} reaches {len(reached)} scan inputs or outputs after "
                                f"{len(members)} flops")
                break
            kind, item, parity = reached[0]
            if kind == "out":
                end = item
                break
            if item in used:
                problems.append(f"chain from {port} runs into {item} twice")
                break
            used.add(item)
            cell, pins = flops[item]
            members.append((item, pins.get("CLK", "")))
            outputs = [(pins[o], o == "Q_N") for o in ("Q", "Q_N") if pins.get(o) and follow(pins[o], False)]
            if len(outputs) != 1:
                problems.append(f"chain from {port} stops at {item}")
                break
            net = outputs[0][0]
            parity ^= outputs[0][1]
        if end is not None and members:
            chains.append({"in": port, "in_index": index, "out": end, "out_index": scan_out[end],
                           "members": members, "inverted": parity})
    # A spare flop keeps its clock on a tie cell until a metal-only fix uses it, and is on no chain.
    # Any other flop with a tied clock still counts as a flop left off the chains.
    spares = {name for name, (cell, pins) in flops.items()
              if name.startswith("spare_") and pins.get("CLK") in tie_nets}
    print(f"spare flops with a tied clock, on no chain: {len(spares)}")
    loose = sorted(set(flops) - used - spares)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, for example {', '.join(loose[:3])}")
    if not chains:
        problems.append("no chain runs from a scan_in to a scan_out port")
    return chains, problems


def read_report(path):
    # the flow's chain list (one row for each flop, in shift order), or report_dft_plan -verbose text
    reported = {}
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if lines and lines[0].split("\t")[:2] == ["chain", "clock"]:
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != 6 or not fields[4].isdigit():
                fail(f"unparsed chain list row: {line}")
            chain, _, scan_in, scan_out, position, instance = fields
            entry = reported.setdefault(chain, {"ports": (scan_in, scan_out), "members": {}})
            entry["members"][int(position)] = instance.replace("\\", "")
        for entry in reported.values():
            positions = sorted(entry["members"])
            if positions != list(range(len(positions))):
                fail(f"chain list positions of {entry['ports'][0]} are not 0 to {len(positions) - 1}")
            entry["members"] = [entry["members"][position] for position in positions]
    else:
        name = None
        for line in lines:
            found = re.match(r"^Scan chain '(.*)' has \d+ cells", line)
            if found:
                name = found.group(1)
                reported[name] = {"ports": None, "members": []}
            elif name is not None and line.startswith("  "):
                reported[name]["members"].append(re.sub(r"\s+\(.*\)$", "", line.strip()).replace("\\", ""))
    if not reported:
        fail(f"no chain found in {path}")
    return list(reported.values())


def compare(chains, reported):
    problems = []
    if len(reported) != len(chains):
        problems.append(f"the chain list has {len(reported)} chains, the netlist has {len(chains)}")
    traced = {tuple(name.replace("\\", "") for name, _ in chain["members"]): chain for chain in chains}
    for entry in reported:
        members = tuple(entry["members"])
        chain = traced.get(members) or (traced.get(tuple(reversed(members))) if entry["ports"] is None else None)
        if chain is None:
            problems.append(f"listed chain from {members[0]} ({len(members)} flops) is not in the netlist in that order")
        elif entry["ports"] is not None and entry["ports"] != (chain["in"].lstrip("\\"), chain["out"].lstrip("\\")):
            problems.append(f"listed chain {entry['ports']} runs from {chain['in']} to {chain['out']} in the netlist")
    return problems


def testbench(declared, chains):
    longest = max(len(chain["members"]) for chain in chains)
    fill = 4 * ((longest + 11) // 4)
    cycles = fill + longest + 8 * len(chains) + 16
    lines = ["// generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, direction, high, low in declared:
        width = "" if high is None else f" [{high}:{low}]"
        lines.append(f"  {'logic' if direction == 'input' else 'wire'}{width} {expression(name)};")
    lines += ["", f"  {TOP} dut ("]
    lines.append(",\n".join(f"    .{expression(name)}({expression(name)})" for name, _, _, _ in declared))
    lines += ["  );", ""]
    lines += [f"  localparam int CHAINS = {len(chains)};", f"  localparam int FILL = {fill};",
              f"  localparam int CYCLES = {cycles};", f"  localparam real PERIOD = {SHIFT_PERIOD_NS};", ""]
    lines += ["  // 0011 repeated, then a walking one at a different place in each chain",
              "  function automatic bit pattern(input int chain, input int cycle);",
              "    if (cycle < FILL)", "      return (cycle % 4) >= 2;",
              "    return cycle - FILL == 3 + 8 * chain;", "  endfunction", ""]
    lines += ["  int failures = 0;", "  int compared = 0;", "  bit expected;", ""]
    lines += ["  initial begin"]
    for name, direction, high, low in declared:
        if direction != "input":
            continue
        value = "'0"
        if name in RESETS or name in ("scan_en", "test_mode"):
            value = "1'b1"
        lines.append(f"    {expression(name)} = {value};")
    lines += ["    for (int cycle = 0; cycle < CYCLES; cycle++) begin"]
    for number, chain in enumerate(chains):
        lines.append(f"      {expression(chain['in'])} = pattern({number}, cycle);")
    lines += ["      #(PERIOD / 2.0);"]
    for number, chain in enumerate(chains):
        length = len(chain["members"])
        out = expression(chain["out"])
        shown = chain["out"].lstrip("\\")
        invert = " ^ 1'b1" if chain["inverted"] else ""
        lines += [f"      if (cycle >= {length}) begin",
                  f"        expected = pattern({number}, cycle - {length}){invert};",
                  "        compared++;",
                  f"        if ({out} !== expected) begin",
                  "          if (failures < 10)",
                  f"            $display(\"SCAN SHIFT FAIL: {shown} ({length} flops) is %b in cycle %0d, expected %b\", "
                  f"{out}, cycle, expected);",
                  "          failures++;", "        end", "      end"]
    lines += ["      " + " ".join(f"{clock} = 1'b1;" for clock in CLOCKS),
              "      #(PERIOD / 2.0);",
              "      " + " ".join(f"{clock} = 1'b0;" for clock in CLOCKS),
              "    end",
              "    if (failures == 0 && compared > 0)",
              "      $display(\"SCAN SHIFT PASS: %0d chains, %0d scan_out bits compared\", CHAINS, compared);",
              "    else",
              "      $display(\"SCAN SHIFT FAIL: %0d of %0d scan_out bits wrong\", failures, compared);",
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: scan_shift.py NETLIST OUT_DIR [CHAIN_LIST]")
    netlist, out = sys.argv[1], Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    ports, declared, instances, aliases = parse(read_top(netlist))
    for needed in CLOCKS + RESETS + ["scan_en", "test_mode"]:
        if needed not in ports:
            fail(f"the netlist has no port {needed}")
    chains, problems = trace(ports, instances, aliases)
    if len(sys.argv) == 4:
        problems += compare(chains, read_report(sys.argv[3]))
    with open(out / "chains.txt", "w") as listing:
        for chain in chains:
            first, clock = chain["members"][0]
            listing.write(f"{chain['in']} {chain['out']} {len(chain['members'])} flops, clock net {clock}"
                          f"{', inverted' if chain['inverted'] else ''}, first {first}\n")
    for chain in chains:
        print(f"chain {chain['in']} -> {chain['out']}: {len(chain['members'])} flops")
    for problem in problems:
        print(f"SCAN SHIFT FAIL: {problem}")
    if chains:
        (out / "scan_shift_tb.sv").write_text(testbench(declared, chains))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
