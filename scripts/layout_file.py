"""Read a layout file of flow/layouts: Tcl 'set NAME VALUE' lines, comments and braced lists."""

from pathlib import Path


def words(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    result, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise ValueError(f"unbalanced braces in {text[:40]!r}")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            result.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            result.append(text[start:index])
    return result


def commands(text):
    """Commands of a script, each a list of words, with comments dropped."""
    found, current, depth = [], "", 0
    for line in text.splitlines():
        if depth == 0 and line.strip().startswith("#"):
            continue
        current += line + "\n"
        depth += line.count("{") - line.count("}")
        if depth == 0 and current.strip():
            found.append(words(current))
            current = ""
    if depth:
        raise ValueError("unbalanced braces at the end of the layout file")
    return found


def read_layout(path):
    values = {}
    for command in commands(Path(path).read_text()):
        if len(command) != 3 or command[0] != "set":
            raise ValueError(f"{path}: not a 'set NAME VALUE' line: {' '.join(command)[:60]}")
        values[command[1]] = command[2]
    return values


def pairs(text):
    """A Tcl dict as a list of (key, value) pairs."""
    items = words(text)
    if len(items) % 2:
        raise ValueError(f"odd number of words in {text[:40]!r}")
    return list(zip(items[::2], items[1::2]))
