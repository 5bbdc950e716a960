# =============================================================================
# netlist_faults.py : pin edits that plant faults in netlist copies
# =============================================================================

import re


def instance_span(text, name):
    """Start and end of the statement of one instance in a netlist text."""
    label = r"\\?" + re.escape(name) + r"(?=[\s(])"
    matches = list(re.finditer(r"(?m)^\s*\S+\s+" + label + r"\s*\(", text))
    if len(matches) != 1:
        raise ValueError(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    return start, end


def pin_span(text, name, pin):
    """Start and end of the connection inside .pin( ) of one instance."""
    start, end = instance_span(text, name)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if match is None:
        raise ValueError(f"instance {name} has no pin {pin}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def connection(text, name, pin):
    first, last = pin_span(text, name, pin)
    return text[first:last]


def reconnect(text, name, pin, new):
    first, last = pin_span(text, name, pin)
    return text[:first] + new + text[last:]


def swap_connections(text, first, second, pin):
    """Exchange the nets on one pin of two instances."""
    first_net = connection(text, first, pin)
    second_net = connection(text, second, pin)
    text = reconnect(text, first, pin, second_net)
    return reconnect(text, second, pin, first_net)
