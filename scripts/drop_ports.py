#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports turned into inner wires."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_ports.py PORT[,PORT..] NETLIST OUT")
    names, source, target = sys.argv[1].split(","), sys.argv[2], sys.argv[3]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"drop_ports: no module header in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port.lstrip("\\") not in names]
    if len(kept) + len(names) != len(ports):
        raise SystemExit(f"drop_ports: {source} lacks some of the ports {', '.join(names)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\1{name};", text)
        if count != 1:
            raise SystemExit(f"drop_ports: {source} declares output {name} {count} times")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
