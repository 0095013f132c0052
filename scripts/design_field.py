#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_field.py  Print one field of a design's JSON
# -----------------------------------------------------------------------------

import json
import sys


def field(value, keys):
    if not keys:
        return value
    key, rest = keys[0], keys[1:]
    if key == "all":
        return [field(item, rest) for item in value]
    if isinstance(value, list):
        return field(value[int(key)], rest)
    return field(value[key], rest)


value = field(json.load(open(sys.argv[1])), sys.argv[2:])
if isinstance(value, list):
    print(" ".join(str(item) for item in value))
else:
    print(value)
