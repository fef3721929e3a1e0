# Gate-level simulation helpers

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_DIR = "ihp-sg13g2/libs.ref/sg13g2_stdcell"
MACRO_MODELS = ["tb/sram_512x64_model.sv", "tb/sram_256x48_model.sv"]


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(2)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} not found")
    return Path(path)


# The netlist writer may split buses into escaped bit ports, so a wrapper with
# the RTL's buses stands between the testbench and the netlist. A bus that the
# netlist keeps is connected whole.
def port_wrapper(netlist, folder, top="icic"):
    text = need_file(netlist, "netlist").read_text()
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"module {top} not found in {netlist}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(header.group(2)):
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            entry = ports.setdefault(bit.group(1), [direction, {}])
            entry[1][int(bit.group(2))] = name
        elif high:
            ports[name] = [direction, {int(high): None}]
        else:
            ports[name.lstrip("\\")] = [direction, None]
    lines = [f"module {top}_pins ("]
    connections = []
    for name, (direction, bits) in ports.items():
        width = f"[{max(bits)}:0] " if bits else ""
        lines.append(f"  {direction} wire {width}{name},")
        if bits is None or None in bits.values():
            connections.append(f"    .{name}({name})")
        else:
            for index, port in bits.items():
                connections.append(f"    .{port_name(port)}({name}[{index}])")
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", f"  {top} core (", ",\n".join(connections), "  );", "endmodule", ""]
    wrapper = folder / f"{top}_pins.sv"
    wrapper.write_text("\n".join(lines))
    print(f"netlist: {len(ports)} ports of {top} in {netlist}", flush=True)
    return wrapper


def pdk_file(path, what):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    return need_file(Path(os.environ["PDK_ROOT"]) / CELL_DIR / path, what)


def macro_models():
    return [need_file(ROOT / path, "macro model") for path in MACRO_MODELS]


def port_name(name):
    return f"{name} " if name.startswith("\\") else name


# Run a tool, echo its lines and keep them in a log
def run(command, log, echo=lambda line: True):
    started = time.time()
    lines = []
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip("\n"))
            if echo(line):
                print(line, end="", flush=True)
        process.wait()
    print(f"{Path(command[0]).name}: exit {process.returncode} after {time.time() - started:.0f} s, log {log}", flush=True)
    return process.returncode, lines

