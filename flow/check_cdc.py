#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


class CheckError(Exception):
    pass


# CELL CLASSES
# Every cell type of the routed netlist must be in one of these sets, so that
# a primitive the walk does not understand stops the check instead of hiding a
# path.
COMBINATIONAL = {"TRELLIS_COMB"}
ARITHMETIC = {"MULT18X18D", "ALU54B"}
CLOCKING = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS",
            "DLLDELD", "DDRDLL", "DQSBUFM", "OSCG"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "A"}
PLL_STATUS = {"LOCK", "INTLOCK"}
PASS_THROUGH = {"DELAYF", "DELAYG"}
SLICE_OUTPUTS = {
    "F": ("A", "B", "C", "D", "FCI"),
    "FCO": ("A", "B", "C", "D", "FCI"),
    "OFX": ("A", "B", "C", "D", "F1", "M", "FXA", "FXB"),
}
PAD = {"TRELLIS_IO"}
REGISTER = {"TRELLIS_FF"}
BLOCK_RAM = {"DP16KD"}
DIST_RAM_WRITE = {"TRELLIS_RAMW"}               # write address and data buffer, no state
DIST_RAM_WRITE_PINS = ("WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD")
DIST_RAM_READ_PINS = ("A", "B", "C", "D")
IO_REGISTER = {"IOLOGIC", "SIOLOGIC"}
IGNORED = {"GSR", "SGSR"}
KNOWN_TYPES = (COMBINATIONAL | ARITHMETIC | CLOCKING | PASS_THROUGH | PAD | REGISTER | BLOCK_RAM
               | DIST_RAM_WRITE | IO_REGISTER | IGNORED)

FIFO_ENTRY = re.compile(r"(^|\.)storage(\[|_|$)")
GRAY_BUS = re.compile(r"gray|pointer", re.IGNORECASE)
FF_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
RAM_PIN = re.compile(r"^[A-Z]+?([AB])\d*$")
# In the pseudo dual-port mode (a 36-bit port) port A writes the whole word
# on CLKA, DIB included, and port B reads it on CLKB, DOA included.
PDP_READ_PINS = re.compile(r"^(DO[AB]\d+|ADB\d+|CEB|OCEB|RSTB|CSB\d)$")
TMR_COPY = re.compile(r"^(?:(.*)\.)?copy_([abc])(\[\d+\])?$")
EVENT = re.compile(r"^(posedge|negedge) (\S+)$")


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise CheckError("cannot read %s %s: %s" % (what, path, error.strerror))
    except ValueError as error:
        raise CheckError("cannot parse %s %s: %s" % (what, path, error))


def field(container, key, kind, where):
    if not isinstance(container, dict) or key not in container:
        raise CheckError("%s has no '%s'" % (where, key))
    value = container[key]
    if not isinstance(value, kind):
        raise CheckError("%s: '%s' is not a %s" % (where, key, kind.__name__))
    return value


def clock_label(name):
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


# ROUTED NETLIST
class Netlist:
    def __init__(self, document):
        modules = field(document, "modules", dict, "routed JSON")
        if len(modules) != 1:
            raise CheckError("routed JSON holds %d modules, expected the one flattened top" % len(modules))
        name, module = next(iter(modules.items()))
        settings = field(module, "settings", dict, "module " + name)
        if str(settings.get("route", "0")).strip("0 ") == "":
            raise CheckError("the JSON was not routed (settings.route is not set), write it with "
                             "nextpnr --write after routing")
        self.cells = field(module, "cells", dict, "module " + name)
        netnames = field(module, "netnames", dict, "module " + name)

        self.names = {}
        self.attributes = {}
        for net, entry in netnames.items():
            bits = field(entry, "bits", list, "net " + net)
            attributes = field(entry, "attributes", dict, "net " + net)
            for bit in bits:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(net)
                    self.attributes.setdefault(bit, {}).update(attributes)

        self.bit_of = {}
        for bit, nets in self.names.items():
            for net in nets:
                self.bit_of[net] = bit

        self.driver = {}
        self.users = {}
        for cell_name, cell in self.cells.items():
            cell_type = field(cell, "type", str, "cell " + cell_name)
            if cell_type not in KNOWN_TYPES:
                raise CheckError("cell %s has type %s, which the check does not know" % (cell_name, cell_type))
            directions = field(cell, "port_directions", dict, "cell " + cell_name)
            for port, bits in field(cell, "connections", dict, "cell " + cell_name).items():
                if port not in directions:
                    raise CheckError("cell %s port %s has no direction" % (cell_name, port))
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        if bit in self.driver:
                            raise CheckError("net %s has two drivers" % self.net_name(bit))
                        self.driver[bit] = (cell_name, port)
                    elif directions[port] == "input":
                        self.users.setdefault(bit, []).append((cell_name, port))
                    elif cell_type in PAD and port == "B":
                        continue
                    else:
                        raise CheckError("cell %s port %s is %s, only inputs and outputs are understood"
                                         % (cell_name, port, directions[port]))

    def type_of(self, cell):
        return self.cells[cell]["type"]

    def parameter(self, cell, name, default):
        return str(self.cells[cell].get("parameters", {}).get(name, default)).strip()

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def net_name(self, bit):
        return self.names.get(bit, ["$bit%d" % bit])[0]

    def routed(self, bit):
        routing = self.attributes.get(bit, {}).get("ROUTING", "")
        return isinstance(routing, str) and routing.strip() != ""

    def async_reg(self, bit):
        value = self.attributes.get(bit, {}).get("async_reg")
        return value is not None and str(value).strip("0 ") != ""

    # CLOCK DOMAINS
    def clock_of(self, bit):
        seen = set()
        while bit in self.driver and bit not in seen:
            seen.add(bit)
            cell, port = self.driver[bit]
            source = CLOCK_BUFFERS.get(self.type_of(cell))
            if source is None or self.pin(cell, source) is None:
                break
            bit = self.pin(cell, source)
        return clock_label(self.net_name(bit))

    def register_name(self, cell, port=None):
        if self.type_of(cell) in PAD:
            return cell.replace("$tr_io", "")
        if self.type_of(cell) in CLOCKING and port is not None:
            return cell + "." + port
        prefix = FF_SUFFIX.sub("", cell)
        port = "Q" if self.type_of(cell) in REGISTER else None
        if port is not None:
            bit = self.pin(cell, port)
            for net in self.names.get(bit, []):
                if net.startswith(prefix + "["):
                    return net
        return prefix

    def integer(self, cell, name, default):
        text = self.parameter(cell, name, str(default))
        return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)

    def pseudo_dual_port(self, cell):
        return self.integer(cell, "DATA_WIDTH_A", 18) == 36 or self.integer(cell, "DATA_WIDTH_B", 18) == 36

    def ram_port(self, cell, port):
        """Port A or B of a block RAM pin, by its mode rather than by its name."""
        if self.pseudo_dual_port(cell):
            return "B" if PDP_READ_PINS.match(port) else "A"
        match = RAM_PIN.match(port)
        if match is None:
            raise CheckError("cannot tell the port of block RAM pin %s.%s" % (cell, port))
        return match.group(1)

    def ram_sides(self, cell):
        """Ports of a block RAM that write and that read."""
        connections = self.cells[cell]["connections"]
        if self.pseudo_dual_port(cell):
            return ["A"], ["B"]
        writes, reads = [], []
        for side in "AB":
            if connections.get("WE" + side) or self.parameter(cell, "WE%sMUX" % side, "") == "WE" + side:
                writes.append(side)
            if any(connections.get("DO%s%d" % (side, bit)) for bit in range(18)):
                reads.append(side)
        return writes, reads

    def domain(self, cell, port):
        """Clock domain of a sequential pin, or None for a pin that is not clocked."""
        cell_type = self.type_of(cell)
        if cell_type in REGISTER:
            clock = self.pin(cell, "CLK")
            if clock is None:
                raise CheckError("flip-flop %s has no clock" % cell)
            return self.clock_of(clock)
        if cell_type in BLOCK_RAM:
            clock = self.pin(cell, "CLK" + self.ram_port(cell, port))
            return None if clock is None else self.clock_of(clock)
        if cell_type in IO_REGISTER:
            clock = self.pin(cell, "CLK")
            return None if clock is None else self.clock_of(clock)
        if self.distributed_ram(cell):
            clock = self.pin(cell, "WCK")
            if clock is None:
                raise CheckError("distributed RAM %s has no write clock" % cell)
            return self.clock_of(clock)
        raise CheckError("cell %s of type %s is not sequential" % (cell, cell_type))

    def distributed_ram(self, cell):
        return self.type_of(cell) in COMBINATIONAL and self.parameter(cell, "MODE", "LOGIC") == "DPRAM"

    def registered_arithmetic(self, cell):
        for name, value in self.cells[cell].get("parameters", {}).items():
            if name.startswith("REG_") and name.endswith("_CLK") and str(value).strip() != "NONE":
                return True
        return False


# LAUNCH POINTS
# sources(bit) gives every launch point that reaches the net through logic,
# each as (domain, cell, port), or only the domains when detail is off, which
# keeps the first pass over the whole netlist small. Pins and PLL status
# outputs are asynchronous domains of their own.
class Cones:
    def __init__(self, netlist, detail):
        self.netlist = netlist
        self.detail = detail
        self.memo = {}

    def start(self, bit):
        netlist = self.netlist
        if bit not in netlist.driver:
            return [], None
        cell, port = netlist.driver[bit]
        cell_type = netlist.type_of(cell)
        if cell_type in REGISTER or cell_type in BLOCK_RAM or cell_type in IO_REGISTER:
            domain = netlist.domain(cell, port)
            if domain is None:
                domain = "unclocked " + cell
            return [], frozenset([(domain, cell, port)])
        if cell_type in PAD:
            return [], frozenset([("pin " + cell.replace("$tr_io", ""), cell, port)])
        if cell_type in CLOCKING:
            if port in PLL_STATUS:
                return [], frozenset([("async " + cell + "." + port, cell, port)])
            return [], frozenset([("clock " + netlist.clock_of(bit), cell, port)])
        if cell_type in ARITHMETIC and netlist.registered_arithmetic(cell):
            raise CheckError("registered %s %s is not supported" % (cell_type, cell))
        # A distributed RAM output holds a word written in its write clock's
        # domain and follows its read address through logic.
        if netlist.distributed_ram(cell):
            if port != "F":
                raise CheckError("distributed RAM %s output %s is not understood" % (cell, port))
            connections = netlist.cells[cell]["connections"]
            inputs = [b for p in DIST_RAM_READ_PINS for b in connections.get(p, []) if isinstance(b, int)]
            return inputs, frozenset([(netlist.domain(cell, port), cell, port)])
        if cell_type in COMBINATIONAL and netlist.parameter(cell, "MODE", "LOGIC") not in ("LOGIC", "CCU2"):
            raise CheckError("%s %s is in %s mode, which the check does not support"
                             % (cell_type, cell, netlist.parameter(cell, "MODE", "LOGIC")))
        connections = netlist.cells[cell]["connections"]
        if cell_type in COMBINATIONAL:
            if port not in SLICE_OUTPUTS:
                raise CheckError("%s %s output %s is not understood" % (cell_type, cell, port))
            ports = SLICE_OUTPUTS[port]
        else:
            ports = [p for p in connections if netlist.cells[cell]["port_directions"][p] == "input"]
        inputs = []
        for input_port in ports:
            inputs.extend(b for b in connections.get(input_port, []) if isinstance(b, int))
        return inputs, None

    def sources(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            inputs, direct = self.start(current)
            if direct is not None and not self.detail:
                direct = frozenset(s[0] for s in direct)
            if direct is not None and not inputs:
                self.memo[current] = direct
                continue
            if not expanded:
                if current in active:
                    raise CheckError("combinational loop through net %s" % self.netlist.net_name(current))
                active.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in self.memo)
                continue
            result = direct if direct is not None else frozenset()
            for b in inputs:
                result = result | self.memo[b]
            self.memo[current] = result
            active.discard(current)
        return self.memo[bit]


# TIMING REPORT
def parse_event(text, where):
    if text == "<async>":
        return None
    match = EVENT.match(text)
    if match is None:
        raise CheckError("%s: cannot parse clock event '%s'" % (where, text))
    return match.group(2)


class Report:
    def __init__(self, document, path):
        if "detailed_net_timings" not in document:
            raise CheckError("%s has no detailed_net_timings, so it holds no routed delays; run nextpnr "
                             "with --report and --detailed-timing-report" % path)
        timings = field(document, "detailed_net_timings", list, path)
        if not timings:
            raise CheckError("%s: detailed_net_timings is empty" % path)
        self.endpoints = {}
        for index, entry in enumerate(timings):
            where = "%s net entry %d" % (path, index)
            net = field(entry, "net", str, where)
            driver = field(entry, "driver", str, where)
            driver_port = field(entry, "port", str, where)
            launch = parse_event(field(entry, "event", str, where), where)
            for endpoint in field(entry, "endpoints", list, where):
                cell = field(endpoint, "cell", str, where)
                port = field(endpoint, "port", str, where)
                capture = parse_event(field(endpoint, "event", str, where), where)
                delay = field(endpoint, "delay", list, where)
                if len(delay) != 2 or not all(isinstance(d, (int, float)) for d in delay):
                    raise CheckError("%s: endpoint %s.%s has a malformed delay" % (where, cell, port))
                record = self.endpoints.setdefault((cell, port), {
                    "net": net, "driver": driver, "driver_port": driver_port,
                    "launch": launch, "capture": capture, "delay": 0.0})
                if record["net"] != net:
                    raise CheckError("%s: endpoint %s.%s appears on nets %s and %s"
                                     % (path, cell, port, record["net"], net))
                record["delay"] = max(record["delay"], float(delay[1]))

        # Cell locations of the critical paths, to tie the report to one placement
        self.locations = {}
        for path_index, path in enumerate(field(document, "critical_paths", list, path)):
            where = "%s critical path %d" % (path, path_index)
            for segment in field(path, "path", list, where):
                for end in ("from", "to"):
                    point = field(segment, end, dict, where)
                    location = field(point, "loc", list, where)
                    self.locations[field(point, "cell", str, where)] = tuple(location)

        self.periods = {}
        for clock, figures in field(document, "fmax", dict, path).items():
            constraint = field(figures, "constraint", (int, float), "%s fmax %s" % (path, clock))
            if constraint <= 0:
                raise CheckError("%s: clock %s has constraint %r" % (path, clock, constraint))
            self.periods[clock] = 1000.0 / constraint


# RULES
def endpoint_pins(netlist, cell):
    cell_type = netlist.type_of(cell)
    connections = netlist.cells[cell]["connections"]
    directions = netlist.cells[cell]["port_directions"]
    for port, bits in connections.items():
        if directions[port] != "input" or len(bits) != 1 or not isinstance(bits[0], int):
            continue
        if cell_type in REGISTER:
            if port == "CE" and netlist.parameter(cell, "CEMUX", "1") not in ("CE", "INV"):
                continue
            if port == "CLK":
                continue
        elif cell_type in BLOCK_RAM:
            if port in ("CLKA", "CLKB"):
                continue
        elif cell_type in IO_REGISTER:
            if port in ("CLK", "ECLK"):
                continue
        elif netlist.distributed_ram(cell):
            if port not in DIST_RAM_WRITE_PINS:
                continue
        yield port, bits[0]


def tmr_copies(netlist, sources):
    """TMR registers among the launch points, each with the copies that reach the load."""
    copies = {}
    for source in sources:
        match = TMR_COPY.match(netlist.register_name(source[1], source[2]))
        if match:
            copies.setdefault((match.group(1) or "top") + (match.group(3) or ""), set()).add(match.group(2))
    return copies


def synchronizer_fault(netlist, cell, port, bit, sources, capture):
    """The kind and text of a synchronizer fault, or None."""
    if netlist.type_of(cell) not in REGISTER or port not in ("M", "DI"):
        return "not a flip-flop", "load %s.%s is not the data input of a flip-flop" % (cell, port)
    driver = netlist.driver.get(bit, (None,))[0]
    if not any(driver == source[1] for source in sources):
        copies = tmr_copies(netlist, sources)
        voted = sorted(name for name, letters in copies.items() if len(letters) > 1)
        if len(voted) == 1 and len(copies) == 1 and sum(len(letters) for letters in copies.values()) == len(
                sources):
            return "vote in front", "a vote of the copies of %s lies in front of the synchronizer" % voted[0]
        if voted:
            others = " and %d more registers" % (len(voted) - 1) if len(voted) > 1 else ""
            return "voted logic in front", "logic on the vote of %s%s lies in front of the synchronizer " \
                "(%d launch points)" % (voted[0], others, len(sources))
        return "logic in front", "logic lies between the sending domain and the load (%d launch points)" % len(
            sources)
    output = netlist.pin(cell, "Q")
    if not netlist.async_reg(output):
        return "no async_reg", "load %s carries no async_reg attribute" % netlist.register_name(cell)
    loads = netlist.users.get(output, [])
    if not loads:
        return "single flop", "first flop %s drives nothing" % netlist.register_name(cell)
    for load, load_port in loads:
        if (netlist.type_of(load) not in REGISTER or load_port not in ("M", "DI")
                or netlist.domain(load, load_port) != capture
                or not netlist.async_reg(netlist.pin(load, "Q"))):
            return "single flop", "first flop %s feeds %s.%s, not a second async_reg flop" % (
                netlist.register_name(cell), load, load_port)
    return None


# VOTE AFTER A SYNCHRONIZER PER COPY
def chain_ends(netlist, first):
    """Last async_reg flops of the synchronizer that starts at first."""
    ends, stack, seen = [], [first], set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        further = [load for load, port in netlist.users.get(netlist.pin(cell, "Q"), [])
                   if netlist.type_of(load) in REGISTER and port in ("M", "DI")
                   and netlist.async_reg(netlist.pin(load, "Q"))]
        if further:
            stack.extend(further)
        else:
            ends.append(cell)
    return ends


class Reach:
    """Clocked and pad inputs that a net reaches through logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def outputs(self, cell, port):
        netlist = self.netlist
        cell_type = netlist.type_of(cell)
        if cell_type in COMBINATIONAL and not netlist.distributed_ram(cell):
            names = [output for output, inputs in SLICE_OUTPUTS.items() if port in inputs]
        elif cell_type in ARITHMETIC or cell_type in PASS_THROUGH:
            names = [name for name, direction in netlist.cells[cell]["port_directions"].items()
                     if direction == "output"]
        else:
            return None
        connections = netlist.cells[cell]["connections"]
        return [bit for name in names for bit in connections.get(name, []) if isinstance(bit, int)]

    def of(self, bit):
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            nexts, direct = [], set()
            for load, port in self.netlist.users.get(current, []):
                outputs = self.outputs(load, port)
                if outputs is None:
                    direct.add((load, port))
                else:
                    nexts.extend(outputs)
            if not expanded:
                if current in active:
                    raise CheckError("combinational loop through net %s" % self.netlist.net_name(current))
                active.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in nexts if b not in self.memo)
                continue
            result = frozenset(direct)
            for b in nexts:
                result = result | self.memo[b]
            self.memo[current] = result
            active.discard(current)
        return self.memo[bit]


def vote_faults(netlist, copy_crossings):
    """Faults of TMR registers that cross copy by copy: a copy without its own
    synchronizer, or a synchronized copy used without a vote. The copies of one
    bit are told apart by what they reach, because a copy's flops keep no bit
    number in their names."""
    reach = Reach(netlist)
    faults = []
    for (register, capture), firsts in sorted(copy_crossings.items()):
        counts = dict((letter, len(firsts.get(letter, []))) for letter in "abc")
        if len(set(counts.values())) != 1:
            faults.append((register, capture, "copy missing", "%s crosses into %s with %s synchronizers for "
                           "copies a, b and c" % (register, capture, ", ".join(str(counts[letter])
                                                                            for letter in "abc"))))
            continue
        loads = {}
        for letter in "abc":
            loads[letter] = {}
            for first in firsts[letter]:
                reached = frozenset().union(*[reach.of(netlist.pin(end, "Q")) for end in chain_ends(netlist, first)])
                loads[letter][reached] = loads[letter].get(reached, 0) + 1
        if frozenset() in loads["a"] or frozenset() in loads["b"] or frozenset() in loads["c"]:
            faults.append((register, capture, "not voted", "a synchronized copy of %s drives nothing in %s"
                           % (register, capture)))
            continue
        unions = dict((letter, frozenset().union(*loads[letter])) for letter in "abc")
        for letter in "abc":
            others = [unions[other] for other in "abc" if other != letter]
            alone = sorted(unions[letter] - (others[0] & others[1]))
            if alone:
                faults.append((register, capture, "not voted", "synchronized copy %s of %s reaches %s.%s, which "
                               "the other copies do not reach, so it is used without a vote"
                               % (letter, register, alone[0][0], alone[0][1])))
                break
        else:
            if not loads["a"] == loads["b"] == loads["c"]:
                faults.append((register, capture, "not voted", "the synchronized bits of %s do not pair up "
                               "across the three copies into votes" % register))
    return faults


def parse_pairs(values, option):
    pairs = {}
    for text in values:
        match = re.match(r"^([^:=]+):([^:=]+)=([0-9.]+)$", text)
        if match is None:
            raise CheckError("%s %s: expected FROM:TO=NS" % (option, text))
        pairs[(match.group(1), match.group(2))] = float(match.group(3))
    return pairs


def parse_names(values, option):
    pairs = set()
    for text in values:
        if text.count(":") != 1:
            raise CheckError("%s %s: expected FROM:TO" % (option, text))
        pairs.add(tuple(text.split(":")))
    return pairs


def main():
    parser = argparse.ArgumentParser(
        description="List every clock-domain crossing of a routed nextpnr-ecp5 design, fail on an "
                    "unsynchronized one or a routed delay over its bound.")
    parser.add_argument("routed", help="JSON written by nextpnr --write after routing")
    parser.add_argument("--report", help="nextpnr --report JSON of the same run, written with "
                        "--detailed-timing-report (default: report.json beside the routed JSON)")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="period of a clock that the report gives no constraint for")
    parser.add_argument("--bound", action="append", default=[], metavar="FROM:TO=NS",
                        help="bound for every crossing of one clock pair, in place of the default")
    parser.add_argument("--untimed", action="append", default=[], metavar="FROM:TO",
                        help="clock pair whose loads nextpnr gives no delay for, such as a PLL lock "
                        "output; its crossings are checked for structure only and counted as waived")
    parser.add_argument("--pair", action="append", default=[], metavar="FROM:TO",
                        help="expected clock pair; when given, crossings on other pairs fail and "
                        "an expected pair without crossings fails")
    arguments = parser.parse_args()

    report_path = arguments.report or os.path.join(os.path.dirname(arguments.routed) or ".", "report.json")
    netlist = Netlist(load_json(arguments.routed, "routed JSON"))
    report = Report(load_json(report_path, "timing report"), report_path)

    # SAME RUN
    if not report.locations:
        raise CheckError("%s has no critical paths to match against the placement" % report_path)
    for cell, location in report.locations.items():
        if cell not in netlist.cells:
            raise CheckError("report cell %s is not in the routed JSON" % cell)
        bel = str(netlist.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", ""))
        match = re.match(r"^X(\d+)/Y(\d+)/", bel)
        if match is None or (int(match.group(1)), int(match.group(2))) != location:
            raise CheckError("report places %s at %r but the routed JSON has it at %s, so they are not "
                             "from the same run" % (cell, location, bel or "no location"))

    # CLOCK PERIODS
    periods = {}
    for net, period in report.periods.items():
        if net not in netlist.bit_of:
            raise CheckError("clock %s of the report is not a net of the routed JSON" % net)
        periods[netlist.clock_of(netlist.bit_of[net])] = period
    for text in arguments.period:
        match = re.match(r"^([^=]+)=([0-9.]+)$", text)
        if match is None:
            raise CheckError("--period %s: expected CLOCK=NS" % text)
        periods[match.group(1)] = float(match.group(2))
    bounds = parse_pairs(arguments.bound, "--bound")
    expected = parse_names(arguments.pair, "--pair")
    untimed = parse_names(arguments.untimed, "--untimed")

    def period_of(clock):
        if clock not in periods:
            raise CheckError("no period for clock %s, give it with --period" % clock)
        return periods[clock]

    # CROSSINGS
    domains = Cones(netlist, False)
    cones = Cones(netlist, True)
    crossings = []
    for cell in sorted(netlist.cells):
        cell_type = netlist.type_of(cell)
        if (cell_type not in REGISTER and cell_type not in BLOCK_RAM and cell_type not in IO_REGISTER
                and not netlist.distributed_ram(cell)):
            continue
        for port, bit in endpoint_pins(netlist, cell):
            capture = netlist.domain(cell, port)
            if capture is None:
                continue
            if domains.sources(bit) <= {capture}:
                continue
            sources = cones.sources(bit)
            foreign = [s for s in sources if s[0] != capture]
            # An I/O register capturing its own pad is an external interface, not a crossing
            if cell_type in IO_REGISTER and all(s[0].startswith("pin ") for s in foreign):
                continue
            crossings.append((cell, port, bit, capture, sources, foreign))

    # DELAYS AND VERDICTS
    groups = {}
    failures = []
    faults_by_kind = {}
    waived = 0
    copy_crossings = {}

    def fail(launch, capture, sender, load, kind, text):
        failures.append("%s -> %s: %s into %s: %s" % (launch, capture, sender, load, text))
        faults_by_kind[kind] = faults_by_kind.get(kind, 0) + 1

    for cell, port, bit, capture, sources, foreign in crossings:
        launches = sorted(set(s[0] for s in foreign))
        launch = launches[0] if len(launches) == 1 else " + ".join(launches)
        load = netlist.register_name(cell) if netlist.type_of(cell) in REGISTER else cell
        senders = sorted(set(netlist.register_name(s[1], s[2]) for s in foreign))
        sender = senders[0] if len(senders) == 1 else "%s and %d more" % (senders[0], len(senders) - 1)
        if not netlist.routed(bit):
            raise CheckError("crossing net %s into %s has no routing" % (netlist.net_name(bit), load))
        # The DDR cells of an IOLOGIC take their reset asynchronously
        asynchronous_reset = port == "LSR" and (
            netlist.type_of(cell) in IO_REGISTER
            or (netlist.type_of(cell) in REGISTER and netlist.parameter(cell, "SRMODE", "") == "ASYNC"))
        timing = report.endpoints.get((cell, port))
        if timing is not None and (timing["net"] not in netlist.names.get(bit, [])
                                   or netlist.driver.get(bit, (None,))[0] != timing["driver"]):
            raise CheckError("report and routed JSON disagree on the net into %s.%s; they are not from "
                             "the same run" % (cell, port))
        # nextpnr does not time an asynchronous set or reset pin
        delay = timing["delay"] if timing is not None else None

        kind = None
        fault = None
        bound = None
        if asynchronous_reset:
            kind = "async reset"
        else:
            fault = synchronizer_fault(netlist, cell, port, bit, sources, capture)
            if fault is None:
                kind = "synchronizer"
                bound = period_of(capture)
                if GRAY_BUS.search(sender) and not launch.startswith(("pin ", "async ", "clock ")):
                    kind = "gray bit"
                    bound = min(bound, period_of(launch))
                if launch.startswith("async ") and any(s[2] in PLL_STATUS for s in foreign):
                    kind = "pll status"
                copy = TMR_COPY.match(sender)
                if copy and len(senders) == 1:
                    copy_crossings.setdefault((copy.group(1) or "top", capture), {}).setdefault(copy.group(2), []).append(
                        cell)
            elif all(FIFO_ENTRY.search(netlist.register_name(s[1])) for s in foreign) and len(launches) == 1:
                kind = "fifo entry"
                fault = None
                bound = period_of(capture)
        if (launch, capture) in bounds and kind != "async reset":
            bound = bounds[(launch, capture)]
        if delay is None and kind != "async reset":
            if (launch, capture) in untimed:
                bound = None
                waived += 1
            else:
                fault = fault or ("not timed", "nextpnr reports no delay for this load")
        if fault is None and bound is not None and delay >= bound:
            fault = ("over bound", "routed delay %.3f ns is not under the bound of %.3f ns" % (delay, bound))
        if expected and (launch, capture) not in expected:
            fault = fault or ("unexpected pair", "clock pair %s -> %s is not an expected crossing"
                              % (launch, capture))

        groups.setdefault((launch, capture), []).append(
            (kind or "unsynchronized", sender, load, port, delay, bound, fault and fault[1]))
        if fault is not None:
            fail(launch, capture, sender, load, *fault)

    # Words written on one clock and read on another inside a block RAM have
    # no routed path, so they are listed without a bound.
    ram_words = 0
    for cell in sorted(netlist.cells):
        if netlist.type_of(cell) not in BLOCK_RAM:
            continue
        writes, reads = netlist.ram_sides(cell)
        for write in writes:
            for read in reads:
                write_clock, read_clock = netlist.pin(cell, "CLK" + write), netlist.pin(cell, "CLK" + read)
                if write_clock is None or read_clock is None:
                    continue
                launch, capture = netlist.clock_of(write_clock), netlist.clock_of(read_clock)
                if launch == capture:
                    continue
                ram_words += 1
                fault = None
                if expected and (launch, capture) not in expected:
                    fault = "clock pair %s -> %s is not an expected crossing" % (launch, capture)
                    fail(launch, capture, cell, cell, "unexpected pair", fault)
                groups.setdefault((launch, capture), []).append(
                    ("ram word", cell + " port " + write, cell, "DO" + read, None, None, fault))

    # Each copy of a triplicated register must pass its own synchronizer, and
    # the receiving domain may use the copies only through a vote.
    voted_registers = len(copy_crossings)
    voted_bits = sum(len(firsts.get("a", [])) for firsts in copy_crossings.values())
    for register, capture, kind, text in vote_faults(netlist, copy_crossings):
        voted_registers -= 1
        failures.append("%s: %s" % (capture, text))
        faults_by_kind[kind] = faults_by_kind.get(kind, 0) + 1

    # The report names one launch clock per net, which is exact only for a net
    # driven straight from a register, so only those are compared with the walk.
    found = set((cell, port) for cell, port, _, _, _, _ in crossings)
    for (cell, port), timing in sorted(report.endpoints.items()):
        if timing["launch"] is None or timing["capture"] is None or timing["driver_port"] != "Q":
            continue
        for clock in (timing["launch"], timing["capture"]):
            if clock not in netlist.bit_of:
                raise CheckError("report clock %s is not a net of the routed JSON" % clock)
        launch = netlist.clock_of(netlist.bit_of[timing["launch"]])
        capture = netlist.clock_of(netlist.bit_of[timing["capture"]])
        if launch != capture and (cell, port) not in found:
            failures.append("%s -> %s: the report shows a crossing into %s.%s that the netlist walk missed"
                            % (launch, capture, cell, port))
            faults_by_kind["walk missed"] = faults_by_kind.get("walk missed", 0) + 1

    for pair in sorted(expected - set(groups)):
        failures.append("%s -> %s: expected crossing pair has no crossing" % pair)
        faults_by_kind["missing pair"] = faults_by_kind.get("missing pair", 0) + 1

    # REPORT
    for (launch, capture), rows in sorted(groups.items()):
        delays = [row[4] for row in rows if row[4] is not None]
        worst = "%.3f ns" % max(delays) if delays else "not timed"
        print("%s -> %s: %d crossings, worst routed delay %s" % (launch, capture, len(rows), worst))
        for kind, sender, load, port, delay, bound, fault in sorted(rows, key=lambda r: (r[0], r[2])):
            limit = "bound %6.3f ns" % bound if bound is not None else "no bound"
            if delay is None and kind not in ("async reset", "ram word") and not fault:
                limit = "waived, not timed"
            timed = "%6.3f ns" % delay if delay is not None else "not timed"
            if kind == "ram word":
                timed, limit = "in block", "no routed path"
            print("  %-4s %-14s %-40s -> %-40s %9s  %s%s" % (
                "FAIL" if fault else "pass", kind, sender, load + "." + port, timed, limit,
                "  (" + fault + ")" if fault else ""))
    print("check_cdc: %d crossings in %d clock pairs, %d failures, %d delays waived as not timed, "
          "%d block RAM words not bounded" % (sum(len(rows) for rows in groups.values()), len(groups),
                                              len(failures), waived, ram_words))
    print("check_cdc: %d triplicated registers (%d bits) cross copy by copy, %d of them into a vote"
          % (len(copy_crossings), voted_bits, voted_registers))
    if faults_by_kind:
        print("check_cdc: failures by kind: %s" % ", ".join(
            "%s %d" % (kind, count) for kind, count in sorted(faults_by_kind.items())))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("check_cdc: FAIL %s" % error)
        sys.exit(2)
