#!/usr/bin/env python3
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start, end):
    """Top-level groups between start and end as (kind, name, text)."""
    found = []
    pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{", re.M)
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found.append((match.group(1), match.group(2).strip(), text[match.start():index + 1]))
        position = index + 1


def main():
    name, output, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    header = None
    templates = {}
    cells = []
    for path in paths:
        text = read(path)
        body = text.index("{", text.index("library")) + 1
        first_cell = re.search(r"^\s*cell\s*\(", text, re.M).start()
        if header is None:
            header = re.sub(r"library\s*\([^)]*\)", f"library ({name})", text[:first_cell], count=1)
        for kind, label, block in groups(text, body, first_cell):
            if kind.endswith("_template") and label not in templates:
                templates[label] = block
        last = text.rindex("}")
        cells += [block for kind, label, block in groups(text, first_cell, last) if kind == "cell"]

    known = {label for kind, label, block in groups(header, header.index("{") + 1, len(header))}
    with open(output, "w") as handle:
        handle.write(header)
        for label, block in templates.items():
            if label not in known:
                handle.write(block + "\n")
        for block in cells:
            handle.write(block + "\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
