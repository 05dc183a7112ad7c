#!/usr/bin/env python3
import json
import os
import sys

design = json.load(open(sys.argv[2]))
# Paths in a design file are relative to the project's root, where make runs.
root = os.getcwd()

if sys.argv[1] == "files":
    # The macro and clock-gate models that sign-off supplies on its own
    local_models = ["tb/macros/fakeram_256x64.v", "tb/cells/ICGx1_ASAP7_75t_R.v"]
    # The configuration's defines, for the design and for the bench
    defines = (design.get("defines") or []) + (design["bench"].get("defines") or [])
    for define in sorted(set(defines), key=defines.index):
        print("+define+" + define)
    for path in design["files"] + local_models + design["bench"]["files"]:
        print(os.path.join(root, path))
elif sys.argv[1] == "runs":
    for args in design["bench"]["plusargs"]:
        seed = 1
        for word in args.split():
            if word.startswith("+seed="):
                seed = int(word.split("=", 1)[1])
        print(seed, args)
else:
    sys.exit("usage: bench_files.py files|runs design.json")
