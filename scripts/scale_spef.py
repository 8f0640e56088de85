# ==============================================================================
# scale_spef.py
# Copy of a SPEF file with every capacitance scaled
# ==============================================================================

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = None
nets = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words and words[0].startswith("*"):
            keyword = words[0]
            if keyword == "*D_NET" and len(words) == 3:
                nets += 1
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
            if keyword in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                section = keyword
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        writer.write(line)

if nets == 0:
    sys.exit(f"scale_spef: no *D_NET in {source}")
print(f"scale_spef: {nets} nets of {source} scaled by {factor} into {target}")
