import os
import re
import signal
import subprocess
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=#]|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
KEYWORDS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = 0

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_modules(path):
    text = COMMENT.sub(" ", Path(path).read_text())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        end = position
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        statement = tokens[position:end]
        position = end + 1
        while statement and statement[0] == "endmodule":
            module = None
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1].lstrip("\\"))
            modules[module.name] = module
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in KEYWORDS:
            declare(module, statement)
        elif head == "assign":
            module.assigns += 1
        else:
            module.instances.append(instance(module, statement, path))
    return modules


def declare(module, statement):
    kind = statement[0]
    rest = statement[1:]
    msb = lsb = None
    if rest and rest[0] == "[":
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        module.widths[name] = (msb, lsb)
        if kind != "wire":
            module.ports.append((kind, name, msb, lsb))


def instance(module, statement, path):
    cell, name = statement[0], statement[1]
    if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"{path}: unparsed pin of {name}: {' '.join(body[index:index + 6])}")
        pin = body[index + 1]
        depth = 0
        stop = index + 2
        while True:
            if body[stop] == "(":
                depth += 1
            elif body[stop] == ")":
                depth -= 1
                if depth == 0:
                    break
            stop += 1
        pins[pin] = expression(module, body[index + 3:stop], path)
        index = stop + 1
    return cell, name, pins


def expression(module, tokens, path):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expression(module, part, path)
                part = []
            else:
                part.append(token)
        return bits + expression(module, part, path)
    name = tokens[0]
    if "'" in name:
        return [name]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and len(tokens) == 4:
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and len(tokens) == 6 and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError(f"{path}: unparsed connection: {' '.join(tokens)}")


def model_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([\w$]+)", Path(path).read_text(errors="replace"), re.M))
    return names


def map_cells(text, models, keep=()):
    # The kit ships RVT models only, so LVT and SLVT cells run on their RVT
    # twins, which have the same function.
    cells = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+)\s", text, re.M))
    renames = {}
    for cell in sorted(cells):
        if cell in models:
            continue
        twin = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        if twin not in models:
            raise NetlistError(f"no simulation model for {cell}")
        renames[cell] = twin
    if not renames:
        return text, 0
    pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, renames)) + r")(\s)", re.M)
    return pattern.sub(lambda m: m.group(1) + renames[m.group(2)] + m.group(3), text), len(renames)


def ansi_ports(path, top):
    # ports of an RTL module's ANSI header, ranges kept as written
    text = COMMENT.sub(" ", Path(path).read_text())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\(\s*(.*?)\);", text, re.S)
    if not match:
        raise NetlistError(f"{path}: no header of module {top}")
    ports = []
    for item in match.group(2).split(","):
        words = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*$", item)
        if not words:
            raise NetlistError(f"{path}: unparsed port of {top}: {item.strip()}")
        ports.append((words.group(1), words.group(3), words.group(2) or ""))
    return match.group(1), ports


def simulate(template, files, top, log, timeout):
    # the simulator runs in its own process group, so that a time-out ends all of it
    command = template.format(files=files, top=top)
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NetlistError(f"the simulation took more than {timeout} s, see {log}")
