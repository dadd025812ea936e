import re
import sys

# Copies a DEF with the named components moved east, which widens the channel west of the first.
source, target, shift = sys.argv[1], sys.argv[2], int(sys.argv[3])
names = set(sys.argv[4:])
moved = 0
with open(source) as original, open(target, "w") as copy:
    for line in original:
        match = re.match(r"(\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+)( .*)", line)
        if match and match.group(2) in names:
            line = f"{match.group(1)}{int(match.group(3)) + shift}{match.group(4)}\n"
            moved += 1
        copy.write(line)
if moved != len(names):
    sys.exit(f"widen_channel: moved {moved} of {len(names)} components")
print(f"widen_channel: moved {' '.join(sorted(names))} by {shift} database units")
