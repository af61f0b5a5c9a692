#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import four_state
import netsim
import scan_shift

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["si", "se", "reset"])
parser.add_argument("netlist")
arguments = parser.parse_args()

# the plants of the checks' own bad-input runs, written over the netlist
netlist = netsim.Netlist(arguments.netlist)
planted = arguments.netlist + ".planted"
if arguments.kind == "reset":
    print("planted:", four_state.plant(netlist, arguments.netlist, planted))
else:
    graph = scan_shift.Graph(netlist, netsim.read_models(), netsim.read_macros())
    chains, _ = scan_shift.trace(graph, len(scan_shift.scan_chains_setting()))
    print("planted:", scan_shift.plant(arguments.kind, arguments.netlist, graph, chains, planted))
os.replace(planted, arguments.netlist)
