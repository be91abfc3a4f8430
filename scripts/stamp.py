"""Write STAMP with the hash of the files' content and the words after '--',
and leave it untouched (date too) while that hash stays the same.

    python3 scripts/stamp.py STAMP FILE.. [-- WORD..]
"""
import hashlib
import os
import sys

stamp = sys.argv[1]
rest = sys.argv[2:]
words = []
if "--" in rest:
    words = rest[rest.index("--") + 1:]
    rest = rest[:rest.index("--")]

digest = hashlib.sha256()
for path in rest:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as source:
        digest.update(hashlib.sha256(source.read()).digest())
for word in words:
    digest.update(b"word\0" + word.encode() + b"\0")
line = digest.hexdigest() + "\n"

old = None
if os.path.exists(stamp):
    with open(stamp) as current:
        old = current.read()
if old != line:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as new:
        new.write(line)
    os.replace(stamp + ".new", stamp)
