#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

# The reader sits beside this script, and no bytecode is left in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONSTANTS = {"1'b0", "1'b1", "1'bx"}


class CheckError(Exception):
    pass


def kind_of(master):
    base = master.split("_ASAP7")[0]
    if base.startswith("SDF"):
        return "scan_flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    return "other"


class Design:
    """A flat view of the top: every leaf cell pin on its net."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.cell_instances = {}  # flat name -> master
        self.pins = []  # (net, instance, pin, direction)
        self.unknown_masters = set()
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.loads = {}
        self.drivers = {}
        for net, instance, pin, direction in self.pins:
            net = self.find(net)
            if direction == "input":
                self.loads.setdefault(net, []).append((instance, pin))
            elif direction == "output":
                self.drivers.setdefault(net, []).append((instance, pin))
        self.ports = {}
        for bit in self.top.port_bits("input") + self.top.port_bits("output"):
            self.ports.setdefault(self.find(bit), []).append(bit)
        self.pin_nets = {(instance, pin): self.find(net) for net, instance, pin, _ in self.pins}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A constant stays the name of its net.
            if first in CONSTANTS:
                first, second = second, first
            self.parent[first] = second

    def flatten(self, module, prefix, outside):
        def net(bit):
            if bit in CONSTANTS:
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.union(net(left), net(right))
        for instance in module.instances:
            name = prefix + instance.name.lstrip("\\")
            if instance.master in self.modules:
                child = self.modules[instance.master]
                mapping = {}
                for pin, bits in instance.pins.items():
                    if isinstance(pin, int):
                        pin = child.ports[pin]
                    for inner, bit in zip(child.bits(pin), bits):
                        mapping[inner] = net(bit)
                self.flatten(child, name + "/", mapping)
                continue
            self.cell_instances[name] = instance.master
            directions = self.cells.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", instance.master))
            if directions is None:
                self.unknown_masters.add(instance.master)
                directions = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    self.pins.append((net(bits[0]), name, pin, directions.get(pin)))

    def master(self, instance):
        return self.cell_instances[instance]

    def follow(self, net, scan_out):
        """Chain elements reached from a net through buffers and inverters:
        (element, inverted), where an element is a scan flop, a latch or a scan output."""
        reached = []
        pending = [(self.find(net), False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if re.sub(r"\[\d+\]$", "", port) == scan_out:
                    reached.append((("port", port), inverted))
            for instance, pin in self.loads.get(net, []):
                kind = kind_of(self.master(instance))
                if kind == "scan_flop" and pin == "SI":
                    reached.append((("flop", instance), inverted))
                elif kind == "latch" and pin == "D":
                    reached.append((("latch", instance), inverted))
                elif kind in ("buffer", "inverter"):
                    output = self.pin_nets.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inverted ^ (kind == "inverter")))
        return reached

    def source(self, net):
        """The port behind a net through buffers and inverters, and whether it is inverted."""
        inverted = False
        net = self.find(net)
        for _ in range(1000):
            ports = [port for port in self.ports.get(net, [])
                     if self.top.directions.get(re.sub(r"\[\d+\]$", "", port)) == "input"]
            if ports:
                return ports[0], inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            instance, _ = drivers[0]
            kind = kind_of(self.master(instance))
            if kind not in ("buffer", "inverter"):
                return None, inverted
            inverted ^= kind == "inverter"
            net = self.pin_nets.get((instance, "A"))
            if net is None:
                return None, inverted
        return None, inverted


def trace_chains(design, scan_in, scan_out, scan_enable):
    chains = []
    on_chain = set()
    for port in reversed(design.top.bits(scan_in)):
        index = int(re.search(r"\[(\d+)\]$", port).group(1)) if port.endswith("]") else 0
        flops = []
        inversions = 0
        net = port
        where = port
        while True:
            reached = design.follow(net, scan_out)
            if not reached:
                raise CheckError(f"chain {index} is broken after {where}: nothing takes its scan data")
            if len(reached) > 1:
                names = ", ".join(element[1] for element, _ in reached[:4])
                raise CheckError(f"chain {index} forks after {where} into {names}")
            (kind, name), inverted = reached[0]
            inversions += inverted
            if kind == "port":
                if name != (f"{scan_out}[{index}]" if port.endswith("]") else scan_out):
                    raise CheckError(f"chain {index} from {port} ends at {name}")
                break
            if name in on_chain:
                raise CheckError(f"chain {index} runs into {name} a second time")
            on_chain.add(name)
            if kind == "flop":
                flops.append(name)
                inversions += 1
                enable, enable_inverted = design.source(design.pin_nets[(name, "SE")])
                if enable != scan_enable or enable_inverted:
                    raise CheckError(f"scan enable of {name} on chain {index} comes from {enable or 'logic'}"
                                     f"{' inverted' if enable_inverted else ''}, not {scan_enable}")
                net = design.pin_nets.get((name, "QN"))
            else:
                net = design.pin_nets.get((name, "Q"))
            where = name
            if net is None:
                raise CheckError(f"chain {index} stops at {name}, whose output is open")
        if not flops:
            raise CheckError(f"chain {index} has no flop")
        chains.append({"index": index, "flops": flops, "invert": inversions % 2})
    off_chain = [name for name, master in design.cell_instances.items()
                 if kind_of(master) == "scan_flop" and name not in on_chain]
    return chains, off_chain


def pattern_bits(length, seed):
    generator = random.Random(seed)
    return [generator.randint(0, 1) for _ in range(length)]


def write_bench(path, design, chains, margin, clocks, high, scan_in, scan_out, four_state):
    top = design.top
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for port in top.ports:
        width = top.widths.get(port)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if top.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {declaration}{port};")
    lines.append(f"  {top.name} dut (" + ", ".join(f".{port}({port})" for port in top.ports) + ");")

    total = max(len(chain["flops"]) for chain in chains) + margin
    lines.append("  integer shift;")
    lines.append("  integer errors;")
    for chain in chains:
        lines.append(f"  integer errors_{chain['index']};")
    for chain in chains:
        length = len(chain["flops"]) + margin
        bits = "".join(str(bit) for bit in reversed(chain["pattern"]))
        lines.append(f"  reg [{length - 1}:0] pattern_{chain['index']} = {length}'b{bits};")

    lines.append("  task clock(input value);")
    lines.append("    begin")
    for port in clocks:
        lines.append(f"      {port} = value;")
    lines.append("    end")
    lines.append("  endtask")

    lines.append("  initial begin")
    for port in top.ports:
        if top.directions[port] == "input":
            lines.append(f"    {port} = 0;")
    for port in high:
        lines.append(f"    {port} = 1;")
    lines.append("    errors = 0;")
    for chain in chains:
        lines.append(f"    errors_{chain['index']} = 0;")
    lines.append(f"    for (shift = 0; shift < {total}; shift = shift + 1) begin")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"]) + margin
        lines.append(f"      {scan_in}[{index}] = shift < {length} ? pattern_{index}[shift] : 1'b0;")
    lines.append("      #5 clock(1);")
    lines.append("      #5 clock(0);")
    # After shift + 1 edges the chain's output is the bit that went in L edges earlier.
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        output = f"{scan_out}[{index}]"
        if four_state:
            # Every flop starts unknown, so one shift less must still show an unknown.
            lines.append(f"      if (shift + 1 == {length - 1} && {output} !== 1'bx)")
            lines.append(f"        $display(\"EARLY chain {index}: output %b after {length - 1} shifts\", {output});")
        lines.append(f"      if (shift + 1 >= {length} && shift + 1 < {length + margin}"
                     f" && {output} !== (pattern_{index}[shift + 1 - {length}] ^ 1'b{chain['invert']})) begin")
        lines.append(f"        if (errors_{index} < 5) $display(\"MISMATCH chain {index} shift %0d: %b, expected %b\","
                     f" shift + 1, {output}, pattern_{index}[shift + 1 - {length}] ^ 1'b{chain['invert']});")
        lines.append("        errors = errors + 1;")
        lines.append(f"        errors_{index} = errors_{index} + 1;")
        lines.append("      end")
    lines.append("    end")
    for chain in chains:
        lines.append(f"    $display(\"RESULT chain {chain['index']} %0d\", errors_{chain['index']});")
    lines.append("    $display(\"DONE %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top, then of its blocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", required=True, help="port that carries the scan clock")
    parser.add_argument("--high", action="append", default=[], help="port held at 1, besides test_mode and scan_en")
    parser.add_argument("--margin", type=int, default=64, help="bits shifted past the chain length")
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds")
    parser.add_argument("--threads", type=int, default=4, help="for building the Verilator model")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus",
                        help="Icarus runs the kit's own models in four states; Verilator is faster on large netlists")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    def fail(message):
        print(f"FAIL scan shift {arguments.top}: {message}")
        sys.exit(1)

    for path in arguments.netlist:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
    cell_models = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*_RVT_*.v")))
    if not cell_models:
        fail(f"no cell models in {arguments.cells}")
    os.makedirs(arguments.out, exist_ok=True)

    # chains from the netlist
    try:
        modules = verilog_netlist.read(arguments.netlist)
        design = Design(modules, arguments.top, verilog_netlist.cell_pins(cell_models))
        for port in ["scan_in", "scan_out", "scan_en", "test_mode"] + arguments.clock + arguments.high:
            if port not in design.top.directions:
                raise CheckError(f"{arguments.top} has no port {port}")
        if design.unknown_masters:
            print("cells without a kit model, traced as black boxes: " + " ".join(sorted(design.unknown_masters)))
        chains, off_chain = trace_chains(design, "scan_in", "scan_out", "scan_en")
    except (verilog_netlist.NetlistError, CheckError, ValueError) as error:
        fail(str(error))

    print(f"scan shift {arguments.top}: {len(chains)} chains traced from scan_in through SI and SE, "
          f"{len(design.cell_instances)} cells")
    for chain in chains:
        length = len(chain["flops"])
        chain["pattern"] = pattern_bits(length + arguments.margin, chain["index"])
        # A chain one or more flops shorter would show the same window shifted.
        window = chain["pattern"][:arguments.margin]
        for shift in range(1, length + 1):
            if chain["pattern"][shift:shift + arguments.margin] == window:
                fail(f"the pattern of chain {chain['index']} repeats after {shift} bits")
        clocks = sorted({design.source(design.pin_nets[(flop, "CLK")])[0] or "a clock from logic"
                         for flop in chain["flops"]})
        print(f"chain {chain['index']}: {length} flops on {', '.join(clocks)}, output "
              f"{'inverted' if chain['invert'] else 'not inverted'}, {chain['flops'][0]} to {chain['flops'][-1]}")
    if off_chain:
        fail(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")

    # simulation
    sources = []
    for path in arguments.netlist:
        copy = os.path.join(arguments.out, "simulated_" + os.path.basename(path))
        with open(path) as original, open(copy, "w") as renamed:
            # The kit models its RVT cells only. LVT and SLVT cells have the same
            # function, so the copy names the RVT twin.
            text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", original.read())

            # The layout may give a cell the name of a net, which the simulator
            # refuses, so such cells get a suffix in the copy.
            wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", text, re.M))
            text = re.sub(r"^(\s*\w+\s+)([A-Za-z_]\w*)(\s*\()",
                          lambda match: match.group(1) + match.group(2) + "_cell" + match.group(3)
                          if match.group(2) in wires else match.group(0), text, flags=re.M)
            renamed.write(text)
        sources.append(copy)
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    four_state = arguments.simulator == "icarus"
    write_bench(bench, design, chains, arguments.margin, arguments.clock,
                ["test_mode", "scan_en"] + arguments.high, "scan_in", "scan_out", four_state)
    models = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))
    empty = os.path.join(arguments.cells, "empty.v")
    if four_state:
        program = os.path.join(arguments.out, "scan_shift.vvp")
        compile_command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", bench] + sources + \
            [argument for library in models + cell_models + [empty] for argument in ("-l", library)]
        run_command = ["vvp", "-n", program]
    else:
        # Verilator reads no UDP tables, so the kit's sequential cells take our
        # own models, and the tables in the other files stay black boxes.
        build = os.path.join(arguments.out, "verilated")
        libraries = [path for path in cell_models if "_SEQ_" not in path] + \
            [os.path.join(arguments.cells, "dff.v"), empty, os.path.join(ROOT, "scripts/sequential_cells.v")] + models
        compile_command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module",
                           "scan_shift_tb", "--Mdir", build, "-Wno-fatal", "-Wno-lint", "-Wno-style", "--bbox-unsup",
                           "--x-initial", "unique", "--x-assign", "unique", bench] + sources + \
            [argument for library in libraries for argument in ("-v", library)]
        run_command = [os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"]
    log_path = os.path.join(arguments.out, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.time_limit)
            if result.returncode != 0:
                fail(f"the netlist does not compile (exit {result.returncode}), see {log_path}")
            result = subprocess.run(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=arguments.time_limit)
        except subprocess.TimeoutExpired:
            fail(f"the simulation timed out after {arguments.time_limit} s, see {log_path}")
        log.write(result.stdout)
    if result.returncode != 0:
        fail(f"the simulation exited with {result.returncode}, see {log_path}")
    report = result.stdout.splitlines()
    for line in report:
        if line.startswith(("MISMATCH", "EARLY")):
            print(line)
    done = [line for line in report if line.startswith("DONE")]
    if len(done) != 1:
        fail(f"the simulation ended without its result line, see {log_path}")
    if any(line.startswith("EARLY") for line in report):
        fail("a chain's output was known before its length in shifts, so that chain is shorter than traced")
    failing = [line.split()[2] for line in report if line.startswith("RESULT") and line.split()[3] != "0"]
    if len(failing) or done[0] != "DONE 0 mismatches":
        fail(f"chain {', '.join(failing)} does not flush after exactly its length "
             f"({done[0].split()[1]} wrong bits in all)")
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    print(f"scan shift {arguments.top}: PASS, chain lengths {lengths}, each flushed after exactly its length "
          f"({arguments.simulator})")


if __name__ == "__main__":
    main()
