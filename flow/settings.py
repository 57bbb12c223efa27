# ============================================================================
# settings.py  Reads flow settings files and LEF macro sizes
# ============================================================================

import re
import sys

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(.*?)\s*$")


def read_settings(path):
    """Return the `set NAME VALUE` lines of a settings file, a list for a braced value."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "source":
                values.update(read_settings(words[1]))
                continue
            match = SET_LINE.match(line)
            if not match:
                continue
            name, text = match.groups()
            if text.startswith("{") and text.endswith("}"):
                values[name] = text[1:-1].split()
            else:
                values[name] = text.strip('"')
    return values


def number(settings, name):
    if name not in settings:
        sys.exit(f"error: setting {name} is missing")
    return float(settings[name])


def read_lef_macros(paths):
    """Return {macro: (width, height, class)} for every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [None, None, None]
                elif name and words[0] == "CLASS" and macros[name][2] is None:
                    macros[name][2] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {key: tuple(value) for key, value in macros.items()}


def snap_up(value, grid):
    return round(-(-round(value / grid, 6) // 1) * grid, 3)


def snap_down(value, grid):
    return round((round(value / grid, 6) // 1) * grid, 3)
