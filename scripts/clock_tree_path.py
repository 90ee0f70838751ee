#!/usr/bin/env python3
"""Clock-tree path of a block's timing view"""

import re
import sys

# Set the clock pin's insertion in a Liberty view
# The timing model gives the clock pin the insertion of the block's latest
# register as its clock-tree path, which a tree above balances against. The
# tables are shifted so that the path at the smallest input slew is the mean
# insertion of the registers on the block's port paths, and keep their slope.
if len(sys.argv) != 4:
    sys.exit("usage: clock_tree_path.py VIEW.lib CLOCK_PIN INSERTION_FILE")
view, clock_pin, insertion_file = sys.argv[1:]

fields = open(insertion_file).read().split()
if len(fields) != 5:
    sys.exit(f"clock_tree_path: {insertion_file} does not hold corner, mean, count, mean, count")
corner, boundary_mean, boundary_count = fields[0], float(fields[1]), int(fields[2])
if boundary_count == 0:
    sys.exit(f"clock_tree_path: no port register in {insertion_file}")

text = open(view).read()
pin_match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock_pin), text)
if not pin_match:
    sys.exit(f"clock_tree_path: no pin {clock_pin} in {view}")

# Find the end of the pin group
depth = 0
end = None
for index in range(pin_match.end() - 1, len(text)):
    if text[index] == "{":
        depth += 1
    elif text[index] == "}":
        depth -= 1
        if depth == 0:
            end = index
            break
if end is None:
    sys.exit(f"clock_tree_path: pin {clock_pin} of {view} is not closed")
pin_text = text[pin_match.start():end]

# Shift each clock-tree path table
changed = 0
def shift_timing(match):
    global changed
    group = match.group(0)
    if not re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group):
        return group
    def shift_values(values_match):
        global changed
        numbers = [float(value) for value in values_match.group(1).split(",")]
        offset = boundary_mean - numbers[0]
        changed += 1
        return 'values("%s")' % ",".join(f"{value + offset:.2f}" for value in numbers)
    return re.sub(r'values\("([^"]*)"\)', shift_values, group)

new_pin_text = re.sub(r"timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", shift_timing, pin_text)
if changed != 4:
    sys.exit(f"clock_tree_path: expected 4 clock-tree path tables on {clock_pin} in {view}, found {changed}")
open(view, "w").write(text[:pin_match.start()] + new_pin_text + text[end:])
print(f"Clock-tree path of {clock_pin} in {view}: {boundary_mean:.1f} ps at {corner}, the mean of {boundary_count} port registers")
