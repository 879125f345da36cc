#!/usr/bin/env python3
"""Copies of the RTL for the proof of one mutant: the design as it is, and with the mutation."""

import argparse
import os
import re
import shlex
import sys

MODULE = re.compile(r"^module\s+(\w+)", re.M)


def fail(message):
    sys.exit(f"mutant_copy: {message}")


def read_case(path):
    case = {"edits": [], "instance": None, "model": None, "alone": None}
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("#"):
            continue
        words = shlex.split(line)
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "edit" and len(words) == 5:
            case["edits"].append((words[1], int(words[2]), words[3], words[4], where))
        elif words[0] in ("instance", "model") and len(words) == 2:
            case[words[0]] = words[1]
        elif words[0] == "alone" and len(words) >= 4 and "resets" in words:
            split = words.index("resets")
            clocks = words[2:split]
            if clocks[:1] != ["clocks"] or len(clocks) < 2 or split + 1 >= len(words):
                fail(f"{where}: alone PATH clocks NAME.. resets NAME=VALUE..")
            case["alone"] = (words[1], clocks[1:], words[split + 1:])
        else:
            fail(f"{where}: cannot read '{line.strip()}'")
    if not case["edits"]:
        fail(f"{path} states no edit")
    return case


def load_design(files):
    texts, owner = {}, {}
    for path in files:
        text = open(path).read()
        name = os.path.basename(path)
        texts[name] = text
        for match in MODULE.finditer(text):
            owner[match.group(1)] = name
    return texts, owner


def instantiation(text, instance):
    pattern = re.compile(r"^(\s*)(\w+)(\s*(?:#\s*\([^;]*?\)\s*)?)" + re.escape(instance) + r"\s*\(", re.M)
    found = [m for m in pattern.finditer(text) if m.group(2) not in ("module", "assign", "end")]
    if len(found) != 1:
        fail(f"instance {instance} is written {len(found)} times, not once")
    return found[0]


def uniquify(texts, owner, top, path):
    """Give every module along PATH a copy of its own."""
    parent = owner[top]
    for instance in path.split("."):
        match = instantiation(texts[parent], instance)
        module = match.group(2)
        if module not in owner:
            fail(f"module {module} of {instance} is not among the sources")
        copy = f"{module}__{instance}"
        copy_file = copy + ".sv"
        source = texts[owner[module]]
        texts[copy_file] = re.sub(r"^module\s+" + module + r"\b", f"module {copy}", source, flags=re.M)
        if f"module {copy}" not in texts[copy_file]:
            fail(f"module {module} not found in {owner[module]}")
        text = texts[parent]
        texts[parent] = text[:match.start(2)] + copy + text[match.end(2):]
        owner[copy] = copy_file
        parent = copy_file


def apply_edits(texts, owner, case):
    for file, line, old, new, where in case["edits"]:
        name = os.path.basename(file)
        if name not in texts:
            fail(f"{where}: {file} is not among the sources")
        # An edit in a module that was copied for the path goes to the copy.
        for module in MODULE.findall(texts[name]):
            copies = [copy for copy in owner if copy.startswith(module + "__")]
            if copies:
                name = owner[copies[0]]
        lines = texts[name].split("\n")
        if line < 1 or line > len(lines) or lines[line - 1].count(old) != 1:
            fail(f"{where}: '{old}' does not stand exactly once on line {line} of {file}")
        lines[line - 1] = lines[line - 1].replace(old, new)
        texts[name] = "\n".join(lines)


def write(texts, folder):
    os.makedirs(folder, exist_ok=True)
    for name, text in texts.items():
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="folder for the unchanged copy")
    parser.add_argument("--mutant", required=True, help="folder for the mutated copy")
    parser.add_argument("--alone", help="shell file that names the module for a proof on its own")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    case = read_case(args.case)
    texts, owner = load_design(args.files)
    if args.top not in owner:
        fail(f"top {args.top} is not among the sources")

    # Both copies get the same structure, so that only the edit tells them apart.
    if case["model"] and case["instance"] and case["model"] != case["instance"]:
        fail("model and instance must name the same path")
    path = case["instance"] or case["model"]
    if path:
        uniquify(texts, owner, args.top, path)
    write(texts, args.golden)
    golden = dict(texts)
    apply_edits(texts, owner, case)
    if texts == golden:
        fail("the edits change nothing")
    write(texts, args.mutant)

    if args.alone:
        with open(args.alone, "w") as out:
            if case["alone"]:
                path, clocks, resets = case["alone"]
                parent = owner[args.top]
                for instance in path.split("."):
                    module = instantiation(texts[parent], instance).group(2)
                    parent = owner[module]
                has_count = re.search(r"parameter\s+int\s+CLIENT_COUNT\b", texts[parent]) is not None
                out.write(f"ALONE_PATH={path}\nALONE_TOP={module}\nALONE_CLOCKS='{' '.join(clocks)}'\n")
                out.write(f"ALONE_RESETS='{' '.join(resets)}'\nALONE_CLIENT_COUNT={int(has_count)}\n")
            else:
                out.write("ALONE_TOP=\n")


if __name__ == "__main__":
    main()
