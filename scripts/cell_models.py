# ASAP7 simulation models

import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
TIMING_GATES = re.compile(r"\t// Additional timing gates\n.*?(\tspecify\n)", re.S)
MACRO_MODELS = ("fakeregfile_128x64.v", "fakeram7_256x32.v")


def log(tool, message):
    print(f"{tool}: {message}", flush=True)


def fail(tool, message):
    print(f"{tool}: FAIL: {message}", flush=True)
    sys.exit(1)


def model_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    missing = [name for name in MODEL_FILES if not (folder / name).is_file()]
    if missing:
        raise FileNotFoundError(f"ASAP7 cell models missing in {folder}: {', '.join(missing)}")
    return folder


def build_cell_library(target):
    """Write one model file for the R, L and SL flavours of every cell.

    The kit ships RVT models only. LVT and SLVT cells share their logic, so
    each module is repeated with its flavour suffix renamed; the UDPs are
    guarded by the kit's own ifdefs and load once. The gates that only feed
    timing checks are left out: Icarus skips the checks without -gspecify,
    and in a flop those gates cost more events than its function.
    """
    folder = model_folder()
    parts = []
    for name in MODEL_FILES:
        text = TIMING_GATES.sub(r"\1", (folder / name).read_text())
        for flavour in FLAVOURS:
            parts.append(f"// {name}, flavour {flavour}\n")
            parts.append(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(parts))
    return target


def macro_models():
    root = Path(__file__).resolve().parent.parent / "models"
    paths = [root / name for name in MACRO_MODELS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise FileNotFoundError(f"macro models missing: {', '.join(missing)}")
    return paths


# Cell functions from Liberty
LIBERTY_FILES = (
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
)
LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|clear|preset)\s*:\s*\"?([^\";]*)\"?\s*;")
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Cell:
    """Pins, output functions and flop group of one Liberty cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.flop = None
        self.sequential = False

    def output(self, pin, values):
        return self.functions[pin].evaluate(values)


class Function:
    """A Liberty Boolean expression as a truth table over its variables."""

    def __init__(self, text):
        self.text = text
        tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.variables = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
        tree, rest = _parse_or(tokens)
        if rest:
            raise ValueError(f"cannot parse Liberty function \"{text}\"")
        self.table = []
        for row in range(1 << len(self.variables)):
            values = {name: (row >> index) & 1 for index, name in enumerate(self.variables)}
            self.table.append(_evaluate(tree, values))

    def evaluate(self, values):
        """Three-valued result: 0, 1 or None when unknown inputs decide it."""
        row = 0
        unknown = []
        for index, name in enumerate(self.variables):
            value = values.get(name)
            if value is None:
                unknown.append(index)
            elif value:
                row |= 1 << index
        results = set()
        for fill in range(1 << len(unknown)):
            full = row
            for position, index in enumerate(unknown):
                if (fill >> position) & 1:
                    full |= 1 << index
            results.add(self.table[full])
            if len(results) > 1:
                return None
        return results.pop()


def _parse_or(tokens):
    left, tokens = _parse_xor(tokens)
    while tokens and tokens[0] in ("+", "|"):
        right, tokens = _parse_xor(tokens[1:])
        left = ("or", left, right)
    return left, tokens


def _parse_xor(tokens):
    left, tokens = _parse_and(tokens)
    while tokens and tokens[0] == "^":
        right, tokens = _parse_and(tokens[1:])
        left = ("xor", left, right)
    return left, tokens


def _parse_and(tokens):
    left, tokens = _parse_not(tokens)
    while tokens and tokens[0] not in ("+", "|", "^", ")"):
        if tokens[0] in ("*", "&"):
            tokens = tokens[1:]
        right, tokens = _parse_not(tokens)
        left = ("and", left, right)
    return left, tokens


def _parse_not(tokens):
    if not tokens:
        raise ValueError("Liberty function ends early")
    if tokens[0] == "!":
        operand, tokens = _parse_not(tokens[1:])
        node = ("not", operand)
    elif tokens[0] == "(":
        node, tokens = _parse_or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise ValueError("unbalanced parentheses in Liberty function")
        tokens = tokens[1:]
    elif tokens[0] in ("0", "1"):
        node, tokens = ("const", int(tokens[0])), tokens[1:]
    elif re.match(r"[A-Za-z_]", tokens[0]):
        node, tokens = ("var", tokens[0]), tokens[1:]
    else:
        raise ValueError(f"unexpected '{tokens[0]}' in Liberty function")
    while tokens and tokens[0] == "'":
        node, tokens = ("not", node), tokens[1:]
    return node, tokens


def _evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - _evaluate(node[1], values)
    left, right = _evaluate(node[1], values), _evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def base_cell(master):
    """Name of the RVT cell that shares the logic of an R, L or SL master."""
    return FLAVOUR_SUFFIX.sub("_ASAP7_75t_R", master)


def liberty_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    missing = [name for name in LIBERTY_FILES if not (folder / name).is_file()]
    if missing:
        raise FileNotFoundError(f"ASAP7 Liberty files missing in {folder}: {', '.join(missing)}")
    return folder


def liberty_cells():
    """Read the RVT TT Liberty files into Cell records by cell name."""
    folder = liberty_folder()
    cells = {}
    for name in LIBERTY_FILES:
        path = folder / name
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = group = None
            for line in handle:
                match = LIBERTY_GROUP.match(line)
                if match:
                    kind, label = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(label, Cell(label))
                        pin = group = None
                    elif cell is None:
                        continue
                    elif kind == "pin":
                        pin, group = label.strip(), None
                    else:
                        cell.sequential = True
                        group = kind
                        if kind == "ff":
                            cell.flop = {"state": [part.strip() for part in label.split(",")]}
                    continue
                match = LIBERTY_ATTRIBUTE.match(line)
                if not match or cell is None:
                    continue
                attribute, value = match.group(1), match.group(2).strip()
                if group == "ff" and attribute in ("next_state", "clocked_on", "clear", "preset"):
                    cell.flop[attribute] = Function(value)
                elif group is None and pin and attribute == "direction" and value == "input":
                    cell.inputs.append(pin)
                elif group is None and pin and attribute == "function":
                    cell.functions[pin] = Function(value)
    return cells
