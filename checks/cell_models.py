#!/usr/bin/env python3
"""Simulation models of the kit's standard cells for every threshold flavor in a netlist."""

import argparse
import pathlib
import re
import sys

FLAVORS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# Sequential cells in two-state form, for simulators without UDP tables
TWO_STATE = [
    (r"DFFHQNx\d", "QN, D, CLK", "output logic QN; input logic D, CLK;",
     "always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d", "QN, D, CLK", "output logic QN; input logic D, CLK;",
     "always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx4", "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always @(posedge CLK) Q <= D;"),
    (r"DFFASRHQNx1", "QN, D, RESETN, SETN, CLK", "output logic QN; input logic D, RESETN, SETN, CLK;",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;"),
    (r"DFFLQx4", "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always @(negedge CLK) Q <= D;"),
    (r"SDFHx\d", "QN, D, SE, SI, CLK", "output logic QN; input logic D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "QN, D, SE, SI, CLK", "output logic QN; input logic D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"ICGx\w+", "GCLK, ENA, SE, CLK", "output logic GCLK; input logic ENA, SE, CLK; logic enable;",
     "always_latch if (!CLK) enable <= ENA | SE;\n  assign GCLK = CLK & enable;"),
    (r"DHLx\d", "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always_latch if (CLK) Q <= D;"),
    (r"DLLx\d", "Q, D, CLK", "output logic Q; input logic D, CLK;",
     "always_latch if (!CLK) Q <= D;"),
]


def cell_modules(text):
    """Each cell's module text, by name without the flavor suffix."""
    found = re.finditer(r"(?ms)^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", text)
    return {match.group(1): match.group(0) for match in found}


def primitives(text):
    return re.findall(r"(?ms)^`ifdef _udp_def_\w+.*?^`endif\s*$", text)


def cells_used(netlist):
    text = pathlib.Path(netlist).read_text()
    return set(re.findall(r"(?m)^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?\S+\s*\(", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", help="the kit's Verilog folder of standard cells")
    parser.add_argument("output")
    parser.add_argument("--two-state", action="store_true",
                        help="sequential cells as plain always blocks, and only outputs traced, for Verilator")
    parser.add_argument("--netlist", action="append", default=[],
                        help="fail unless every kit cell in this netlist has a model")
    parser.add_argument("--skip", action="append", default=[],
                        help="a cell left out because the project models it")
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5:
        sys.exit(f"cell models: {len(sources)} kit files in {kit}, expected 5")

    modules = {}
    guarded = {}
    for source in sources:
        text = source.read_text()
        modules.update(cell_modules(text))
        for block in primitives(text):
            name = re.search(r"_udp_def_(\w+)", block).group(1)
            guarded.setdefault(name, block)
    if len(modules) < 200:
        sys.exit(f"cell models: only {len(modules)} cells read from {kit}")

    out = ["`timescale 1ns/1ps"]
    if not arguments.two_state:
        out.extend(guarded.values())
    written = set()
    for base, body in sorted(modules.items()):
        for flavor in FLAVORS:
            name = f"{base}_ASAP7_75t_{flavor}"
            if name in arguments.skip:
                continue
            rule = [rule for rule in TWO_STATE if re.fullmatch(rule[0], base)]
            if arguments.two_state and rule:
                _, ports, declarations, behaviour = rule[0]
                out.append(f"module {name} ({ports});\n  {declarations}\n  {behaviour}\nendmodule")
                written.add(name)
                continue
            if arguments.two_state and "altos_" in body:
                continue
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body, count=1)
            # Flops switch 10 ps after their clock, so that one behind a deeper branch of a
            # clock tree without delays still takes its neighbour's old value
            if re.match(r"(DFF|SDF)", base):
                text = re.sub(r"buf \((QN?), ", r"buf #0.01 (\1, ", text)
            out.append(text)
            written.add(name)
    for base in PHYSICAL:
        for flavor in FLAVORS:
            name = f"{base}_ASAP7_75t_{flavor}"
            out.append(f"module {name};\nendmodule")
            written.add(name)

    missing = set()
    for netlist in arguments.netlist:
        missing |= cells_used(netlist) - written - set(arguments.skip)
    if missing:
        sys.exit("cell models: no model for " + " ".join(sorted(missing)))

    text = "\n\n".join(out) + "\n"
    # Only outputs are traced for Verilator's activity dump. The timer takes each load's
    # activity from its driver, and tracing every port made the build take hours.
    if arguments.two_state:
        text = "/*verilator tracing_off*/\n" + re.sub(
            r"\boutput\b[^;]*;", r"/*verilator tracing_on*/ \g<0> /*verilator tracing_off*/", text)
    pathlib.Path(arguments.output).write_text(text)
    print(f"cell models: {len(written)} cells in {arguments.output}")


if __name__ == "__main__":
    main()
