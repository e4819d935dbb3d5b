#!/usr/bin/env python3
"""List every failing timing endpoint of a routed nextpnr-ecp5 run, per clock."""

import os

# Route delays: run inside nextpnr-ecp5 (--run) on the routed database
if "ctx" in globals():
    with open(os.environ["PATHS_ARCS"], "w") as out:
        for net_name, net in ctx.nets:  # noqa: F821
            driver = net.driver
            if driver.cell is None:
                continue
            fields = [net_name, driver.cell.name, driver.port]
            for user in net.users:
                delay = ctx.getNetinfoRouteDelay(net, user)  # noqa: F821
                fields += [user.cell.name, user.port, str(delay)]
            out.write("\t".join(fields) + "\n")
        out.write("#end\n")
    raise SystemExit(0)

import argparse
import collections
import hashlib
import json
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_%d/cells.json"
DEVICE_ARGS = ["--85k", "--package", "CABGA554", "--speed", "7"]
SPEED = 7
ASYNC = "<async>"


class TimingError(Exception):
    pass


# Trellis cell timing, worst corner in ps
def load_trellis(speed):
    with open(TRELLIS_TIMING % speed) as handle:
        raw = json.load(handle)
    tables = {}
    for name, entries in raw.items():
        paths, setups = {}, {}
        for entry in entries:
            if entry["type"] == "IOPath" and isinstance(entry["from_pin"], str):
                key = (entry["from_pin"], entry["to_pin"])
                paths[key] = max(paths.get(key, 0), entry["rising"][2], entry["falling"][2])
            elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                key = (entry["clock"][1], entry["pin"])
                setups[key] = max(setups.get(key, 0), entry["setup"][2])
        tables[name] = (paths, setups)
    return tables


def bus(port):
    return port.rstrip("0123456789")


class CellModel:
    """Timing arcs of one cell: combinational, clocked outputs and inputs, async ends, ignored ports."""

    def __init__(self):
        self.comb = collections.defaultdict(list)
        self.clocked_out = {}
        self.clocked_in = {}
        self.async_out = set()
        self.async_in = set()
        self.ignored = set()


class DelayModel:
    def __init__(self, speed=SPEED, nextpnr_multiplier_clock=False):
        self.db = load_trellis(speed)
        self.cache = {}
        self.nextpnr_multiplier_clock = nextpnr_multiplier_clock

    def path(self, table, source, sink):
        paths = self.db[table][0]
        if (source, sink) not in paths:
            raise TimingError("no %s -> %s arc in Trellis table %s" % (source, sink, table))
        return paths[(source, sink)]

    def setup(self, table, clock, pin):
        setups = self.db[table][1]
        if (clock, pin) not in setups:
            raise TimingError("no %s setup to %s in Trellis table %s" % (pin, clock, table))
        return setups[(clock, pin)]

    def model(self, name, cell_type, params, ports):
        mode = params.get("MODE", "LOGIC")
        half = ""
        if cell_type == "TRELLIS_COMB" and mode == "CCU2":
            half = name[-1] if "$CCU2_COMB" in name else "?"
        selectors = ("REGMODE_A", "REGMODE_B", "DATA_WIDTH_A", "DATA_WIDTH_B", "REG_INPUTA_CLK", "REG_INPUTB_CLK",
                     "REG_OUTPUT_CLK", "REG_PIPELINE_CLK")
        key = (cell_type, mode, half, tuple(params.get(name) for name in selectors), tuple(sorted(ports)))
        if key not in self.cache:
            self.cache[key] = self.build(name, cell_type, mode, half, params, ports)
        return self.cache[key]

    def build(self, name, cell_type, mode, half, params, ports):
        cell = CellModel()
        if cell_type == "TRELLIS_COMB":
            self.build_comb(cell, name, mode, half, ports)
        elif cell_type == "TRELLIS_FF":
            cell.ignored.add("CLK")
            for port, pin in (("DI", "DI0"), ("M", "M0"), ("CE", "CE"), ("LSR", "LSR")):
                cell.clocked_in[port] = ("CLK", self.setup("SLOGICB", "CLK", pin))
            cell.clocked_out["Q"] = ("CLK", self.path("SLOGICB", "CLK", "Q0"))
        elif cell_type == "TRELLIS_RAMW":
            wiring = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3",
                      "C0": "WADO2", "C1": "WDO0", "D0": "WADO0", "D1": "WDO2"}
            for source, sink in wiring.items():
                cell.comb[source].append((sink, self.path("SRAMWB", source, sink)))
        elif cell_type == "DP16KD":
            table = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (params.get("REGMODE_A", "NOREG"),
                                                          params.get("REGMODE_B", "NOREG"))
            wide_read = int(params.get("DATA_WIDTH_B", "0"), 2) == 36
            wide_write = int(params.get("DATA_WIDTH_A", "0"), 2) == 36
            for port in ports:
                if port in ("CLKA", "CLKB"):
                    cell.ignored.add(port)
                    continue
                own_clock = "CLK" + bus(port)[-1]
                # in the 36-bit mode one port reads on DOA and DOB and the other writes on DIA and DIB
                clock = own_clock
                if port.startswith("DO") and wide_read:
                    clock = "CLKB"
                if port.startswith("DI") and wide_write:
                    clock = "CLKA"
                if port.startswith("DO"):
                    cell.clocked_out[port] = (clock, self.path(table, own_clock, port))
                else:
                    cell.clocked_in[port] = (clock, self.setup(table, own_clock, port))
        elif cell_type == "MULT18X18D":
            self.build_mult(cell, params, ports)
        elif cell_type == "IOLOGIC":
            for port in ports:
                if port in ("CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                    cell.ignored.add(port)
                elif port in ("INFF", "INDD", "CFLAG") or port.startswith("RXDATA"):
                    cell.clocked_out[port] = ("CLK", 500)
                else:
                    cell.clocked_in[port] = ("CLK", 100)
        elif cell_type == "TRELLIS_IO":
            cell.async_out.add("O")
            cell.async_in.update(("I", "T"))
            cell.ignored.update(("B", "IOLDO", "IOLTO"))
        elif cell_type in ("DCCA", "EHXPLLL"):
            cell.ignored.update(ports)
        else:
            raise TimingError("cell type %s (%s) has no timing model" % (cell_type, name))
        known = (set(cell.comb) | {sink for arcs in cell.comb.values() for sink, _ in arcs} | set(cell.clocked_out) |
                 set(cell.clocked_in) | cell.async_out | cell.async_in | cell.ignored |
                 {clock for clock, _ in cell.clocked_out.values()} | {clock for clock, _ in cell.clocked_in.values()})
        unknown = sorted(set(ports) - known)
        if unknown:
            raise TimingError("%s %s (%s): no timing for connected ports %s" % (cell_type, mode, name, unknown))
        return cell

    def build_comb(self, cell, name, mode, half, ports):
        inputs = [port for port in ("A", "B", "C", "D") if port in ports]
        # The wide-function multiplexers (M, F1, FXA, FXB to OFX) are left out on purpose: no calibrated run uses
        # them, so a netlist that does stops on the port check below instead of getting a guessed delay.
        if mode == "LOGIC" and not inputs:
            cell.ignored.add("F")
        elif mode == "LOGIC":
            for port in inputs:
                cell.comb[port].append(("F", self.path("SLOGICB", port + "0", "F0")))
        elif mode == "CCU2":
            if half not in ("0", "1"):
                raise TimingError("carry cell %s is not named as a half of a CCU2C" % name)
            for port in inputs:
                cell.comb[port].append(("F", self.path("SCCU2C", port + half, "F" + half)))
                cell.comb[port].append(("FCO", self.path("SCCU2C", port + half, "FCO")))
            # nextpnr splits the slice carry between the halves: the ripple delay sits in the lower half and
            # the upper half's sum is measured from the lower half's carry out
            ripple = self.path("SCCU2C", "FCI", "FCO")
            if half == "0":
                cell.comb["FCI"] += [("F", self.path("SCCU2C", "FCI", "F0")), ("FCO", ripple)]
            else:
                cell.comb["FCI"] += [("F", self.path("SCCU2C", "FCI", "F1") - ripple), ("FCO", 0)]
        elif mode == "DPRAM":
            for port in inputs:
                cell.comb[port].append(("F", self.path("SDPRAME", "RAD" + str("ABCD".index(port)), "F0")))
            cell.ignored.add("WCK")
            for port in ("WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                cell.clocked_in[port] = ("WCK", self.setup("SDPRAME", "WCK", port))
            cell.clocked_in["WD"] = ("WCK", self.setup("SDPRAME", "WCK", "WD0"))
        elif mode == "RAMW_BLOCK":
            pass
        else:
            raise TimingError("TRELLIS_COMB mode %s (%s) has no timing model" % (mode, name))

    def build_mult(self, cell, params, ports):
        input_clock = params.get("REG_INPUTA_CLK", "NONE")
        output_clock = params.get("REG_OUTPUT_CLK", "NONE")
        pipeline_clock = params.get("REG_PIPELINE_CLK", "NONE")
        if pipeline_clock != "NONE":
            raise TimingError("multiplier pipeline register has no timing model")
        if params.get("REG_INPUTB_CLK", "NONE") != input_clock:
            raise TimingError("multiplier input registers on two clocks have no timing model")
        registered_in = input_clock != "NONE"
        registered_out = output_clock != "NONE"
        table = "MULT18X18D:REGS=" + {(True, True): "ALL", (True, False): "INPUT", (False, True): "OUTPUT",
                                     (False, False): "NONE"}[(registered_in, registered_out)]
        for port in ports:
            name = bus(port)
            if name in ("CLK", "CE", "RST", "SRIA", "SRIB", "SOURCEA", "SOURCEB", "C"):
                cell.ignored.add(port)
        data_in = [port for port in ports if bus(port) in ("A", "B", "SIGNEDA", "SIGNEDB")]
        data_out = [port for port in ports if bus(port) == "P"]
        if self.nextpnr_multiplier_clock:
            # nextpnr 0.11 times every multiplier register on CLK0, whatever REG_*_CLK selects
            input_clock = output_clock = "CLK0"
        if registered_in or registered_out:
            clock = input_clock if registered_in else output_clock
            for port in data_in:
                cell.clocked_in[port] = (clock, self.setup(table, "CLK0", bus(port)))
            for port in data_out:
                cell.clocked_out[port] = (output_clock if registered_out else clock, self.path(table, "CLK0", "P"))
        else:
            for port in data_in:
                for sink in data_out:
                    cell.comb[port].append((sink, self.path(table, bus(port), "P")))


# Route delays from nextpnr, cached per routed database
def route_arcs(run_dir, cache_dir):
    routed = os.path.join(run_dir, "routed.json")
    stat = os.stat(routed)
    tag = hashlib.sha1(("%s %d %d" % (os.path.realpath(routed), stat.st_size, int(stat.st_mtime))).encode()).hexdigest()
    arcs = os.path.join(cache_dir, "arcs-%s.tsv" % tag[:16])
    if not os.path.exists(arcs):
        os.makedirs(cache_dir, exist_ok=True)
        partial = arcs + ".part"
        env = dict(os.environ, PATHS_ARCS=partial)
        command = ["nextpnr-ecp5"] + DEVICE_ARGS + ["--json", routed, "--threads", "1",
                                                    "--run", os.path.abspath(__file__)]
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise TimingError("nextpnr could not load %s:\n%s" % (routed, result.stdout[-2000:]))
        os.replace(partial, arcs)
    return arcs


def read_arcs(path):
    nets = []
    with open(path) as handle:
        complete = False
        for line in handle:
            if line == "#end\n":
                complete = True
                break
            fields = line.rstrip("\n").split("\t")
            if (len(fields) - 3) % 3:
                raise TimingError("unparsed route delay line in %s: %s" % (path, line[:200]))
            users = [(fields[i], fields[i + 1], int(fields[i + 2])) for i in range(3, len(fields), 3)]
            nets.append((fields[0], fields[1], fields[2], users))
    if not complete:
        raise TimingError("route delay file %s is truncated" % path)
    return nets


class Design:
    def __init__(self, run_dir, arcs_path, delays):
        with open(os.path.join(run_dir, "routed.json")) as handle:
            netlist = json.load(handle)
        modules = netlist["modules"]
        top = modules.get("top") or next(iter(modules.values()))
        cells = top["cells"]
        nets = read_arcs(arcs_path)

        # port ids
        self.names = []
        self.index = {}
        self.net_of = {}
        connected = collections.defaultdict(set)
        for net_name, driver, driver_port, users in nets:
            connected[driver].add(driver_port)
            self.net_of[(driver, driver_port)] = net_name
            for user, user_port, _ in users:
                connected[user].add(user_port)
                self.net_of[(user, user_port)] = net_name

        missing = sorted(set(connected) - set(cells))
        if missing:
            raise TimingError("%d cells of the routed database are missing from routed.json, first %s" % (
                len(missing), missing[0]))
        self.connected = connected
        self.types = {name: cells[name]["type"] for name in connected}
        self.params = {name: cells[name]["parameters"] for name in connected}
        self.places = {}
        for name in connected:
            bel = cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            self.places[name] = "(%s,%s)" % match.groups() if match else "(?)"
        self.nets = nets
        self.use_models(delays)

    def use_models(self, delays):
        self.models = {name: delays.model(name, self.types[name], self.params[name], ports)
                       for name, ports in self.connected.items()}

    def node(self, cell, port):
        key = (cell, port)
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return self.index[key]

    def clock_domain(self, cell, clock_port):
        net = self.net_of.get((cell, clock_port))
        if net is None:
            return None
        edge = "posedge"
        mux = self.params[cell].get(clock_port + "MUX", self.params[cell].get("CLKMUX", clock_port))
        if mux == "INV":
            edge = "negedge"
        return "%s %s" % (edge, net)


class Analysis:
    """Forward arrival times per launch clock, then required times at every clocked input."""

    def __init__(self, design):
        self.design = design
        fanout = collections.defaultdict(list)
        indegree = collections.Counter()
        starts = []
        for _, driver, driver_port, users in design.nets:
            if driver_port in design.models[driver].ignored:
                continue
            source = design.node(driver, driver_port)
            for user, user_port, delay in users:
                if user_port in design.models[user].ignored:
                    continue
                sink = design.node(user, user_port)
                fanout[source].append((sink, delay, True))
                indegree[sink] += 1
        self.endpoints = []
        for cell, model in design.models.items():
            for source, arcs in model.comb.items():
                if (cell, source) not in design.index:
                    continue
                for sink, delay in arcs:
                    if (cell, sink) not in design.index:
                        continue
                    fanout[design.index[(cell, source)]].append((design.index[(cell, sink)], delay, False))
                    indegree[design.index[(cell, sink)]] += 1
            for port, (clock, clock_to_out) in model.clocked_out.items():
                if (cell, port) in design.index:
                    domain = design.clock_domain(cell, clock)
                    if domain is None:
                        raise TimingError("%s.%s is clocked from unconnected %s" % (cell, port, clock))
                    starts.append((design.index[(cell, port)], domain, clock_to_out))
            for port in model.async_out:
                if (cell, port) in design.index:
                    starts.append((design.index[(cell, port)], ASYNC, 0))
            for port, (clock, setup) in model.clocked_in.items():
                if (cell, port) in design.index:
                    domain = design.clock_domain(cell, clock)
                    if domain is None:
                        raise TimingError("%s.%s is clocked from unconnected %s" % (cell, port, clock))
                    self.endpoints.append((design.index[(cell, port)], domain, setup))
            for port in model.async_in:
                if (cell, port) in design.index:
                    self.endpoints.append((design.index[(cell, port)], ASYNC, 0))

        # arrival[node][domain] = (time, predecessor, route delay into node, depth)
        arrival = [None] * len(design.names)
        for node, domain, clock_to_out in starts:
            arrival[node] = {domain: (clock_to_out, -1, 0, 0)}
        ready = [node for node in range(len(design.names)) if indegree[node] == 0]
        visited = 0
        while ready:
            node = ready.pop()
            visited += 1
            times = arrival[node]
            for sink, delay, routed in fanout.get(node, ()):
                if times:
                    target = arrival[sink]
                    if target is None:
                        target = arrival[sink] = {}
                    for domain, (time_ps, _, _, depth) in times.items():
                        value = time_ps + delay
                        if domain not in target or value > target[domain][0]:
                            target[domain] = (value, node, delay if routed else 0, depth + (0 if routed else 1))
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if visited != len(design.names):
            raise TimingError("combinational loop: %d ports never reached" % (len(design.names) - visited))
        self.arrival = arrival

    def trace(self, node, domain):
        steps = []
        while node != -1:
            time_ps, previous, route_delay, depth = self.arrival[node][domain]
            steps.append((self.design.names[node], time_ps, route_delay))
            node = previous
        steps.reverse()
        return steps


def base_name(cell):
    """Register name without the packer's suffix and its bit index; generate indices stay."""
    name = re.sub(r"(_TRELLIS_FF_Q|_TRELLIS_FF|\$CCU2_COMB[01])(_\d+)?$", "", cell)
    scope, _, leaf = name.rpartition(".")
    leaf = re.sub(r"\[\d+\]", "", leaf)
    return scope + "." + leaf if scope else leaf


def clock_name(domain):
    return domain.split(" ", 1)[1].replace("$glbnet$", "") if domain != ASYNC else ASYNC


class Path:
    __slots__ = ("launch", "capture", "slack", "arrival", "required", "node")


def collect_paths(analysis, periods):
    paths = []
    for node, capture, setup in analysis.endpoints:
        for launch, (time_ps, _, _, _) in (analysis.arrival[node] or {}).items():
            period = None
            if capture != ASYNC:
                capture_clock = capture.split(" ", 1)[1]
                period = periods.get(capture_clock)
                if period is None:
                    raise TimingError("clock %s has no constraint in report.json" % capture)
                # opposite edges of one clock leave half a period
                if launch != ASYNC and launch != capture and launch.split(" ", 1)[1] == capture_clock:
                    period //= 2
            path = Path()
            path.launch, path.capture, path.node = launch, capture, node
            path.arrival = time_ps + setup
            path.required = period
            path.slack = None if period is None else period - path.arrival
            paths.append(path)
    return paths


def describe(analysis, path):
    steps = analysis.trace(path.node, path.launch)
    source = steps[0][0][0]
    sink, port = analysis.design.names[path.node]
    depth = analysis.arrival[path.node][path.launch][3]
    worst = max(steps, key=lambda step: step[2])
    worst_net = analysis.design.net_of.get(worst[0], "?")
    return source, sink, port, depth, worst_net, worst[2], steps


def format_ns(ps):
    return "%.3f" % (ps / 1000.0)


def write_path(out, analysis, path):
    previous, previous_cell = 0, None
    for (cell, port), time_ps, _ in analysis.trace(path.node, path.launch):
        kind = "clock" if previous_cell is None else ("cell" if cell == previous_cell else "route")
        out.write("%9s %9s  %-5s %-9s %s.%s\n" % (format_ns(time_ps - previous), format_ns(time_ps), kind,
                                                 analysis.design.places[cell], cell, port))
        previous, previous_cell = time_ps, cell
    out.write("%9s %9s  setup\n" % (format_ns(path.arrival - previous), format_ns(path.arrival)))


def write_report(out, analysis, paths, title, count, detail, margin=0):
    in_domain = collections.defaultdict(list)
    cross = collections.defaultdict(list)
    for path in paths:
        if path.launch == path.capture:
            in_domain[path.capture].append(path)
        else:
            cross[(path.launch, path.capture)].append(path)

    out.write("%s\n\n" % title)
    out.write("%-28s %9s %9s %9s %10s %9s\n" % ("clock", "period", "endpoints", "failing", "TNS", "WNS"))
    for domain in sorted(in_domain, key=clock_name):
        group = in_domain[domain]
        failing = [p.slack for p in group if p.slack < 0]
        out.write("%-28s %9s %9d %9d %10s %9s\n" % (
            clock_name(domain), format_ns(group[0].required), len(group), len(failing), format_ns(sum(failing)),
            format_ns(min(p.slack for p in group))))
    out.write("\n")

    for domain in sorted(in_domain, key=clock_name):
        group = in_domain[domain]
        failing = sorted((p for p in group if p.slack < margin), key=lambda p: p.slack)
        worst = min(group, key=lambda p: p.slack)
        tns = sum(p.slack for p in failing if p.slack < 0)
        out.write("== clock %s (%s), period %s ns\n" % (clock_name(domain), domain, format_ns(worst.required)))
        out.write("endpoints %d, failing %d, WNS %s ns, TNS %s ns, worst arrival %s ns (%.2f MHz)\n\n" % (
            len(group), sum(1 for p in failing if p.slack < 0), format_ns(worst.slack), format_ns(tns), format_ns(worst.arrival),
            1e6 / worst.arrival if worst.arrival > 0 else 0.0))
        if margin:
            out.write("listed below: %d endpoints with slack under the margin of %s ns\n\n" % (
                len(failing), format_ns(margin)))
        if not failing:
            continue

        rows = [(path,) + describe(analysis, path)[:6] for path in failing]
        grouped = {}
        for path, source, sink, port, depth, net, net_delay in rows:
            key = (base_name(source), base_name(sink), port)
            entry = grouped.setdefault(key, [0, 0, path.slack, depth])
            entry[0] += 1
            entry[1] += min(path.slack, 0)
            entry[3] = max(entry[3], depth)
        out.write("by register, source -> sink and port\n")
        out.write("%5s %9s %10s %5s  %s\n" % ("count", "WNS", "TNS", "depth", "source -> sink port"))
        for (source, sink, port), (number, total, worst_slack, depth) in sorted(
                grouped.items(), key=lambda item: item[1][2]):
            out.write("%5d %9s %10s %5d  %s -> %s %s\n" % (number, format_ns(worst_slack), format_ns(total), depth,
                                                         source, sink, port))

        sinks = {}
        for path, source, sink, port, depth, net, net_delay in rows:
            entry = sinks.setdefault((base_name(sink), port), [0, 0, path.slack, set()])
            entry[0] += 1
            entry[1] += min(path.slack, 0)
            entry[3].add(base_name(source))
        out.write("\nby sink register and port\n")
        out.write("%5s %9s %10s %7s  %s\n" % ("count", "WNS", "TNS", "sources", "sink port"))
        for (sink, port), (number, total, worst_slack, sources) in sorted(sinks.items(), key=lambda item: item[1][2]):
            out.write("%5d %9s %10s %7d  %s %s\n" % (number, format_ns(worst_slack), format_ns(total), len(sources),
                                                    sink, port))

        out.write("\nworst %d endpoints\n" % min(count, len(rows)))
        out.write("%9s %9s %5s  %-4s %s\n" % ("slack", "arrival", "depth", "port",
                                              "source -> sink (largest net delay)"))
        for path, source, sink, port, depth, net, net_delay in rows[:count]:
            out.write("%9s %9s %5d  %-4s %s -> %s  (%s ns %s)\n" % (
                format_ns(path.slack), format_ns(path.arrival), depth, port, source, sink, format_ns(net_delay), net))

        shown = set()
        for path, source, sink, port, _, _, _ in rows:
            key = (base_name(source), base_name(sink), port)
            if key in shown or len(shown) >= detail:
                continue
            shown.add(key)
            out.write("\nworst path of %s -> %s %s, slack %s ns\n" % (key + (format_ns(path.slack),)))
            write_path(out, analysis, path)
        out.write("\n")

    out.write("== cross-clock and asynchronous paths, not in the lists above\n")
    out.write("Slack is taken against the capture clock's period with the edges aligned.\n\n")
    for launch, capture in sorted(cross, key=lambda k: (clock_name(k[0]), clock_name(k[1]))):
        group = cross[(launch, capture)]
        worst = max(group, key=lambda p: p.arrival)
        failing = [p for p in group if p.slack is not None and p.slack < 0]
        out.write("%s -> %s: endpoints %d, worst delay %s ns, failing %d\n" % (
            clock_name(launch), clock_name(capture), len(group), format_ns(worst.arrival), len(failing)))
        source, sink, port, depth, net, net_delay, _ = describe(analysis, worst)
        out.write("    worst %s -> %s.%s, depth %d (%s ns %s)\n" % (source, sink, port, depth,
                                                                    format_ns(net_delay), net))


def moved_multipliers(design):
    moved = []
    for name, cell_type in sorted(design.types.items()):
        if cell_type != "MULT18X18D":
            continue
        params = design.params[name]
        port = params.get("REG_OUTPUT_CLK", "NONE")
        if port == "NONE":
            port = params.get("REG_INPUTA_CLK", "NONE")
        if port in ("NONE", "CLK0"):
            continue
        own, clk0 = design.clock_domain(name, port), design.clock_domain(name, "CLK0")
        if own != clk0:
            moved.append((name, own or "none", clk0 or "none"))
    return moved


# Calibration against nextpnr's own report
def calibrate(analysis, paths, report, tolerance_ps):
    design = analysis.design
    problems = []
    # the report names one launch clock per net, so an endpoint reached from several clocks is compared as a set
    theirs = collections.defaultdict(list)
    for net in report.get("detailed_net_timings", ()):
        for endpoint in net["endpoints"]:
            theirs[(endpoint["cell"], endpoint["port"])].append(int(round(endpoint["delay"][1] * 1000)))
    compared = 0
    largest = 0
    for key, arrivals in theirs.items():
        node = design.index.get(key)
        times = analysis.arrival[node] if node is not None else None
        ours = sorted(value[0] for value in times.values()) if times else []
        arrivals.sort()
        compared += len(arrivals)
        if len(ours) == len(arrivals):
            largest = max([largest] + [abs(a - b) for a, b in zip(ours, arrivals)])
        if len(ours) != len(arrivals) or any(abs(a - b) > tolerance_ps for a, b in zip(ours, arrivals)):
            problems.append("endpoint %s.%s: arrival %s ns here, nextpnr %s ns" % (
                key[0], key[1], ", ".join(format_ns(v) for v in ours), ", ".join(format_ns(v) for v in arrivals)))
    if compared == 0:
        problems.append("report.json has no detailed net timing (run nextpnr with --detailed-timing-report)")
    for node, _, _ in analysis.endpoints:
        if analysis.arrival[node] and design.names[node] not in theirs:
            problems.append("endpoint %s.%s: timed here, absent from nextpnr's report" % design.names[node])

    # each critical path: the same worst delay per clock pair, and the same path into nextpnr's endpoint
    worst = {}
    by_end = {}
    for path in paths:
        key = (path.launch, path.capture)
        if key not in worst or path.arrival > worst[key].arrival:
            worst[key] = path
        by_end[key + (path.node,)] = path
    checked = 0
    for critical in report.get("critical_paths", ()):
        steps = critical["path"]
        total = int(round(sum(step["delay"] for step in steps) * 1000))
        first, last = steps[0]["from"], steps[-1]["to"]
        key = (critical["from"], critical["to"])
        label = "critical path %s -> %s" % key
        checked += 1
        node = design.index.get((last["cell"], last["port"]))
        ours = by_end.get(key + (node,))
        if key not in worst or ours is None:
            problems.append("%s: no path into %s.%s here" % (label, last["cell"], last["port"]))
            continue
        deviation = max(abs(worst[key].arrival - total), abs(ours.arrival - total))
        largest = max(largest, deviation)
        if deviation > tolerance_ps:
            problems.append("%s: worst %s ns and %s ns into %s.%s here, nextpnr %s ns" % (
                label, format_ns(worst[key].arrival), format_ns(ours.arrival), last["cell"], last["port"],
                format_ns(total)))
        source = analysis.trace(ours.node, ours.launch)[0][0][0]
        if source != first["cell"]:
            problems.append("%s: starts at %s here, nextpnr %s" % (label, source, first["cell"]))
    if checked == 0:
        problems.append("report.json has no critical path reports")
    return compared, checked, largest, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="routed run folder with routed.json and report.json")
    parser.add_argument("--out", help="report file (default: standard output)")
    parser.add_argument("--count", type=int, default=60, help="worst endpoints listed per clock")
    parser.add_argument("--detail", type=int, default=10, help="register groups per clock shown step by step")
    parser.add_argument("--cache", default=os.path.join(ROOT, "build", "paths"), help="route delay cache folder")
    parser.add_argument("--arcs", help="route delay file written by this script inside nextpnr")
    parser.add_argument("--tolerance", type=float, default=0.05, help="calibration tolerance in ns")
    parser.add_argument("--title", help="first line of the report")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="also list endpoints whose slack is under this many ns (near-critical paths)")
    args = parser.parse_args(argv)

    start = time.time()
    try:
        with open(os.path.join(args.run, "report.json")) as handle:
            report = json.load(handle)
        periods = {}
        for clock, figures in report.get("fmax", {}).items():
            periods[clock] = int(round(1e6 / figures["constraint"]))
        if not periods:
            raise TimingError("report.json has no clock constraints")
        arcs = args.arcs or route_arcs(args.run, args.cache)
        design = Design(args.run, arcs, DelayModel())
        analysis = Analysis(design)
        paths = collect_paths(analysis, periods)
        moved = moved_multipliers(design)

        # calibration runs on nextpnr's own clocking of the multipliers
        design.use_models(DelayModel(nextpnr_multiplier_clock=True))
        reference = Analysis(design)
        compared, checked, largest, problems = calibrate(reference, collect_paths(reference, periods), report,
                                                int(round(args.tolerance * 1000)))
    except (TimingError, OSError, json.JSONDecodeError) as error:
        print("paths: %s" % error, file=sys.stderr)
        return 2

    title = args.title or "Failing endpoints of %s" % os.path.abspath(args.run)
    out = open(args.out, "w") if args.out else sys.stdout
    write_report(out, analysis, paths, title, args.count, args.detail, int(round(args.margin * 1000)))
    if moved:
        out.write("\nmultipliers registered on another clock than CLK0's, timed here on their own clock and by "
                  "nextpnr 0.11 on CLK0's (%d):\n" % len(moved))
        for name, own, clk0 in moved:
            out.write("    %s: %s, CLK0 %s\n" % (name, clock_name(own), clock_name(clk0)))
    out.write("\ncalibration: %d endpoint arrivals and %d critical paths compared with nextpnr, %d differ by more "
              "than %.3f ns, largest difference %s ns\n" % (compared, checked, len(problems), args.tolerance,
                                                             format_ns(largest)))
    for problem in problems[:50]:
        out.write("    %s\n" % problem)
    if out is not sys.stdout:
        out.close()
    print("paths: %s, %.0f s, calibration %s" % (args.run, time.time() - start,
                                                  "passed" if not problems else "FAILED (%d)" % len(problems)),
          file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
