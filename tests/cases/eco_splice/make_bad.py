# ==============================================================================
# make_bad.py
# Copies an ECO's final DEF with one fault
# ==============================================================================

import re
import sys

CASES = ("signal", "clock", "cell", "missing", "unparsed", "empty")
POINT = re.compile(r"^(\s+(?:\+ ROUTED|NEW) \S+ \( )(-?\d+)( -?\d+ \) \( )")

case, source, names, target = sys.argv[1:5]
if case not in CASES:
    sys.exit(f"make_bad: case {case} is none of {', '.join(CASES)}")
changed = {line.strip() for line in open(names) if line.strip()}
lines = open(source).read().split("\n")

section = None
name = None
chosen = None
index = 0
while index < len(lines):
    line = lines[index]
    text = line.strip()
    if re.fullmatch(r"(COMPONENTS|NETS) \d+ ;", text):
        section = text.split()[0]
        start = index
    elif text.startswith("END "):
        section = None
    elif section == "COMPONENTS" and case == "empty":
        end = next(number for number in range(index, len(lines)) if lines[number].strip() == "END COMPONENTS")
        lines[start:end] = ["COMPONENTS 0 ;"]
        chosen = "COMPONENTS"
        break
    elif section == "COMPONENTS" and text.startswith("- "):
        # First standard cell, one site to the east
        if case == "cell" and "+ PLACED" in text and "HALO" not in text:
            chosen = text.split()[1]
            lines[index] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match[1]) + 480} ", line, count=1)
            break
    elif section == "NETS" and text.startswith("- "):
        name = text.split()[1]
        statement_end = index
        while not lines[statement_end].rstrip().endswith(";"):
            statement_end += 1
        kind = "clock" if "+ USE CLOCK" in " ".join(lines[index:statement_end + 1]) else "signal"
        if name not in changed and kind == ("clock" if case == "clock" else "signal"):
            wired = [number for number in range(index, statement_end + 1) if POINT.match(lines[number])]
            if case in ("signal", "clock") and wired:
                # First point of the first two-point path, one track over
                number = wired[0]
                lines[number] = POINT.sub(lambda match: f"{match[1]}{int(match[2]) + 480}{match[3]}", lines[number], count=1)
                chosen = name
                break
            if case == "missing" and wired:
                del lines[index:statement_end + 1]
                count = int(lines[start].split()[1])
                lines[start] = f"NETS {count - 1} ;"
                chosen = name
                break
            if case == "unparsed" and wired:
                lines[wired[0]] = POINT.sub(lambda match: f"{match[1]}{match[2]}x{match[3]}", lines[wired[0]], count=1)
                chosen = f"{target}:{wired[0] + 1}"
                break
        index = statement_end
    index += 1

if chosen is None:
    sys.exit(f"make_bad: nothing in {source} for case {case}")
open(target, "w").write("\n".join(lines))
print(chosen)
