# Flat gate-level netlist reader
import re

# One cell instance with named pin connections, or an assign
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def clean(name):
    """A net or instance name without its escape and closing blank."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read(path, top=None):
    """Instances of the top module as (name, cell, {pin: net})."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise NetlistError(f"{path} holds no module")
    chosen = [body for name, body in modules if top in (None, name)]
    if not chosen:
        raise NetlistError(f"{path} has no module {top}")
    body = chosen[-1]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in KEYWORDS or word.startswith("("):
            if word == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                assigns.append((clean(left), clean(right)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins)}
        instances.append((clean(name), cell, connections))
    if not instances:
        raise NetlistError(f"{path} holds no cell instance")
    return instances, assigns
