# deliberate test bug: 60 buffers on merge's dispatch_valid to u_bank0, so the merge->bank crossing misses setup
# python3 tests/faults/slow_crossing.py ENGINE.v DAMAGED.v
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

start = re.search(r"\bbank\s+\\?u_bank0\s*\(", text)
if start is None:
    sys.exit("no instance u_bank0")
pin = re.compile(r"\.dispatch_valid\(\s*([^()]+?)\s*\)")
found = pin.search(text, start.end())
driver = found.group(1)
text = text[:found.start()] + ".dispatch_valid(fault_slow_60)" + text[found.end():]

chain = ["  wire " + ", ".join(f"fault_slow_{i}" for i in range(1, 61)) + ";"]
previous = driver
for i in range(1, 61):
    chain.append(f"  BUFx2_ASAP7_75t_R fault_buffer_{i} (.A({previous} ), .Y(fault_slow_{i}));")
    previous = f"fault_slow_{i}"
end = text.index("endmodule", start.end())
text = text[:end] + "\n".join(chain) + "\n" + text[end:]
open(target, "w").write(text)
print(f"{target}: u_bank0/dispatch_valid now behind 60 buffers from {driver}")
