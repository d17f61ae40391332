"""Nets whose routing differs between two DEF files, sorted into the ECO's changed nets and others."""
import sys


def routes(path):
    nets = {}
    with open(path) as lines:
        inside = False
        name = None
        body = []
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                body = []
            routed = text.find("+ ROUTED")
            if routed >= 0:
                body.append(text[routed + 2:])
            elif text.startswith("NEW ") or (body and not text.startswith("(") and not text.startswith("+")):
                body.append(text)
            if text.endswith(";") and name is not None:
                nets[name] = " ".join(body).rstrip(" ;")
                name = None
    if not nets:
        sys.exit(f"rerouted nets: no NETS section read from {path}")
    return nets


start_file, final_file, changed_file = sys.argv[1:4]
start = routes(start_file)
final = routes(final_file)
with open(changed_file) as lines:
    changed = {line.split()[1].replace("\\", "") for line in lines if line.strip()}

differ = sorted(name for name in final if start.get(name) != final[name])
moved = [name for name in differ if name.replace("\\", "") not in changed]
print(f"rerouted nets: {len(differ)} nets differ, {len(differ) - len(moved)} of them changed by the ECO, "
      f"{len(moved)} moved by the router")
for name in moved:
    print(f"moved {name}")
unrouted = [name for name in changed if not any(name == other.replace("\\", "") for other in differ)]
for name in sorted(unrouted):
    print(f"changed but not rerouted {name}")
