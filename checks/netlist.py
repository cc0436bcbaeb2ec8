import re


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_top_level(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(body):
    # escaped names end at white space and may hold ';'
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
    rest = "".join(current).strip()
    if rest:
        yield rest


DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"^\.\s*(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)$", re.S)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            text = strip_comments(file.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(plain(match.group(1)))
            modules[module.name] = module
            for statement in statements(match.group(3)):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                declared = DECLARATION.match(statement)
                if declared:
                    kind, high, low, names = declared.groups()
                    if kind == "wire":
                        continue
                    width = abs(int(high) - int(low)) + 1 if high else 0
                    for name in split_top_level(names):
                        module.ports[plain(name)] = (kind, width, int(low) if low else 0)
                    continue
                if statement.startswith("assign "):
                    left, right = statement[len("assign "):].split("=", 1)
                    module.aliases[plain(left)] = plain(right)
                    continue
                instance = INSTANCE.match(statement)
                if not instance:
                    raise ValueError(f"{path}: module {module.name}: cannot read '{statement[:80]}'")
                cell, name, connections = instance.groups()
                pins = {}
                positional = []
                for item in split_top_level(connections):
                    pin = PIN.match(item)
                    if not pin:
                        positional.append(item)
                        continue
                    expression = pin.group(2).strip()
                    if expression.startswith("{"):
                        nets = [plain(part) for part in split_top_level(expression[1:-1])]
                    elif expression:
                        nets = [plain(expression)]
                    else:
                        nets = []
                    pins[plain(pin.group(1))] = nets
                if positional:
                    raise ValueError(f"{path}: instance {plain(name)} has positional connections")
                module.instances.append((cell, plain(name), pins))
    return modules


def bit_nets(modules, cell, pin, nets):
    # a bus pin's concatenation lists its highest bit first
    declared = modules[cell].ports.get(pin) if cell in modules else None
    if declared is None or declared[1] == 0:
        return {pin: nets[0]} if len(nets) == 1 else {}
    width = declared[1]
    low = declared[2]
    if len(nets) != width:
        raise ValueError(f"{cell}.{pin}: {len(nets)} nets for {width} bits")
    return {f"{pin}[{low + width - 1 - index}]": net for index, net in enumerate(nets)}
