"""Print one list of design.json, a path a line: files, bench.files or flow.sdc."""
import json
import sys

value = json.load(open("design.json"))
for key in sys.argv[1].split("."):
    value = value[key]
for item in value if isinstance(value, list) else [value]:
    print(item)
