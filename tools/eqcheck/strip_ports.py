import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# the module header lists the port, and its declaration becomes a plain wire
head_end = text.index(";", re.search(r"^\s*module\s", text, re.M).start())
head = text[:head_end]
for port in ports:
    head, count = re.subn(r"\s*,\s*\b%s\b(?=\s*[,)])|\b%s\b\s*,\s*" % (port, port), "", head, count=1)
    if count != 1:
        sys.exit(f"{source}: port {port} not in the module header")
body = text[head_end:]
for port in ports:
    body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)\b%s\b" % port, r"wire\1%s" % port, body, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(head + body)
