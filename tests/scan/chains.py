#!/usr/bin/env python3
# ============================================================================
# chains.py: scan chain trace, testbench tables and broken copies
# ============================================================================

import argparse
import re
import sys

from cell_models import plain, read_netlist

CHAIN_COUNT = 16


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def read_directions(models):
    """Returns the output pins of each cell model."""
    outputs = {}
    cell = None
    with open(models) as stream:
        for line in stream:
            start = re.match(r"module (\S+?)\s*[(;]", line)
            if start:
                cell = start.group(1)
                outputs[cell] = set()
            port = re.match(r"\s*output\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", line)
            if port and cell:
                outputs[cell].add(port.group(1))
    return outputs


def normal(expression):
    return plain(expression.strip())


class Netlist:
    def __init__(self, path, models):
        instances, assignments = read_netlist(path)
        outputs = read_directions(models)
        self.connections = {}
        self.cells = {}
        self.drivers = {}
        for cell, name, connections in instances:
            self.cells[name] = cell
            self.connections[name] = {pin: normal(net) for pin, net in connections}
            for pin, net in connections:
                if pin in outputs.get(cell, ()):
                    self.drivers[normal(net)] = (name, pin)
        self.aliases = {normal(left): normal(right) for left, right in assignments}
        self.flop_count = sum(1 for cell in self.cells.values() if cell.startswith("SDFH"))

    def trace(self, chain):
        """Walks from scan_out back to a scan_in and returns the source
        index, the flops from scan_in on, the inversion parity and, where the
        walk stops early, the reason."""
        net = f"scan_out[{chain}]"
        stages = []
        parity = 0
        steps = 0
        while True:
            net = self.aliases.get(net, net)
            source = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if source:
                return int(source.group(1)), stages[::-1], parity, None
            steps += 1
            if steps > 4 * self.flop_count + 16:
                return None, stages[::-1], parity, "the path loops"
            if net not in self.drivers:
                return None, stages[::-1], parity, f"net '{net}' has no driver"
            name, pin = self.drivers[net]
            cell = self.cells[name]
            connections = self.connections[name]
            if cell.startswith("SDFH") and pin == "QN":
                stages.append(name)
                parity ^= 1
                net = connections.get("SI", "")
            elif cell.startswith(("BUF", "HB")) and pin == "Y":
                net = connections.get("A", "")
            elif cell.startswith("INV") and pin == "Y":
                parity ^= 1
                net = connections.get("A", "")
            elif cell.startswith("DLL") and pin == "Q":
                # A lockup latch delays by half a cycle and adds no stage.
                net = connections.get("D", "")
            else:
                return None, stages[::-1], parity, f"path reaches {cell} {name} at {pin}"


# ----------------------------------------------------------------------------
# Testbench tables
# ----------------------------------------------------------------------------

def read_chain_file(path):
    lengths = [-1] * CHAIN_COUNT
    if not path:
        return lengths
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not fields[0].isdigit():
                continue
            chain = int(fields[0])
            if 0 <= chain < CHAIN_COUNT:
                lengths[chain] = max(lengths[chain], int(fields[1]) + 1)
    return lengths


def reference(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def write_tables(netlist, file_lengths, tables_path, probes_path, stages_path):
    traces = [netlist.trace(chain) for chain in range(CHAIN_COUNT)]
    lengths = [len(stages) if reason is None else -1 for _, stages, _, reason in traces]
    longest = max([length for length in lengths] + [length for length in file_lengths] + [1])

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(tables_path, "w") as stream:
        stream.write(f"localparam int FLOP_COUNT = {netlist.flop_count};\n")
        stream.write(f"localparam int MAX_LENGTH = {longest};\n")
        stream.write(f"localparam int NETLIST_LENGTH [{CHAIN_COUNT}] = {array(lengths)};\n")
        stream.write(f"localparam int NETLIST_SOURCE [{CHAIN_COUNT}] = "
                     f"{array(source if source is not None else -1 for source, _, _, _ in traces)};\n")
        stream.write(f"localparam bit NETLIST_PARITY [{CHAIN_COUNT}] = "
                     f"{array(parity for _, _, parity, _ in traces)};\n")
        stream.write(f"localparam int FILE_LENGTH [{CHAIN_COUNT}] = {array(file_lengths)};\n")

    with open(probes_path, "w") as stream:
        for chain, (_, stages, _, reason) in enumerate(traces):
            if reason is not None:
                continue
            for position, name in enumerate(stages):
                qn = netlist.connections[name]["QN"]
                stream.write(f"assign stage_state[{chain}][{position}] = {reference(qn)};\n")

    with open(stages_path, "w") as stream:
        for chain, (_, stages, _, reason) in enumerate(traces):
            if reason is not None:
                continue
            for position, name in enumerate(stages):
                stream.write(f"{chain}\t{position}\t{name}\n")

    for chain, (source, stages, parity, reason) in enumerate(traces):
        if reason is None:
            print(f"chains: chain {chain:2d} from scan_in[{source}]: {len(stages)} flops, parity {parity}")
        else:
            print(f"chains: chain {chain:2d} broken in the netlist, {len(stages)} flops before scan_out, {reason}")


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

def write_broken(path, netlist, chain, pin, output):
    """Copies the netlist with one pin of the middle flop of one chain tied
    low. A low SI breaks the trace as well, while a low SE leaves the trace
    whole and is seen only in simulation."""
    _, stages, _, reason = netlist.trace(chain)
    if reason is not None or not stages:
        raise SystemExit(f"chains: chain {chain} cannot be broken: {reason or 'no flops'}")
    victim = stages[len(stages) // 2]
    with open(path) as stream:
        text = stream.read()
    token = re.escape(victim) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else re.escape("\\" + victim) + r"\s"
    declaration = re.search(rf"\s{token}\s*\(", text)
    if not declaration:
        raise SystemExit(f"chains: instance {victim} not found in {path}")
    end = text.index(";", declaration.end())
    statement = text[declaration.end():end]
    changed = re.sub(rf"\.{pin}\((\\\S+\s|[^()])*\)", f".{pin}(1'b0)", statement, count=1)
    with open(output, "w") as stream:
        stream.write(text[:declaration.end()] + changed + text[end:])
    print(f"chains: chain {chain} broken at flop {len(stages) // 2} of {len(stages)} ({victim}), {pin} tied low")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell models, for pin directions")
    parser.add_argument("--chain-file", help="chain list written by the flow, for expected lengths")
    parser.add_argument("--tables", help="testbench include of chain figures to write")
    parser.add_argument("--probes", help="testbench include of flop probes to write")
    parser.add_argument("--stages", help="table of stage names to write")
    parser.add_argument("--break-chain", type=int, help="chain to break in a copy")
    parser.add_argument("--break-pin", choices=("SI", "SE"), default="SI", help="flop pin to tie low")
    parser.add_argument("--broken", help="path of the broken copy")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    if arguments.break_chain is not None:
        write_broken(arguments.netlist, netlist, arguments.break_chain, arguments.break_pin,
                     arguments.broken)
    if arguments.tables:
        write_tables(netlist, read_chain_file(arguments.chain_file), arguments.tables,
                     arguments.probes, arguments.stages)


if __name__ == "__main__":
    sys.exit(main())
