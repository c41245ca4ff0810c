"""Write a copy of a hand-off view with one fault, for the negative test of its check."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["lef-size", "spef-net", "netlist-cell", "sdc-number"])
parser.add_argument("source")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.source) as file:
    text = file.read()


def find(pattern, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"nothing to change in {args.source}")
    return match


if args.fault == "lef-size":
    # outline 0.216 um (one placement site) wider
    match = find(r"^(\s*SIZE )([\d.]+)( BY [\d.]+ ;)")
    width = float(match.group(2)) + 0.216
    text = text[:match.start()] + f"{match.group(1)}{width:.3f}{match.group(3)}" + text[match.end():]
    change = f"SIZE {match.group(2)} -> {width:.3f}"
elif args.fault == "spef-net":
    # the first net's parasitics dropped
    match = find(r"^\*D_NET (\S+) .*?^\*END\n", re.M | re.S)
    text = text[:match.start()] + text[match.end():]
    name = re.search(rf"^\{match.group(1)} (\S+)$", text, re.M)
    change = f"net {name.group(1) if name else match.group(1)} removed"
elif args.fault == "netlist-cell":
    match = find(r"^(\s*)BUFx2_ASAP7_75t_L (\S+) ")
    text = text[:match.start()] + f"{match.group(1)}BUFx2_KELVIN_75t_L {match.group(2)} " + text[match.end():]
    change = f"instance {match.group(2)} made a BUFx2_KELVIN_75t_L"
else:
    # one output budget 50 ps larger
    match = find(r"^set_output_delay (\S+) (.* -max \[get_ports \{([^}]+)\}\])$")
    value = float(match.group(1)) + 50.0
    text = text[:match.start()] + f"set_output_delay {value:.6f} {match.group(2)}" + text[match.end():]
    change = f"max output delay of {match.group(3)} {float(match.group(1)):.3f} -> {value:.3f}"

with open(args.copy, "w") as file:
    file.write(text)
print(f"{args.copy}: {change}")
