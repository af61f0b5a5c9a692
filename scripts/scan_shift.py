#!/usr/bin/env python3
import argparse
import os
import random
import re
import time

import netsim
from netsim import NetlistError

LABEL = "scan-shift"
SPARE_CYCLES = 256
MINIMUM_COMPARED = 128
TESTBENCH = os.path.join(netsim.ROOT, "tb", "gates", "scan_shift_tb.sv")


def scan_chains_setting():
    text = open(os.path.join(netsim.ROOT, "flow", "settings.tcl")).read()
    match = re.search(r"^set scan_chains \{([^}]*)\}", text, re.M)
    if not match:
        raise NetlistError("flow settings give no scan_chains")
    fields = match.group(1).split()
    domains = []
    for domain, count in zip(fields[::2], fields[1::2]):
        domains.extend([domain] * int(count))
    return domains


class Graph:
    def __init__(self, netlist, models, macros):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.flops = set()
        self.base = {}
        for name, (cell, pins) in netlist.instances.items():
            base = netsim.cell_base(cell)
            self.base[name] = base
            directions = models.get(base, macros.get(cell, {}).get("pins"))
            if directions is None:
                raise NetlistError(f"no model for {cell} ({name})")
            if re.match(r"^(SDF|DFF)", base):
                self.flops.add(name)
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for bit in netlist.port_bits("input") + netlist.port_bits("output"):
            self.ports.setdefault(self.find(bit), []).append(bit)
        self.domains = {}

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None

    def kind(self, instance):
        base = self.base[instance]
        if re.match(r"^(BUF|HB)", base):
            return "buffer"
        if re.match(r"^(INV|CKINV)", base):
            return "inverter"
        return "other"

    # scan inputs and output ports a net reaches through buffers and inverters
    def forward(self, net, inversions=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return [], []
        seen.add(net)
        inputs = []
        ports = [(port, inversions) for port in self.ports.get(net, []) if port.startswith("scan_out")]
        for instance, pin in self.loads.get(net, []):
            kind = self.kind(instance)
            if pin == "SI" and instance in self.flops:
                inputs.append((instance, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = self.net(instance, "Y")
                if output is not None:
                    more_inputs, more_ports = self.forward(output, inversions + (kind == "inverter"), seen)
                    inputs.extend(more_inputs)
                    ports.extend(more_ports)
        return inputs, ports

    # the clock port behind a flop, through clock gates, buffers and inverters
    def domain(self, instance):
        net = self.net(instance, "CLK")
        path = []
        domain = None
        for _ in range(256):
            if net is None:
                break
            if net in self.domains:
                domain = self.domains[net]
                break
            path.append(net)
            if net in self.ports:
                domain = self.ports[net][0]
                break
            if net not in self.drivers:
                break
            source = self.drivers[net][0]
            if self.base[source].startswith("ICG"):
                net = self.net(source, "CLK")
            elif self.kind(source) in ("buffer", "inverter"):
                net = self.net(source, "A")
            else:
                break
        for step in path:
            self.domains[step] = domain
        return domain


def trace(graph, count):
    chains = []
    chained = set()
    for index in range(count):
        chain = {"index": index, "flops": [], "inversions": 0, "domains": set(), "problem": None}
        chains.append(chain)
        start = graph.find(f"scan_in[{index}]")
        inputs, ports = graph.forward(start)
        net_ports = [port for port, _ in ports]
        if not inputs:
            chain["problem"] = "has no flops" + (f" (scan_in reaches {', '.join(net_ports)})" if net_ports else "")
            continue
        while True:
            if len(inputs) > 1:
                names = ", ".join(name for name, _ in inputs[:4])
                chain["problem"] = f"forks after {len(chain['flops'])} flops into {names}"
                break
            if inputs and ports:
                chain["problem"] = f"reaches {ports[0][0]} and a scan input after {len(chain['flops'])} flops"
                break
            if not inputs:
                if not ports:
                    chain["problem"] = f"ends at {chain['flops'][-1]} after {len(chain['flops'])} flops, reaching no port"
                elif len(ports) > 1 or ports[0][0] != f"scan_out[{index}]":
                    chain["problem"] = f"ends at {', '.join(port for port, _ in ports)}, not scan_out[{index}]"
                else:
                    chain["inversions"] += ports[0][1]
                break
            flop, inversions = inputs[0]
            if flop in chained:
                chain["problem"] = f"reaches {flop} a second time"
                break
            chained.add(flop)
            chain["flops"].append(flop)
            chain["inversions"] += inversions + 1
            chain["domains"].add(graph.domain(flop))
            output = graph.net(flop, "QN")
            if output is None:
                chain["problem"] = f"{flop} has no QN net"
                break
            inputs, ports = graph.forward(output)
    outside = sorted(graph.flops - chained)
    return chains, outside


def plant(kind, netlist_path, graph, chains, target):
    chain = max(chains, key=lambda chain: len(chain["flops"]))
    flops = chain["flops"]
    middle = len(flops) // 2
    if kind == "si":
        # the scan input of one flop moves back one place, so that the flop before it drops out
        victim = flops[middle]
        source = graph.netlist.instances[flops[middle - 2]][1]["QN"][0]
        netsim.rewire(netlist_path, target, victim, "SI", source)
        return f"SI of {victim} (chain {chain['index']}, place {middle}) moved to the QN of place {middle - 2}"
    if kind == "se":
        victim = flops[middle]
        netsim.rewire(netlist_path, target, victim, "SE", "1'b0")
        return f"SE of {victim} (chain {chain['index']}, place {middle}) tied low"
    if kind == "gate":
        for instance in sorted(graph.netlist.instances):
            if not graph.base[instance].startswith("ICG"):
                continue
            clocked = [name for name, pin in graph.loads.get(graph.net(instance, "GCLK"), [])
                       if pin == "CLK" and name in graph.flops]
            if clocked:
                netsim.rewire(netlist_path, target, instance, "SE", "1'b0")
                return f"SE of clock gate {instance} tied low, ahead of {len(clocked)} flops"
        raise NetlistError("no clock gate drives a flop directly")
    raise NetlistError(f"unknown plant {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/netsim/scan_shift")
    parser.add_argument("--result", default="build/netsim/scan_shift.txt")
    parser.add_argument("--plant", choices=["si", "se", "gate"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()
    result = arguments.result
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    if os.path.exists(result):
        os.remove(result)

    try:
        expected = scan_chains_setting()
        models = netsim.read_models()
        macros = netsim.read_macros()
        netlist_path = arguments.netlist
        if not os.path.exists(netlist_path):
            raise NetlistError(f"no netlist {netlist_path}")
        netlist = netsim.Netlist(netlist_path)
        graph = Graph(netlist, models, macros)
        chains, outside = trace(graph, len(expected))

        # planted fault for the bad-input run
        if arguments.plant:
            planted = os.path.join(arguments.out, f"planted_{arguments.plant}.v")
            print("planted:", plant(arguments.plant, netlist_path, graph, chains, planted))
            netlist_path = planted
            netlist = netsim.Netlist(netlist_path)
            graph = Graph(netlist, models, macros)
            chains, outside = trace(graph, len(expected))

        # chains in the netlist
        problems = []
        for chain, domain in zip(chains, expected):
            if chain["problem"]:
                problems.append(f"chain {chain['index']} {chain['problem']}")
                continue
            found = chain["domains"]
            if found != {domain}:
                problems.append(f"chain {chain['index']} is on {', '.join(sorted(map(str, found)))}, not {domain}")
        extra = [bit for bit in netlist.port_bits("input")
                 if bit.startswith("scan_in[") and int(bit[8:-1]) >= len(expected)]
        if extra:
            problems.append(f"{len(extra)} scan inputs beyond the {len(expected)} chains of the flow settings")
        if outside:
            problems.append(f"{len(outside)} flops are on no chain, {', '.join(outside[:3])} among them")
        for chain in chains:
            if chain["flops"]:
                print(f"chain {chain['index']:2d} on {'/'.join(map(str, sorted(chain['domains'], key=str)))}: "
                      f"{len(chain['flops'])} flops, {chain['inversions']} inversions")
        if problems:
            for problem in problems:
                print("FAIL", problem)
            lengths = ",".join(str(len(chain["flops"])) for chain in chains)
            netsim.fail(f"{len(problems)} problems in the chains ({problems[0]}), lengths {lengths}, "
                        f"netlist {netlist_path}", result, LABEL)

        # shift pattern
        longest = max(len(chain["flops"]) for chain in chains)
        cycles = longest + SPARE_CYCLES
        generator = random.Random(arguments.seed)
        pattern = [generator.getrandbits(len(chains)) for _ in range(cycles)]
        pattern_path = os.path.join(arguments.out, "pattern.hex")
        with open(pattern_path, "w") as handle:
            handle.write("\n".join(format(word, "04x") for word in pattern) + "\n")
        pclk_chains = sum(1 << chain["index"] for chain in chains if chain["domains"] == {"pclk"})

        # simulation
        bound = netsim.write_models(netlist, netlist_path, models, macros, arguments.out)
        binary = os.path.join(arguments.out, "scan_shift.vvp")
        sources = [TESTBENCH] + bound + netsim.model_files() + netsim.sram_models()
        compile_seconds, messages = netsim.compile_icarus("scan_shift_tb", sources, binary,
                                                          os.path.join(arguments.out, "compile.log"))
        for message in messages[:10]:
            print("iverilog:", message)
        samples_path = os.path.join(arguments.out, "samples.txt")
        run_seconds = netsim.run(["vvp", "-n", binary, f"+cycles={cycles}", f"+pattern={pattern_path}",
                                  f"+samples={samples_path}", f"+pclk_chains={pclk_chains:x}"],
                                 os.path.join(arguments.out, "simulation.log"), arguments.timeout)

        # samples: scan_out just before each rising edge of the chain's own clock
        samples = {"clk": {}, "pclk": {}}
        for line in open(samples_path):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in samples or len(fields[2]) != len(chains):
                raise NetlistError(f"unparsed sample line '{line.strip()}'")
            samples[fields[0]][int(fields[1])] = fields[2][::-1]
        for domain in ("clk", "pclk"):
            if len(samples[domain]) != cycles:
                raise NetlistError(f"{len(samples[domain])} {domain} samples for {cycles} cycles")

        # latency and polarity of each chain
        failures = []
        figures = []
        for chain in chains:
            index = chain["index"]
            length = len(chain["flops"])
            domain = "pclk" if pclk_chains >> index & 1 else "clk"
            sent = [pattern[cycle] >> index & 1 for cycle in range(cycles)]
            seen = [samples[domain][cycle][index] for cycle in range(cycles)]
            found = None
            for delay in range(cycles - MINIMUM_COMPARED + 1):
                for polarity in (0, 1):
                    if all(seen[cycle] == str(sent[cycle - delay] ^ polarity) for cycle in range(delay, cycles)):
                        found = (delay, polarity)
                        break
                if found:
                    break
            parity = chain["inversions"] % 2
            unknown = sum(value not in "01" for value in seen[length:])
            if found is None:
                failures.append(f"chain {index}: no latency fits scan_out ({unknown} unknown samples after "
                                f"cycle {length})")
                figures.append(f"{index}:{length}/none")
                continue
            delay, polarity = found
            figures.append(f"{index}:{length}" if delay == length else f"{index}:{length}/{delay}")
            if delay != length or polarity != parity:
                failures.append(f"chain {index}: {length} flops and {parity} parity traced, "
                                f"latency {delay} and parity {polarity} simulated")
            print(f"chain {index:2d}: traced {length} flops, parity {parity}; simulated latency {delay}, "
                  f"parity {polarity}, {cycles - delay} bits compared")
    except NetlistError as error:
        netsim.fail(str(error), result, LABEL)
    except Exception as error:
        netsim.fail(f"{type(error).__name__}: {error}", result, LABEL)

    elapsed = time.time() - start
    summary = (f"{len(chains)} chains, lengths {' '.join(figures)}, {cycles} shift cycles at 10 ns, "
               f"netlist {netlist_path}, {elapsed:.0f} s (compile {compile_seconds:.0f} s, run {run_seconds:.0f} s)")
    if failures:
        for failure in failures:
            print("FAIL", failure)
        netsim.fail(f"{len(failures)} chains disagree with the trace; {summary}", result, LABEL)
    netsim.write_result(result, f"{LABEL} PASS: {summary}")


if __name__ == "__main__":
    main()
