"""Copy of a resolved sign-off SDC without the bound on the ordered crossings.

Usage: crossing_order_unbound.py IN OUT. A command continued over several lines counts as one.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
commands = []
current = ""
for line in open(source):
    current += line
    if not line.rstrip("\n").endswith("\\"):
        commands.append(current)
        current = ""
if current:
    commands.append(current)

kept = [c for c in commands if not (c.lstrip().startswith("set_max_delay") and "stage1" in c)]
if len(kept) == len(commands):
    sys.exit(f"{source}: no set_max_delay on a synchronizer's first stage")
open(target, "w").write("".join(kept))
print(f"{source}: {len(commands) - len(kept)} bound removed")
