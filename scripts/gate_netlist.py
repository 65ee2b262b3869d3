# Flat gate netlist reader

import re
import subprocess
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+|\{[^}]*\})?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def clean(name):
    return name.strip()


class Netlist:
    """Instances, net drivers and net aliases of a flat structural netlist."""

    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        self.instances = {}
        self.drivers = {}
        self.aliases = {}

        # Read instances and the nets on their pins
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net:
                    pins[pin] = clean(net)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

        # Read assigns as aliases of the left-hand net
        for match in ASSIGN.finditer(text):
            self.aliases[clean(match.group(1))] = clean(match.group(2))

    def masters(self):
        return [master for master, _ in self.instances.values()]

    def source(self, net):
        """Driving instance and pin of a net, through assigns, and the net reached."""
        seen = set()
        while net not in self.drivers and net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net), net


def write_verilog_from_odb(odb, target, threads=4):
    """Write the netlist of a database with OpenROAD."""
    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {{{Path(odb).resolve()}}}\nwrite_verilog {{{target.resolve()}}}\n")
    result = subprocess.run(
        ["openroad", "-exit", "-no_init", "-threads", str(threads), str(script)],
        capture_output=True, text=True, timeout=600)
    log = target.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.is_file() or "[ERROR" in result.stdout:
        raise RuntimeError(f"OpenROAD could not write {target} from {odb}; see {log}")
    return target
