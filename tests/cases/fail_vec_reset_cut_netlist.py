import re
import sys
from pathlib import Path

# The flop of fail_vec[0] loses its reset, as in the RTL case, so that the bit holds its unknown start value.
good = Path(sys.argv[1])
bad = Path(sys.argv[2])
text = good.read_text()

# reset pin of the flop, tied inactive
flop = re.compile(r"(^ *sky130_fd_sc_hd__\w+ \\u_verdict\.fail_vec\[0\]\S* +\([^;]*?\.RESET_B\()[^()]+(\))",
                  re.MULTILINE)
text, count = flop.subn(r"\g<1>1'b1\2", text, count=1)
if count != 1:
    sys.exit(f"{good}: no flop of u_verdict.fail_vec[0] with a reset pin")

bad.write_text(text)
print(f"{bad}: the reset of u_verdict.fail_vec[0] is tied inactive")
