#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_netlist import NetlistError, map_cells, model_names, read_modules, simulate  # noqa: E402

PATTERN = "10111" + "0011" * 5
TRANSPARENT = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
SPARE_INPUTS = ("CLK", "D", "SE", "SI")
SPARE_REASON = "spare flop: clock, data and scan inputs tied, output open; joins no chain until a metal change wires it in"


class ChainError(Exception):
    def __init__(self, message, detail=""):
        super().__init__(message)
        self.detail = detail


def config_value(path, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*\??=\s*(\d+)", Path(path).read_text(), re.M)
    if not match:
        raise ChainError(f"{path} sets no {name}")
    return int(match.group(1))


class Tracer:
    def __init__(self, module, boxes):
        self.module = module
        self.boxes = boxes
        self.loads = defaultdict(list)
        self.pins = {}
        for cell, name, pins in module.instances:
            self.pins[name] = (cell, pins)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads[bit].append((name, pin, position))
        self.outputs = set(module.bits("scan_out"))

    # the one chain sink behind a net, through buffers and inverters
    def sink(self, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        for _ in range(24):
            following = []
            for bit, parity in frontier:
                if bit in seen:
                    continue
                seen.add(bit)
                if bit in self.outputs:
                    found.append(("port", bit, None, parity))
                for name, pin, position in self.loads[bit]:
                    cell, pins = self.pins[name]
                    if TRANSPARENT.match(cell) and pin == "A" and pins.get("Y"):
                        following.append((pins["Y"][0], parity ^ bool(INVERTING.match(cell))))
                    elif SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", name, None, parity))
                    elif cell in self.boxes and pin == "scan_in":
                        found.append(("box", name, position, parity))
            frontier = following
            if not frontier:
                break
        if len(found) != 1:
            names = ", ".join(item[1] for item in found[:4]) or "nothing"
            raise ChainError(f"{net} reaches {len(found)} chain sinks ({names})")
        return found[0]

    def chain(self, start):
        net = start
        flops = []
        visited = set()
        flips = 0
        while True:
            kind, name, position, parity = self.sink(net)
            flips ^= parity
            if kind == "port":
                return flops, flips, name
            if kind == "box":
                return flops, flips, (name, position)
            if name in visited:
                raise ChainError(f"the chain from {start} comes back to {name}")
            visited.add(name)
            flops.append(name)
            flips ^= 1
            if not self.pins[name][1].get("QN"):
                raise ChainError(f"{name} on the chain from {start} has no QN net")
            net = self.pins[name][1]["QN"][0]


def spare_wiring(pins, tied):
    # what keeps a flop named spare_* from being a spare, or nothing
    faults = []
    for pin in SPARE_INPUTS:
        bits = pins.get(pin, [])
        if not bits:
            faults.append(f"{pin} unconnected")
        elif any("'" not in bit and bit not in tied for bit in bits):
            faults.append(f"{pin} on {bits[0]}, which no tie cell drives")
    for pin, bits in sorted(pins.items()):
        if pin not in SPARE_INPUTS and bits:
            faults.append(f"{pin} drives {bits[0]}")
    return faults


def testbench(module, clocks, lengths, flips, width):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for kind, name, msb, lsb in module.ports:
        vector = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {'wire' if kind == 'output' else 'logic'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    cycles = max(lengths) + len(PATTERN)
    lines += [
        f"  localparam int LENGTH [{width}] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam bit [{width - 1}:0] FLIP = {width}'b{''.join(str(flip) for flip in reversed(flips))};",
        f"  localparam bit [{len(PATTERN) - 1}:0] PATTERN = {len(PATTERN)}'b{PATTERN[::-1]};",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
        "  // shift: both clocks at 10 ns, in phase",
    ]
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    inputs = [name for kind, name, _, _ in module.ports if kind == "input" and name not in clocks]
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    for name in inputs:
        value = "'1" if name in ("scan_en", "scan_mode") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    for (int cycle = 0; cycle <= {cycles}; cycle++) begin",
        f"      for (int chain = 0; chain < {width}; chain++) begin",
        "        if (LENGTH[chain] > 0) begin",
        "          if (cycle < LENGTH[chain]) begin",
        "            if (!$isunknown(scan_out[chain])) begin",
        "              errors++;",
        "              if (errors < 20) $display(\"scan_out[%0d] is known after %0d shifts of %0d\", chain, cycle, LENGTH[chain]);",
        "            end",
        f"          end else if (cycle - LENGTH[chain] < {len(PATTERN)}) begin",
        "            checked++;",
        "            if (scan_out[chain] !== (PATTERN[cycle - LENGTH[chain]] ^ FLIP[chain])) begin",
        "              errors++;",
        "              if (errors < 20) $display(\"scan_out[%0d] is %b after %0d shifts, bit %0d of the pattern\",",
        "                                        chain, scan_out[chain], cycle, cycle - LENGTH[chain]);",
        "            end",
        "          end",
        f"          scan_in[chain] = cycle < {len(PATTERN)} ? PATTERN[cycle] : 1'b0;",
        "        end",
        "      end",
        f"      @(negedge {clocks[0]});",
        "    end",
        "    $display(\"SCAN %s checked %0d errors %0d\", errors ? \"FAIL\" : \"PASS\", checked, errors);",
        "    if (errors) $fatal(1, \"scan shift failed\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def stub(cell, pins):
    # a black box reads every pin, so the nets it would drive stay z
    names = sorted(pins)
    lines = [f"module {cell} ({', '.join(names)});"]
    for name in names:
        width = len(pins[name])
        lines.append(f"  input {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    return "\n".join(lines + ["endmodule"]) + "\n"


def run(args):
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise ChainError(f"{args.netlist} holds no module {args.top}")
    module = modules[args.top]
    if module.assigns:
        raise ChainError(f"{args.netlist} has {module.assigns} assign statements, which the tracer does not follow")
    models = model_names(args.model)
    boxes = {cell: pins for cell, _, pins in module.instances
             if cell not in modules and "_ASAP7_75t_" not in cell and cell not in models}

    # chains from the netlist
    count = config_value(args.config, "SCAN_CHAINS")
    first = config_value(args.config, "SCAN_FIRST_BIT")
    if "scan_in" not in module.widths or "scan_out" not in module.widths:
        raise ChainError(f"{args.top} has no scan_in or scan_out port")
    width = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != width:
        raise ChainError("scan_in and scan_out differ in width")
    tracer = Tracer(module, boxes)
    lengths = [0] * width
    flips = [0] * width
    on_chain = set()
    passed = 0
    for bit in range(width):
        flops, flip, end = tracer.chain(f"scan_in[{bit}]")
        if first <= bit < first + count:
            if end != f"scan_out[{bit}]":
                raise ChainError(f"chain {bit} ends at {end}, not at scan_out[{bit}]")
            if not flops:
                raise ChainError(f"chain {bit} holds no flop")
            lengths[bit] = len(flops)
            flips[bit] = flip
            on_chain.update(flops)
            continue
        if flops or isinstance(end, str):
            raise ChainError(f"scan_in[{bit}] is no chain of {args.top} and does not go straight to a partition")
        instance, position = end
        partition_pins = tracer.pins[instance][1]
        beyond, _, far_end = tracer.chain(partition_pins["scan_out"][position])
        if beyond or far_end != f"scan_out[{bit}]":
            raise ChainError(f"{instance} takes scan_in[{bit}], and its scan_out goes to {far_end}, not to scan_out[{bit}]")
        passed += 1
    # flops outside the chains: spares by name and wiring, any other fails
    tied = {bit for cell, _, pins in module.instances if TIE.match(cell)
            for pin in ("H", "L") for bit in pins.get(pin, [])}
    flops = [(name, pins) for cell, name, pins in module.instances if SCAN_FLOP.match(cell)]
    spares = []
    wired = []
    stray = []
    for name, pins in flops:
        if name.startswith("spare_"):
            faults = spare_wiring(pins, tied)
            if name in on_chain:
                faults.insert(0, "on a chain")
            if faults:
                wired.append(f"{name} {'; '.join(faults)}")
            else:
                spares.append(name)
        elif name not in on_chain:
            stray.append(name)
    if wired:
        plural = "flops named spare_* are" if len(wired) > 1 else "flop named spare_* is"
        raise ChainError(f"{len(wired)} {plural} not wired as a spare, {wired[0]}",
                         "".join(line + "\n" for line in wired))
    if stray:
        raise ChainError(f"{len(stray)} of {len(flops) - len(spares)} scan flops are on no chain, "
                         f"{', '.join(stray[:4])}{' and more' if len(stray) > 4 else ''}")

    # simulation of the own chains
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    outside = [f"{name}: outside the chains, {SPARE_REASON}" for name in spares]
    (out / "outside_chains.txt").write_text("".join(line + "\n" for line in outside))
    for line in outside:
        print(line)
    text, renamed = map_cells(Path(args.netlist).read_text(), models)
    (out / "netlist.v").write_text(text)
    (out / "scan_shift_tb.sv").write_text(testbench(module, [c for c in args.clock if c in module.widths],
                                                   lengths, flips, width))
    files = list(args.model) + [str(out / "netlist.v"), str(out / "scan_shift_tb.sv")]
    if boxes:
        (out / "boxes.v").write_text("".join(stub(cell, pins) for cell, pins in boxes.items()))
        files.append(str(out / "boxes.v"))
    (out / "files.f").write_text("\n".join(files) + "\n")
    log = out / "sim.log"
    status = simulate(args.sim, out / "files.f", "scan_shift_tb", log, args.timeout)
    verdicts = re.findall(r"^SCAN (PASS|FAIL) checked (\d+) errors (\d+)", log.read_text(), re.M)
    if status != 0 or verdicts != [("PASS", str(len(PATTERN) * count), "0")]:
        text = log.read_text()
        tail = "".join(text.splitlines(True)[-12:])
        wrong = sorted({int(bit) for bit in re.findall(r"^scan_out\[(\d+)\] is ", text, re.M)})
        where = f", wrong bits at scan_out {', '.join(map(str, wrong))}" if wrong else ""
        raise ChainError(f"the simulation failed with exit {status}{where}, see {log}", tail)
    own = [length for length in lengths if length]
    note = f", {passed} partition chains port to port" if passed else ""
    if spares:
        note += f", {len(spares)} spare flops outside the chains"
    return (f"PASS, {count} chains of {min(own)} to {max(own)} flops ({sum(own)} in all){note}, "
            f"{len(PATTERN)} bits shifted through each, {renamed} LVT or SLVT cell types on RVT models")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings, for SCAN_CHAINS and SCAN_FIRST_BIT")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        for path in [args.netlist, args.config] + args.model:
            if not Path(path).is_file():
                raise ChainError(f"{path} is missing")
        if not args.clock:
            raise ChainError("no clock is given")
        summary = run(args)
    except (ChainError, NetlistError, OSError) as error:
        print(getattr(error, "detail", ""), end="")
        print(f"scan_shift {args.top}: FAIL, {error}")
        return 1
    print(f"scan_shift {args.top}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
