#!/usr/bin/env python3
"""Scan chains traced from a stitched netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"scan-chains: FAIL, {message}")
    sys.exit(1)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)

    inputs = set()
    outputs = set()
    aliases = {}
    cells = {}
    position = 0

    # Split declarations, assigns and cell instances
    while position < len(tokens):
        word = tokens[position]
        end = tokens.index(";", position) if word != "endmodule" else position
        statement = tokens[position:end]
        position = end + 1
        if word in ("module", "endmodule", "wire", "inout"):
            continue
        if word in ("input", "output"):
            names = statement[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                (inputs if word == "input" else outputs).update(bits)
            continue
        if word == "assign":
            aliases[net_name(statement[1])] = net_name(statement[3])
            continue

        # Cell instance, with each pin on a single net or on none
        master = word
        instance = net_name(statement[1])
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                close = index + 3
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    close += 1
                inside = statement[index + 3:close - 1]
                if len(inside) == 1:
                    pins[pin] = net_name(inside[0])
                index = close
            else:
                index += 1
        cells[instance] = (master, pins)
    return inputs, outputs, aliases, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("package")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--domain", action="append", default=[], help="clock port and its chains, as clk:0-15")
    arguments = parser.parse_args()

    # Expected clock port of each chain
    expected = {}
    for item in arguments.domain:
        port, span = item.split(":")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected[chain] = port
    if sorted(expected) != list(range(arguments.chains)):
        fail("the clock domains given do not cover every chain once")

    print(f"scan-chains: reading {arguments.netlist}")
    inputs, outputs, aliases, cells = read_netlist(arguments.netlist)
    if not cells:
        fail(f"no cells in {arguments.netlist}")

    # Map each net to the pin that drives it
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    for target, source in aliases.items():
        drivers.setdefault(target, ("=", source))

    def is_scan_flop(master):
        return master.startswith("SDF")

    def is_buffer(master):
        return re.match(r"(BUF|HB|CKBUF)", master) is not None

    def is_inverter(master):
        return re.match(r"(INV|CKINV)", master) is not None

    def is_scan_enable(net):
        source, _, count = trace_back(net, False)
        return source == "scan_en" and count % 2 == 0

    # Follow a net back through buffers and inverters, and when asked through
    # clock gates or through the AND gates that scan_en opens on the scan
    # ports, to the port or cell pin that drives it
    def trace_back(net, through_gates, through_port_gates=False):
        inversions = 0
        seen = set()
        while net not in inputs:
            if net in seen:
                return None, "a loop", inversions
            seen.add(net)
            if net not in drivers:
                return None, f"undriven net {net}", inversions
            instance, pin = drivers[net]
            if instance == "=":
                net = pin
                continue
            master, pins = cells[instance]
            if is_buffer(master) and "A" in pins:
                net = pins["A"]
            elif is_inverter(master) and "A" in pins:
                net = pins["A"]
                inversions += 1
            elif through_gates and master.startswith("ICG") and "CLK" in pins:
                net = pins["CLK"]
            elif through_port_gates and master.startswith("AND") and len(pins) == 3:
                data = [pins[name] for name in pins if name != pin and not is_scan_enable(pins[name])]
                if len(data) != 1:
                    return (instance, pin), f"{master} {instance}/{pin}", inversions
                net = data[0]
            else:
                return (instance, pin), f"{master} {instance}/{pin}", inversions
        return net, f"port {net}", inversions

    clock_ports = {}

    def clock_of(instance):
        net = cells[instance][1].get("CLK")
        if net is None:
            return "no clock"
        if net not in clock_ports:
            source, description, _ = trace_back(net, True)
            clock_ports[net] = source if isinstance(source, str) else description
        return clock_ports[net]

    # Walk each chain back from its scan output to its scan input
    lengths = []
    inversions = []
    domains = []
    on_chain = {}
    for chain in range(arguments.chains):
        out_port = f"scan_out[{chain}]"
        in_port = f"scan_in[{chain}]"
        if out_port not in outputs or in_port not in inputs:
            fail(f"the netlist has no port {out_port} or {in_port}")
        flops = []
        inverted = 0
        net = out_port
        while True:
            source, description, count = trace_back(net, False, True)
            inverted += count
            if source == in_port:
                break
            if isinstance(source, str) or source is None:
                fail(f"chain {chain} is broken: it reaches {description}, not {in_port}")
            instance, pin = source
            master, pins = cells[instance]
            if not is_scan_flop(master) or pin != "QN":
                fail(f"chain {chain} is broken: {description} drives it")
            if instance in on_chain:
                fail(f"chain {chain} is broken: {instance} is already on chain {on_chain[instance]}")
            on_chain[instance] = chain
            flops.append(instance)
            inverted += 1
            if "SI" not in pins:
                fail(f"chain {chain} is broken: {instance} has no net on SI")
            net = pins["SI"]
        flops.reverse()
        if not flops:
            fail(f"chain {chain} holds no flop")
        if len(flops) > arguments.max_length:
            fail(f"chain {chain} holds {len(flops)} flops, more than {arguments.max_length}")

        # Check the clock and the scan enable of every flop on the chain
        clocks = sorted({clock_of(instance) for instance in flops})
        if len(clocks) > 1:
            fail(f"chain {chain} mixes clocks: {', '.join(clocks)}")
        if clocks[0] != expected[chain]:
            fail(f"chain {chain} is clocked from {clocks[0]}, not {expected[chain]}")
        for instance in flops:
            if not is_scan_enable(cells[instance][1].get("SE", "")):
                fail(f"scan enable of {instance} does not come from scan_en")

        polarity = "inverting" if inverted % 2 else "not inverting"
        print(f"scan-chains: chain {chain:2d} on {clocks[0]:8s} {len(flops):4d} flops, {polarity}, {flops[0]} to {flops[-1]}")
        lengths.append(len(flops))
        inversions.append(inverted % 2)
        domains.append(clocks[0])

    # Check that no scan flop is left off the chains
    loose = [instance for instance, (master, _) in cells.items() if is_scan_flop(master) and instance not in on_chain]
    if loose:
        fail(f"{len(loose)} scan flops are on no chain, {loose[0]} first")

    # Write the chain figures for the testbench
    with open(arguments.package, "w") as handle:
        handle.write("// Scan chains of the stitched netlist\n")
        handle.write("package scan_chains_pkg;\n\n")
        for name, values in (("chain_length", lengths), ("chain_inverts", inversions)):
            handle.write(f"  function automatic int {name}(input int chain);\n")
            handle.write("    case (chain)\n")
            for chain, value in enumerate(values):
                handle.write(f"      {chain}: return {value};\n")
            handle.write("      default: return -1;\n")
            handle.write("    endcase\n")
            handle.write("  endfunction\n\n")
        handle.write("  function automatic bit chain_on_ring_clk(input int chain);\n")
        handle.write("    case (chain)\n")
        for chain, domain in enumerate(domains):
            handle.write(f"      {chain}: return {int(domain == 'ring_clk')};\n")
        handle.write("      default: return 0;\n")
        handle.write("    endcase\n")
        handle.write("  endfunction\n\n")
        handle.write("endpackage\n")
    print(f"scan-chains: {arguments.chains} chains, {sum(lengths)} flops, longest {max(lengths)}, written to {arguments.package}")


if __name__ == "__main__":
    main()
