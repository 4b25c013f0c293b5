import re


class VcdError(Exception):
    pass


class Vcd:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.ids = {}
        self.timescale_ps = None
        self.file = open(path)
        self._read_header()

    def _read_header(self):
        scopes = []
        text = ""
        for line in self.file:
            text += line
            if "$enddefinitions" in line:
                break
        else:
            raise VcdError(f"{self.path}: no $enddefinitions")
        tokens = text.split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "$scope":
                scopes.append(tokens[index + 2])
                index += 4
            elif token == "$upscope":
                scopes.pop()
                index += 2
            elif token == "$var":
                width = int(tokens[index + 2])
                code = tokens[index + 3]
                name = ".".join(scopes + [tokens[index + 4]])
                self.ids[name] = code
                self.widths[code] = width
                end = tokens.index("$end", index)
                index = end + 1
            elif token == "$timescale":
                end = tokens.index("$end", index)
                self.timescale_ps = _timescale_ps("".join(tokens[index + 1:end]))
                index = end + 1
            else:
                index += 1
        if self.timescale_ps is None:
            raise VcdError(f"{self.path}: no $timescale")

    def code(self, name):
        if name not in self.ids:
            raise VcdError(f"{self.path}: no signal {name}")
        return self.ids[name]

    def changes(self, codes):
        """Yields (time_ps, code, value) for the given codes, then (end_ps, None, None)."""
        wanted = set(codes)
        time = 0
        scale = self.timescale_ps
        for line in self.file:
            first = line[:1]
            if first == "#":
                time = int(line[1:]) * scale
            elif first in "01xzXZ":
                code = line[1:].rstrip()
                if code in wanted:
                    yield time, code, first.lower()
            elif first in "bB":
                value, code = line[1:].split()
                if code in wanted:
                    yield time, code, value.lower()
            elif first in "rR":
                continue
            elif first == "$" or not line.strip():
                continue
            else:
                raise VcdError(f"{self.path}: cannot read line {line.strip()[:60]}")
        yield time, None, None

    def samples(self, clock, codes, edge="0"):
        """Yields (time_ps, values) after every time step in which clock moved to edge."""
        values = {code: "x" for code in codes}
        clock_code = self.code(clock)
        watched = set(codes) | {clock_code}
        step = None
        clock_moved = False
        for time, code, value in self.changes(watched):
            if time != step:
                if clock_moved:
                    yield step, values
                clock_moved = False
                step = time
            if code is None:
                break
            if code == clock_code:
                clock_moved = value == edge
            if code in values:
                values[code] = value


def _timescale_ps(text):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise VcdError(f"cannot read timescale {text}")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


def bit(value, index, width):
    """Bit index of a VCD vector value, with the left fill of shortened vectors."""
    if len(value) < width:
        fill = value[0] if value[0] in "xz" else "0"
        value = fill * (width - len(value)) + value
    return value[width - 1 - index]


def figures(log_path):
    """FIGURE lines that the testbench printed."""
    found = {}
    with open(log_path) as log:
        for line in log:
            parts = line.split()
            if len(parts) == 3 and parts[0] == "FIGURE":
                found[parts[1]] = float(parts[2])
    return found


def bench_verdict(log_path):
    verdict = None
    with open(log_path) as log:
        for line in log:
            if line.startswith("BENCH PASS"):
                verdict = verdict or "PASS"
            elif line.startswith("BENCH FAIL"):
                verdict = "FAIL"
    return verdict
