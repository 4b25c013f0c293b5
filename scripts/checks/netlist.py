import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*(?:,|$))", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class NetlistError(Exception):
    pass


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_verilog(path, top=None, aliases=None):
    """Instances of the top module of a flat netlist: [Cell]. Where a dict is
    given as aliases, each assign's left side is entered with its right side."""
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        top = modules[-1]
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise NetlistError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header_end = body.find(";")
    body = body[header_end + 1:]
    if aliases is not None:
        aliases.update(ASSIGN.findall(body))
        body = ASSIGN.sub("", body)
    if re.search(r"^\s*assign\b", body, re.M):
        raise NetlistError(f"{path}: assign statements are not read")
    cells = []
    for master, name, connections in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        cells.append(Cell(name.lstrip("\\"), master, pins))
    if not cells:
        raise NetlistError(f"{path}: no instances in {top}")
    return cells


def read_def_masters(path):
    """Instance masters from a DEF's COMPONENTS section: [Cell] without pins."""
    cells = []
    in_components = False
    expected = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                parts = line.split()
                cells.append(Cell(parts[1], parts[2], {}))
    if expected is None or len(cells) != expected:
        raise NetlistError(f"{path}: COMPONENTS count {expected}, read {len(cells)}")
    return cells


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return not master.endswith(("_R", "_L", "_SL", "_SRAM")) or "ASAP7" not in master


def is_logic_cell(master):
    return not is_macro(master) and not PHYSICAL.match(master)
