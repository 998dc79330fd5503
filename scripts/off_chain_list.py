# ============================================================================
# off_chain_list.py : reads the list of flip-flops kept off the chains
# ============================================================================

import re

NAME = re.compile(r"^[^\s*?]+$")


class ListError(Exception):
    pass


def key(name):
    """A name as both the netlist and the DEF spell it."""
    return name.replace("\\", "").replace(".", "/")


def read(path):
    """Instance names and reasons, one flip-flop a line, names in full."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")
    entries = {}
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        name = parts[0]
        reason = parts[1].strip() if len(parts) > 1 else ""
        if not NAME.match(name):
            raise ListError(f"{path}:{number}: '{name}' is no plain instance name (patterns are refused)")
        if not reason:
            raise ListError(f"{path}:{number}: {name} has no reason")
        if key(name) in entries:
            raise ListError(f"{path}:{number}: {name} is listed twice")
        entries[key(name)] = (name, reason)
    return entries
