#!/usr/bin/env python3
# ==========================================================================
# check_tool_layer.py
# Finds laypnr's own commands outside tools/
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Every command a Tcl session knows, namespaces and autoloaded procs too
LIST_SCRIPT = r"""
proc list_namespace {name out} {
    foreach command [info commands ${name}::*] {
        puts $out [string trimleft $command :]
    }
    foreach child [namespace children $name] {
        list_namespace $child $out
    }
}
set out [open $::env(COMMAND_LIST) w]
list_namespace :: $out
auto_load_index
foreach command [array names ::auto_index] {
    puts $out [string trimleft $command :]
}
close $out
"""

TOKEN = re.compile(r"(?<![\w$:-])((?:::)?[A-Za-z_]\w*(?:::[A-Za-z_]\w*)*)")


def list_commands(executable, work):
    script = os.path.join(work, "list_commands.tcl")
    with open(script, "w") as handle:
        handle.write(LIST_SCRIPT)
    output = os.path.join(work, os.path.basename(executable) + ".txt")
    environment = dict(os.environ, COMMAND_LIST=output)
    try:
        run = subprocess.run([executable, "-exit", "-no_init", "-no_splash", script],
                             env=environment, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit("check_tool_layer: %s did not run: %s" % (executable, error))
    if run.returncode != 0 or not os.path.exists(output):
        sys.exit("check_tool_layer: %s gave no command list (exit %d)\n%s"
                 % (executable, run.returncode, run.stdout[-2000:] + run.stderr[-2000:]))
    with open(output) as handle:
        commands = {line.strip() for line in handle if line.strip()}
    if len(commands) < 100:
        sys.exit("check_tool_layer: %s listed only %d commands" % (executable, len(commands)))
    return commands


def scan(paths, own):
    hits = []
    files = 0
    for top in paths:
        if not os.path.exists(top):
            sys.exit("check_tool_layer: no folder %s" % top)
        for folder, _, names in os.walk(top):
            for name in sorted(names):
                path = os.path.join(folder, name)
                try:
                    with open(path, encoding="utf-8") as handle:
                        lines = handle.read().splitlines()
                except UnicodeDecodeError:
                    continue
                files += 1
                for number, line in enumerate(lines, 1):
                    for token in TOKEN.findall(line):
                        if token.lstrip(":") in own:
                            hits.append((path, number, token.lstrip(":")))
    return files, hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", default="laypnr", help="place-and-route executable")
    parser.add_argument("--reference", default="openroad", help="OpenROAD executable")
    parser.add_argument("--list", help="write the tool's own commands to this file")
    parser.add_argument("paths", nargs="+", help="folders that must use OpenROAD's commands only")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        tool = list_commands(args.tool, work)
        reference = list_commands(args.reference, work)
    own = tool - reference
    if not own:
        sys.exit("check_tool_layer: %s has no commands beyond %s, so the lists are suspect"
                 % (args.tool, args.reference))
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(sorted(own)) + "\n")

    files, hits = scan(args.paths, own)
    for path, number, name in hits:
        print("%s:%d: %s" % (path, number, name))
    print("check_tool_layer: %d of %d commands are %s's own, %d uses in %d files of %s"
          % (len(own), len(tool), args.tool, len(hits), files, " ".join(args.paths)))
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
