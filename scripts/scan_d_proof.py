"""Proof from the Liberty files that an SDFH flop never captures D while SE is 1."""
import gzip
import itertools
import os
import re
import sys

CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
CELL_GROUPS = {"pg_pin", "leakage_power", "pin", "ff"}
FF_EXPRESSIONS = {"next_state", "clocked_on", "clocked_on_also", "clear", "preset"}
FF_OTHERS = {"clear_preset_var1", "clear_preset_var2", "power_down_function"}
PUNCTUATION = set("{}();:,")


class ParseError(Exception):
    pass


# Liberty reader
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|("(?:[^"\\\n]|\\.)*")|([{}();:,])|([^\s{}();:,"\\/]+|/(?!\*))|(.)',
                           re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    def attr(self, name):
        value = self.attrs.get(name)
        if value is not None and value.startswith('"'):
            value = value[1:-1]
        return value


def tokenize(text):
    """Tokens with their line, and a row number that a backslash continuation does not advance."""
    line = row = 1
    for match in LIBERTY_TOKEN.finditer(text):
        string, punct, word, bad = match.groups()
        if bad is not None:
            raise ParseError(f"line {line}: unexpected character {bad!r}")
        token = string or punct or word
        if token is not None:
            yield token, line, row
        breaks = match.group().count("\n")
        line += breaks
        if not match.group().startswith("\\"):
            row += breaks


def parse_liberty(text):
    tokens = list(tokenize(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError("unexpected end of file")
        token, line, _ = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"line {line}: expected '{expected}', found '{token}'")
        position += 1
        return token, line

    root = Group("", [], 0)
    stack = [root]
    while position < len(tokens):
        name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise ParseError(f"line {line}: unmatched '}}'")
            stack.pop()
            continue
        if name in PUNCTUATION:
            raise ParseError(f"line {line}: unexpected '{name}'")
        separator, _ = take()
        if separator == ":":
            # The kit leaves the semicolon off a few simple attributes (area of the RVT TT clock
            # gates), so the end of the line also ends one, as in OpenSTA's reader.
            row = tokens[position - 1][2]
            value = []
            while position < len(tokens) and tokens[position][0] != ";" and tokens[position][2] == row:
                token, token_line = take()
                if token in PUNCTUATION:
                    raise ParseError(f"line {token_line}: unexpected '{token}' in value of {name}")
                value.append(token)
            if position < len(tokens) and tokens[position][0] == ";":
                take(";")
            if not value:
                raise ParseError(f"line {line}: {name} has no value")
            stack[-1].attrs[name] = " ".join(value)
        elif separator == "(":
            args = []
            while True:
                token, token_line = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token in PUNCTUATION:
                    raise ParseError(f"line {token_line}: unexpected '{token}' in arguments of {name}")
                args.append(token.strip('"'))
            token, token_line = take()
            if token == "{":
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif token != ";":
                raise ParseError(f"line {token_line}: expected ';' or '{{' after {name} (...)")
        else:
            raise ParseError(f"line {line}: expected ':' or '(' after {name}")
    if len(stack) != 1:
        raise ParseError(f"group {stack[-1].kind} ({', '.join(stack[-1].args)}) of line {stack[-1].line} is not closed")
    return root


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        root = parse_liberty(file.read())
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or len(root.groups) != 1 or root.attrs:
        raise ParseError("expected exactly one library group at the top")
    return libraries[0]


# Boolean expressions
# Inversion binds first, then XOR, then AND (*, & or two terms side by side), then OR (+ or |).
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|([!'*&+|^()]))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"cannot read expression '{text}' at '{text[position:]}'")
        name, constant, operator = match.groups()
        tokens.append(("name", name) if name else ("const", int(constant)) if constant else ("op", operator))
        position = match.end()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def next_token():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"expression '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def starts_term(token):
        return token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))

    def primary():
        kind, value = next_token()
        if kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif value == "!":
            return ("not", primary())
        elif value == "(":
            node = alternatives()
            if next_token() != ("op", ")"):
                raise ParseError(f"missing ')' in expression '{text}'")
        else:
            raise ParseError(f"unexpected '{value}' in expression '{text}'")
        while peek() == ("op", "'"):
            next_token()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            next_token()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                next_token()
            elif not starts_term(token):
                return node
            node = ("and", node, exclusive())

    def alternatives():
        node = product()
        while peek() in (("op", "+"), ("op", "|")):
            next_token()
            node = ("or", node, product())
        return node

    if not tokens:
        raise ParseError("empty expression")
    tree = alternatives()
    if position != len(tokens):
        raise ParseError(f"unexpected '{tokens[position][1]}' in expression '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def assignments(names):
    for bits in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, bits))


def depends_on(tree, name, fixed):
    """Whether some assignment of the other variables lets name change the value."""
    if name not in variables(tree):
        return False
    others = sorted(variables(tree) - {name} - set(fixed))
    for values in assignments(others):
        values.update(fixed)
        if evaluate(tree, {**values, name: 0}) != evaluate(tree, {**values, name: 1}):
            return True
    return False


def shift_state(tree):
    """The next state with SE at 1, written over SI when it is SI or its inverse."""
    others = sorted(variables(tree) - {"SE", "SI"})
    results = set()
    for values in assignments(others):
        values["SE"] = 1
        results.add((evaluate(tree, {**values, "SI": 0}), evaluate(tree, {**values, "SI": 1})))
    return {frozenset({(0, 1)}): "SI", frozenset({(1, 0)}): "!SI"}.get(frozenset(results), "a function of SI")


# cell checks
def check_cell(cell):
    faults = []
    for group in cell.groups:
        if group.kind not in CELL_GROUPS:
            faults.append(f"unexpected group {group.kind}, so the cell cannot be judged")

    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                if name in pins:
                    faults.append(f"pin {name} given twice")
                pins[name] = group
    inputs = {name for name, pin in pins.items() if pin.attr("direction") == "input"}
    outputs = {name for name, pin in pins.items() if pin.attr("direction") in ("output", "inout")}
    for name in ("D", "SE", "SI"):
        if name not in inputs:
            faults.append(f"no input pin {name}")
    if not outputs:
        faults.append("no output pin")

    flops = [group for group in cell.groups if group.kind == "ff"]
    if len(flops) != 1:
        return faults + [f"{len(flops)} ff groups, expected one"], None
    flop = flops[0]
    if len(flop.args) != 2:
        return faults + ["ff group does not name its two state variables"], None
    state = set(flop.args)
    for name in ("next_state", "clocked_on"):
        if flop.attr(name) is None:
            faults.append(f"ff group has no {name}")
    if faults:
        return faults, None

    # next state and clock
    trees = {}
    for name in flop.attrs:
        if name in FF_OTHERS:
            continue
        if name not in FF_EXPRESSIONS:
            faults.append(f"unexpected ff attribute {name}")
            continue
        tree = parse_expression(flop.attr(name))
        unknown = variables(tree) - inputs - state
        if unknown:
            faults.append(f"ff {name} reads unknown {' '.join(sorted(unknown))}")
        trees[name] = tree
    if faults:
        return faults, None
    next_state = trees["next_state"]
    if depends_on(next_state, "D", {"SE": 1}):
        faults.append(f"next_state {flop.attr('next_state')} passes D with SE at 1")
    if not depends_on(next_state, "SI", {"SE": 1}):
        faults.append(f"next_state {flop.attr('next_state')} ignores SI with SE at 1")
    for name, tree in trees.items():
        if name != "next_state" and "D" in variables(tree):
            faults.append(f"ff {name} reads D")
    clock = variables(trees["clocked_on"])

    # output functions
    for name in sorted(outputs):
        for attribute in ("function", "three_state"):
            text = pins[name].attr(attribute)
            if text is None:
                continue
            reads = variables(parse_expression(text))
            if reads - state - inputs:
                faults.append(f"{name} {attribute} reads unknown {' '.join(sorted(reads - state - inputs))}")
            if "D" in reads:
                faults.append(f"{name} {attribute} {text} reads D")

    # timing arcs
    arcs = []
    for name, pin in sorted(pins.items()):
        for timing in (group for group in pin.groups if group.kind == "timing"):
            related = set((timing.attr("related_pin") or "").split())
            kind = timing.attr("timing_type") or "combinational"
            if not related:
                faults.append(f"timing group on {name} (line {timing.line}) has no related_pin")
            if "D" in related:
                faults.append(f"{kind} arc from D to {pin.attr('direction')} pin {name} (line {timing.line})")
            if name == "D":
                if kind not in CHECK_TYPES:
                    faults.append(f"{kind} timing group on D (line {timing.line})")
                elif not related <= clock:
                    faults.append(f"{kind} on D related to {' '.join(sorted(related))}, not the clock")
                arcs.append(kind)
    if faults:
        return faults, None
    return [], (f"next state with SE at 1 is {shift_state(next_state)}, clocked on {flop.attr('clocked_on')}, "
                f"D has {len(arcs)} checks ({', '.join(sorted(set(arcs)))}) and no arc out")


def main():
    paths = sys.argv[1:]
    if not paths:
        print("usage: scan_d_proof.py LIBERTY...")
        print("FAIL: no Liberty file given")
        sys.exit(2)

    failed_files = 0
    cells = 0
    failed_cells = 0
    for path in paths:
        name = os.path.basename(path)
        try:
            library = read_library(path)
        except (OSError, EOFError, UnicodeDecodeError, ParseError) as error:
            print(f"FAIL {name}: cannot read: {error}")
            failed_files += 1
            continue
        scan_cells = [group for group in library.groups if group.kind == "cell" and group.args
                      and group.args[0].startswith("SDFH")]
        if not scan_cells:
            print(f"FAIL {name}: no SDFH cell")
            failed_files += 1
            continue
        for cell in scan_cells:
            cells += 1
            try:
                faults, summary = check_cell(cell)
            except ParseError as error:
                faults = [f"cannot read: {error}"]
            if faults:
                failed_cells += 1
                print(f"FAIL {name} {cell.args[0]}: {'; '.join(faults)}")
            else:
                print(f"PASS {name} {cell.args[0]}: {summary}")

    if failed_files or failed_cells or not cells:
        print(f"FAIL: {failed_cells} of {cells} SDFH cells and {failed_files} of {len(paths)} files failed")
        sys.exit(1)
    print(f"PASS: {cells} SDFH cells in {len(paths)} files never capture D with SE at 1")


if __name__ == "__main__":
    main()
