#!/usr/bin/env python3
"""Write Verilog models of the kit cells that some netlists use.

The models come from the Liberty views: a pin's function or state_function,
the ff and latch groups, and the clock-gating attributes of an integrated
clock gate, which becomes a latch and an AND. Flops and latches update one
time unit after their clock or enable, so that registers behind a clock tree
of zero-delay buffers sample the values of the previous edge.
"""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]!\-+*&|^\']+|[{}():;,]')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        return None
    brace = text.index("{", start)
    depth = 0
    for match in re.finditer(r"[{}]", text[brace:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:brace + match.start()]
    raise ValueError("unterminated cell %s" % name)


def parse_group(tokens, index):
    """Attributes and subgroups of one group body, up to its closing brace."""
    attributes = {}
    groups = []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return attributes, groups, index + 1
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2].strip('"')
            attributes[token] = value
            index += 3
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                body_attributes, body_groups, index = parse_group(tokens, close + 2)
                groups.append((token, arguments, body_attributes, body_groups))
            else:
                attributes[token] = arguments
                index = close + 1
        else:
            index += 1
    return attributes, groups, index


def parse_cell(block):
    tokens = TOKEN.findall(block.replace("\\\n", " "))
    attributes, groups, _ = parse_group(tokens, 0)
    return attributes, groups


def expression(text):
    """A Liberty boolean expression in Verilog."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous in ("operand", ")") and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
            previous = "!"
        elif token in ("*", "&"):
            out.append("&")
            previous = "op"
        elif token in ("+", "|"):
            out.append("|")
            previous = "op"
        elif token == "^":
            out.append("^")
            previous = "op"
        elif token == "'":
            out[-1] = "~" + out[-1]
        elif token == "(":
            out.append("(")
            previous = "("
        elif token == ")":
            out.append(")")
            previous = ")"
        else:
            out.append("1'b" + token if token in ("0", "1") else token)
            previous = "operand"
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def clock_edge(text):
    text = text.strip()
    if text.startswith("!"):
        return "negedge " + text[1:].strip("() ")
    return "posedge " + text.strip("() ")


def model(name, attributes, groups):
    pins = []
    for kind, arguments, pin_attributes, _ in groups:
        if kind == "pin":
            pins.append((arguments[0], pin_attributes))
    ports = [(pin, a) for pin, a in pins if a.get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _ in ports))]
    for pin, pin_attributes in ports:
        lines.append("    %s %s;" % (pin_attributes["direction"], pin))

    if "clock_gating_integrated_cell" in attributes:
        clock = [p for p, a in ports if a.get("clock_gate_clock_pin") == "true"][0]
        enables = [p for p, a in ports if a.get("clock_gate_enable_pin") == "true"
                   or a.get("clock_gate_test_pin") == "true"]
        gated = [p for p, a in ports if a.get("clock_gate_out_pin") == "true"][0]
        lines.append("    reg enable_latch;")
        lines.append("    always @* if (!%s) enable_latch = %s;" % (clock, " | ".join(enables)))
        lines.append("    assign %s = %s & enable_latch;" % (gated, clock))
        lines.append("endmodule")
        return lines

    for kind, arguments, body, _ in groups:
        if kind == "ff":
            state, inverse = arguments
            lines.append("    reg %s;" % state)
            lines.append("    wire %s = ~%s;" % (inverse, state))
            lines.append("    always @(%s) %s <= #1 %s;" % (
                clock_edge(body["clocked_on"]), state, expression(body["next_state"])))
        elif kind == "latch":
            state, inverse = arguments
            lines.append("    reg %s;" % state)
            lines.append("    wire %s = ~%s;" % (inverse, state))
            lines.append("    always @* if (%s) %s <= #1 %s;" % (
                expression(body["enable"]), state, expression(body["data_in"])))
        elif kind == "statetable":
            raise ValueError("%s: statetable without a clock-gating attribute" % name)

    for pin, pin_attributes in ports:
        if pin_attributes["direction"] != "output":
            continue
        function = pin_attributes.get("function") or pin_attributes.get("state_function")
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("    assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    wanted = set()
    for path in options.netlist:
        with open(path) as handle:
            wanted.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))

    found = {}
    for path in options.liberty:
        text = read_text(path)
        for name in sorted(wanted - set(found)):
            block = cell_block(text, name)
            if block is not None:
                found[name] = parse_cell(block)

    # Taps and fill have no Liberty view and no signal pins.
    out = ["// generated by checks/cell_models.py from the kit's Liberty views; do not edit",
           "`timescale 1ps/1ps"]
    for name in sorted(wanted):
        if name in found:
            out.extend(model(name, *found[name]))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            out.append("module %s;" % name)
            out.append("endmodule")
        else:
            sys.exit("cell_models.py: %s has no Liberty view" % name)
    with open(options.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("cell_models.py: %d cell models in %s" % (len(wanted), options.output))


if __name__ == "__main__":
    main()
