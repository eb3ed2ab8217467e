#!/usr/bin/env python3
"""Equivalence netlist copy without the scan outputs."""
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not start:
        sys.exit(f"drop_ports: no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    for port in ports:
        header = re.compile(r"(\(\s*|,\s*)%s(\s*[,)])" % re.escape(port))
        if not header.search(body):
            sys.exit(f"drop_ports: {module} has no port {port}")
        match = header.search(body)
        if match.group(2).strip() == ")":
            joined = ")" if match.group(1).startswith(",") else match.group(1) + ")"
        else:
            joined = match.group(1)
        body = body[:match.start()] + joined + body[match.end():]
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port))
        if not declaration.search(body):
            sys.exit(f"drop_ports: {port} of {module} is not an output")
        body = declaration.sub(lambda m: "wire %s%s;" % (m.group(1), port), body, count=1)
    return text[:start.start()] + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY MODULE PORT...")
    source, copy, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop_ports(text, module, ports))
    print(f"drop_ports: {copy} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
