# deliberate test bug: a copy of a Liberty view of the block with the timing of one port removed (--remove)
# or made later (--later PS: clock-to-output delays and setup constraints). check_liberty_model.tcl must fail
# on either.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("port")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--remove", action="store_true")
fault.add_argument("--later", type=float, metavar="PS")
arguments = parser.parse_args()

with open(arguments.source) as stream:
    lines = stream.read().split("\n")

header = f'pin("{arguments.port}") {{'
starts = [index for index, line in enumerate(lines) if line.strip() == header]
if len(starts) != 1:
    sys.exit(f"FAIL cannot run: {arguments.source} has {len(starts)} pins named {arguments.port}")


def later(match):
    numbers = [float(number) + arguments.later for number in match.group(1).split(",")]
    return '"' + ",".join(f"{number:.5f}" for number in numbers) + '"'


# Walk the pin's groups by their braces.
output = lines[: starts[0]]
groups = []
timing_type = ""
changed = 0
skipping_from = None
for index in range(starts[0], len(lines)):
    line = lines[index]
    text = line.strip()
    name = text.split("(")[0].strip() if text.endswith("{") else None
    if name is not None:
        groups.append(name)
        if name == "timing" and arguments.remove and skipping_from is None:
            skipping_from = len(groups)
            changed += 1
    if text.startswith("timing_type"):
        timing_type = text.split(":")[1].strip(" ;")

    shifted = arguments.later is not None and text.startswith("values(") and len(groups) >= 2 and (
        groups[-1] in ("cell_rise", "cell_fall")
        or (groups[-1] in ("rise_constraint", "fall_constraint") and timing_type.startswith("setup"))
    )
    if shifted:
        line = re.sub(r'"([^"]*)"', later, line)
        changed += 1
    if skipping_from is None:
        output.append(line)

    if text == "}":
        if skipping_from == len(groups):
            skipping_from = None
        groups.pop()
        if not groups:
            output.extend(lines[index + 1:])
            break

if not changed:
    sys.exit(f"FAIL cannot run: pin {arguments.port} of {arguments.source} has no timing to change")
with open(arguments.target, "w") as stream:
    stream.write("\n".join(output))
action = "removed" if arguments.remove else f"made {arguments.later:g} ps later"
print(f"{arguments.port}: {changed} {'timing groups' if arguments.remove else 'tables'} {action} in {arguments.target}")
