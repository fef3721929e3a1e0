#!/usr/bin/env python3
# icic views check top

import re
import sys
from collections import defaultdict

TIE_OUTPUTS = {"L_LO", "L_HI"}
BUFFER_OUTPUTS = {"X", "Y"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+icic\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"views_wrapper: no module icic in {path}")
    return match.group(2)


def ports_of(body):
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        ports.append((direction, width.strip(), name))
    return ports


def bits_of(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in width[1:-1].split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Instances as (master, {pin: net}); escaped names keep their trailing space
def instances_of(body):
    net = r"(\\\S+ |[\w$]+(?:\[\d+\])?|1'b[01])"
    for master, block in re.findall(r"^\s*(\w+)\s+(?:\\\S+ |\w+)\s*\((.*?)\);", body, re.S | re.M):
        pins = {pin: name.strip() for pin, name in re.findall(r"\.(\w+)\(\s*" + net + r"\s*\)", block)}
        yield master, pins


def idle_ports(body, ports):
    loads = defaultdict(int)
    drivers = {}
    for master, pins in instances_of(body):
        for pin, net in pins.items():
            loads[net] += 1
            if pin in TIE_OUTPUTS or (pin in BUFFER_OUTPUTS and re.match(r"sg13g2_(buf|inv)_", master)):
                drivers[net] = (master, pins)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        loads[source] += 1
        drivers[target] = ("assign", {"A": source})

    idle = []
    for direction, width, name in ports:
        for bit in bits_of(width, name):
            if direction == "input" and loads[bit] == 0:
                idle.append(("input", bit, "unused"))
                continue
            if direction != "output":
                continue

            # Follow buffers and inverters back to a tie cell or a constant
            net = bit
            for _ in range(16):
                if re.fullmatch(r"1'b[01]", net):
                    idle.append(("output", bit, "constant"))
                    break
                master, pins = drivers.get(net, (None, {}))
                if master is None:
                    break
                if TIE_OUTPUTS & pins.keys():
                    idle.append(("output", bit, "constant"))
                    break
                net = pins.get("A", "")
    return idle


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: views_wrapper.py NETLIST WRAPPER IDLE_LIST")
    netlist, wrapper, idle_list = sys.argv[1:]
    body = read_netlist(netlist)
    ports = ports_of(body)
    if not ports:
        raise SystemExit(f"views_wrapper: no ports declared in {netlist}")

    # Write the top with icic as its only instance
    names = [name for _, _, name in ports]
    lines = ["// icic views check top", f"module icic_chip ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  icic u_icic (\n    {connections});", "endmodule", ""]
    with open(wrapper, "w") as handle:
        handle.write("\n".join(lines))

    # List the ports that the netlist leaves idle
    idle = idle_ports(body, ports)
    with open(idle_list, "w") as handle:
        for direction, bit, reason in idle:
            handle.write(f"{direction} {bit} {reason}\n")
    bits = sum(len(bits_of(width, name)) for _, width, name in ports)
    print(f"views_wrapper: {len(ports)} ports ({bits} bits) written to {wrapper}, {len(idle)} idle bits listed in {idle_list}")


if __name__ == "__main__":
    main()
