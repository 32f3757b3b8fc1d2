"""Reader for the flat gate-level netlists that extract.tcl writes."""
import re
from pathlib import Path


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, assigns as {left: right} and the input ports."""
    text = Path(path).read_text()
    header_end = text.index(");", text.index("module")) + 2
    body = text[header_end:]
    instances = {}
    aliases = {}
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            high, low, name = match.groups()
            if high is None:
                inputs.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    inputs.add(f"{name}[{bit}]")
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(r"([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]+)\s*\)", match.group(3)))
        # a bus pin is a concatenation, most significant bit first
        for pin, bits in re.findall(r"\.(\w+)\(\s*\{([^}]*)\}\s*\)", match.group(3)):
            bits = [bit.strip() for bit in bits.split(",")]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
        # Escaped instance names lose their backslash, while nets keep theirs.
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, aliases, inputs
