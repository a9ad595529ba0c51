#!/usr/bin/env python3
"""Flops whose synchronous reset does not hold in four-state simulation.

With the reset asserted, every other input unknown and every flop off the
reset path set to X, one rising edge must bring each reset flop of a netlist
to the value that the RTL gives it. A flop that stays unknown is one whose
reset synthesis folded into next-state logic that four-state simulation
cannot resolve (D = QN & Q under reset, for example).

A reset flop is a flop whose synchronous set or clear is driven by the reset,
or one that the RTL knows after the edge only while the reset is held. The
second test keeps out flops that a case default makes known anyway. The
reset path (synchronizers and reset pipeline stages, fed by nothing but the
reset ports, constants and each other) keeps its values.
"""

import argparse
import json
import os
import re
import subprocess
import sys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
RESET_TYPES = {"$sdff", "$sdffe", "$sdffce"}
BITWISE_TYPES = {"$mux", "$and", "$or", "$xor", "$xnor", "$not", "$pos"}


class CheckError(Exception):
    pass


def run(command, log, timeout=1800):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s" % (os.path.basename(command[0]), timeout))
    if result.returncode != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if re.search(r"error", line, re.I)]
        raise CheckError("%s failed (%s)" % (os.path.basename(command[0]),
                                             errors[0] if errors else "see " + log))


def elaborate(options, work):
    """Flatten the RTL with Yosys and return the top module from its JSON."""
    script = os.path.join(work, "rtl.ys")
    output = os.path.join(work, "rtl.json")
    lines = ["read_verilog -lib %s" % path for path in options.models]
    # the stubbed block is read as a black box, so that its instances keep
    # its name while the RTL passes it parameters
    if options.stub:
        lines.append("read_verilog -lib -sv %s" % options.stub.split("=", 1)[1])
    lines.append("read_verilog -sv %s" % " ".join(options.rtl))
    lines.append("hierarchy -check -top %s" % options.top)
    lines += [
        "proc",
        # each register keeps the name of its own output, as in synthesis
        "setattr -set register_output 1 t:$*dff* %co:+[Q] w:* %i",
        "flatten",
        "opt_expr",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "write_json %s" % output,
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", os.path.join(work, "rtl_yosys.log"), "-s", script],
        os.path.join(work, "rtl_yosys.out"))
    with open(output) as handle:
        design = json.load(handle)
    return design["modules"], design["modules"][options.top]


def bit_names(module):
    """The RTL name of every bit, and the names that synthesis may give its flop.

    A register's own output is preferred for the RTL name. Synthesis names a
    flop after any wire that the bit has become after flattening (an output
    port, or the input of a synchronizer), so every such alias is kept.
    """
    names = {}
    aliases = {}
    ranked = sorted(module["netnames"].items(),
                    key=lambda item: (not item[1].get("attributes", {}).get("register_output"),
                                      item[1].get("hide_name", 0), item[0]))
    for name, net in ranked:
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = offset + (width - 1 - position if net.get("upto") else position)
            names.setdefault(bit, (name, index if width > 1 else None))
            forms = ["%s_reg[%d]" % (name, index)] + (["%s_reg" % name] if width == 1 else [])
            aliases.setdefault(bit, []).extend(forms)
    return names, aliases


def analyse(module, reset_ports):
    """Register bits, with their reset values and whether they carry the reset."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for position, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        drivers[bit] = (name, position)
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_bits[bit] = name

    unknown = sorted({cell["type"] for cell in module["cells"].values()
                      if cell["type"].startswith("$") and re.search(r"dff|dlatch|sr$|aldff", cell["type"])
                      and cell["type"] not in FLOP_TYPES})
    if unknown:
        raise CheckError("storage cells of types %s are not handled" % ", ".join(unknown))

    names, aliases = bit_names(module)
    flops = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        parameters = cell.get("parameters", {})
        value = parameters.get("SRST_VALUE", "")
        width = len(cell["connections"]["Q"])
        for position, bit in enumerate(cell["connections"]["Q"]):
            if bit not in names:
                raise CheckError("register bit of %s has no name" % cell_name)
            inputs = [cell["connections"]["D"][position]]
            for port in ("EN", "SRST"):
                inputs += cell["connections"].get(port, [])
            srst = cell["connections"].get("SRST", []) if cell["type"] in RESET_TYPES else []
            flops[bit] = {
                "name": names[bit],
                "aliases": aliases[bit],
                "cell": cell_name,
                "inputs": inputs,
                "srst": srst,
                "reset": value[width - 1 - position] if cell["type"] in RESET_TYPES else None,
            }

    # leaves of each flop's input cone: ports, flops, macros and constants
    cone_cache = {}

    def leaves(bit, seen):
        if not isinstance(bit, int):
            return {("constant", bit)}
        if bit in cone_cache:
            return cone_cache[bit]
        if bit in flops:
            return {("flop", bit)}
        if bit in port_bits:
            return {("port", port_bits[bit])}
        if bit not in drivers:
            return {("undriven", bit)}
        cell_name, position = drivers[bit]
        cell = module["cells"][cell_name]
        if not cell["type"].startswith("$"):
            return {("macro", cell_name)}
        if bit in seen:
            return set()
        seen.add(bit)
        connections = cell["connections"]
        width = len(connections["Y"]) if "Y" in connections else 0
        found = set()
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            sources = connections[port]
            # bitwise cells: bit i of Y depends on bit i of A and B only
            if cell["type"] in BITWISE_TYPES and port in ("A", "B") and len(sources) == width:
                sources = [sources[position]]
            for source in sources:
                found |= leaves(source, seen)
        cone_cache[bit] = found
        return found

    cones = {}
    for bit, flop in flops.items():
        found = set()
        for source in flop["inputs"]:
            found |= leaves(source, set())
        cones[bit] = found

    # A reset carrier is fed only by the reset ports, other carriers and
    # constants, such as a reset synchronizer or a reset pipeline stage.
    carriers = set()
    changed = True
    while changed:
        changed = False
        for bit, found in cones.items():
            if bit in carriers:
                continue
            live = [leaf for leaf in found if leaf[0] != "constant"]
            if live and all((kind == "port" and key in reset_ports) or (kind == "flop" and key in carriers)
                            for kind, key in live):
                carriers.add(bit)
                changed = True
    for bit in carriers:
        flops[bit]["carrier"] = True

    # a reset branch is a synchronous set or clear whose condition the reset drives
    for flop in flops.values():
        found = set()
        for source in flop["srst"]:
            found |= leaves(source, set())
        flop["reset_branch"] = any((kind == "port" and key in reset_ports) or (kind == "flop" and key in carriers)
                                   for kind, key in found)
    return flops


def rtl_path(name):
    base, index = name
    return base if index is None else "%s[%d]" % (base, index)


def escaped(name):
    return "\\%s " % name


def cell_library(paths):
    """Flop models: the state register and the output pin of each."""
    flops = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^module (\w+) .*?\n(.*?)^endmodule", text, re.S | re.M):
            edge = re.search(r"always @\((posedge|negedge) \w+\) (\w+) <=", body)
            output = re.search(r"^\s*output (\w+);", body, re.M)
            if edge and output:
                flops[name] = {"state": edge.group(2), "output": output.group(1),
                               "inverted": output.group(1).endswith("N")}
    return flops


def netlist_flops(path, library):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    found = {}
    with open(path) as handle:
        for cell, name in pattern.findall(handle.read()):
            if cell in library:
                found[name.lstrip("\\")] = cell
    return found


def write_stub(modules, stub, path):
    """A module with the stubbed block's ports whose outputs are all unknown."""
    module = modules.get(stub)
    if module is None:
        raise CheckError("no ports found for %s" % stub)
    parameters = ["parameter %s = %d" % (name, int(value, 2))
                  for name, value in module.get("parameter_default_values", {}).items()]
    header = " #(%s)" % ", ".join(parameters) if parameters else ""
    lines = ["module %s%s (%s);" % (stub, header, ", ".join(module["ports"]))]
    for name, port in module["ports"].items():
        width = len(port["bits"])
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        lines.append("    %s %s%s;" % (port["direction"], vector, name))
        if port["direction"] == "output":
            lines.append("    assign %s = {%d{1'bx}};" % (name, width))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_tasks(path, inject, carriers, shown):
    """The bench's include: unknowns into the flops, then each flop printed."""
    lines = ["task inject_unknowns;", "    begin"]
    lines += ["        %s = 1'bx;" % target for target in inject]
    lines += ["    end", "endtask", "", "task show_carriers;", "    begin"]
    lines += ['        $display("carrier %s %%b", %s);' % (name, expression) for name, expression in carriers]
    lines += ["    end", "endtask", "", "task show_flops;", "    begin"]
    lines += ['        $display("flop %s %%b", %s);' % (name, expression) for name, expression in shown]
    lines += ["    end", "endtask"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compile_bench(name, work, bench, sources, tasks):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    write_tasks(os.path.join(folder, "reset_fold_tasks.vh"), *tasks)
    binary = os.path.join(folder, "sim.vvp")
    with open(bench) as handle:
        top = re.search(r"^module (\w+)", handle.read(), re.M).group(1)
    run(["iverilog", "-g2012", "-I", folder, "-s", top, "-o", binary, bench] + sources,
        os.path.join(folder, "compile.log"))
    return binary


def simulate(binary, name, plusargs=()):
    log = os.path.join(os.path.dirname(binary), name + ".log")
    run(["vvp", "-n", binary] + list(plusargs), log)
    values = {"carrier": {}, "flop": {}}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] in values:
                values[fields[0]][fields[1]] = fields[2]
    if not values["flop"]:
        raise CheckError("the %s simulation printed no flop (see %s)" % (name, log))
    return values


def check_carriers(values, where):
    unknown = sorted(name for name, value in values["carrier"].items() if value not in ("0", "1"))
    if not values["carrier"] or unknown:
        raise CheckError("the reset path is unknown in the %s (%s)" % (where, unknown[0] if unknown else "none"))
    if all(value in ("0", "1") for value in values["flop"].values()):
        raise CheckError("no flop of the %s was left unknown, so the unknowns did not go in" % where)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="prefix of the verdict lines")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="reset ports")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--stub", help="MODULE=FILE, a block replaced by unknown outputs")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="LABEL=FILE")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    netlists = [tuple(item.split("=", 1)) for item in options.netlist]

    def could_not_run(reason):
        for label, _ in netlists:
            print("%s_%s: FAIL, could not run: %s" % (options.name, label, reason))
        return 1

    inputs = options.rtl + options.models + [options.bench] + [path for _, path in netlists]
    if options.stub:
        inputs.append(options.stub.split("=", 1)[1])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return could_not_run("%s missing" % missing[0])

    # rtl, with the reset held and with it released
    try:
        modules, module = elaborate(options, work)
        flops = analyse(module, set(options.reset))
        models = list(options.models)
        if options.stub:
            stub_file = os.path.join(work, "stub.v")
            write_stub(modules, options.stub.split("=", 1)[0], stub_file)
            models.append(stub_file)
        ordered = sorted(flops.values(), key=lambda flop: rtl_path(flop["name"]))
        carriers = [flop for flop in ordered if flop.get("carrier")]
        if not carriers:
            raise CheckError("no flop is fed by the reset ports %s alone" % " ".join(options.reset))
        binary = compile_bench("rtl", work, options.bench, options.rtl + models, (
            ["dut.%s" % rtl_path(flop["name"]) for flop in ordered if not flop.get("carrier")],
            [(rtl_path(flop["name"]), "dut.%s" % rtl_path(flop["name"])) for flop in carriers],
            [(rtl_path(flop["name"]), "dut.%s" % rtl_path(flop["name"])) for flop in ordered]))
        held = simulate(binary, "held")
        released = simulate(binary, "released", ["+release"])
        check_carriers(held, "RTL with the reset held")
        check_carriers(released, "RTL with the reset released")
        if held["carrier"] == released["carrier"]:
            raise CheckError("the reset path reads the same with the reset held and released")
    except CheckError as error:
        return could_not_run(error)

    # A flop with a reset branch counts when the RTL gives it the branch's
    # value. Any other flop counts when the RTL knows it only with the reset
    # held, since a case default can make a flop known without it.
    reset_flops = []
    for flop in ordered:
        path = rtl_path(flop["name"])
        value = held["flop"].get(path)
        if flop.get("carrier") or value not in ("0", "1"):
            continue
        if flop["reset_branch"] and value != flop["reset"]:
            return could_not_run("%s resets to %s in the RTL simulation, %s in its reset branch" % (
                path, value, flop["reset"]))
        if flop["reset_branch"] or released["flop"].get(path) != value:
            flop["expected"] = value
            reset_flops.append(flop)
    if not reset_flops:
        return could_not_run("the RTL has no flop that the reset alone makes known")
    branch = sum(1 for flop in reset_flops if flop["reset_branch"])
    print("%s: %d register bits, %d on the reset path, %d reset flops (%d by a reset branch, "
          "%d through logic)" % (options.name, len(flops), len(carriers), len(reset_flops), branch,
                                 len(reset_flops) - branch))

    library = cell_library(options.models)
    by_alias = {alias: flop for flop in flops.values() for alias in flop["aliases"]}
    status = 0
    for label, path in netlists:
        verdict = "%s_%s" % (options.name, label)
        cells = netlist_flops(path, library)
        strange = sorted(name for name in cells if name not in by_alias)
        if not cells or strange:
            print("%s: FAIL, could not run: %d of %d netlist flops match no register bit (%s)" % (
                verdict, len(strange), len(cells), strange[0] if strange else "no flops"))
            status = 1
            continue

        def output(name):
            model = library[cells[name]]
            return "%sdut.%s.%s" % ("~" if model["inverted"] else "", escaped(name), model["output"])

        names = sorted(cells)
        try:
            binary = compile_bench(label, work, options.bench, [path] + models, (
                ["dut.%s.%s" % (escaped(name), library[cells[name]]["state"]) for name in names
                 if not by_alias[name].get("carrier")],
                [(name, output(name)) for name in names if by_alias[name].get("carrier")],
                [(name, output(name)) for name in names]))
            result = simulate(binary, "held")
            check_carriers(result, "netlist")
        except CheckError as error:
            print("%s: FAIL, could not run: %s" % (verdict, error))
            status = 1
            continue

        folded = []
        present = set()
        for name in names:
            flop = by_alias[name]
            if "expected" not in flop:
                continue
            present.add(id(flop))
            value = result["flop"].get(name)
            if value != flop["expected"]:
                kind = "reset branch" if flop["reset_branch"] else "reset through logic"
                folded.append("%s\t%s\t%s\t%s" % (name, flop["expected"], value, kind))
        if not present:
            print("%s: FAIL, could not run: no reset flop of the RTL is in the netlist" % verdict)
            status = 1
            continue
        removed = len(reset_flops) - len(present)
        listing = os.path.join(work, "%s_list.txt" % label)
        with open(listing, "w") as handle:
            handle.write("".join(line + "\n" for line in folded))
        for line in folded[:20]:
            name, expected, value, kind = line.split("\t")
            print("%s   %s resets to %s, netlist gives %s (%s)" % (verdict, name, expected, value, kind))
        if len(folded) > 20:
            print("%s   %d more in %s" % (verdict, len(folded) - 20, listing))
        removed_note = ", %d removed by synthesis" % removed if removed else ""
        if folded:
            print("%s: FAIL, %d of %d reset flops unknown after one edge in reset%s" % (
                verdict, len(folded), len(present), removed_note))
            status = 1
        else:
            print("%s: pass, %d reset flops known after one edge in reset%s" % (
                verdict, len(present), removed_note))
    return status


if __name__ == "__main__":
    sys.exit(main())
