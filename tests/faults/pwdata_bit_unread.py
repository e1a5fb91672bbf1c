#!/usr/bin/env python3
# Deliberate test bug: the loads of pwdata[6], a bit that SEGMENT.last_prb stores, move to pwdata[7] in
# the final DEF, so the port is left unread with no net undriven.
import re
import sys
from pathlib import Path

LIVE = "pwdata[6]"
DEAD = "pwdata[7]"


def net_pattern(name):
    escaped = re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    return re.compile(rf"^[ \t]*- {escaped}\s.*?;[ \t]*$", re.M | re.S)


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    live = net_pattern(LIVE).search(nets)
    dead = net_pattern(DEAD).search(nets)
    if not live or not dead:
        sys.exit(f"{path}: nets {LIVE} and {DEAD} not found")

    # The connections come before the first routing keyword.
    head_live = re.split(r"\s\+\s", live.group(), maxsplit=1)
    loads = [load for load in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head_live[0]) if load[0] != "PIN"]
    if not loads:
        sys.exit(f"{path}: {LIVE} has no load")
    kept = re.sub(r"\(\s*(?!PIN\b)\S+\s+\S+\s*\)", "", head_live[0])
    new_live = kept + ("".join(f" + {part}" for part in head_live[1:]) if len(head_live) > 1 else "")
    moved = "".join(f" ( {instance} {pin} )" for instance, pin in loads)
    head_dead = re.split(r"(\s\+\s)", dead.group(), maxsplit=1)
    head_dead[0] = head_dead[0].rstrip(" ;\n") + moved + ("" if len(head_dead) > 1 else " ;")
    new_dead = "".join(head_dead)

    spans = sorted([(live.span(), new_live), (dead.span(), new_dead)], reverse=True)
    for (first, last), replacement in spans:
        nets = nets[:first] + replacement + nets[last:]
    path.write_text(text[:start] + nets + text[end:])
    print(f"{path}: {len(loads)} loads moved from {LIVE} to {DEAD}")


if __name__ == "__main__":
    main()
