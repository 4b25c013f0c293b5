#!/usr/bin/env python3
import json
import os
import sys

# rtl, the project's sram models and clock gate, then the bench
design = json.load(open(sys.argv[1]))
root = os.getcwd()
files = design["files"] + sorted(f"tb/models/{name}" for name in os.listdir("tb/models")) \
    + ["scripts/checks/icg_model.v"] + design["bench"]["files"]
for name in files:
    if not os.path.exists(name):
        sys.exit(f"bench_files: missing {name}")
    print(os.path.join(root, name))
