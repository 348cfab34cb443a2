#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shlex
import signal
import subprocess
import sys
import time

STAMPS = "build/stamps"

VERSION_COMMANDS = {
    "openroad": ["openroad", "-version"],
    "yosys": ["yosys", "-V"],
    "signoff": ["signoff", "--version"],
    "iverilog": ["iverilog", "-V"],
    "verilator": ["verilator", "--version"],
}

# the parts of OpenROAD-flow-scripts that a run of this project reads
FLOW_PARTS = ("Makefile", "scripts", "util", "platforms/asap7")


class StageError(Exception):
    pass


class Stopped(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_files(path):
    if os.path.isfile(path):
        return [path]
    found = []
    for folder, subfolders, files in os.walk(path):
        subfolders[:] = sorted(name for name in subfolders if name != "__pycache__")
        found += [os.path.join(folder, name) for name in sorted(files) if not name.endswith(".pyc")]
    return found


def project_path(path, root):
    full = os.path.abspath(path)
    if full == root or full.startswith(root + os.sep):
        return os.path.relpath(full, root)
    return full


def input_digests(paths, root):
    digests = {}
    for path in paths:
        if not os.path.exists(path):
            raise StageError(f"input {path} does not exist")
        for name in tree_files(path):
            try:
                digests[project_path(name, root)] = file_digest(name)
            except OSError as error:
                raise StageError(f"cannot read input {name}: {error.strerror}")
    return dict(sorted(digests.items()))


def flow_digest():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    digest = hashlib.sha256()
    for part in FLOW_PARTS:
        path = os.path.join(flow_home, part)
        if not os.path.exists(path):
            raise StageError(f"no {path} in OpenROAD-flow-scripts")
        for name in tree_files(path):
            digest.update(os.path.relpath(name, flow_home).encode() + b"\0")
            digest.update(file_digest(name).encode())
    return digest.hexdigest()


def tool_versions(tools):
    versions = {"orfs": flow_digest()}
    for tool in tools:
        try:
            result = subprocess.run(VERSION_COMMANDS[tool], capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise StageError(f"cannot ask {tool} for its version: {error}")
        if result.returncode != 0:
            raise StageError(f"{' '.join(VERSION_COMMANDS[tool])} exited with {result.returncode}")
        versions[tool] = (result.stdout + result.stderr).strip()
    return versions


# Variables given on make's command line reach the flow through MAKEFLAGS, so those that the
# command does not already carry count as settings.
def extra_settings(overrides, command):
    words = set(command.split())
    return sorted(word for word in overrides.split() if word not in words)


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def read_stamp(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError):
        return None


def write_stamp(path, record):
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as stream:
        json.dump(record, stream, indent=1)
        stream.write("\n")
    os.replace(temporary, path)


def upstream_keys(names, dry):
    keys = {}
    missing = []
    for name in names:
        record = None
        if dry:
            record = read_stamp(os.path.join(STAMPS, f"{name}.planned"))
        record = record or read_stamp(os.path.join(STAMPS, f"{name}.stamp"))
        if record is None:
            missing.append(name)
        else:
            keys[name] = record["key"]
    return keys, missing


def listed(names, limit=3):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def differences(old, new):
    found = []
    old_inputs, new_inputs = old.get("inputs", {}), new["inputs"]
    changed = [name for name in new_inputs if old_inputs.get(name) != new_inputs[name]]
    changed += [name for name in old_inputs if name not in new_inputs]
    if changed:
        found.append(f"inputs {listed(changed)}")
    old_after = old.get("after", {})
    upstream = [name for name in new["after"] if old_after.get(name) != new["after"][name]]
    upstream += [name for name in old_after if name not in new["after"]]
    if upstream:
        found.append(f"upstream {listed(upstream)}")
    old_tools = old.get("tools", {})
    tools = [name for name in new["tools"] if old_tools.get(name) != new["tools"][name]]
    if tools:
        found.append(f"tools {listed(tools)}")
    for part in ("command", "settings", "outputs"):
        if old.get(part) != new[part]:
            found.append(part)
    return ", ".join(found) or "stamp from another version of this script"


def arguments():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: the command follows --")
    split = argv.index("--")
    parser = argparse.ArgumentParser(prog="stage.py")
    parser.add_argument("name")
    parser.add_argument("--input", nargs="+", action="extend", default=[])
    parser.add_argument("--after", nargs="+", action="extend", default=[])
    parser.add_argument("--output", nargs="+", action="extend", default=[])
    parser.add_argument("--tool", nargs="+", action="extend", default=[], choices=sorted(VERSION_COMMANDS))
    parser.add_argument("--overrides", default="")
    parser.add_argument("--log")
    options = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command after --")
    options.command = command[0] if len(command) == 1 else shlex.join(command)
    return options


def descendants(pid):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                parent = int(stream.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry))
    found = []
    waiting = [pid]
    while waiting:
        for child in children.get(waiting.pop(), []):
            found.append(child)
            waiting.append(child)
    return found


# A stopped stage passes the signal to every process below it, because the tools started by
# a shell go on running when only the shell is stopped, and would write into a rerun.
def run(command, log):
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT if log else None)

    def stop(number, frame):
        for pid in [process.pid] + descendants(process.pid):
            try:
                os.kill(pid, number)
            except ProcessLookupError:
                pass
        raise Stopped(number)

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, stop)
    try:
        status = process.wait()
    except Stopped as stopped:
        for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
            signal.signal(number, signal.SIG_DFL)
        try:
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            for pid in [process.pid] + descendants(process.pid):
                os.kill(pid, signal.SIGKILL)
            process.wait()
        status = 128 + stopped.args[0]
    if status < 0:
        status = 128 - status
    return status


def main():
    options = arguments()
    name = options.name
    root = os.getcwd()
    dry = dry_run()
    os.makedirs(STAMPS, exist_ok=True)
    stamp_path = os.path.join(STAMPS, f"{name}.stamp")

    # key
    # The project's own path is taken out of the command, so that a checkout in another folder
    # that shares the build folder keeps its stages. Line breaks and indents count as one space.
    command = " ".join(options.command.replace(root, ".").replace("\\\n", " ").split())
    tools = ["openroad", "yosys"] + [tool for tool in options.tool if tool not in ("openroad", "yosys")]
    try:
        after, unfinished = upstream_keys(options.after, dry)
        parts = {
            "stage": name,
            "command": command,
            "settings": extra_settings(options.overrides, options.command),
            "outputs": [project_path(path, root) for path in options.output],
            "inputs": input_digests(options.input, root),
            "after": after,
            "tools": tool_versions(tools),
        }
    except StageError as error:
        print(f"{name}: {error}", file=sys.stderr)
        return 2
    key = hashlib.sha256(json.dumps(parts, sort_keys=True).encode()).hexdigest()

    # decision
    old = read_stamp(stamp_path)
    outputs = options.output + ([options.log] if options.log else [])
    missing = [path for path in outputs if not os.path.exists(path)]
    if unfinished:
        reason = f"upstream {listed(unfinished)} has not finished, so this run is not recorded"
    elif old is None:
        reason = "no finished run on record"
    elif old.get("key") != key:
        reason = f"changed: {differences(old.get('parts', {}), parts)}"
    elif missing:
        reason = f"{listed(project_path(path, root) for path in missing)} missing"
    else:
        reason = None

    # Under make -n the key is left for the stages downstream, which read it in place of the stamp.
    planned_path = os.path.join(STAMPS, f"{name}.planned")
    if dry:
        write_stamp(planned_path, {"key": key, "parts": parts})
        print(f"{name}: {f'would run ({reason})' if reason else 'inputs unchanged, kept'}", flush=True)
        return 0
    if os.path.exists(planned_path):
        os.remove(planned_path)
    if reason is None:
        print(f"{name}: inputs unchanged, kept", flush=True)
        return 0

    # run
    print(f"{name}: running ({reason})", flush=True)
    started = time.time()
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    shell = ["bash", "-e", "-o", "pipefail", "-c", options.command]
    log = None
    if options.log:
        os.makedirs(os.path.dirname(os.path.abspath(options.log)), exist_ok=True)
        log = open(options.log, "w")
    status = run(shell, log)
    if log:
        log.close()
    if status != 0:
        print(f"{name}: failed with status {status}", file=sys.stderr, flush=True)
        return status
    missing = [path for path in options.output if not os.path.exists(path)]
    if missing:
        print(f"{name}: finished without {listed(project_path(path, root) for path in missing)}",
              file=sys.stderr, flush=True)
        return 1
    # Start and duration are kept beside the key, for planning, and take no part in it.
    seconds = round(time.time() - started)
    if not unfinished:
        write_stamp(stamp_path, {"key": key, "started": time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(started)),
                                 "seconds": seconds, "parts": parts})
    print(f"{name}: done in {seconds // 60} min {seconds % 60} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
