#!/usr/bin/env python3
import json
import sys

with open(sys.argv[1]) as file:
    design = json.load(file)
print(" ".join(design["files"]))
