#!/usr/bin/env python3
import os
import re
import sys

# Icarus wants a cast where a conditional of two enum labels is assigned to an enum
# variable, which other tools and the language accept. The copies get that cast, so the
# four-state behavior of the RTL is unchanged.


def rewrite(text):
    types = set(re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text))
    variables = {}
    for type_name in types:
        for name in re.findall(rf"^\s*{type_name}\s+(\w+)\s*;", text, re.MULTILINE):
            variables[name] = type_name
    count = 0

    def cast(match):
        nonlocal count
        name = match[2]
        if name not in variables:
            return match[0]
        count += 1
        return f"{match[1]}{name} <= {variables[name]}'({match[3]});"

    text = re.sub(r"^(\s*)(\w+)\s*<=\s*([^;]*\?[^;]*);", cast, text, flags=re.MULTILINE)
    return text, count


def main():
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    total = 0
    for path in sys.argv[2:]:
        with open(path) as stream:
            text, count = rewrite(stream.read())
        total += count
        with open(os.path.join(output, os.path.basename(path)), "w") as stream:
            stream.write(text)
    print(f"{len(sys.argv) - 2} files copied, {total} enum assignments cast")


if __name__ == "__main__":
    main()
