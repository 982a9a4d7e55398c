# Netlist copies for the equivalence check

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def drop_output(text, port):
    header, end, body = text.partition(");\n")
    opening = header.index("(") + 1
    ports = [name.strip() for name in header[opening:].split(",")]
    if port not in ports:
        sys.exit(f"netlist_copy: no port {port} in the module header")
    ports.remove(port)
    header = header[:opening] + ",\n    ".join(ports)

    # Keep the port's nets as a plain wire
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^]]*\]\s*)?{re.escape(port)};)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist_copy: no output declaration of {port}")
    return header + end + body


def swap_gate(text, old_cell, new_cell):
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]
    data_loads = set()
    for match, pins in instances:
        if match.group(1).startswith("SDF") and "D" in pins:
            data_loads.add(pins["D"])

    # Take the first gate that drives a register's data alone from two signals
    for match, pins in instances:
        if match.group(1) != old_cell or pins.get("Y") not in data_loads:
            continue
        if any("'b" in pins.get(pin, "'b") for pin in ("A", "B")):
            continue
        print(f"netlist_copy: {match.group(2)} becomes {new_cell}, driving {pins['Y']} into a register")
        return text[:match.start(1)] + new_cell + text[match.end(1):]
    sys.exit(f"netlist_copy: no {old_cell} drives a register's data")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--swap-gate", nargs=2, metavar=("OLD", "NEW"))
    args = parser.parse_args()

    text = open(args.source).read()
    for port in args.drop_output:
        text = drop_output(text, port)
        print(f"netlist_copy: {port} is no longer a port")
    if args.swap_gate:
        text = swap_gate(text, *args.swap_gate)
    open(args.copy, "w").write(text)


main()
