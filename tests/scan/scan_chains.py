import argparse
import collections
import pathlib
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_FLOP = re.compile(r"^spare_[0-9]+_flop_[0-9]+$")


# CELL PINS
def read_pin_directions(model_paths):
    directions = {}
    for path in model_paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\b([^;]*)", body):
                for pin in re.findall(r"(\w+)\s*(?:,|\)|$)", names):
                    if pin not in ("reg", "wire", "logic"):
                        pins[pin] = direction
            directions.setdefault(name, pins)
    return directions


# NETLIST
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


class Netlist:
    def __init__(self, path, top, directions):
        text = pathlib.Path(path).read_text()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise ValueError(f"module {top} not found in {path}")
        body = match.group(1)
        self.parent = {}
        self.port_width = {}
        self.cells = {}
        self.pins = {}
        unknown = collections.Counter()
        unparsed = []

        statement_pattern = re.compile(r"((?:\\\S+\s|[^;\\])+);")
        instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.DOTALL)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
        header = body.split(");", 1)[1] if ");" in body else body
        for statement in statement_pattern.findall(header):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                width = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.DOTALL)
                size = abs(int(width.group(1)) - int(width.group(2))) + 1 if width.group(1) else 1
                for port in width.group(3).split(","):
                    self.port_width[net_name(port)] = size
                continue
            if keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.join(net_name(left), net_name(right))
                continue
            instance = instance_pattern.match(statement)
            if not instance:
                unparsed.append(statement[:80])
                continue
            cell, name, connections = instance.groups()
            name = net_name(name)
            self.cells[name] = cell
            self.pins[name] = {pin: net for pin, net in pin_pattern.findall(connections)}
            if cell not in directions:
                unknown[cell] += 1
        if unparsed:
            raise ValueError(f"{len(unparsed)} statements not understood, first: {unparsed[0]!r}")
        self.unknown_cells = unknown

        self.driver = {}
        self.drivers = collections.Counter()
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            cell_pins = directions.get(self.cells[name], {})
            for pin, token in pins.items():
                if token.startswith("{") or "'" in token or not token:
                    continue
                net = self.find(net_name(token))
                if cell_pins.get(pin) == "output":
                    self.driver[net] = (name, pin)
                    self.drivers[net] += 1
                elif cell_pins.get(pin) == "input":
                    self.loads[net].append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, instance, pin):
        token = self.pins[instance].get(pin, "")
        if not token or token.startswith("{") or "'" in token:
            return None
        return self.find(net_name(token))


# CHAIN TRACE
# From a net, follow buffers and inverters to the scan inputs and scan outputs it reaches.
def reach(netlist, start, scan_out_nets):
    endpoints = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out_nets:
            endpoints.append(("port", scan_out_nets[net], inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SI":
                endpoints.append(("flop", instance, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.net(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return endpoints


def trace_chain(netlist, index, scan_out_nets):
    flops = []
    inversions = 0
    on_chain = set()
    net = netlist.find(f"scan_in[{index}]")
    while True:
        endpoints = reach(netlist, net, scan_out_nets)
        where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
        if not endpoints and not flops:
            return flops, inversions, f"missing: scan_in[{index}] reaches no scan flop and no scan_out"
        if not endpoints:
            return flops, inversions, f"broken {where}: reaches no scan input and no scan_out"
        if len(endpoints) > 1:
            names = ", ".join(str(endpoint[1]) for endpoint in endpoints[:3])
            return flops, inversions, f"forks {where} into {len(endpoints)} ends ({names})"
        kind, name, steps = endpoints[0]
        inversions += steps
        if kind == "port":
            if name != index:
                return flops, inversions, f"ends on scan_out[{name}] instead of scan_out[{index}]"
            return flops, inversions, None
        if name in on_chain:
            return flops, inversions, f"loops back to {name}"
        on_chain.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.net(name, "QN")
        if net is None:
            return flops, inversions, f"broken at {name}: QN unconnected"


def scan_enable_faults(netlist, flops):
    faults = []
    scan_enable = netlist.find("scan_en")
    for flop in flops:
        net = netlist.net(flop, "SE")
        inversions = 0
        while net is not None and net != scan_enable:
            driver = netlist.driver.get(net)
            cell = netlist.cells[driver[0]] if driver else ""
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                net = None
                break
            inversions += 1 if INVERTER.match(cell) else 0
            net = netlist.net(driver[0], "A")
        if net is None or inversions % 2:
            faults.append(flop)
    return faults


# A flop's domain is the clock port behind its CLK pin, through buffers, inverters and clock gates.
def clock_domain(netlist, flop, ports):
    net = netlist.net(flop, "CLK")
    while net is not None:
        if net in ports:
            return ports[net]
        driver = netlist.driver.get(net)
        if driver is None:
            return "?"
        cell = netlist.cells[driver[0]]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.net(driver[0], "A")
        elif cell.startswith("ICG"):
            net = netlist.net(driver[0], "CLK")
        else:
            return "?"
    return "?"


# SPARE FLOPS
# A flop off the chains passes only as a spare: named as one, with D, SE and SI driven by a tie
# cell alone, QN open and CLK on the tree of a clock that has chains.
def spare_fault(netlist, flop, ports, clocks):
    if not SPARE_FLOP.match(flop):
        return "not named as a spare"
    for pin in ("D", "SE", "SI"):
        net = netlist.net(flop, pin)
        driver = netlist.driver.get(net)
        if driver is None or netlist.drivers[net] != 1 or not TIE.match(netlist.cells[driver[0]]):
            return f"{pin} not on a tie net"
    if netlist.net(flop, "QN") is not None:
        return "QN connected"
    if clock_domain(netlist, flop, ports) not in clocks:
        return "CLK not on a clock tree"
    return None


# STITCHING RECORD
def read_record(path):
    record = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6 or fields[0] != "chain":
            raise ValueError(f"{path}: line not understood: {line!r}")
        record[int(fields[1])] = {
            "domain": fields[2],
            "length": int(fields[3]),
            "first": fields[4].replace("\\", ""),
            "last": fields[5].replace("\\", ""),
        }
    return record


# OUTPUTS
def write_package(path, netlist_path, lengths, inverted):
    count = len(lengths)
    longest = max(lengths + [1])
    text = [
        f"// Generated by tests/scan/scan_chains.py from {netlist_path}.",
        "package scan_chains_pkg;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(flag)) for flag in inverted)}}};",
        "",
        "endpackage",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(text))


def check(arguments):
    lines = [f"netlist {arguments.netlist}"]
    failures = []

    directions = read_pin_directions(arguments.models)
    netlist = Netlist(arguments.netlist, arguments.top, directions)
    if netlist.unknown_cells:
        failures.append(f"cells without a model: {dict(netlist.unknown_cells)}")

    chains = netlist.port_width.get("scan_in", 0)
    if chains == 0 or netlist.port_width.get("scan_out") != chains:
        failures.append("scan_in and scan_out ports missing or of unequal width")
    scan_out_nets = {netlist.find(f"scan_out[{index}]"): index for index in range(chains)}

    # A missing record fails the check, because the chains could then be held to the flop count alone.
    record_path = pathlib.Path(arguments.record or pathlib.Path(arguments.netlist).with_name("scan_chains.txt"))
    record = read_record(record_path) if record_path.is_file() else None
    if record is None:
        lines.append(f"no stitching record at {record_path}")
        failures.append(f"no stitching record at {record_path}, so the chains cannot be checked against "
                        "the stitching (name one with --record, or SCAN_RECORD in make)")
    else:
        lines.append(f"stitching record {record_path}")

    scan_flops = [name for name, cell in netlist.cells.items()
                  if {"SI", "SE", "QN"} <= set(directions.get(cell, {}))]
    lines.append(f"{len(scan_flops)} scan flops, {chains} chains")
    lines.append("")
    lines.append(f"{'chain':>5}  {'domain':<10} {'length':>6}  {'output':<9} result")

    # EACH CHAIN
    clock_ports = {netlist.find(port): port for port, width in netlist.port_width.items() if width == 1}
    lengths = []
    inverted = []
    chained = collections.Counter()
    chain_clocks = set()
    for index in range(chains):
        flops, inversions, fault = trace_chain(netlist, index, scan_out_nets)
        chained.update(flops)
        domains = sorted({clock_domain(netlist, flop, clock_ports) for flop in flops})
        chain_clocks.update(domains)
        domain = ",".join(domains) if domains else "-"
        if fault is None and len(domains) != 1:
            fault = f"mixes clock domains {domain}"
        if fault is None and record is not None:
            expected = record.get(index)
            if expected is None:
                fault = "not in the stitching record"
            elif domain != expected["domain"]:
                fault = f"on {domain} where the record has {expected['domain']}"
            elif len(flops) != expected["length"]:
                fault = f"{len(flops)} flops where the record has {expected['length']}"
            elif flops[0] != expected["first"] or flops[-1] != expected["last"]:
                fault = f"starts at {flops[0]} and ends at {flops[-1]}, not as recorded"
        if fault is None and not flops:
            fault = "no flop between scan_in and scan_out"
        polarity = "inverted" if inversions % 2 else "direct"
        result = "ok" if fault is None else f"FAIL: {fault}"
        lines.append(f"{index:>5}  {domain:<10} {len(flops):>6}  {polarity:<9} {result}")
        if fault is not None:
            failures.append(f"chain {index} {fault}")
        lengths.append(len(flops) if fault is None else 0)
        inverted.append(inversions % 2 == 1)

    # EVERY FLOP ONCE
    chain_clocks.discard("?")
    spares = set()
    orphans = []
    for name in scan_flops:
        if chained[name] == 0:
            fault = spare_fault(netlist, name, clock_ports, chain_clocks)
            if fault is None:
                spares.add(name)
            else:
                orphans.append(f"{name} ({fault})")
    repeated = [name for name, count in chained.items() if count > 1]
    if orphans:
        failures.append(f"{len(orphans)} scan flops on no chain and not spares, first {orphans[0]}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops on more than one chain, first {repeated[0]}")
    enable_faults = scan_enable_faults(netlist, [name for name in scan_flops if name not in spares])
    if enable_faults:
        failures.append(f"{len(enable_faults)} scan flops whose SE does not follow scan_en, first {enable_faults[0]}")

    lines.append("")
    lines.append(f"{sum(lengths)} of {len(scan_flops)} scan flops on good chains")
    lines.append(f"spare flops off the chains: {len(spares)}")
    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append(f"trace {'passed' if not failures else 'failed'}")
    write_package(arguments.package, arguments.netlist, lengths, inverted)
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="kilauea_upt")
    parser.add_argument("--record", help="stitching record; default scan_chains.txt beside the netlist")
    parser.add_argument("--package", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (OSError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
