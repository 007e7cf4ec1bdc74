import gzip
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"line {line}: unparsed text {text[position:match.start()][:40]!r}")
        position = match.end()
        token = match.group()
        newlines = token.count("\n")
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            line += newlines
            continue
        yield token, line
        line += newlines
    if position != len(text):
        raise LibertyError(f"line {line}: unparsed text {text[position:][:40]!r}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    index = 0

    def peek():
        return stream[index][0] if index < len(stream) else None

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        token, line = stream[index]
        if expected is not None and token != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {token!r}")
        index += 1
        return token, line

    def statement(parent):
        name, line = take()
        token, _ = take()

        # A simple attribute ends at its semicolon, or at the end of its line where that is left out.
        if token == ":":
            values = []
            while peek() not in (";", None):
                values.append(unquote(take()[0]))
                if peek() != ";" and index < len(stream) and stream[index][1] != line:
                    break
            if peek() == ";":
                take(";")
            parent.attributes[name] = " ".join(values)
            return
        if token != "(":
            raise LibertyError(f"line {line}: {name} is neither an attribute nor a group")

        args = []
        while peek() != ")":
            token, _ = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, args)
            while peek() != "}":
                if peek() is None:
                    raise LibertyError(f"line {line}: group {name} is not closed")
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek() == ";":
                take(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"expected one library group, found {len(libraries)}")
    return libraries[0]


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return parse(handle.read())


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def table(group, templates):
    """Indices and rows of a table group, indices taken from its template where it gives none."""
    template = templates.get(group.name())
    variables = []
    indices = []
    for axis in (1, 2):
        own = group.complex.get(f"index_{axis}")
        if own:
            indices.append(numbers(",".join(own[0])))
        elif template is not None and template.complex.get(f"index_{axis}"):
            indices.append(numbers(",".join(template.complex[f"index_{axis}"][0])))
        else:
            break
        variable = template.attributes.get(f"variable_{axis}", "") if template is not None else ""
        variables.append(variable)
    occurrences = group.complex.get("values", [])
    if len(occurrences) != 1:
        raise LibertyError(f"{group.kind}({group.name()}) has {len(occurrences)} values attributes")
    rows = [numbers(row) for row in occurrences[0]]
    if not rows or not all(rows):
        raise LibertyError(f"{group.kind}({group.name()}) has no values")
    return variables, indices, rows


def interpolate(index, values, at, within=None):
    """Linear in one axis, extrapolated from the nearest pair outside the index. With within, a
    point further outside the index than that is an error."""
    if within is not None and not index[0] - within <= at <= index[-1] + within:
        raise LibertyError(f"{at:g} lies outside the index {index[0]:g} to {index[-1]:g}")
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if at <= index[low + 1] or low == len(index) - 2:
            break
    span = index[low + 1] - index[low]
    return values[low] + (values[low + 1] - values[low]) * (at - index[low]) / span


def lookup(group, templates, point, within=None):
    """The table's value at point, a mapping from template variable to value."""
    variables, indices, rows = table(group, templates)
    if not indices:
        return rows[0][0]
    if len(variables) != len(indices) or any(variable not in point for variable in variables):
        raise LibertyError(f"{group.kind}({group.name()}) has variables {variables}, not those of {sorted(point)}")
    try:
        if len(indices) == 1:
            flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return interpolate(indices[0], flat, point[variables[0]], within)
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise LibertyError("a table of the wrong shape")
        column = [interpolate(indices[1], row, point[variables[1]], within) for row in rows]
        return interpolate(indices[0], column, point[variables[0]], within)
    except LibertyError as error:
        raise LibertyError(f"{group.kind}({group.name()}): {error}") from None
