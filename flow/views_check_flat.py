# usage: python3 flow/views_check_flat.py MODE_SDC READBACK_SDC
# The exceptions that STA wrote back after reading the flat SDC on the netlist must be those of
# the mode's SDC, each once: the same command, options, value and objects.
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_max_delay", "set_false_path", "set_case_analysis", "set_multicycle_path",
              "set_min_delay", "set_disable_timing", "set_clock_groups")
OBJECTS = re.compile(r"get_(ports|clocks|pins|cells)\s+(\{[^}]*\}|[^\s\]]+)")


def commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("source ") and "prd_common.sdc" in line:
            yield from commands(Path(path).parent / "prd_common.sdc")
        elif line.split(" ", 1)[0] in EXCEPTIONS:
            yield line


def words(command):
    result = []
    depth = 0
    word = ""
    for character in command:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                result.append(word)
            word = ""
        else:
            word += character
    if word or depth:
        result.append(word)
    if depth:
        raise SystemExit(f"FAIL unbalanced brackets in: {command}")
    return result


def objects(text):
    found = set()
    for kind, names in OBJECTS.findall(text):
        for name in names.strip("{}").split():
            found.add((kind, name))
    if not found:
        raise SystemExit(f"FAIL no object in: {text}")
    return frozenset(found)


def normalize(command):
    name, *rest = words(command)
    flags = []
    points = {}
    plain = []
    position = 0
    while position < len(rest):
        word = rest[position]
        if word in ("-from", "-to", "-through"):
            points[word] = objects(rest[position + 1])
            position += 2
            continue
        if word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            flags.append(word)
        else:
            plain.append(word)
        position += 1
    if name == "set_case_analysis":
        value, target = plain
        return {(name, value, frozenset([item])) for item in objects(target)}
    value = tuple(f"{float(word):.4f}" for word in plain)
    return {(name, tuple(sorted(flags)), value, tuple(sorted(points.items())))}


def exceptions(path):
    found = set()
    count = 0
    for command in commands(path):
        count += 1
        found |= normalize(command)
    return found, count


def main():
    mode, mode_count = exceptions(sys.argv[1])
    readback, readback_count = exceptions(sys.argv[2])
    if not mode_count:
        raise SystemExit(f"FAIL no exception found in {sys.argv[1]}")
    failures = [f"missing: {item}" for item in sorted(mode - readback, key=str)]
    failures += [f"not in the mode: {item}" for item in sorted(readback - mode, key=str)]
    for failure in failures:
        print(f"FAIL flat sdc {failure}")
    if failures:
        raise SystemExit(f"FAIL flat sdc: {len(failures)} exceptions differ from {sys.argv[1]}")
    print(f"flat sdc: {readback_count} exception commands read back, equal to the {mode_count} of {sys.argv[1]}")


main()
