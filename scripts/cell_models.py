#!/usr/bin/env python3
# Simulation models of the standard cells, written from their Liberty functions

import argparse
import gzip
import re
import sys

# Registers and latches update one step after their clock or enable. Zero-delay clock
# buffers would otherwise let a flop late on the tree capture its neighbour's new value.
DELAY = "0.010"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def expression(text, names):
    """Turn a Liberty function into a Verilog expression."""
    text = text.strip().strip('"')
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(name)}'", f"(~{name})", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    if re.search(r"[^\w\s~&|^()']", text):
        raise ValueError(f"unparsed function {text}")
    return text


def groups(lines):
    """Split a Liberty library into its cells, each as a nested dictionary."""
    stack = [{"attributes": {}, "groups": []}]
    continued = ""
    for raw in lines:
        line = continued + raw.split("/*")[0].rstrip()
        if line.endswith("\\"):
            continued = line[:-1]
            continue
        continued = ""
        stripped = line.strip()
        if not stripped:
            continue
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opening:
            group = {"kind": opening.group(1), "name": opening.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            if stripped.endswith("}"):
                stack.pop()
            continue
        if stripped.startswith("}"):
            stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?);?\s*$", stripped)
        if attribute:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip().strip('"')
    return stack[0]


def cell_module(cell):
    name = cell["name"]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    inputs = [pin for pin in pins if pin["attributes"].get("direction") == "input"]
    ports = [pin["name"] for pin in outputs + inputs]
    names = set(ports)
    body = []
    variables = []

    # registers and latches
    for group in cell["groups"]:
        if group["kind"] in ("ff", "latch"):
            state, inverse = [part.strip() for part in group["name"].split(",")]
            variables += [state, inverse]
    names |= set(variables)
    for group in cell["groups"]:
        attributes = group["attributes"]
        if group["kind"] == "ff":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock_pin = clock.lstrip("!").strip("() ")
            body.append(f"  reg {state};")
            body.append(f"  wire {inverse} = ~{state};")
            events = [f"{edge} {clock_pin}"]
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear:
                body.append(f"  wire clear_active = {expression(clear, names)};")
                events.append("posedge clear_active")
            if preset:
                body.append(f"  wire preset_active = {expression(preset, names)};")
                events.append("posedge preset_active")
            body.append(f"  always @({' or '.join(events)})")
            steps = []
            if clear:
                steps.append(f"if (clear_active) {state} <= #{DELAY} 1'b0;")
            if preset:
                steps.append(f"if (preset_active) {state} <= #{DELAY} 1'b1;")
            steps.append(f"{state} <= #{DELAY} {expression(attributes['next_state'], names)};")
            body.append("    " + "\n    else ".join(steps))
        elif group["kind"] == "latch":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            body.append(f"  reg {state};")
            body.append(f"  wire {inverse} = ~{state};")
            enable = expression(attributes["enable"], names)
            data = expression(attributes["data_in"], names)
            body.append(f"  always @*")
            body.append(f"    if ({enable}) {state} <= #{DELAY} {data};")

    # integrated clock gate: the enable is latched while the clock is low
    if cell["attributes"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin["attributes"].get(key) == "true":
                    role[key] = pin["name"]
        clock = role["clock_gate_clock_pin"]
        enables = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        body.append("  reg IQ;")
        body.append("  always @*")
        body.append(f"    if (!{clock}) IQ <= #{DELAY} {enables};")
        names.add("IQ")

    # outputs
    for pin in outputs:
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin['name']} has no function")
        body.append(f"  assign {pin['name']} = {expression(function, names)};")

    declarations = [f"  output {pin['name']};" for pin in outputs]
    declarations += [f"  input {pin['name']};" for pin in inputs]
    return "\n".join([f"module {name} ({', '.join(ports)});"] + declarations + body + ["endmodule", ""])


def physical_only(paths):
    """LEF cells with no logic: taps, fill, decaps and end caps."""
    names = []
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["CLASS"] and macro:
                    kind = " ".join(words[1:]).rstrip(" ;")
                    if kind in ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP") or \
                            kind.startswith("ENDCAP") or re.match(r"(DECAP|FILLER)", macro):
                        names.append(macro)
                    macro = None
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    # one module per Liberty cell, the first library that has it wins
    modules = {}
    for path in arguments.lib:
        with open_text(path) as library:
            top = groups(library)
        for library_group in top["groups"]:
            for cell in library_group["groups"]:
                if cell["kind"] == "cell" and cell["name"] not in modules:
                    modules[cell["name"]] = cell_module(cell)
    for name in physical_only(arguments.lef):
        modules.setdefault(name, f"module {name};\nendmodule\n")

    with open(arguments.output, "w") as out:
        out.write("// Cell models from Liberty\n`timescale 1ns/1ps\n\n")
        for name in sorted(modules):
            out.write(modules[name] + "\n")
    print(f"cell_models: {len(modules)} cells in {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        print(f"cell_models: {error}")
        sys.exit(1)
