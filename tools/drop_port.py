"""Turn an output port of a flat gate netlist into an internal wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*%s\b" % re.escape(port), "", header)
header = re.sub(r"\(\s*%s\s*,\s*" % re.escape(port), "(", header)
body = re.sub(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text[header_end:], flags=re.M)
open(target, "w").write(header + body)
