#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"module {top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"module {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = header.group(0)[: header.start(1) - header.start(0)] + ", ".join(kept) + ");"

    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"port {port} is declared as an output {count} times")
        # a netlist that also declares the port as a wire keeps one declaration
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        declarations = duplicate.findall(body)
        if len(declarations) > 1:
            body = duplicate.sub("", body, count=len(declarations) - 1)

    return text[: header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
