#!/usr/bin/env python3
import argparse
import os
import time

import netsim
from netsim import NetlistError

LABEL = "four-state"
OUTPUTS = ["syn_ready", "cor_valid", "ft_out_valid", "apb_pready", "apb_pslverr", "apb_irq"]
TESTBENCH = os.path.join(netsim.ROOT, "tb", "gates", "four_state_tb.sv")


# the first stage of the core reset synchronizer takes a constant high, so the core never sees its reset
def plant(netlist, source, target):
    stages = [name for name, (cell, pins) in netlist.instances.items()
              if "u_core_reset" in name and "stage1" in name and "D" in pins]
    if len(stages) != 1:
        raise NetlistError(f"{len(stages)} first stages of the core reset synchronizer found")
    netsim.rewire(source, target, stages[0], "D", "1'b1")
    return f"D of {stages[0]} tied high"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/netsim/four_state")
    parser.add_argument("--result", default="build/netsim/four_state.txt")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--plant", choices=["reset"])
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    result = arguments.result
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    if os.path.exists(result):
        os.remove(result)

    try:
        models = netsim.read_models()
        macros = netsim.read_macros()
        netlist_path = arguments.netlist
        if not os.path.exists(netlist_path):
            raise NetlistError(f"no netlist {netlist_path}")
        netlist = netsim.Netlist(netlist_path)
        missing = [name for name in OUTPUTS if netlist.ports.get(name) != "output"]
        if missing:
            raise NetlistError(f"the netlist has no output {', '.join(missing)}")

        # planted fault for the bad-input run
        if arguments.plant:
            planted = os.path.join(arguments.out, f"planted_{arguments.plant}.v")
            print("planted:", plant(netlist, netlist_path, planted))
            netlist_path = planted

        bound = netsim.write_models(netlist, netlist_path, models, macros, arguments.out)
        binary = os.path.join(arguments.out, "four_state.vvp")
        sources = [TESTBENCH] + bound + netsim.model_files() + netsim.sram_models()
        compile_seconds, messages = netsim.compile_icarus("four_state_tb", sources, binary,
                                                          os.path.join(arguments.out, "compile.log"))
        for message in messages[:10]:
            print("iverilog:", message)
        log = os.path.join(arguments.out, "simulation.log")
        run_seconds = netsim.run(["vvp", "-n", binary, f"+cycles={arguments.cycles}"], log, arguments.timeout)

        lines = open(log).read().splitlines()
        failures = [line[5:] for line in lines if line.startswith("FAIL ")]
        summaries = [line for line in lines if line.startswith("SUMMARY ")]
        if len(summaries) != 1:
            raise NetlistError(f"the simulation gave {len(summaries)} summary lines, see {log}")
        figures = dict(field.split("=", 1) for field in summaries[0].split()[1:])
        counts = [line.split()[1:] for line in lines if line.startswith("UNKNOWN ")]
        if int(figures["clk_cycles"]) != arguments.cycles:
            raise NetlistError(f"{figures['clk_cycles']} clk cycles checked of {arguments.cycles}")
    except NetlistError as error:
        netsim.fail(str(error), result, LABEL)
    except Exception as error:
        netsim.fail(f"{type(error).__name__}: {error}", result, LABEL)

    for line in lines:
        if line.startswith("DATA "):
            print(line[5:])
    for failure in failures[:10]:
        print("FAIL", failure)
    summary = (f"{len(OUTPUTS)} control outputs over {figures['clk_cycles']} clk and {figures['pclk_cycles']} pclk "
               f"cycles after resets of {figures['core_reset_edges']} clk and {figures['apb_reset_edges']} pclk "
               f"edges (30 ns), {figures['unknown']} unknown samples, ID read "
               f"{figures['id']} with apb_pslverr {figures['error']} in {figures['read_cycles']} pclk cycles, "
               f"netlist {netlist_path}, {time.time() - start:.0f} s (compile {compile_seconds:.0f} s, "
               f"run {run_seconds:.0f} s)")
    if failures:
        unknown = ", ".join(f"{name} {count}" for name, count in counts) or "none"
        netsim.fail(f"{failures[0]}; unknown samples by output: {unknown}; {summary}", result, LABEL)
    netsim.write_result(result, f"{LABEL} PASS: {summary}")


if __name__ == "__main__":
    main()
