#!/usr/bin/env python3
import re
import sys


def strip_port(text, port):
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*%s\b" % re.escape(port), "", header)
    header = re.sub(r"\b%s\s*,\s*" % re.escape(port), "", header)
    body = text[header_end:]
    body, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                          lambda match: "wire%s %s;" % (match.group(1) or "", port), body, count=1)
    if count != 1:
        raise SystemExit("strip_port: no output declaration of %s" % port)
    return header + body


if __name__ == "__main__":
    source, target, port = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip_port(text, port))
