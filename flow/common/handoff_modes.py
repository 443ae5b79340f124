#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib


def fail(message):
    print(f"handoff modes: {message}", file=sys.stderr)
    sys.exit(1)


# [[mode]] tables of a configuration and of the files that it includes
def read_modes(path, seen=None):
    seen = seen or set()
    if path in seen:
        return [], {}
    seen.add(path)
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path, "rb") as stream:
        try:
            config = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    modes = list(config.get("mode", []))
    variables = dict(config.get("vars", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_modes, more_variables = read_modes(include, seen)
        modes += more_modes
        variables = {**more_variables, **variables}
    return modes, variables


# Paths may hold $PDK_ROOT, $FLOW_HOME, entries of [vars] and *, as sign-off reads them.
def expand(path, variables):
    def value(match):
        name = match[1] or match[2]
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        fail(f"{path} names ${name}, which is neither in [vars] nor in the environment")
    path = re.sub(r"\$\{(\w+)\}|\$(\w+)", value, path)
    found = sorted(glob.glob(path)) if "*" in path else [path]
    if not found or not all(os.path.isfile(name) for name in found):
        fail(f"SDC {path} not found")
    return found


def find_mode(modes, name):
    for mode in modes:
        if mode.get("name") == name:
            return mode
    fail(f"no mode {name}")


parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("query", choices=["names", "sdc", "vars", "main-sdc"])
parser.add_argument("mode", nargs="?")
arguments = parser.parse_args()

modes, variables = read_modes(arguments.config)
if not modes:
    fail(f"{arguments.config} has no [[mode]]")
for mode in modes:
    if "name" not in mode or not mode.get("sdc"):
        fail(f"{arguments.config}: a [[mode]] without a name or an sdc list")

if arguments.query == "names":
    print(" ".join(mode["name"] for mode in modes))
elif arguments.query == "main-sdc":
    # The Liberty is written from one SDC, that of the first (main) mode.
    files = [name for path in modes[0]["sdc"] for name in expand(path, variables)]
    if len(files) != 1:
        fail(f"the main mode {modes[0]['name']} reads {len(files)} SDC files, and the Liberty session reads one")
    print(files[0])
elif arguments.query == "sdc":
    mode = find_mode(modes, arguments.mode)
    print(" ".join(name for path in mode["sdc"] for name in expand(path, variables)))
else:
    mode = find_mode(modes, arguments.mode)
    words = []
    for name, value in mode.get("vars", {}).items():
        if re.search(r"[\s{}\\\"]", str(value)):
            fail(f"mode {mode['name']}: the value of {name} holds a space, brace or quote")
        words += [name, str(value)]
    print(" ".join(words))
