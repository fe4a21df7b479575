"""Copy a DEF with the first placed cell moved by one site.

usage: python3 tests/cases/def_moved_component.py IN.def OUT.def
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^(\s*- \S+ \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )(\d+) (\d+)( \) \S+ ;)$", text, re.M)
if not match:
    sys.exit("def_moved_component: no placed component")
moved = f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}{match.group(4)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"def_moved_component: {match.group(0)} -> {moved}")
