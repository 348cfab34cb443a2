"""Reads a sign-off configuration as the sign-off command does, for the project's own scripts.

A configuration may name other files under `include` (one path or a list, relative to the
project's root), and those may include more. Included files add up: tables merge key by key,
arrays of tables are joined, and a key that two files both set is an error, since none can
override another. A path value may hold $NAME or ${NAME} for an entry of [vars] (after any
override given here, as `signoff run -D NAME=VALUE` gives it), or $PDK_ROOT and $FLOW_HOME
from the environment. Anything that can't be read raises ConfigError: a missing file, an
include loop, a key set twice, a missing key, an unknown variable.

    python3 checks/signoff_config.py signoff/oita_ifp.toml files.odb [-D stage=base]

prints the resolved value of one key, as a path from the project's root, and exits 1 with the
reason if it can't.
"""

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENVIRONMENT = ("PDK_ROOT", "FLOW_HOME")
VARIABLE = re.compile(r"\$(?:\{(\w+)\}|(\w+))")


class ConfigError(Exception):
    pass


def merge(into, extra, where, key_path=""):
    for key, value in extra.items():
        name = f"{key_path}.{key}" if key_path else key
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, where, name)
        elif isinstance(into[key], list) and isinstance(value, list) and all(
                isinstance(entry, dict) for entry in into[key] + value):
            into[key] = into[key] + value
        else:
            raise ConfigError(f"{where}: {name} is set again by an included file")


def load(path, root=ROOT, seen=()):
    """The configuration at path (relative to root) with every include merged in."""
    full = os.path.join(root, path)
    if os.path.realpath(full) in seen:
        raise ConfigError(f"{path}: include loop")
    try:
        with open(full, "rb") as stream:
            settings = tomllib.load(stream)
    except OSError as error:
        raise ConfigError(f"{path}: {error.strerror or error}")
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: {error}")
    included = settings.pop("include", [])
    if isinstance(included, str):
        included = [included]
    if not isinstance(included, list) or not all(isinstance(entry, str) for entry in included):
        raise ConfigError(f"{path}: include is neither a path nor a list of paths")
    for entry in included:
        merge(settings, load(entry, root, seen + (os.path.realpath(full),)), path)
    return settings


def value(settings, key, path="configuration"):
    found = settings
    for part in key.split("."):
        if not isinstance(found, dict) or part not in found:
            raise ConfigError(f"{path}: no {key}")
        found = found[part]
    return found


def expand(text, settings, defines=None, path="configuration"):
    names = dict(settings.get("vars", {}))
    names.update(defines or {})

    def replace(match):
        name = match.group(1) or match.group(2)
        if name in names:
            return str(names[name])
        if name in ENVIRONMENT and name in os.environ:
            return os.environ[name]
        raise ConfigError(f"{path}: ${name} is neither in [vars] nor set")

    return VARIABLE.sub(replace, text)


def resolved(path, key, defines=None, root=ROOT):
    """The value of key (for example files.odb) in the configuration at path, variables expanded."""
    settings = load(path, root)
    found = value(settings, key, path)
    if not isinstance(found, str):
        raise ConfigError(f"{path}: {key} is not a path")
    return expand(found, settings, defines, path)


def main():
    parser = argparse.ArgumentParser(description="prints one resolved key of a sign-off configuration")
    parser.add_argument("config", help="configuration, relative to the project's root")
    parser.add_argument("key", help="dotted key, for example files.odb")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--root", default=ROOT, help="project root (default: this checkout)")
    arguments = parser.parse_args()
    defines = {}
    for define in arguments.defines:
        name, equals, text = define.partition("=")
        if not equals or not name:
            sys.exit(f"signoff_config: expected NAME=VALUE, got {define}")
        defines[name] = text
    try:
        print(resolved(arguments.config, arguments.key, defines, os.path.abspath(arguments.root)))
    except ConfigError as error:
        print(f"signoff_config: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
