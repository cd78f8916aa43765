#!/usr/bin/env python3
"""Scan shift simulation through every chain of one level's netlist.

We trace each chain in the netlist from scan_in[k] to scan_out[k], through
buffers, inverters and the partitions' own netlists, and count its scan flops
and inversions. The level is then simulated in shift mode (scan_en high) from
an unknown state: a random pattern goes into every chain at once, and each
scan output must give back its own pattern, delayed by exactly the number of
scan flops on the chain and inverted where the chain inverts. ASAP7's scan
flop has only QN, so each flop inverts.
"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

CHECK = "scan_shift"
MARGIN_CYCLES = 160
PERIOD_NS = 10


class ChainFault(Exception):
    pass


def is_scan_flop(directions):
    return "SI" in directions and "SE" in directions


def unscanned_register(cell):
    return re.match(r"(DFF|DHL|DLL|SDFL)", cell) is not None


def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if re.match(r"(BUF|HB|CKBUF)", cell):
        return 0
    if re.match(r"(INV|CKINV)", cell):
        return 1
    return None


class Level:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cell_directions = cell_directions
        self.nets = {}
        self.segments = {}

    def directions_of(self, cell):
        if cell in self.modules:
            return self.modules[cell].directions
        return self.cell_directions.get(cell)

    def connectivity(self, name):
        if name not in self.nets:
            self.nets[name] = netlist.Connectivity(self.modules[name], self.directions_of)
        return self.nets[name]

    def next_stops(self, nets, start):
        """Chain elements reached from a net through buffers and inverters.

        Returns (kind, instance, pin, inversions) for each scan flop input,
        partition scan input and scan output port found.
        """
        stops = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in nets.port_of.get(net, []):
                if port_bit.startswith("scan_out"):
                    stops.append(("port", None, port_bit, inversions))
            for instance, pin in nets.loads.get(net, []):
                directions = self.directions_of(instance.cell)
                if instance.cell in self.modules:
                    if pin.startswith("scan_in"):
                        stops.append(("partition", instance, pin, inversions))
                elif is_scan_flop(directions):
                    if pin == "SI":
                        stops.append(("flop", instance, pin, inversions))
                else:
                    polarity = buffer_polarity(instance.cell)
                    if polarity is not None:
                        output = nets.pin_net(instance, "Y")
                        if output is not None:
                            pending.append((output, inversions + polarity))
        return stops

    def trace(self, module_name, scan_in):
        """Follow one chain of a module from its scan input port bit.

        Returns the scan output port bit where it ends, the number of scan
        flops, the number of inversions and the module's flops on it.
        """
        key = (module_name, scan_in)
        if key in self.segments:
            return self.segments[key]
        nets = self.connectivity(module_name)
        net = nets.find(scan_in)
        flops = 0
        inversions = 0
        own_flops = []
        visited = set()
        while True:
            stops = self.next_stops(nets, net)
            where = f"{module_name} net {net}"
            if not stops:
                raise ChainFault(f"chain from {scan_in} breaks at {where} after {flops} flops")
            if len(stops) > 1:
                names = ", ".join(f"{stop[1].name if stop[1] else ''}/{stop[2]}" for stop in stops[:4])
                raise ChainFault(f"chain from {scan_in} forks at {where} into {names}")
            kind, instance, pin, path_inversions = stops[0]
            inversions += path_inversions
            if kind == "port":
                result = (pin, flops, inversions, own_flops)
                self.segments[key] = result
                return result
            if instance.name in visited:
                raise ChainFault(f"chain from {scan_in} loops back to {instance.name} in {module_name}")
            visited.add(instance.name)
            if kind == "flop":
                directions = self.directions_of(instance.cell)
                output = "QN" if "QN" in directions else "Q"
                flops += 1
                inversions += 1 if output == "QN" else 0
                own_flops.append(instance.name)
                net = nets.pin_net(instance, output)
                if net is None:
                    raise ChainFault(f"scan flop {instance.name} in {module_name} drives nothing")
            else:
                out_port, inner_flops, inner_inversions, _ = self.trace(instance.cell, pin)
                flops += inner_flops
                inversions += inner_inversions
                net = nets.pin_net(instance, out_port)
                if net is None:
                    raise ChainFault(f"{instance.name}/{out_port} is not connected in {module_name}")

    def coverage_faults(self, module_name, chain_inputs):
        """Scan flops of a module and of its partitions that no chain holds."""
        faults = []
        module = self.modules[module_name]
        on_chains = set()
        for scan_in in chain_inputs:
            on_chains.update(self.trace(module_name, scan_in)[3])
        scan_flops = [instance.name for instance in module.instances
                      if instance.cell not in self.modules
                      and is_scan_flop(self.directions_of(instance.cell) or {})]
        missing = [name for name in scan_flops if name not in on_chains]
        if missing:
            faults.append(f"{len(missing)} scan flops of {module_name} are on no chain, such as {missing[0]}")
        unscanned = [instance.name for instance in module.instances if unscanned_register(instance.cell)]
        if unscanned:
            faults.append(f"{len(unscanned)} registers of {module_name} have no scan, such as {unscanned[0]}")
        for cell in sorted({instance.cell for instance in module.instances if instance.cell in self.modules}):
            inner = self.modules[cell]
            inner_inputs = inner.port_bits("scan_in") if "scan_in" in inner.directions else []
            faults.extend(self.coverage_faults(cell, inner_inputs)[1])
        return len(scan_flops), faults


def chain_ports(module):
    inputs = module.port_bits("scan_in") if "scan_in" in module.directions else []
    outputs = module.port_bits("scan_out") if "scan_out" in module.directions else []
    if len(inputs) != len(outputs):
        raise ChainFault(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    return list(zip(reversed(inputs), reversed(outputs)))


def bench(module, chains, patterns, cycles, clocks, scan_enable):
    """Shift bench: a clock on every clock port, scan_en high, other inputs low."""
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "  logic clock = 1'b0;",
        f"  logic [{len(chains) - 1}:0] chain_in = '0;",
        f"  wire [{len(chains) - 1}:0] chain_out;",
    ]
    for index, pattern in enumerate(patterns):
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN{index} = {cycles}'h{pattern:x};")
    connections = []
    chain_of_in = {scan_in: index for index, (scan_in, _) in enumerate(chains)}
    chain_of_out = {scan_out: index for index, (_, scan_out) in enumerate(chains)}
    for port in module.port_order:
        bits = module.port_bits(port)
        direction = module.directions.get(port)
        if direction == "input":
            if port in clocks:
                value = "clock"
            elif port == scan_enable:
                value = "1'b1"
            elif all(bit in chain_of_in for bit in bits):
                value = "{" + ", ".join(f"chain_in[{chain_of_in[bit]}]" for bit in bits) + "}"
            else:
                value = "'0"
        elif all(bit in chain_of_out for bit in bits):
            value = "{" + ", ".join(f"chain_out[{chain_of_out[bit]}]" for bit in bits) + "}"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        f"  always #{PERIOD_NS / 2} clock = ~clock;",
        "",
        "  // Sample each output and then set the next input bit, both on the",
        "  // falling edge, half a period from the shifting edge",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clock);",
        '      $display("SHIFT %0d %b", cycle, chain_out);',
    ]
    for index in range(len(chains)):
        lines.append(f"      chain_in[{index}] = PATTERN{index}[cycle];")
    lines += [
        "    end",
        '    $display("SHIFT END");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def observed_length(sent, seen, longest):
    """Cycles and polarity after which a chain gives back its pattern."""
    cycles = len(seen)
    for delay in range(0, min(longest, cycles - 64) + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist and its partitions'")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--chains", type=int, help="number of chains the level must have")
    parser.add_argument("--simulator", required=True, help="command that runs FILELIST TOP")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    label = f"{args.top}{', ' + args.label if args.label else ''}"

    def finish(passed, message, details=()):
        for line in details:
            print(f"  {line}")
        print(f"{CHECK} {label}: {'PASS' if passed else 'FAIL'} {message}")
        sys.exit(0 if passed else 1)

    for path in args.netlist + args.model:
        if not Path(path).is_file():
            finish(False, f"input {path} is missing")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        models = cell_models.write_models(work / "cells")
        modules = netlist.read_modules(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        finish(False, f"can't read the inputs: {error}")
    if args.top not in modules:
        finish(False, f"no module {args.top} in {', '.join(args.netlist)}")
    directions = cell_models.pin_directions(models + [Path(path) for path in args.model])
    level = Level(modules, directions)
    module = modules[args.top]

    # Structure: every chain from its input to its output, every flop on one
    try:
        chains = chain_ports(module)
        if args.chains is not None and len(chains) != args.chains:
            finish(False, f"{len(chains)} scan chains, where the level has {args.chains}")
        if not chains:
            finish(False, "no scan ports")
        traced = []
        for scan_in, scan_out in chains:
            end, flops, inversions, _ = level.trace(args.top, scan_in)
            if end != scan_out:
                raise netlist.NetlistError(f"chain from {scan_in} ends at {end}, not {scan_out}")
            traced.append((flops, inversions % 2))
        scan_flops, faults = level.coverage_faults(args.top, [scan_in for scan_in, _ in chains])
    except (ChainFault, netlist.NetlistError) as error:
        finish(False, str(error))
    if faults:
        finish(False, faults[0], faults[1:])

    # Shift simulation
    longest = max(flops for flops, _ in traced)
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(7)
    patterns = [generator.getrandbits(cycles) for _ in chains]
    bench_file = work / "scan_shift_bench.sv"
    bench_file.write_text(bench(module, chains, patterns, cycles, args.clocks, args.scan_enable))
    file_list = work / "files.f"
    file_list.write_text("\n".join(f"-v {path}" for path in models)
                         + "\n" + "\n".join(str(Path(path).resolve()) for path in args.model + args.netlist)
                         + f"\n{bench_file.resolve()}\n")
    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.run(args.simulator.split() + [str(file_list), "scan_shift_bench"],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    samples = {}
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif line.strip() == "SHIFT END":
            ended = True
    if status != 0 or not ended or len(samples) != cycles:
        finish(False, f"the simulation did not run to its end (exit {status}, {len(samples)} of {cycles} cycles), log {log}")

    # Each chain's output against its own pattern
    details = []
    failed = 0
    width = len(chains)
    for index, ((scan_in, scan_out), (flops, inverted)) in enumerate(zip(chains, traced)):
        sent = [(patterns[index] >> cycle) & 1 for cycle in range(cycles)]
        seen = [samples[cycle][width - 1 - index] for cycle in range(cycles)]
        found = observed_length(sent, seen, cycles)
        polarity = "inverted" if inverted else "not inverted"
        name = f"chain {index} ({scan_in} to {scan_out})"
        if found == (flops, inverted):
            details.append(f"{name}: {flops} scan flops, shifts through in {flops} cycles, {polarity}")
            continue
        failed += 1
        if found is None:
            wrong = sum(1 for cycle in range(flops, cycles) if seen[cycle] != str(sent[cycle - flops] ^ inverted))
            unknown = sum(1 for cycle in range(flops, cycles) if seen[cycle] not in "01")
            details.append(f"{name}: {flops} scan flops, but the pattern never comes out intact "
                           f"({wrong} wrong bits after {flops} cycles, {unknown} of them unknown)")
        else:
            delay, seen_inverted = found
            details.append(f"{name}: {flops} scan flops, but the pattern comes out after {delay} cycles, "
                           f"{'inverted' if seen_inverted else 'not inverted'}, where {polarity} is expected")
    summary = f"{width} chains, {sum(f for f, _ in traced)} scan flops, longest {longest}"
    if failed:
        finish(False, f"{failed} of {summary}", details)
    finish(True, summary, details)


if __name__ == "__main__":
    main()
