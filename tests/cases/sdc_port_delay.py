import re
import sys
from pathlib import Path

good = Path(sys.argv[1])
bad = Path(sys.argv[2])

# fail_vec[0] at 45% of 11.26 ns, below the specification's 5.1 ns
lines = good.read_text().splitlines(keepends=True)
delay = re.compile(r"^set_output_delay 5\.1000 (.* -max .*\{fail_vec\[0\]\}\]\n)$")
matches = [index for index, line in enumerate(lines) if delay.match(line)]
if len(matches) != 1:
    sys.exit(f"{good}: {len(matches)} maximum output delays of fail_vec[0] at 5.1 ns")
lines[matches[0]] = delay.sub(r"set_output_delay 5.0670 \1", lines[matches[0]])
bad.write_text("".join(lines))
print(f"{bad}: line {matches[0] + 1} at 5.067 ns")
