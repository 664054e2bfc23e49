# ============================================================================
# stage_stamp.py: content signature of a flow stage's inputs
# ============================================================================

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("signature", help="signature file of the stage")
parser.add_argument("--outputs", nargs="+", required=True, help="files that the stage writes")
parser.add_argument("--inputs", nargs="*", default=[], help="files read by the stage")
parser.add_argument("--settings", nargs="*", default=[], help="settings files, sourced in order")
parser.add_argument("--tools", nargs="*", default=[], help="tools whose versions count")
parser.add_argument("--values", nargs="*", default=[], help="NAME=VALUE pairs that count")
arguments = parser.parse_args()

record_file = arguments.signature.removesuffix(".sig") + ".built"

VERSION_COMMANDS = {
    "openroad": ["openroad", "-version"],
    "yosys":    ["yosys", "-V"],
    "klayout":  ["klayout", "-v"],
}

CODE_SUFFIXES = (".tcl", ".py", ".sdc", ".sh")


def fail(text):
    print(f"Error: stamp {arguments.signature}: {text}")
    sys.exit(1)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_version(tool):
    if tool not in VERSION_COMMANDS:
        fail(f"no version command for {tool}")
    result = subprocess.run(VERSION_COMMANDS[tool], capture_output=True, text=True)
    text = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or not text:
        fail(f"{' '.join(VERSION_COMMANDS[tool])} gave no version")
    return " ".join(text.split())


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Every variable and procedure that the settings files define, with list
# values in canonical form, so that realigning a table changes nothing.
DUMP_SETTINGS = r"""
namespace eval dump {
    variable globals [info globals]
    variable procs   [info procs]
}
foreach dump::path $argv {
    source $dump::path
}
proc dump::hex {text} {
    binary encode hex [encoding convertto utf-8 $text]
}
foreach dump::name [lsort [info globals]] {
    if {$dump::name in $dump::globals || [array exists ::$dump::name]} {
        continue
    }
    set dump::value [set ::$dump::name]
    if {![catch {list {*}$dump::value} dump::canonical]} {
        set dump::value $dump::canonical
    }
    puts "variable $dump::name [dump::hex $dump::value]"
}
foreach dump::name [lsort [info procs]] {
    if {$dump::name ni $dump::procs} {
        puts "proc $dump::name [dump::hex [list [info args $dump::name] [string trim [info body $dump::name]]]]"
    }
}
"""


def read_settings(files):
    result = subprocess.run(["tclsh", "/dev/stdin", *files], input=DUMP_SETTINGS,
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"settings {' '.join(files)} could not be read: {result.stderr.strip()}")
    variables, procedures = {}, {}
    for line in result.stdout.splitlines():
        kind, name, value = line.split(" ")
        text = bytes.fromhex(value).decode()
        (variables if kind == "variable" else procedures)[name] = text
    return variables, procedures


# A setting counts for a stage whose scripts name it in full, directly or
# through a procedure of the settings files that they call. A name that a
# script builds at run time is not seen.
def used_settings(variables, procedures, code):
    names = sorted(set(variables) | set(procedures), key=len, reverse=True)
    if not names:
        return {}
    pattern = re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(map(re.escape, names)) + r")(?![A-Za-z0-9_])")
    used = set(pattern.findall(code))
    pending = [name for name in used if name in procedures]
    while pending:
        body = procedures[pending.pop()]
        for name in pattern.findall(body):
            if name not in used:
                used.add(name)
                if name in procedures:
                    pending.append(name)
    return {name: variables.get(name, procedures.get(name)) for name in sorted(used)}


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except FileNotFoundError:
        return None


# An input that another stage writes, and whose stage has yet to run, makes
# this stage stale too. Only make -n sees this, since make builds every
# input before it signs the stage that reads it.
def pending_stage(path):
    for other in glob.glob(os.path.join(os.path.dirname(path), "stamps", "*.sig")):
        text = read_text(other)
        if text is not None and f"output {path}\n" in text:
            return text != read_text(other.removesuffix(".sig") + ".built")
    return False


# ----------------------------------------------------------------------------
# Signature
# ----------------------------------------------------------------------------

lines = []
for output in arguments.outputs:
    lines.append(f"output {output}")
for pair in arguments.values:
    name, _, value = pair.partition("=")
    lines.append(f"value {name} {json.dumps(value)}")
for tool in arguments.tools:
    lines.append(f"tool {tool} {json.dumps(tool_version(tool))}")

# Installed files that a script sources by full path (the sign-off
# command's SDC procedures) count as inputs too.
code = ""
inputs = list(arguments.inputs)
pending = [path for path in arguments.inputs if pending_stage(path)]
for path in inputs:
    if path in pending and not os.path.isfile(path):
        lines.append(f"file {path} missing")
        continue
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
    lines.append(f"file {path} {file_hash(path)}")
    if path.endswith(CODE_SUFFIXES):
        with open(path, errors="replace") as file:
            text = file.read()
        code += text + "\n"
        for sourced in re.findall(r"^\s*source\s+(/\S+)\s*$", text, re.MULTILINE):
            if sourced not in inputs:
                inputs.append(sourced)
        # The flow's own procedure files that a stage sources (the clock
        # tree's and the scan relink's); the settings files are read apart.
        for sourced in re.findall(r"^\s*source\s+(flow/[\w/.-]+\.tcl)\s*$", text, re.MULTILINE):
            if not sourced.startswith("flow/config/") and sourced not in inputs:
                inputs.append(sourced)

if arguments.settings:
    for path in arguments.settings:
        if not os.path.isfile(path):
            fail(f"settings file {path} is missing")
    variables, procedures = read_settings(arguments.settings)
    for name, value in used_settings(variables, procedures, code).items():
        lines.append(f"setting {name} {json.dumps(value)}")
        # A setting that names a file of the repository (the top's wire
        # model) counts by that file's content too.
        if name in variables and re.fullmatch(r"flow/[\w/.-]+", value) and os.path.isfile(value):
            lines.append(f"setting-file {value} {file_hash(value)}")

signature = "\n".join(lines) + "\n"

# ----------------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------------


def keyed(text):
    entries = {}
    for line in text.splitlines():
        kind, name, *rest = line.split(" ", 2)
        entries[(kind, name)] = rest[0] if rest else ""
    return entries


reasons = []
built = read_text(record_file)
if built is None:
    reasons.append("no record of a previous build")
else:
    before, after = keyed(built), keyed(signature)
    for key in sorted(set(before) | set(after)):
        kind, name = key
        if key not in before:
            reasons.append(f"{kind} {name} is new")
        elif key not in after:
            reasons.append(f"{kind} {name} is no longer read")
        elif before[key] != after[key]:
            if kind in ("setting", "value") and max(len(before[key]), len(after[key])) < 40:
                reasons.append(f"{kind} {name} changed from {before[key]} to {after[key]}")
            else:
                reasons.append(f"{kind} {name} changed")
for output in arguments.outputs:
    if not os.path.exists(output):
        reasons.append(f"output {output} is missing")
for path in pending:
    reasons.append(f"input {path} is to be built")

os.makedirs(os.path.dirname(arguments.signature), exist_ok=True)
if read_text(arguments.signature) != signature:
    temporary = arguments.signature + ".tmp"
    with open(temporary, "w") as file:
        file.write(signature)
    os.replace(temporary, arguments.signature)

# Make compares dates only between the signature and the outputs. The
# signature is dated with the oldest output when the stage is current, and
# after the newest when it must run, so the dates of the files never decide.
output_times = [os.stat(output).st_mtime_ns for output in arguments.outputs if os.path.exists(output)]
if reasons:
    shown = reasons[:6] + ([f"and {len(reasons) - 6} more"] if len(reasons) > 6 else [])
    print(f"Stamp {arguments.signature} differs: " + "; ".join(shown))
    stamp_time = max([time.time_ns()] + [value + 1_000_000_000 for value in output_times])
else:
    stamp_time = min(output_times)
os.utime(arguments.signature, ns=(stamp_time, stamp_time))
