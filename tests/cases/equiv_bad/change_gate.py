#!/usr/bin/env python3
import re
import sys

GATE = "AND2x2_ASAP7_75t_L"
REPLACEMENT = "OR2x2_ASAP7_75t_L"
UNIT = "u_bridge."


def change_gate(text):
    names = re.findall(r"^\s*%s\s+(\\?%s\S+)\s*\(" % (GATE, re.escape(UNIT)), text, flags=re.M)
    if not names:
        raise SystemExit("change_gate: no %s in %s" % (GATE, UNIT))
    name = sorted(names)[0]
    pattern = re.compile(r"^(\s*)%s(\s+%s\s*\()" % (GATE, re.escape(name)), flags=re.M)
    text, count = pattern.subn(lambda match: match.group(1) + REPLACEMENT + match.group(2), text, count=1)
    if count != 1:
        raise SystemExit("change_gate: %s not found again" % name)
    return text, name


if __name__ == "__main__":
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text, name = change_gate(handle.read())
    with open(target, "w") as handle:
        handle.write(text)
    print("change_gate: %s is now %s" % (name, REPLACEMENT))
