#!/usr/bin/env python3
"""Draw planted faults"""

import argparse
import difflib
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import operators as ops  # noqa: E402
import rows as table  # noqa: E402
from gate import build_errors  # noqa: E402

ROOT = table.ROOT


# source lines

def kind_of(path):
    if path.endswith(".sv"):
        return "sv"
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".py"):
        return "py"
    return "flow"


def tracked(pattern):
    """Files of the working tree, tracked or new, that match a glob"""
    listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "--", pattern],
                            cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    return sorted(p for p in set(listed) if (ROOT / p).is_file())


def source_files():
    files = tracked("rtl/**.sv") + tracked("constraints/focuser.lpf") + tracked("scripts/pinplan.py")
    files += [p for p in tracked("flow/*") if p.endswith((".sh", ".tcl"))]
    return files


def rule_table_lines(lines):
    """Line numbers of the pin plan's rule tables: the voltage maps and the check function"""
    keep = set()
    inside = False
    for number, line in enumerate(lines):
        if re.match(r"(BANK_VCCIO|IO_VCCIO) = ", line):
            keep.add(number)
        if line.startswith("def check("):
            inside = True
        elif inside and re.match(r"(def |# \w)", line):
            inside = False
        if inside:
            keep.add(number)
    return keep


def block_comment_lines(lines):
    inside = False
    skip = set()
    for number, line in enumerate(lines):
        if inside or "/*" in line:
            skip.add(number)
        if "/*" in line and "*/" not in line.split("/*", 1)[1]:
            inside = True
        elif inside and "*/" in line:
            inside = False
    return skip


# Declarations are not drawn: a wider vector or an overridden parameter default
# is nearly always an equivalent fault.
SV_DECLARATION = re.compile(r"^(input|output|inout|parameter|logic|wire|reg|bit|byte|int|integer|genvar|"
                            r"typedef|task|function|module|import|localparam\s+type)\b(?!.*=)|^(input|output|inout|parameter)\b")


def candidates(path):
    """(line number, text, operators with sites) for every line that can take a fault"""
    kind = kind_of(path)
    lines = (ROOT / path).read_text().splitlines()
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    allowed = rule_table_lines(lines) if path == "scripts/pinplan.py" else set(range(len(lines)))
    skip = block_comment_lines(lines) if kind == "sv" else set()
    out = []
    for number, line in enumerate(lines):
        text = line.strip()
        if number not in allowed or number in skip or not text or counts[text] != 1:
            continue
        if text.startswith(ops.COMMENT[kind]) or (kind == "sv" and text.startswith("`")):
            continue
        if kind == "sv" and SV_DECLARATION.match(text):
            continue
        if kind == "flow" and (number == 0 or text.startswith("#!")):
            continue
        usable = [op for op in ops.OPERATORS if op.kind == kind and op.mutants(text)]
        if usable:
            out.append((number, text, usable))
    return out


# context

def context_of(path, number):
    lines = (ROOT / path).read_text().splitlines()
    kind = kind_of(path)
    mark = ops.COMMENT[kind]
    label = ""
    reach = number + 1 if kind == "lpf" else 40
    for back in range(number - 1, max(-1, number - reach), -1):
        text = lines[back].strip()
        if text.startswith(mark) and not text.startswith("#!"):
            label = text.lstrip(mark + " ").strip()
            break
    owner = ""
    pattern = {"sv": r"^\s*module\s+(\w+)", "py": r"^def\s+(\w+)", "lpf": None, "flow": None}[kind]
    if pattern:
        for back in range(number, -1, -1):
            match = re.match(pattern, lines[back])
            if match:
                owner = match.group(1)
                break
    words = label.split()
    label = " ".join(words[:6]) + (" ..." if len(words) > 6 else "")
    return ", ".join(part for part in (owner, label and f"under '{label}'") if part) or pathlib.Path(path).name


# LPF sites

def package_pins():
    sys.path.insert(0, str(ROOT / "scripts"))
    import pinplan
    pins, _, _ = pinplan.load_pins(pinplan.DEFAULT_DB)
    return pins


def lpf_mutant(operator, text, path, rng):
    lines = (ROOT / path).read_text().splitlines()
    match = ops.LOCATE.search(text)
    port, site = match.group(1), match.group(2)
    sites = {m.group(1): m.group(2) for m in map(ops.LOCATE.search, lines) if m}
    if operator.name == "lpf.move_site":
        pins = package_pins()
        if site not in pins:
            return None
        used = set(sites.values())
        free = sorted(n for n, p in pins.items() if p["bank"] == pins[site]["bank"] and n not in used)
        if not free:
            return None
        new = rng.choice(free)
    else:
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if not bus:
            return None
        name, bit = bus.group(1), int(bus.group(2))
        partner = f"{name}[{bit + 1}]" if f"{name}[{bit + 1}]" in sites else f"{name}[{bit - 1}]"
        if partner not in sites:
            return None
        new = sites[partner]
    return text[:match.start(2)] + new + text[match.end(2):]


def usable_for_draw(operator, text):
    """A bus swap needs a bit of a bus"""
    return operator.name != "lpf.swap_bus" or bool(re.search(r'COMP "\w+\[\d+\]"', text))


# drawing

def pool(check=None):
    """Candidate lines, each as (file, line number, text, operators)"""
    out = []
    for path in source_files():
        file_check = table.check_for(path)
        if file_check is None or (check and file_check != check):
            continue
        for number, text, usable in candidates(path):
            usable = [op for op in usable if usable_for_draw(op, text)]
            if usable:
                out.append((path, number, text, usable))
    return out


GATE = ROOT / "build" / "mutants" / "draw"


def builds(path, anchor, mutated):
    """Whether the mutated file builds as well as the original, in a copy of the sources"""
    if GATE.exists():
        shutil.rmtree(GATE)
    for folder in ("rtl", "sim/prims", "scripts", "flow"):
        shutil.copytree(ROOT / folder, GATE / folder)
    GATE.joinpath("constraints").mkdir()
    shutil.copy2(ROOT / "constraints" / "focuser.lpf", GATE / "constraints")
    before = build_errors(GATE, path, GATE / "before.log")
    text = (GATE / path).read_text().splitlines(keepends=True)
    for i, line in enumerate(text):
        if line.strip() == anchor:
            text[i] = line[:len(line) - len(line.lstrip())] + mutated + line[len(line.rstrip("\r\n")):]
    (GATE / path).write_text("".join(text))
    after = build_errors(GATE, path, GATE / "after.log")
    new = [e for e in after if e not in before]
    if new:
        print(f"    does not build, drawn again: {new[0]}", flush=True)
    return not new


def draw_one(rng, lines, taken):
    while lines:
        path, number, text, usable = lines.pop(rng.randrange(len(lines)))
        if (path, text) in taken:
            continue
        operator = rng.choice(usable)
        if operator.name in ("lpf.move_site", "lpf.swap_bus"):
            mutated = lpf_mutant(operator, text, path, rng)
            if mutated is None:
                continue
        else:
            mutated = rng.choice(operator.mutants(text))
        taken.add((path, text))
        if not builds(path, text, mutated):
            continue
        return dict(file=path, anchor=text, context=context_of(path, number), operator=operator.name,
                    mutated=mutated, check=table.check_for(path))
    return None


def next_id(existing):
    numbers = [int(r["id"][1:]) for r in existing if re.fullmatch(r"M\d+", r["id"])]
    return max(numbers, default=0) + 1


def add_rows(strata, seed):
    existing = table.read_table()
    taken = {(r["file"], r["anchor"]) for r in existing}
    rng = random.Random(seed)
    number = next_id(existing)
    drawn = []
    for label, checks in strata:
        lines = [line for check in checks for line in pool(check)]
        print(f"drawing from {label}: {len(lines)} candidate lines", flush=True)
        row = draw_one(rng, lines, taken)
        if row is None:
            raise SystemExit(f"no line left to draw in {label}")
        row = dict(row, id=f"M{number:03d}", seed=seed)
        number += 1
        drawn.append(row)
        print(f"  {row['id']} {row['file']}: {row['operator']}", flush=True)
        print(f"    - {row['anchor']}", flush=True)
        print(f"    + {row['mutated']}", flush=True)
    table.append(table.TABLE, table.TABLE_FIELDS, drawn)
    print(f"appended {len(drawn)} rows to {table.TABLE.relative_to(ROOT)} with seed {seed}")
    return drawn


def constraint_checks():
    return sorted({table.check_for(p) for p in source_files() if not p.startswith("rtl/")} - {None})


def unit_check(unit):
    check = f"tests/unit/{unit}/run"
    if not (ROOT / check).exists():
        raise SystemExit(f"{check} does not exist")
    return check


# notes

def find_row(row_id):
    for row in table.current(table.read_table(), table.read_notes()):
        if row["id"] == row_id:
            return row
    raise SystemExit(f"no row {row_id} in {table.TABLE.relative_to(ROOT)}")


def changed_part(old, new):
    """The removed and inserted text of a one-line edit"""
    matcher = difflib.SequenceMatcher(a=old, b=new, autojunk=False)
    removed = inserted = ""
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag != "equal":
            removed += old[i1:i2]
            inserted += new[j1:j2]
    return removed, inserted


def follow(row_id, path, anchor):
    """Apply a row's operator to its rewritten line, at the site that matches the old one"""
    row = find_row(row_id)
    path = path or row["file"]
    anchor = anchor.strip()
    text = (ROOT / path).read_text().splitlines()
    hits = [line for line in text if line.strip() == anchor]
    if len(hits) != 1:
        raise SystemExit(f"{path}: the new anchor matches {len(hits)} lines, exactly one is needed")
    operator = ops.BY_NAME[row["operator"]]
    if operator.name in ("lpf.move_site", "lpf.swap_bus"):
        new_site = ops.LOCATE.search(row["mutated"]).group(2)
        match = ops.LOCATE.search(anchor)
        options = [anchor[:match.start(2)] + new_site + anchor[match.end(2):]] if match else []
    else:
        options = operator.mutants(anchor)
    if not options:
        raise SystemExit(f"{row['operator']} has no site in the new line")
    want = changed_part(row["anchor"], row["mutated"])
    same = [m for m in options if changed_part(anchor, m) == want]
    mutated = same[0] if same else max(options, key=lambda m: difflib.SequenceMatcher(
        a=row["mutated"], b=m).ratio())
    note = dict(id=row_id, action="follow", file=path, anchor=anchor, mutated=mutated,
                reason="line rewritten")
    table.append(table.NOTES, table.NOTE_FIELDS, [note])
    print(f"{row_id} follows {path}:\n  - {anchor}\n  + {mutated}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw = sub.add_parser("draw", help="append newly drawn rows")
    draw.add_argument("--seed", type=int, default=None)
    draw.add_argument("--unit", action="append", default=[], help="one RTL row from a unit test's files")
    draw.add_argument("--constraints", type=int, default=0, help="rows from the constraints and flow settings")
    draw.add_argument("--rows", type=int, default=0, help="rows from every file that has a check")
    equivalent = sub.add_parser("equivalent", help="mark a row equivalent and draw its replacement")
    equivalent.add_argument("id")
    equivalent.add_argument("--reason", required=True)
    equivalent.add_argument("--seed", type=int, default=None)
    retire = sub.add_parser("retire", help="take out a row that does not build or whose logic is gone")
    retire.add_argument("id")
    retire.add_argument("--reason", required=True, choices=["does not build", "logic deleted"])
    retire.add_argument("--detail", default="")
    move = sub.add_parser("follow", help="point a row at its rewritten or moved line")
    move.add_argument("id")
    move.add_argument("--anchor", required=True)
    move.add_argument("--file", default=None)
    args = parser.parse_args()

    seed = getattr(args, "seed", None)
    if seed is None:
        seed = int(time.time()) % 100000

    if args.command == "draw":
        strata = [(f"unit {u}", [unit_check(u)]) for u in args.unit]
        strata += [("constraints and flow settings", constraint_checks())] * args.constraints
        everything = sorted({c for p in source_files() for c in [table.check_for(p)] if c})
        strata += [("all checked files", everything)] * args.rows
        if not strata:
            raise SystemExit("nothing to draw")
        add_rows(strata, seed)
    elif args.command == "equivalent":
        row = find_row(args.id)
        if row["state"] != "active":
            raise SystemExit(f"{args.id} is already {row['state']}")
        replacement = add_rows([(f"the checks of {args.id}", [row["check"]])], seed)[0]
        note = dict(id=args.id, action="equivalent", file=row["file"], anchor=row["anchor"],
                    mutated=row["mutated"], reason=f"{args.reason} (replaced by {replacement['id']})")
        table.append(table.NOTES, table.NOTE_FIELDS, [note])
        print(f"{args.id} marked equivalent")
    elif args.command == "retire":
        row = find_row(args.id)
        note = dict(id=args.id, action="retired", file=row["file"], anchor=row["anchor"],
                    mutated=row["mutated"], reason=" ".join(filter(None, [args.reason, args.detail])))
        table.append(table.NOTES, table.NOTE_FIELDS, [note])
        print(f"{args.id} retired: {note['reason']}")
    else:
        follow(args.id, args.file, args.anchor)


if __name__ == "__main__":
    main()
