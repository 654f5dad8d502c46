#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

FUNCTIONS = set("abspath addprefix addsuffix and basename call dir error eval file filter filter-out findstring firstword "
                "flavor foreach guile if info intcmp join lastword let notdir or origin patsubst realpath shell sort strip "
                "subst suffix value warning wildcard word wordlist words".split())
SPECIAL_TARGETS = (".DEFAULT .DELETE_ON_ERROR .EXPORT_ALL_VARIABLES .IGNORE .INTERMEDIATE .LOW_RESOLUTION_TIME "
                   ".NOTINTERMEDIATE .NOTPARALLEL .ONESHELL .PHONY .POSIX .PRECIOUS .SECONDARY .SECONDEXPANSION .SILENT "
                   ".SUFFIXES").split()
SPECIAL_VARIABLES = ["SHELL", ".SHELLFLAGS", ".RECIPEPREFIX", "MAKEFLAGS"]
ORIGIN = re.compile(r"# (default|environment override|environment|makefile|command line|override|automatic)\b")
ASSIGNMENT = re.compile(r"(?:(?:override|private|export|unexport) )*(\S+) (?::::=|::=|:=|\+=|\?=|!=|=)")
REFERENCE = re.compile(r"\$[({](?:call )?([A-Za-z_.][\w.-]*)")
SECTIONS = ["Variables", "Pattern-specific Variable Values", "Directories", "Implicit Rules", "Files", "VPATH Search Paths"]
PROBE_TARGET = "release-inputs-environment"
SHOWN = 20
PARTS = {"rules": "prerequisites", "recipe": "recipe", "variables": "target variables", "marks": "special targets",
         "notes": "pattern rule", "lines": "vpath"}
KINDS = {"files": ("input", "content"), "records": ("rule", None), "variables": ("variable", "variable"),
         "exported": ("export", "exported")}


class CannotRun(Exception):
    pass


def command(arguments, stdin=None, environment=None, timeout=120):
    try:
        result = subprocess.run(arguments, input=stdin, env=environment, capture_output=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{arguments[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{' '.join(arguments[:3])} ran past {timeout} s")
    return result


def git(*arguments, failure=None):
    result = command(["git", *arguments])
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        if message or not failure:
            raise CannotRun(f"git {arguments[0]}: {message[-1] if message else 'exit ' + str(result.returncode)}")
        raise CannotRun(failure)
    return result.stdout


def copy(tree, paths, folder):
    shutil.rmtree(folder, ignore_errors=True)
    for path in paths:
        source = os.path.join(tree, path)
        if os.path.lexists(source):
            os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
            shutil.copy2(source, os.path.join(folder, path), follow_symlinks=False)
    if not os.path.isfile(os.path.join(folder, "Makefile")):
        raise CannotRun(f"{tree} has no Makefile")


def extract(commit, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = git("archive", "--format=tar", commit)
    result = command(["tar", "-xf", "-", "-C", folder], stdin=archive)
    if result.returncode != 0:
        raise CannotRun(f"the copy of {commit} could not be unpacked in {folder}")


# Make runs with PATH and HOME alone, so that the caller's variables and flags reach neither tree.
def make(tree, arguments):
    environment = {name: os.environ[name] for name in ("PATH", "HOME") if name in os.environ}
    environment["LC_ALL"] = "C"
    result = command(["make", "-C", tree, "--no-print-directory", *arguments], environment=environment)
    stderr = result.stderr.decode(errors="replace").splitlines()
    return result.returncode, result.stdout.decode(errors="replace"), stderr


def database(tree, goals):
    # -q answers 1 for a target that is out of date, and -k keeps it going past the first one. Make still runs a
    # recipe line that names $(MAKE) under -q, so MAKE is set to true here.
    status, text, stderr = make(tree, ["-p", "-q", "-k", "MAKE=true", *goals])
    # A $(shell) that fails leaves only its own lines on stderr, and the same lists on both sides, so any line but
    # make's own warnings stops the check.
    warnings = [line for line in stderr if re.match(r"\S+:\d+: warning: ", line)]
    errors = [line for line in stderr if line not in warnings]
    if status not in (0, 1) or errors:
        stopped = [line for line in errors if "***" in line] or errors[-1:] or [f"exit {status}"]
        raise CannotRun(f"make -p -q in {tree}: {stopped[0]}")
    if "\n# Files\n" not in text or "\n# Variables\n" not in text:
        raise CannotRun(f"make -p in {tree} printed no database")
    return text, warnings


def exported(tree, probe, variables):
    status, text, stderr = make(tree, ["-f", "Makefile", "-f", os.path.abspath(probe), PROBE_TARGET])
    if status != 0:
        raise CannotRun(f"the environment probe in {tree}: {(stderr or ['exit ' + str(status)])[-1]}")
    pairs = (entry.split("=", 1) for entry in text.split("\0") if "=" in entry)
    return {name: value for name, value in pairs if variables.get(name, ("",))[0] in ("makefile", "override")}


def sections(text):
    parts, name = {}, None
    for line in text.splitlines():
        if line[2:] in SECTIONS and line.startswith("# "):
            name = line[2:]
            parts[name] = []
        elif name:
            parts[name].append(line)
    return parts


def parse_variables(lines):
    variables, index = {}, 0
    while index < len(lines) - 1:
        origin = ORIGIN.match(lines[index])
        index += 1
        if not origin:
            continue
        header = lines[index]
        body = [header]
        define = re.match(r"(?:(?:override|private|export) )*define (\S+)", header)
        if define:
            while index + 1 < len(lines) and lines[index] != "endef":
                index += 1
                body.append(lines[index])
            name = define[1]
        elif ASSIGNMENT.match(header):
            name = ASSIGNMENT.match(header)[1]
        else:
            raise CannotRun(f"unparsed variable line in make's database: {header[:80]}")
        variables[name] = (origin[1], "\n".join(body))
        index += 1
    return variables


def parse_patterns(lines):
    patterns, pattern, after_origin = [], None, False
    for line in lines:
        if not line.startswith("#") and line.endswith(" :"):
            pattern = line[:-2]
        elif ORIGIN.match(line):
            after_origin = True
            continue
        elif after_origin and pattern and line.startswith("# "):
            patterns.append((pattern, line[2:]))
        after_origin = False
    return patterns


def parse_files(lines):
    rules, block = {}, []
    for line in lines + [""]:
        if line:
            block.append(line)
            continue
        if block:
            entry = parse_entry(block)
            if entry:
                rules.setdefault(entry["name"], entry)
        block = []
    return rules


def parse_entry(block):
    entry = {"rules": [], "recipe": [], "variables": [], "notes": [], "prerequisites": [], "order_only": []}
    after_origin = False
    for line in block:
        if line.startswith("\t") or (entry["recipe"] and entry["recipe"][-1].endswith("\\")):
            entry["recipe"].append(line[1:] if line.startswith("\t") else line)
            continue
        if line.startswith("#"):
            after_origin = bool(ORIGIN.match(line)) and not line.startswith("# automatic")
            if re.match(r"#  (Also makes|Implicit/static pattern stem):", line):
                entry["notes"].append(line[3:])
            if "Modification time never checked" in line:
                entry["unchecked"] = True
            if line == "# Not a target:":
                entry["not_a_target"] = True
            continue
        if after_origin:
            entry["variables"].append(line)
        else:
            rule = re.match(r"(.+?)::? ?(.*)$", line)
            if not rule:
                raise CannotRun(f"unparsed rule line in make's database: {line[:80]}")
            entry["name"] = rule[1]
            entry["rules"].append(line)
            normal, _, order_only = rule[2].partition(" | ")
            entry["prerequisites"] += normal.split()
            entry["order_only"] += order_only.split()
        after_origin = False
    return entry if "name" in entry else None


def pattern_matches(pattern, name):
    prefix, percent, suffix = pattern.partition("%")
    if not percent:
        return pattern == name
    return len(name) >= len(prefix) + len(suffix) and name.startswith(prefix) and name.endswith(suffix)


def references(text):
    return {name for name in REFERENCE.findall(text.replace("$$", "")) if name not in FUNCTIONS and not name.isdigit()}


def named_in(tree, path, tracked):
    if not os.path.isfile(os.path.join(tree, path)):
        raise CannotRun(f"{path} is tracked but missing from {tree}")
    with open(os.path.join(tree, path), encoding="utf-8") as handle:
        text = handle.read()
    if path.endswith(".tcl"):
        return set(re.findall(r"^\s*source\s+(\S+)\s*$", text, re.M)) & tracked
    if not path.endswith((".toml", ".json")):
        return set()
    try:
        data = tomllib.loads(text) if path.endswith(".toml") else json.loads(text)
    except (tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        raise CannotRun(f"{path} does not parse: {error}")
    names, values = set(), [data]
    while values:
        value = values.pop()
        if isinstance(value, dict):
            values += value.values()
        elif isinstance(value, list):
            values += value
        elif isinstance(value, str) and ("/" in value or value in tracked):
            names.update(fnmatch.filter(tracked, value) if "*" in value else {value} & tracked)
    return names


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def extraction(tree, goals, tracked, probe):
    text, warnings = database(tree, goals)
    parts = sections(text)
    for name in ("Variables", "Files"):
        if name not in parts:
            raise CannotRun(f"make's database in {tree} has no {name} section")
    variables = parse_variables(parts["Variables"])
    patterns = parse_patterns(parts.get("Pattern-specific Variable Values", []))
    rules = parse_files(parts["Files"])
    header = variables.get("MAKEFILE_LIST", ("undefined", ""))[1]
    if not ASSIGNMENT.match(header):
        raise CannotRun(f"make's database in {tree} has no MAKEFILE_LIST")
    makefiles = set(header[ASSIGNMENT.match(header).end():].split())

    # targets, followed from the goals
    special = {name: rules[name] for name in SPECIAL_TARGETS if name in rules and not rules[name].get("not_a_target")}
    reached, stack = {}, list(goals)
    while stack:
        name = stack.pop()
        if name in reached:
            continue
        entry = rules.get(name)
        if entry is None:
            raise CannotRun(f"{name} is not in make's database in {tree}")
        if entry.get("unchecked"):
            raise CannotRun(f"make did not look at {name} in {tree}, so the list would be short")
        if any(re.match(r"[@-]*\+", line) for line in entry["recipe"]):
            raise CannotRun(f"{name} has a recipe line that make runs under -q")
        reached[name] = entry
        stack += entry["prerequisites"] + entry["order_only"]

    phony = set(special.get(".PHONY", {}).get("prerequisites", []))
    records, named = {}, set()
    for name, entry in reached.items():
        marks = [target for target, rule in special.items() if name in rule["prerequisites"]]
        record = {"rules": entry["rules"], "notes": entry["notes"], "recipe": entry["recipe"], "variables":
                  entry["variables"] + [line for pattern, line in patterns if pattern_matches(pattern, name)], "marks": marks}
        records[name] = record
        named |= references("\n".join(record["recipe"] + record["variables"]))
    for name, entry in special.items():
        if name == ".SUFFIXES" or not entry["prerequisites"]:
            records[name] = {"rules": entry["rules"], "recipe": entry["recipe"]}
    records["vpath"] = {"lines": [line for line in parts.get("VPATH Search Paths", []) if not line.startswith("#")]}

    # variables that the recipes name, and the ones that those name
    used, stack = {}, sorted(named) + SPECIAL_VARIABLES
    while stack:
        name = stack.pop()
        if name in used:
            continue
        used[name] = variables.get(name, ("undefined", ""))
        stack += sorted(references(used[name][1]))
    if "MAKE" in used:
        raise CannotRun(f"a recipe runs make again in {tree}, and the inputs of that make are not followed")

    # Files are the tracked prerequisites, the tracked files that the sign-off and design files name, and the
    # scripts that Tcl inputs source by a literal path, since the flow's stamps miss some of those. Makefiles
    # count through the database alone.
    files, untracked = set(), set()
    for name in reached:
        if name in phony or name.startswith("build/"):
            continue
        (files if name in tracked else untracked).add(name)
    queue = sorted(files)
    while queue:
        found = named_in(tree, queue.pop(), tracked) - files - makefiles
        files |= found
        queue += sorted(found)
    return {"text": text, "warnings": warnings, "records": records, "variables": used, "untracked": untracked,
            "files": {path: sha256(os.path.join(tree, path)) for path in files},
            "exported": exported(tree, probe, variables)}


def compare(base, current):
    differences = [("untracked", name) for name in sorted(current["untracked"] | base["untracked"])]
    named = current["untracked"] | base["untracked"]
    for kind, (noun, changed) in KINDS.items():
        for name in sorted(base[kind].keys() | current[kind].keys()):
            if name in named:
                continue
            if name not in current[kind]:
                differences.append((f"lost {noun}", name))
            elif name not in base[kind]:
                differences.append((f"new {noun}", name))
            elif base[kind][name] != current[kind][name]:
                old, new = base[kind][name], current[kind][name]
                differences.append((changed or next(PARTS[part] for part in old if old[part] != new[part]), name))
            else:
                continue
            named.add(name)
    return differences


def write_list(path, extracted):
    with open(path, "w") as handle:
        for name in sorted(extracted["files"]):
            handle.write(f"{extracted['files'][name]}  {name}\n")
    with open(path.replace(".sha256", ".json"), "w") as handle:
        json.dump({"records": extracted["records"], "variables": extracted["variables"], "exported": extracted["exported"]},
                  handle, indent=1, sort_keys=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tree", default=".")
    parser.add_argument("goals", nargs="*")
    arguments = parser.parse_args()
    label = "checkout" if os.path.abspath(arguments.tree) == os.getcwd() else "copy"
    if not arguments.goals:
        raise CannotRun("no goals were given")
    if git("rev-parse", "--show-cdup").strip():
        raise CannotRun("the check runs from the project's root")
    commit = git("rev-parse", "--verify", "--quiet", f"{arguments.commit}^{{commit}}",
                 failure=f"commit {arguments.commit} is not in the repository").decode().strip()

    # Both trees are queried in copies without a build folder, so that nothing can run in the checkout and no
    # built file can steer make's choice of rules.
    os.makedirs(arguments.work, exist_ok=True)
    base_tree = os.path.join(arguments.work, "base")
    current_tree = os.path.join(arguments.work, "current")
    extract(commit, base_tree)
    listed = git("ls-files", "-z", "--cached", "--others", "--exclude-standard").decode().split("\0")
    copy(arguments.tree, filter(None, listed), current_tree)
    probe = os.path.join(arguments.work, "probe.mk")
    with open(probe, "w") as handle:
        handle.write(f"{PROBE_TARGET}:\n\t@env -0\n")

    base_tracked = set(filter(None, git("ls-tree", "-r", "-z", "--name-only", commit).decode().split("\0")))
    current_tracked = set(filter(None, git("ls-files", "-z").decode().split("\0")))
    base = extraction(base_tree, arguments.goals, base_tracked, probe)
    current = extraction(current_tree, arguments.goals, current_tracked, probe)
    for name, extracted in (("base", base), ("current", current)):
        write_list(os.path.join(arguments.work, f"{name}.sha256"), extracted)
        with open(os.path.join(arguments.work, f"{name}.db"), "w") as handle:
            handle.write(extracted["text"])
        if not extracted["files"] or not extracted["records"]:
            raise CannotRun(f"the {name} tree gave an empty list")

    print(f"release_inputs: {arguments.tree if label == 'copy' else label} against {arguments.commit} ({commit[:12]}), "
          f"{len(arguments.goals)} goals")
    print(f"{'':<18}{arguments.commit:>10}{label:>10}")
    for kind, title in (("records", "rules"), ("files", "input files"), ("variables", "variables"), ("exported", "exported")):
        print(f"{title:<18}{len(base[kind]):>10}{len(current[kind]):>10}")
    for name, extracted in ((arguments.commit, base), (label, current)):
        for line in extracted["warnings"]:
            print(f"make ({name}): {line}")

    # the whole list to a file, the first rows to the log
    differences = compare(base, current)
    listing = os.path.join(arguments.work, "differences.txt")
    with open(listing, "w") as handle:
        handle.writelines(f"{kind:<18}{name}\n" for kind, name in differences)
    for kind, name in differences[:SHOWN]:
        print(f"{kind:<18}{name}")
    if len(differences) > SHOWN:
        print(f"{len(differences) - SHOWN} more in {listing}")
    print(f"lists in {arguments.work}/base.sha256 and {arguments.work}/current.sha256")
    if differences:
        shown = ", ".join(f"{kind} {name}" for kind, name in differences[:3])
        more = f" and {len(differences) - 3} more" if len(differences) > 3 else ""
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"release_inputs: FAIL ({count}: {shown}{more})")
        return 1
    print("release_inputs: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"release_inputs: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"release_inputs: FAIL (the check stopped: {type(error).__name__}: {error})")
        sys.exit(1)
