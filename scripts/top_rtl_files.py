#!/usr/bin/env python3
"""Prints the RTL files that the top's synthesis reads, in the order of designs/dgb_top.json.

With --partition-views, the partition enters as its Liberty cell: its files are left out, except
the packages and modules that the top's own files use (the shared package and clock gate)."""
import json
import re
import sys

top_files = json.load(open("designs/dgb_top.json"))["files"]
if "--partition-views" not in sys.argv:
    print(" ".join(top_files))
    sys.exit(0)

partition_files = set(json.load(open("designs/dgb_channel.json"))["files"])
own_files = [name for name in top_files if name not in partition_files]
own_text = "".join(open(name).read() for name in own_files)

def defined_names(name):
    return re.findall(r"^\s*(?:module|package)\s+(\w+)", open(name).read(), re.MULTILINE)

def used_by_top(name):
    names = defined_names(name)
    if "dgb_channel" in names:
        return False
    return any(re.search(r"\b%s\b" % defined, own_text) for defined in names)

print(" ".join(name for name in top_files if name not in partition_files or used_by_top(name)))
