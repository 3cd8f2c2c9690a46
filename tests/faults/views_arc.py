# Liberty view with one setup arc moved

# Move the rising setup of px_valid 0.1 ns, which flow/check_views.py must catch.
# Usage: views_arc.py VIEW.lib OUTPUT.lib

import re
import sys
from pathlib import Path

SHIFT_NS = -0.1

source, target = (Path(name) for name in sys.argv[1:3])
text = source.read_text()
pattern = re.compile(r'(pin\("px_valid"\) \{(?:(?!pin\(").)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")'
                     r'([-0-9.]+)("\);)', re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"{source}: no rising setup of px_valid")
moved = float(match[2]) + SHIFT_NS
target.write_text(text[:match.start(2)] + f"{moved:.5f}" + text[match.end(2):])
print(f"views_arc: px_valid setup rise {match[2]} ns moved to {moved:.5f} ns in {target}")
