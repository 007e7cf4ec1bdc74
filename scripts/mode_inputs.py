#!/usr/bin/env python3
import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("--sdc", metavar="MODE")
parser.add_argument("--libs", metavar="ROLE")
arguments = parser.parse_args()


# Included files add up: lists of tables are joined, tables are merged key by key.
def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, load(name))
    return config


def merge(into, other):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value)
        else:
            sys.exit(f"{key} is set twice in {arguments.config} and the files it includes")


config = load(arguments.config)


# Paths may hold entries of [vars], as the sign-off reads them.
def expand(path):
    for name, value in sorted(config.get("vars", {}).items(), key=lambda item: -len(item[0])):
        path = path.replace("$" + name, value)
    if "$" in path:
        sys.exit(f"{arguments.config}: {path} holds a variable that [vars] does not set")
    return path

if arguments.sdc:
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == arguments.sdc]
    if len(modes) != 1 or not modes[0].get("sdc"):
        sys.exit(f"{arguments.config}: no single mode {arguments.sdc} with SDC files")
    print(" ".join(expand(path) for path in modes[0]["sdc"]))

# Macros with a model only have no timing view of their own here.
if arguments.libs:
    libs = []
    for macro in config.get("macro", []):
        views = macro.get("lib")
        if views is None:
            continue
        if arguments.libs not in views:
            sys.exit(f"{arguments.config}: macro {macro['name']} has no {arguments.libs} view")
        libs.append(expand(views[arguments.libs]))
    print(" ".join(libs))


