#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

# TARGETS
GATED_PERCENT_MIN = 90.0
ALWAYS_CLOCKED_MAX = 64

# CELL CLASSES
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MUX = re.compile(r"^sg13g2_mux")
PAD = re.compile(r"^sg13g2_IOPad")
MACRO = re.compile(r"^RM_IHPSG13")
MACRO_CLOCK = re.compile(r"^[AB]_(BIST_)?CLK$")

CLOCK_PORTS = ["clk", "host_clk", "spi_sclk", "scan_clk"]
FUNCTIONAL_CLOCKS = ["clk", "host_clk", "spi_sclk"]
FUNCTIONAL = {"test_mode": "0", "scan_en": "0"}

# UNITS AND THEIR ROOT GATES
# The master gate stands ahead of every root gate of the cluster, so the gates behind it count as root gates.
MASTER = "u_core.u_clkrst.u_master_gate.u_cell"
ROOT = "u_core.u_clkrst.g_unit_gate[{}].u_gate.u_cell"
UNITS = {
    "u_core.u_adc": [ROOT.format(0)],
    "u_core.u_ppf": [ROOT.format(1)],
    "u_core.u_fft": [ROOT.format(2)],
    "u_core.u_pwr": [ROOT.format(3)],
    "u_core.u_corr": [ROOT.format(4)],
    "u_core.u_det": [ROOT.format(5)],
    "u_core.u_dmd": [ROOT.format(6)],
    "u_core.u_ofifo": [ROOT.format(7), "u_core.u_clkrst.u_host_gate.u_cell"],
    "u_core.u_cfg": [ROOT.format(8)],
    "u_core.u_mbist": [ROOT.format(9)],
    "u_core.u_seq": [ROOT.format(10)],
    "u_core.u_spi": ["u_core.u_clkrst.u_spi_gate.u_cell"],
}
ROOT_UNIT = {gate: unit for unit, gates in UNITS.items() for gate in gates}
CLUSTER = "u_core.u_clkrst"
WRAPPER = re.compile(r"^u_core\.(u_sram_\w+|g_history\[\d+\]\.u_sram_h)$")
UNIT_NAME = re.compile(r"^(u_core\.(?:g_history\[\d+\]\.u_sram_h|u_[A-Za-z0-9_]+))\.")


def below_master(gates):
    return tuple(gate for gate in gates if gate != MASTER)


def unit_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


class ClockTrace:
    def __init__(self, design):
        self.design = design
        self.mode = {}
        self.clock_nets = set()
        self.memo = {}
        self.resolved_muxes = set()
        self.clock_on_select = set()
        self.port_nets = {design.net(bit) for bit in design.port_bits}
        for port, value in FUNCTIONAL.items():
            if port in design.ports:
                self.mode[design.net(port)] = value
        self.mark_clock_nets()

    # FUNCTIONAL-MODE VALUES THROUGH PADS, BUFFERS AND INVERTERS
    def mode_value(self, net, depth=0):
        constant = self.design.value(net)
        if constant is not None:
            return constant
        if net in self.mode:
            return self.mode[net]
        driver = self.design.driver.get(net)
        if driver is None or depth > 64:
            return None
        cell, _ = driver
        if PAD.match(cell.type) and "pad" in cell.pins:
            return self.mode_value(self.design.pin_net(cell, "pad"), depth + 1)
        if BUFFER.match(cell.type):
            value = self.mode_value(self.design.pin_net(cell, "A"), depth + 1)
            if value in ("0", "1") and cell.type.startswith("sg13g2_inv"):
                return "1" if value == "0" else "0"
            return value
        if cell.type.startswith("sg13g2_tie"):
            return "1" if "L_HI" in cell.pins else "0"
        return None

    def mux_inputs(self, cell):
        if cell.type.startswith("sg13g2_mux4"):
            select = [self.mode_value(self.design.pin_net(cell, pin)) for pin in ("S0", "S1")]
            if None not in select and "x" not in select:
                self.resolved_muxes.add(cell.name)
                return [f"A{int(select[0]) + 2 * int(select[1])}"]
            return ["A0", "A1", "A2", "A3"]
        select = self.mode_value(self.design.pin_net(cell, "S"))
        if select in ("0", "1"):
            self.resolved_muxes.add(cell.name)
            return ["A" + select]
        return ["A0", "A1"]

    def outputs(self, cell):
        pins = self.design.directions[cell.type]
        return [self.design.pin_net(cell, pin) for pin in cell.pins if pins.get(pin) == "output" and cell.pins[pin]]

    # CLOCK NETS FORWARD FROM THE CLOCK PORTS
    def mark_clock_nets(self):
        queue = [self.design.net(port) for port in CLOCK_PORTS if port in self.design.ports]
        self.clock_nets.update(queue)
        while queue:
            net = queue.pop()
            for cell, pin in self.design.loads.get(net, []):
                if FLOP.match(cell.type) or LATCH.match(cell.type) or MACRO.match(cell.type):
                    continue
                if GATE.match(cell.type):
                    targets = [self.design.pin_net(cell, "GCLK")] if pin == "CLK" else []
                elif MUX.match(cell.type):
                    if pin.startswith("S"):
                        self.clock_on_select.add(cell.name)
                        targets = []
                    else:
                        targets = self.outputs(cell) if pin in self.mux_inputs(cell) else []
                elif PAD.match(cell.type):
                    targets = [self.design.pin_net(cell, "p2c")] if pin == "pad" and "p2c" in cell.pins else []
                else:
                    targets = self.outputs(cell)
                for target in targets:
                    if target is not None and target not in self.clock_nets:
                        self.clock_nets.add(target)
                        queue.append(target)

    # PATHS BACK FROM A CLOCK PIN
    def paths(self, net):
        """Every way back to a source, each as (gates nearest first, source, combining cells)."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = [((), "loop", ())]
        result = self.trace(net)
        self.memo[net] = result
        return result

    def trace(self, net):
        design = self.design
        for port in CLOCK_PORTS:
            if port in design.ports and design.net(port) == net:
                return [((), port, ())]
        if design.value(net) is not None:
            return [((), "constant " + design.value(net), ())]
        driver = design.driver.get(net)
        if driver is None:
            if net in self.port_nets:
                return [((), "port " + net, ())]
            return [((), "undriven " + net, ())]
        cell, pin = driver
        if PAD.match(cell.type) and "pad" in cell.pins:
            return self.paths(design.pin_net(cell, "pad"))
        if BUFFER.match(cell.type):
            return self.paths(design.pin_net(cell, "A"))
        if GATE.match(cell.type):
            return [((cell.name,) + gates, source, through)
                    for gates, source, through in self.paths(design.pin_net(cell, "CLK"))]
        if MUX.match(cell.type):
            result = []
            for data in self.mux_inputs(cell):
                result += self.paths(design.pin_net(cell, data))
            return result
        if FLOP.match(cell.type) or LATCH.match(cell.type) or MACRO.match(cell.type):
            return [((), "generated by " + cell.name, ())]
        clock_inputs = [design.pin_net(cell, name) for name in cell.pins
                        if design.direction(cell, name) == "input" and design.pin_net(cell, name) in self.clock_nets]
        if not clock_inputs:
            return [((), "logic " + cell.name, ())]
        result = []
        for clock in clock_inputs:
            result += [(gates, source, (cell.name,) + through) for gates, source, through in self.paths(clock)]
        return result


def clock_pin(cell):
    if FLOP.match(cell.type):
        return "CLK"
    return "GATE_N" if "GATE_N" in cell.pins else "GATE"


def enable_state(design, trace, gate):
    """'on' when the enable is constant or registered from a constant, 'off' likewise, else 'live'."""
    test = trace.mode_value(design.pin_net(gate, "SCE")) if "SCE" in gate.pins else "0"
    if test == "1":
        return "on"
    net = design.pin_net(gate, "GATE")
    value = trace.mode_value(net)
    if value in ("0", "1"):
        return "on" if value == "1" else "off"
    inverted = False
    driver = design.driver.get(net)
    while driver is not None and BUFFER.match(driver[0].type):
        inverted ^= driver[0].type.startswith("sg13g2_inv")
        driver = design.driver.get(design.pin_net(driver[0], "A"))
    if driver is not None and FLOP.match(driver[0].type) and driver[1] == "Q":
        value = trace.mode_value(design.pin_net(driver[0], "D"))
        if value in ("0", "1"):
            return "on" if (value == "1") != inverted else "off"
    return "live"


def break_netlist(source, target, bypass=None, detach=None):
    """Bypass a gate (its loads move to its clock input) or move a gate onto the clock ahead of its root."""
    design = netlist_reader.read(source)
    trace = ClockTrace(design)
    cells = {cell.name: cell for cell in design.cells}
    name = bypass or detach
    if name not in cells or not GATE.match(cells[name].type):
        sys.exit(f"no clock gate named {name}")
    gate = cells[name]
    text = Path(source).read_text()
    if bypass:
        output = design.pin_net(gate, "GCLK")
        clock = design.pin_net(gate, "CLK")
        loads = [(cell, pin) for cell, pin in design.loads.get(output, [])]
        for cell, pin in loads:
            text = netlist_reader.rewrite_pin(text, cell.name, pin, netlist_reader.reference(clock, design.vectors))
        print(f"bypassed {name}: {len(loads)} loads moved from {output} to {clock}")
    else:
        paths = trace.paths(design.pin_net(gate, "CLK"))
        roots = {below_master(gates)[-1] for gates, _, _ in paths if below_master(gates)}
        if len(roots) != 1:
            sys.exit(f"{name} is not behind exactly one root gate")
        clock = design.pin_net(cells[roots.pop()], "CLK")
        text = netlist_reader.rewrite_pin(text, name, "CLK", netlist_reader.reference(clock, design.vectors))
        print(f"moved {name} onto {clock}, ahead of its root gate")
    Path(target).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--bypass", metavar="GATE", help="write a copy with this gate bypassed and stop")
    parser.add_argument("--detach", metavar="GATE", help="write a copy with this gate moved off its root and stop")
    parser.add_argument("--out", metavar="NETLIST", help="file for --bypass or --detach")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    if arguments.bypass or arguments.detach:
        if not arguments.out:
            sys.exit("--bypass and --detach need --out")
        return break_netlist(arguments.netlist, arguments.out, arguments.bypass, arguments.detach)

    try:
        design = netlist_reader.read(arguments.netlist)
    except (netlist_reader.NetlistError, OSError) as error:
        print(f"GATING FAIL: {error}")
        return 1
    trace = ClockTrace(design)
    failures = []

    def check(condition, words):
        print(("  ok    " if condition else "  FAIL  ") + words)
        if not condition:
            failures.append(words)

    flops = [cell for cell in design.cells if FLOP.match(cell.type)]
    latches = [cell for cell in design.cells if LATCH.match(cell.type)]
    gates = [cell for cell in design.cells if GATE.match(cell.type)]
    macros = [cell for cell in design.cells if MACRO.match(cell.type)]
    gate_cells = {cell.name: cell for cell in gates}
    enable = {cell.name: enable_state(design, trace, cell) for cell in gates}
    effective = {name for name, state in enable.items() if state == "live"}

    # GATES
    gate_paths = {cell.name: trace.paths(design.pin_net(cell, "CLK")) for cell in gates}
    root_gates = sorted(name for name, paths in gate_paths.items()
                        if name != MASTER and all(not below_master(gates) for gates, _, _ in paths))
    leaf_gates = sorted(set(gate_paths) - set(root_gates) - {MASTER})

    # FLOPS
    records = []
    for cell in flops + latches:
        paths = trace.paths(design.pin_net(cell, clock_pin(cell)))
        common = set.intersection(*(set(gates) for gates, _, _ in paths))
        gated = all(any(gate in effective for gate in gates) for gates, _, _ in paths)
        nearest = next((gate for gate in paths[0][0] if gate in common), None)
        roots = {below_master(gates)[-1] for gates, _, _ in paths if below_master(gates)}
        sources = sorted({source for _, source, _ in paths})
        named = unit_of(cell.name)
        if nearest is None:
            unit = named or "u_core"
        elif nearest in ROOT_UNIT:
            unit = ROOT_UNIT[nearest]
        else:
            unit = unit_of(nearest + ".") or "u_core"
        by_clock = unit != named
        records.append({
            "cell": cell, "paths": paths, "common": common, "gated": gated, "roots": roots, "nearest": nearest,
            "sources": sources, "named": named, "unit": unit, "by_clock": by_clock,
            "latch": LATCH.match(cell.type) is not None,
        })
    flop_records = [record for record in records if not record["latch"]]
    latch_records = [record for record in records if record["latch"]]

    print(f"CLOCK GATING {design.module}  {arguments.netlist}")
    print(f"functional mode: {', '.join(f'{port}={value}' for port, value in FUNCTIONAL.items())}; "
          f"{len(trace.resolved_muxes)} clock muxes resolved by it: {', '.join(sorted(trace.resolved_muxes))}")
    source_count = Counter(tuple(record["sources"]) for record in flop_records)
    print("clock sources: " + ", ".join(f"{' + '.join(sources)} {count}" for sources, count in sorted(source_count.items())))
    combined = sorted({cell for record in flop_records for _, _, through in record["paths"] for cell in through})
    if combined:
        print(f"clock-combining cells (glitch-free mux): {len(combined)}")
    if design.physical:
        types = sorted({cell.type for cell in design.physical})
        print(f"cells without a kit model, skipped: {len(design.physical)} ({', '.join(types)})")
    print(f"flops {len(flop_records)}, latches {len(latch_records)}, clock gates {len(gates)} "
          f"({len(root_gates)} at the root, {len(leaf_gates)} behind another gate), SRAM macros {len(macros)}")
    print()

    # PER UNIT
    by_unit = defaultdict(list)
    for record in flop_records:
        by_unit[record["unit"]].append(record)
    unit_gates = defaultdict(list)
    for name in gate_cells:
        unit_gates[unit_of(name) or "u_core"].append(name)

    def short(name):
        return name.replace("u_core.u_clkrst.", "").replace(".u_gate.u_cell", "").replace(".u_cell", "")

    print(f"{'unit':34} {'flops':>6} {'by clock':>8} {'gated':>6} {'always':>6} {'gates':>5}  root gates of its flops")
    for unit in sorted(set(by_unit) | set(unit_gates)):
        rows = by_unit.get(unit, [])
        roots = Counter(root for record in rows for root in record["roots"])
        on_raw = sum(1 for record in rows if not record["roots"])
        root_text = ", ".join(f"{short(root)} {count}" for root, count in sorted(roots.items()))
        if on_raw:
            root_text += (", " if root_text else "") + f"no gate {on_raw}"
        print(f"{unit:34} {len(rows):6} {sum(r['by_clock'] for r in rows):8} {sum(r['gated'] for r in rows):6} "
              f"{sum(not r['gated'] for r in rows):6} {len(unit_gates.get(unit, [])):5}  {root_text}")
    total = len(flop_records)
    gated_count = sum(record["gated"] for record in flop_records)
    always = [record for record in flop_records if not record["gated"]]
    print(f"{'total':34} {total:6} {sum(r['by_clock'] for r in flop_records):8} {gated_count:6} {len(always):6} "
          f"{len(gates):5}")
    print("A flop is counted in the unit of the nearest gate on its clock path, or by its name when it has no gate.")
    print("The column 'by clock' counts flops whose name gives no unit or another one (synthesis names a register")
    print("after the net it drives, so a memory read register can carry the name of the unit that reads it).")
    print()

    # ROOT GATES
    print("root gates (no gate ahead of them but the master gate)")
    for name in root_gates:
        sources = sorted({source for _, source, _ in gate_paths[name]})
        loads = sum(1 for record in flop_records if name in record["roots"])
        serves = ROOT_UNIT.get(name) or unit_of(name + ".") or "u_core"
        print(f"  {short(name):40} {serves:30} {'+'.join(sources):13} enable {enable[name]:5} flops {loads:5}")
    print()

    # RULES
    print("rules")
    percent = 100.0 * gated_count / total if total else 0.0
    check(total > 0, f"flops found: {total}")
    check(percent >= GATED_PERCENT_MIN,
          f"flops behind a live clock gate: {gated_count} of {total} = {percent:.2f}% (at least {GATED_PERCENT_MIN:.0f}%)")
    check(len(always) <= ALWAYS_CLOCKED_MAX, f"always-clocked flops: {len(always)} (at most {ALWAYS_CLOCKED_MAX})")

    bad_sources = [record for record in records
                   if any(source not in FUNCTIONAL_CLOCKS for source in record["sources"])]
    check(not bad_sources, f"flops and latches traced to a functional clock port: "
                           f"{len(records) - len(bad_sources)} of {len(records)}")
    for record in bad_sources[:20]:
        print(f"        {record['cell'].name}: {', '.join(record['sources'])}")
    check(not trace.clock_on_select, f"clock nets on mux selects: {len(trace.clock_on_select)}")

    for unit, expected in UNITS.items():
        found = [name for name in expected if name in root_gates]
        check(len(found) == len(expected),
              f"{unit}: root gate {', '.join(short(name) for name in expected)} present at the root")
        unit_leaves = [name for name in unit_gates.get(unit, [])]
        stray = [name for name in unit_leaves
                 if not all(below_master(gates) and below_master(gates)[-1] in expected
                            for gates, _, _ in gate_paths[name])]
        named = [record for record in flop_records
                 if record["named"] == unit and not WRAPPER.match(unit_of((record["nearest"] or "") + ".") or "")]
        loose = [record for record in named
                 if not all(below_master(gates) and below_master(gates)[-1] in expected
                            for gates, _, _ in record["paths"])]
        check(not stray and not loose,
              f"{unit}: {len(unit_leaves) - len(stray)} of {len(unit_leaves)} leaf gates and "
              f"{len(named) - len(loose)} of {len(named)} flops behind its root")
        for name in stray[:10]:
            ahead = sorted({below_master(gates)[-1] if below_master(gates) else source
                            for gates, source, _ in gate_paths[name]})
            print(f"        gate {name} behind {', '.join(ahead)}")
        for record in loose[:10]:
            ahead = sorted({below_master(gates)[-1] if below_master(gates) else source
                            for gates, source, _ in record["paths"]})
            print(f"        flop {record['cell'].name} behind {', '.join(ahead)}")

    master_paths = gate_paths.get(MASTER, [])
    check(bool(master_paths) and all(not gates for gates, _, _ in master_paths) and enable.get(MASTER) == "live",
          f"master gate {short(MASTER)} present, with no gate ahead and a live enable")
    cluster_roots = [name for name in root_gates if name.startswith(CLUSTER + ".g_unit_gate")]
    unmastered = [name for name in cluster_roots
                  if not all(gates and gates[-1] == MASTER for gates, _, _ in gate_paths[name])]
    check(not unmastered, f"root gates of the cluster behind the master gate: "
                          f"{len(cluster_roots) - len(unmastered)} of {len(cluster_roots)}")
    for name in unmastered:
        print(f"        {name}")

    trunk = [name for name in root_gates if not name.startswith(CLUSTER + ".")]
    check(not trunk, f"root gates outside the clock cluster: {len(trunk)}")
    for name in trunk:
        print(f"        {name}")
    print()

    # ALWAYS-CLOCKED FLOPS
    print(f"always-clocked flops: {len(always)}")
    groups = defaultdict(list)
    for record in always:
        gates_seen = sorted(record["common"])
        reason = "behind " + ", ".join(f"{short(g)} (enable {enable[g]})" for g in gates_seen) if gates_seen \
            else "no gate"
        groups[(record["unit"], "+".join(record["sources"]), reason)].append(record["cell"].name)
    for (unit, sources, reason), names in sorted(groups.items()):
        print(f"  {unit:34} {sources:10} {reason}: {len(names)}")
        for name in sorted(names):
            print(f"      {name}")
    print()

    # NOT COUNTED
    print("not counted as flops")
    print(f"  latches (scan lockup and other): {len(latch_records)}")
    for record in latch_records:
        print(f"      {record['cell'].name} {record['cell'].type} {'+'.join(record['sources'])} "
              f"{'gated' if record['gated'] else 'always clocked'}")
    print(f"  latches inside the {len(gates)} clock gate cells")
    macro_pins = [(cell, pin) for cell in macros for pin in cell.pins if MACRO_CLOCK.match(pin)]
    macro_gated = sum(1 for cell, pin in macro_pins
                      if all(any(g in effective for g in gates) for gates, _, _ in trace.paths(design.pin_net(cell, pin))))
    print(f"  SRAM clock pins: {len(macro_pins)}, {macro_gated} behind a live gate")
    print()

    if failures:
        print(f"GATING FAIL: {len(failures)} rule(s) missed")
        return 1
    print("GATING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
