"""Liberty reading for the check scripts: cell groups and boolean functions."""
import re
from pathlib import Path


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ")
    return token


def parse_group(text):
    """Parse one group, such as a cell, from its text."""
    stream = list(tokens(text))
    position = 0

    def group_at(start):
        kind = stream[start]
        if stream[start + 1] != "(":
            raise LibertyError(f"group {kind} has no arguments")
        args, at = [], start + 2
        while stream[at] != ")":
            if stream[at] != ",":
                args.append(unquote(stream[at]))
            at += 1
        if stream[at + 1] != "{":
            raise LibertyError(f"group {kind} has no body")
        group = Group(kind, args)
        at += 2
        while stream[at] != "}":
            name = stream[at]
            if stream[at + 1] == ":":
                value = []
                at += 2
                while stream[at] != ";":
                    value.append(unquote(stream[at]))
                    at += 1
                group.attrs[name] = " ".join(value)
                at += 1
            elif stream[at + 1] == "(":
                close = stream.index(")", at)
                if close + 1 < len(stream) and stream[close + 1] == "{":
                    child, at = group_at(at)
                    group.groups.append(child)
                else:
                    at = close + 1
                    if at < len(stream) and stream[at] == ";":
                        at += 1
            else:
                raise LibertyError(f"cannot read Liberty near '{' '.join(stream[at:at + 6])}'")
        return group, at + 1

    group, position = group_at(position)
    return group


def cell_texts(path, wanted):
    """The text of each wanted cell group in a Liberty file."""
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth, at, quoted = 0, match.end() - 1, False
        while True:
            char = text[at]
            if quoted:
                if char == "\\":
                    at += 1
                elif char == '"':
                    quoted = False
            elif char == '"':
                quoted = True
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            at += 1
        found[name] = text[match.start():at + 1]
    return found


def cells(path, wanted):
    return {name: parse_group(text) for name, text in cell_texts(path, set(wanted)).items()}


def library_cell_names(path):
    text = Path(path).read_text()
    return set(re.findall(r'\bcell\s*\(\s*"?([A-Za-z0-9_$]+)"?\s*\)', text))


# Boolean functions: ' and ! bind tightest, then ^, then & * or a space, then | +

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def to_verilog(function):
    items = []
    at = 0
    function = function.strip()
    while at < len(function):
        match = FUNCTION_TOKEN.match(function, at)
        if not match:
            raise LibertyError(f"cannot read function '{function}'")
        items.append(match.group(1))
        at = match.end()
        while at < len(function) and function[at].isspace():
            at += 1
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f"function '{function}' ends early")
        if token == "!":
            take()
            return f"~{primary()}"
        if token == "(":
            take()
            inner = either()
            if take() != ")":
                raise LibertyError(f"unbalanced function '{function}'")
            value = f"({inner})"
        elif token in "01":
            take()
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = take()
        else:
            raise LibertyError(f"unexpected '{token}' in function '{function}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
            elif token is None or token in (")", "|", "+"):
                return value
            value = f"({value} & {exclusive()})"

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if peek() is not None:
        raise LibertyError(f"cannot read function '{function}'")
    return result
