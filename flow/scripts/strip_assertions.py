"""Copy RTL files without their concurrent assertions, for simulators that cannot parse them."""
import re
import sys
from pathlib import Path

START = re.compile(r"^\s*(\w+\s*:\s*)?(assert|assume|cover)\s+property\b")


def strip(text, name):
    lines = text.split("\n")
    kept = []
    removed = 0
    index = 0
    while index < len(lines):
        if not START.match(lines[index]):
            kept.append(lines[index])
            index += 1
            continue
        # the statement ends at the semicolon after its parentheses close
        depth = 0
        opened = False
        first = index
        while True:
            if index == len(lines):
                sys.exit(f"{name}:{first + 1}: assertion without an end")
            line = lines[index]
            for char in line:
                if char == "(":
                    depth += 1
                    opened = True
                elif char == ")":
                    depth -= 1
            index += 1
            if opened and depth == 0 and line.rstrip().endswith(";"):
                break
        kept.extend([""] * (index - first))
        removed += 1
    return "\n".join(kept), removed


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    total = 0
    for source in sys.argv[2:]:
        text, removed = strip(Path(source).read_text(), source)
        (folder / Path(source).name).write_text(text)
        total += removed
    print(f"{total} concurrent assertions left out of {len(sys.argv) - 2} files")


if __name__ == "__main__":
    main()
