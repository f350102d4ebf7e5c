#!/usr/bin/env python3
# Liberty of the spare types

import re
import sys


def cell_groups(text):
    header = re.compile(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    position = 0
    while True:
        match = header.search(text, position)
        if not match:
            return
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
        yield match.group(1), match.start(), index + 1
        position = index + 1


def main():
    source, target, *types = sys.argv[1:]
    text = open(source).read()
    groups = list(cell_groups(text))
    if not groups:
        sys.exit(f"No cell in {source}")
    kept = [text[start:end] for name, start, end in groups if name in types]
    missing = sorted(set(types) - {name for name, _, _ in groups})
    if missing:
        sys.exit(f"{source} has no cell {', '.join(missing)}")

    # Keep the library header and close the library after the kept cells
    with open(target, "w") as output:
        output.write(text[:groups[0][1]])
        output.write("".join(kept))
        output.write("\n}\n")
    print(f"Wrote {target} with {len(kept)} of {len(groups)} cells")


if __name__ == "__main__":
    main()
