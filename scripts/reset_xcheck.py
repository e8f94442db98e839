#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_netlist import NetlistError, ansi_ports, map_cells, model_names, read_modules, simulate  # noqa: E402

CONTROL = r"(valid|ready|last|user|hreadyout|hresp)$|^sym_|^seq_"


class CheckError(Exception):
    def __init__(self, message, detail=""):
        super().__init__(message)
        self.detail = detail


def ports_of(args):
    if args.header:
        preamble, ports = ansi_ports(args.header, args.top)
        return re.findall(r"import\s+[\w:*]+\s*;", preamble), ports
    for path in args.source:
        modules = read_modules(path)
        if args.top in modules:
            return [], [(kind, name, "" if msb is None else f"[{msb}:{lsb}]")
                         for kind, name, msb, lsb in modules[args.top].ports]
    raise CheckError(f"no source defines {args.top}")


def testbench(args, imports, ports, clocks, controls):
    slowest = max(clocks, key=clocks.get)
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"] + [f"  {line}" for line in imports]
    for kind, name, vector in ports:
        lines.append(f"  {'wire' if kind == 'output' else 'logic'} {vector + ' ' if vector else ''}{name};")
    lines += [f"  {args.top} dut ({', '.join(f'.{name}({name})' for _, name, _ in ports)});",
              "  bit released = 0;",
              "  int gates = 0;",
              "  int errors = 0;",
              "  int samples = 0;",
              ""]
    for clock, period in clocks.items():
        lines.append(f"  always #{period / 2:.5f} {clock} = ~{clock};")

    # control outputs, settled, at every falling edge of either clock
    lines.append("")
    lines += [f"  int unknown [{len(controls)}];", f"  realtime first [{len(controls)}];"]
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) if (released) begin")
        lines.append("    samples++;")
        for index, name in enumerate(controls):
            lines += [f"    if ($isunknown({name})) begin",
                      f"      if (unknown[{index}] == 0) first[{index}] = $realtime;",
                      f"      unknown[{index}]++;",
                      "      errors++;",
                      "    end"]
        lines.append("  end")

    inputs = [name for kind, name, _ in ports if kind == "input" and name not in clocks]
    lines += ["", "  initial begin"]
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    for name in inputs:
        value = "'1" if name in args.high else "'0"
        lines.append(f"    {name} = {value};")
    # at least the shortest reset, released just after an edge of the slowest clock
    lines += [f"    #{args.reset_cycles * clocks[slowest]:.5f};",
              f"    @(posedge {slowest});",
              "    #0.02;"]
    for name in args.reset:
        lines.append(f"    {name} = 1'b1;")
    lines += ["    released = 1;",
              f"    repeat ({args.cycles}) @(posedge {slowest});",
              "    @(negedge {0});".format(slowest),
              ] + [f"    if (unknown[{index}]) $display(\"{name} unknown at %0d edges, first at %0.3f ns\", "
                   f"unknown[{index}], first[{index}]);" for index, name in enumerate(controls)] + [
              "    $display(\"XCHECK %s gates %0d samples %0d errors %0d\", errors ? \"FAIL\" : \"PASS\", gates, samples, errors);",
              "    if (errors) $fatal(1, \"control outputs unknown after reset\");",
              "    $finish;",
              "  end",
              "endmodule",
              ""]
    if args.gate_module:
        gate = args.gate_module
        # The functional enable is held low through the reset, so the gate
        # opens on its reset term alone, as the specification requires.
        lines += ["module reset_xcheck_gate;",
                  "  initial begin",
                  "    reset_xcheck_tb.gates++;",
                  f"    force {gate}.{args.gate_enable} = 1'b0;",
                  "    wait (reset_xcheck_tb.released);",
                  f"    release {gate}.{args.gate_enable};",
                  "  end",
                  "  bit told = 0;",
                  f"  always @(negedge {gate}.{args.gate_clock}) if (reset_xcheck_tb.released && $isunknown({gate}.{args.gate_open})) begin",
                  "    reset_xcheck_tb.errors++;",
                  "    if (!told) $display(\"%m: the gate's enable is unknown at %0.3f ns\", $realtime);",
                  "    told = 1;",
                  "  end",
                  "endmodule",
                  f"bind {gate} reset_xcheck_gate u_reset_xcheck ();",
                  ""]
    return "\n".join(lines)


def run(args):
    clocks = {}
    for item in args.clock:
        name, _, period = item.partition("=")
        clocks[name] = float(period)
    imports, ports = ports_of(args)
    names = {name for _, name, _ in ports}
    for name in list(clocks) + args.reset + args.high:
        if name not in names:
            raise CheckError(f"{args.top} has no port {name}")
    controls = [name for kind, name, _ in ports if kind == "output" and re.search(args.control, name)]
    if not controls:
        raise CheckError(f"no output of {args.top} matches {args.control}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = model_names(args.model)
    files = list(args.model)
    for index, path in enumerate(args.source):
        if path.endswith(".sv") or not args.netlist:
            files.append(path)
            continue
        text, _ = map_cells(Path(path).read_text(), models)
        copy = out / f"netlist_{index}.v"
        copy.write_text(text)
        files.append(str(copy))
    (out / "reset_xcheck_tb.sv").write_text(testbench(args, imports, ports, clocks, controls))
    files.append(str(out / "reset_xcheck_tb.sv"))
    (out / "files.f").write_text("\n".join(files) + "\n")

    log = out / "sim.log"
    status = simulate(args.sim, out / "files.f", "reset_xcheck_tb", log, args.timeout)
    verdicts = re.findall(r"^XCHECK (PASS|FAIL) gates (\d+) samples (\d+) errors (\d+)", log.read_text(), re.M)
    if status != 0 or len(verdicts) != 1 or verdicts[0][0] != "PASS":
        text = log.read_text()
        tail = "".join(text.splitlines(True)[-12:])
        unknown = re.findall(r"^(\w+) unknown at (\d+) edges, first at ([\d.]+) ns", text, re.M)
        gates = re.findall(r"the gate's enable is unknown", text)
        if unknown or gates:
            names = ", ".join(f"{name} ({edges} edges from {first} ns)" for name, edges, first in unknown)
            raise CheckError(f"{len(unknown)} of {len(controls)} control outputs and {len(gates)} clock gate "
                             f"enables unknown after reset{': ' + names if names else ''}", tail)
        raise CheckError(f"the simulation failed with exit {status}, see {log}", tail)
    _, gates, samples, _ = verdicts[0]
    if args.gate_module and int(gates) == 0:
        raise CheckError(f"no instance of {args.gate_module} was found")
    if int(samples) == 0:
        raise CheckError("no cycle after reset was sampled")
    held = f", the enables of {gates} clock gates held low through it" if args.gate_module else ""
    slowest = max(clocks, key=clocks.get)
    return (f"PASS, {len(controls)} control outputs known at {samples} clock edges after a reset of "
            f"{args.reset_cycles} cycles of {slowest}{held}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", default="rtl")
    parser.add_argument("--source", action="append", default=[], required=True)
    parser.add_argument("--header", help="RTL file whose ANSI header gives the ports")
    parser.add_argument("--netlist", action="store_true", help="sources are gate netlists")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=128, help="cycles of the slowest clock after reset")
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1")
    parser.add_argument("--control", default=CONTROL)
    parser.add_argument("--gate-module")
    parser.add_argument("--gate-enable", default="enable")
    parser.add_argument("--gate-open", default="open")
    parser.add_argument("--gate-clock", default="clk")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        for path in args.source + args.model + ([args.header] if args.header else []):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        if not args.clock or not args.reset:
            raise CheckError("no clock or no reset is given")
        summary = run(args)
    except (CheckError, NetlistError, OSError, ValueError) as error:
        print(getattr(error, "detail", ""), end="")
        print(f"reset_xcheck {args.top} {args.label}: FAIL, {error}")
        return 1
    print(f"reset_xcheck {args.top} {args.label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
