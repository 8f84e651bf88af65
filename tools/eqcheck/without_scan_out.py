import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

header_end = text.index(");") + 2
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit(f"{source}: no scan_out port found")

with open(target, "w") as output:
    output.write(header + body)
