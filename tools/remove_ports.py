import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port} in the module header")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
