#!/usr/bin/env python3
import argparse
import sys

from check_spares import Layout
from flat_netlist import ParseError, read_lef

DRIVING = ("output", "inout", "input_port", "inout_port")


def pin_name(entry):
    instance, pin, _ = entry
    return f"port {pin}" if instance is None else f"{instance.name}.{pin}"


def main():
    parser = argparse.ArgumentParser(description="Check a layout's nets for two drivers and for nets of an earlier "
                                                 "ECO on spare pins.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, action="append", help="cell LEF, and one for each macro")
    parser.add_argument("--spare-prefix", required=True, help="instance prefix of the spares")
    parser.add_argument("--own-prefix", required=True, help="net prefix of the start's own ECO")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.layout, read_lef(arguments.lef))
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"check_drivers: {error}", file=sys.stderr)
        return 2

    failures = []
    own_nets = 0
    for net in sorted(layout.nets):
        entries = layout.nets[net]
        drivers = [entry for entry in entries if entry[2] in DRIVING]
        if len(drivers) > 1:
            failures.append(("two_drivers", f"{net}: {len(drivers)} drivers, {', '.join(map(pin_name, drivers))}"))
        if net.startswith(arguments.own_prefix):
            own_nets += 1
            for entry in entries:
                if entry[0] is not None and entry[0].name.startswith(arguments.spare_prefix):
                    failures.append(("own_on_spare", f"{net} reaches {pin_name(entry)}"))

    # a layout without spares is not the one that this check is for
    spares = sum(1 for instance in layout.instances if instance.name.startswith(arguments.spare_prefix))
    if spares == 0:
        failures.append(("no_spares", f"no instance named {arguments.spare_prefix}* in {arguments.layout}"))

    print(f"{len(layout.nets)} nets, {spares} instances named {arguments.spare_prefix}*, {own_nets} nets named "
          f"{arguments.own_prefix}*")
    for check, message in failures:
        print(f"FAIL  {check:<12} {message}")
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
