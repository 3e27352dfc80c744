#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

HEADER_STATEMENTS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS")
GROUPED_STATEMENTS = {"ROW": "ROWS"}
CHUNK_ITEMS = 256
CHUNK_DIGITS = 8
PRIME = 2 ** 61 - 1
FIELDS = 6


# DEF SECTIONS
# A section is either a block ("NETS 36082 ;" to "END NETS"), whose items
# each start with "-", or the statements of one kind outside the blocks,
# each an item. Comment lines are left out, since they carry the writer's
# version and nothing of the layout. Every other line counts, with its
# white space collapsed.
def read_sections(path):
    sections = {}
    design = None
    block = None
    declared = None
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = " ".join(line.split())
            if not text or text.startswith("#"):
                continue
            words = text.split()
            where = f"{path} line {number}"

            # block items
            if block is not None:
                if words == ["END", block]:
                    if declared is not None and len(sections[block]) != declared:
                        raise ValueError(f"{block} declares {declared} items and holds {len(sections[block])} "
                                         f"at {where}")
                    block = None
                elif declared is None:
                    sections[block].append([text])
                elif words[0] == "-":
                    sections[block].append([text])
                elif not sections[block]:
                    raise ValueError(f"unparsed line before the first item of {block} at {where}: {text[:80]}")
                else:
                    sections[block][-1].append(text)
                continue

            # statements outside the blocks
            if statement:
                statement.append(text)
            elif words == ["END", "DESIGN"]:
                break
            elif len(words) == 3 and words[1].isdigit() and words[2] == ";" and words[0].isalpha():
                block, declared = words[0], int(words[1])
            elif words == ["PROPERTYDEFINITIONS"]:
                block, declared = words[0], None
            else:
                statement = [text]
            if block is not None:
                if block in sections:
                    raise ValueError(f"section {block} appears twice at {where}")
                sections[block] = []
                continue
            if statement and statement[-1].split()[-1] == ";":
                keyword = statement[0].split()[0]
                if not re.fullmatch(r"[A-Z][A-Z0-9_]*", keyword):
                    raise ValueError(f"unparsed statement at {where}: {statement[0][:80]}")
                if keyword == "DESIGN":
                    design = statement[0].split()[1]
                name = "HEADER" if keyword in HEADER_STATEMENTS else GROUPED_STATEMENTS.get(keyword, keyword)
                sections.setdefault(name, []).append(statement)
                statement = []
        else:
            raise ValueError(f"{path} has no END DESIGN")
    if block is not None or statement:
        raise ValueError(f"{path} ends inside {block or statement[0][:40]}")
    if design is None:
        raise ValueError(f"{path} has no DESIGN statement")
    return design, sections


def item_name(item):
    words = item[0].split()
    return words[1] if words[0] == "-" and len(words) > 1 else words[0]


# FINGERPRINT
def digest(items):
    text = hashlib.sha256()
    for item in items:
        text.update("\n".join(item).encode())
        text.update(b"\n\n")
    return text.hexdigest()


def chunks(items):
    return [digest(items[start:start + CHUNK_ITEMS])[:CHUNK_DIGITS] for start in range(0, len(items), CHUNK_ITEMS)]


# Two sums over the items' digests, plain and weighted by position, modulo
# a prime. Where a single item has changed, the change of the weighted sum
# over the change of the plain one is that item's position.
def sums(items):
    plain = weighted = 0
    for position, item in enumerate(items, 1):
        value = int(hashlib.sha256("\n".join(item).encode()).hexdigest()[:15], 16)
        plain = (plain + value) % PRIME
        weighted = (weighted + position * value) % PRIME
    return plain, weighted


def fingerprint(path):
    design, sections = read_sections(path)
    return design, {name: {"items": len(items), "sha256": digest(items), "sums": sums(items),
                           "chunks": chunks(items), "names": [item_name(item) for item in items]}
                    for name, items in sections.items()}


def write(def_paths, output):
    lines = [f"# Written by scripts/layout_fingerprint.py write from {' '.join(str(path) for path in def_paths)}"]
    designs = set()
    for path in def_paths:
        design, sections = fingerprint(path)
        if design in designs:
            raise ValueError(f"design {design} is given twice")
        designs.add(design)
        for name, section in sections.items():
            plain, weighted = section["sums"]
            lines.append(f"{design} {name} {section['items']} {section['sha256']} {plain:x}:{weighted:x} "
                         f"{','.join(section['chunks']) or '-'}")
        print(f"{design}: {len(sections)} sections of {path}")
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"FINGERPRINT WRITTEN {output}")
    return 0


def read_fingerprint(path):
    recorded = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != FIELDS or not words[2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[3]) \
                    or not re.fullmatch(r"[0-9a-f]+:[0-9a-f]+", words[4]):
                raise ValueError(f"{path} line {number} is not: design section items sha256 sums chunks")
            design, name, count, sha, pair, parts = words
            parts = [] if parts == "-" else parts.split(",")
            if len(parts) != -(-int(count) // CHUNK_ITEMS):
                raise ValueError(f"{path} line {number}: {len(parts)} chunk digests for {count} items")
            if (design, name) in recorded:
                raise ValueError(f"{path} line {number}: {design} {name} appears twice")
            recorded[(design, name)] = {"items": int(count), "sha256": sha, "chunks": parts, "order": number,
                                        "sums": tuple(int(value, 16) for value in pair.split(":"))}
    if not recorded:
        raise ValueError(f"{path} holds no section")
    return recorded


# CHECK
# Where a section differs, the first differing chunk of 256 items holds the
# first difference. A single changed item is named when the sums place it
# in that chunk and no other chunk differs.
def first_difference(built, recorded):
    if built["items"] != recorded["items"]:
        return f"{built['items']} items, {recorded['items']} recorded"
    differing = [index for index, (mine, theirs) in enumerate(zip(built["chunks"], recorded["chunks"]))
                 if mine != theirs]
    if not differing:
        return "digest differs with every chunk equal"
    names = built["names"]
    first = differing[0] * CHUNK_ITEMS
    last = min(first + CHUNK_ITEMS, built["items"]) - 1
    plain = (built["sums"][0] - recorded["sums"][0]) % PRIME
    weighted = (built["sums"][1] - recorded["sums"][1]) % PRIME
    if plain and len(differing) == 1:
        position = weighted * pow(plain, PRIME - 2, PRIME) % PRIME - 1
        if first <= position <= last:
            return f"item {position + 1} ({names[position]}) differs"
    return (f"first difference among items {first + 1} to {last + 1} ({names[first]} to {names[last]}), "
            f"{len(differing)} of {len(built['chunks'])} chunks differ")


def check(fingerprint_path, def_paths):
    recorded = read_fingerprint(fingerprint_path)
    failures = 0
    for path in def_paths:
        design, sections = fingerprint(path)
        expected = sorted((entry["order"], name) for (owner, name), entry in recorded.items() if owner == design)
        if not expected:
            print(f"FAIL {design} design is not in {fingerprint_path}")
            failures += 1
            continue
        for _, name in expected:
            entry = recorded[(design, name)]
            built = sections.get(name)
            if built is None:
                print(f"FAIL {design} {name} missing from {path}")
                failures += 1
            elif built["sha256"] == entry["sha256"] and built["items"] == entry["items"]:
                print(f"PASS {design} {name} {built['items']} items")
            else:
                print(f"FAIL {design} {name} {first_difference(built, entry)}")
                failures += 1
        for name in sections:
            if (design, name) not in recorded:
                print(f"FAIL {design} {name} is in {path} and not in the fingerprint")
                failures += 1
    if failures:
        print(f"FINGERPRINT FAIL {failures} faults against {fingerprint_path}")
        return 1
    print(f"FINGERPRINT PASS {' '.join(def_paths)}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="layout_fingerprint.py")
    actions = parser.add_subparsers(dest="action", required=True)
    writer = actions.add_parser("write")
    writer.add_argument("defs", nargs="+")
    writer.add_argument("-o", dest="output", required=True)
    checker = actions.add_parser("check")
    checker.add_argument("fingerprint")
    checker.add_argument("defs", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.action == "write":
            return write(arguments.defs, arguments.output)
        return check(arguments.fingerprint, arguments.defs)
    except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        verdict = "FINGERPRINT FAIL" if arguments.action == "check" else "FINGERPRINT NOT WRITTEN"
        print(f"{verdict}: cannot read the inputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
