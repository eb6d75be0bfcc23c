import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# the first module header ends at the first ");"
start = text.index("module ")
end = text.index(");", start)
header = text[start:end]
for port in ports:
    header, count = re.subn(r"(?<=[(,\s])" + re.escape(port) + r"\s*(,\s*)?(?=[\s)])", "", header)
    if count != 1:
        sys.exit(f"{source}: port {port} found {count} times in the module header")
header = re.sub(r",\s*$", "", header)

body = text[end:]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";",
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

with open(target, "w") as out:
    out.write(text[:start] + header + body)
