#!/usr/bin/env python3
"""Output ports taken off a netlist's top module"""

import argparse
import re
import sys


def drop(text, top, ports):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    end = text.index("endmodule", header.start())
    body = text[header.start():end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, found = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if not found:
            raise ValueError(f"output {port} has no declaration of its own in module {top}")
    return text[:header.start()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as handle:
            text = drop(handle.read(), arguments.top, arguments.port)
    except (OSError, ValueError) as error:
        print(f"drop_ports: FAIL {error}", file=sys.stderr)
        return 2
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"drop_ports: {', '.join(arguments.port)} taken off {arguments.top} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
