# ============================================================================
# power_liberty.py  Pin directions and clock pin energy from Liberty
# ============================================================================

import re

GROUP_HEAD = re.compile(r'([A-Za-z_]\w*)\s*\(\s*"?([^()"]*?)"?\s*\)\s*\{')


class LibertyError(Exception):
    pass


def groups(text, start, end):
    """Groups directly inside text[start:end] as (keyword, name, body start, body end)."""
    position = start
    while True:
        match = GROUP_HEAD.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            opening = text.find("{", index, end)
            closing = text.find("}", index, end)
            if closing < 0:
                raise LibertyError("unbalanced group %s(%s)" % match.group(1, 2))
            if 0 <= opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        yield match.group(1), match.group(2).strip(), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def read_cells(path, wanted=None):
    """Body text of every cell in a Liberty file, or of the wanted ones."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError("cannot read %s: %s" % (path, error.strerror))
    library = next(groups(text, 0, len(text)), None)
    if library is None or library[0] != "library":
        raise LibertyError("%s holds no library group" % path)
    cells = {}
    for keyword, name, start, end in groups(text, library[2], library[3]):
        if keyword == "cell" and (wanted is None or name in wanted):
            cells[name] = text[start:end]
    return cells


def pins(body):
    """Pins of a cell with their directions; pins inside a bus take its direction."""
    found = {}
    for keyword, name, start, end in groups(body, 0, len(body)):
        if keyword == "pin":
            found[name] = attribute(body[start:end], "direction")
        elif keyword == "bus":
            direction = attribute(body[start:end], "direction")
            found[name] = direction
            for inner, pin, _, _ in groups(body, start, end):
                if inner == "pin":
                    found[pin] = direction
    return found


def output_pins(cells):
    return {cell: {pin for pin, direction in pins(body).items() if direction == "output"}
            for cell, body in cells.items()}


# ----------------------------------------------------------------------------
# Clock pin energy
# ----------------------------------------------------------------------------
def condition_holds(when, state):
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    missing = names - set(state)
    if missing:
        raise LibertyError("condition %s names %s, which the state does not set" % (when, ", ".join(sorted(missing))))
    return bool(eval(expression, {"__builtins__": {}}, dict(state)))


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise LibertyError("a table of %d values on %d points" % (len(values), len(index)))
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= point)
    fraction = (point - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def table_value(body, start, end, point, templates):
    value = 0.0
    for keyword, template, table_start, table_end in groups(body, start, end):
        if keyword not in ("rise_power", "fall_power"):
            continue
        table = body[table_start:table_end]
        values_match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not values_match:
            raise LibertyError("a %s table without values" % keyword)
        values = numbers(values_match.group(1))
        index_match = re.search(r"index_1\s*\((.*?)\)\s*;", table, re.S)
        index = numbers(index_match.group(1)) if index_match else templates.get(template, [])
        if len(values) > 1 and not index:
            raise LibertyError("a %s table on template %s without index" % (keyword, template))
        value += interpolate(index, values, point)
    return value


def clock_pin_energy(body, transition_ns, states, templates):
    """Internal energy (pJ) that the clock pin draws in one full clock cycle,
    rise and fall together, for each of the given pin states."""
    clock_pins = [(start, end) for keyword, name, start, end in groups(body, 0, len(body))
                  if keyword == "pin" and attribute(body[start:end], "clock") == "true"]
    if len(clock_pins) != 1:
        raise LibertyError("%d clock pins" % len(clock_pins))
    start, end = clock_pins[0]
    energies = []
    for state in states:
        matched = []
        default = []
        for keyword, _, power_start, power_end in groups(body, start, end):
            if keyword != "internal_power":
                continue
            header = re.sub(r"\w+\s*\([^()]*\)\s*\{.*", "", body[power_start:power_end], flags=re.S)
            when = attribute(header, "when")
            energy = table_value(body, power_start, power_end, transition_ns, templates)
            if when is None:
                default.append(energy)
            elif condition_holds(when, state):
                matched.append(energy)
        # A group without a condition stands for the states that no other names
        chosen = matched or default
        if not chosen:
            raise LibertyError("no internal power of the clock pin applies to %s" % state)
        energies.append(sum(chosen))
    return energies


def power_templates(path):
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\((.*?)\)\s*;", match.group(2), re.S)
        templates[match.group(1)] = numbers(index.group(1)) if index else []
    return templates
