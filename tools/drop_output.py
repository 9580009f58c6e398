import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# the header lists the port once, on its own or among others
header_end = text.index(");", text.index("module "))
header = text[:header_end]
header = re.sub(r",\s*\\?%s\b\s*" % re.escape(port), "", header, count=1)
body = text[header_end:]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\\?%s\s*;" % re.escape(port), re.MULTILINE)
body, found = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
if not found:
    sys.exit("no output %s in %s" % (port, source))
open(target, "w").write(header + body)
