# ==============================================================================
# make_bad.py
# Puts a delay cell on lane 0's word 0 address in a netlist copy
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# First address bit of lane 0's word 0
memory = text.index("\\u_lane_0.u_word_0.u_macro ")
address = re.compile(r"\.A_ADDR\(\{\s*(\\?\S+?)\s*,")
match = address.search(text, memory)
net = match.group(1)
text = text[:match.start(1)] + "delayed_address" + text[match.end(1):]

# The delay cell and its net go in before the end of the module
delay = f"  wire delayed_address;\n  sg13g2_dlygate4sd3_1 bad_delay (.A({net} ), .X(delayed_address));\n"
end = text.rindex("endmodule")
text = text[:end] + delay + text[end:]
open(target, "w").write(text)
print(f"make_bad: delay cell on {net} into u_lane_0.u_word_0 A_ADDR in {target}")
