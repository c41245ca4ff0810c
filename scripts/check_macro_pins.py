#!/usr/bin/env python3
"""Compare the signal pins of the SRAM macros in LEF, Liberty and the simulation models."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"]


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path.read_text()


def add_bit(pins, name, direction, source):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base = match.group(1) if match else name
    entry = pins.setdefault(base, {"direction": direction, "bits": set()})
    if entry["direction"] != direction:
        raise CheckError(f"{source}: bits of {base} differ in direction")
    entry["bits"].add(int(match.group(2)) if match else 0)


def finish_lef_pins(pins, source):
    result = {}
    for name, entry in pins.items():
        width = len(entry["bits"])
        if entry["bits"] != set(range(width)):
            raise CheckError(f"{source}: bits of {name} are not 0 to {width - 1}")
        result[name] = (entry["direction"], width)
    return result


def lef_pins(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path}: no MACRO {macro}")

    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"\bUSE (\w+)", match.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION (\w+)", match.group(2))
        if not direction:
            raise CheckError(f"{path}: pin {match.group(1)} has no DIRECTION")
        add_bit(pins, match.group(1), direction.group(1).lower(), path)
    return finish_lef_pins(pins, path)


def liberty_groups(text):
    # Yield (group path, attribute, value) for every simple attribute.
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);")
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
        elif match.group(0) == "}":
            if not stack:
                raise CheckError("unbalanced braces")
            stack.pop()
        else:
            yield tuple(stack), match.group(3), match.group(4).strip().strip('"')


def liberty_pins(path, macro):
    text = read_text(path)
    try:
        attributes = list(liberty_groups(text))
    except CheckError as error:
        raise CheckError(f"{path}: {error}")

    bus_widths = {}
    for groups, name, value in attributes:
        if len(groups) == 2 and groups[1][0] == "type" and name == "bit_width":
            bus_widths[groups[1][1]] = int(value)

    pins = {}
    found_cell = False
    for groups, name, value in attributes:
        if len(groups) < 2 or groups[1] != ("cell", macro):
            continue
        found_cell = True
        if len(groups) != 3 or groups[2][0] not in ("pin", "bus"):
            continue
        pin = pins.setdefault(groups[2][1], {"kind": groups[2][0]})
        pin[name] = value
    if not found_cell:
        raise CheckError(f"{path}: no cell({macro})")

    result = {}
    for name, pin in pins.items():
        if "direction" not in pin:
            raise CheckError(f"{path}: pin {name} has no direction")
        width = 1
        if pin["kind"] == "bus":
            if pin.get("bus_type") not in bus_widths:
                raise CheckError(f"{path}: bus {name} has no known bus_type")
            width = bus_widths[pin["bus_type"]]
        result[name] = (pin["direction"], width)
    return result


def evaluate(expression, parameters, source):
    for name, value in parameters.items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise CheckError(f"{source}: cannot evaluate '{expression}'")
    return int(eval(expression))


def model_pins(path, macro):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{macro}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"{path}: no module {macro}")
    body = body.group(1)

    parameters = {}
    for match in re.finditer(r"\b(?:parameter|localparam)\s+(?:integer\s+)?(\w+)\s*=\s*([^;,)]+)", body):
        parameters[match.group(1)] = evaluate(match.group(2), parameters, path)

    # ANSI and non-ANSI declarations both start with the direction
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*"
        r"(?:\[([^:\]]+):([^\]]+)\]\s*)?"
        r"(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)"
    )
    result = {}
    for match in declaration.finditer(body):
        width = 1
        if match.group(2):
            msb = evaluate(match.group(2), parameters, path)
            lsb = evaluate(match.group(3), parameters, path)
            width = abs(msb - lsb) + 1
        for name in re.split(r"\s*,\s*", match.group(4)):
            if name in result:
                raise CheckError(f"{path}: port {name} declared twice")
            result[name] = (match.group(1), width)
    if not result:
        raise CheckError(f"{path}: module {macro} has no ports")
    return result


def compare(views):
    problems = []
    names = sorted(set().union(*(pins.keys() for pins in views.values())))
    for name in names:
        seen = {view: pins.get(name) for view, pins in views.items()}
        missing = [view for view, pin in seen.items() if pin is None]
        if missing:
            problems.append(f"{name} missing in {', '.join(missing)}")
            continue
        if len(set(seen.values())) > 1:
            described = ", ".join(f"{view} {pin[0]} [{pin[1]}]" for view, pin in seen.items())
            problems.append(f"{name} differs: {described}")
    return problems


def main():
    repo = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--models", default=str(repo / "sim" / "macros"), help="folder of the simulation models")
    parser.add_argument("--macro", action="append", choices=MACROS, help="check only this macro (repeatable)")
    arguments = parser.parse_args()

    platform = arguments.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            print("FAIL: FLOW_HOME is not set and no --platform given")
            return 1
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    platform = Path(platform)
    models = Path(arguments.models)

    passed = 0
    failed = 0
    for macro in arguments.macro or MACROS:
        try:
            views = {
                "LEF": lef_pins(platform / "lef" / f"{macro}.lef", macro),
                "Liberty": liberty_pins(platform / "lib" / "NLDM" / f"{macro}.lib", macro),
                "model": model_pins(models / f"{macro}.v", macro),
            }
            problems = compare(views)
        except CheckError as error:
            problems = [str(error)]

        if problems:
            failed += 1
            print(f"FAIL {macro}: {'; '.join(problems)}")
        else:
            passed += 1
            print(f"PASS {macro}: {len(views['LEF'])} pins agree in LEF, Liberty and model")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
