#!/usr/bin/env python3
import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("--sdc", metavar="MODE")
parser.add_argument("--libs", metavar="ROLE")
arguments = parser.parse_args()

with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)

if arguments.sdc:
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == arguments.sdc]
    if len(modes) != 1 or not modes[0].get("sdc"):
        sys.exit(f"{arguments.config}: no single mode {arguments.sdc} with SDC files")
    print(" ".join(modes[0]["sdc"]))

# Macros with a model only have no timing view of their own here.
if arguments.libs:
    libs = []
    for macro in config.get("macro", []):
        views = macro.get("lib")
        if views is None:
            continue
        if arguments.libs not in views:
            sys.exit(f"{arguments.config}: macro {macro['name']} has no {arguments.libs} view")
        libs.append(views[arguments.libs])
    print(" ".join(libs))
