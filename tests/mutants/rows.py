"""Planted-fault table and notes"""

import fnmatch
import pathlib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TABLE = HERE / "table.tsv"
NOTES = HERE / "notes.tsv"

TABLE_FIELDS = ["id", "seed", "file", "anchor", "context", "operator", "mutated", "check"]
NOTE_FIELDS = ["id", "action", "file", "anchor", "mutated", "reason"]
ACTIONS = ("follow", "equivalent", "retired")

# Checks from the cheapest up, with the files each one builds. A file's check
# is the first entry that names it. Costs are seconds on an idle machine.
CHECKS = [
    ("tests/unit/pins/run", 25, ["constraints/focuser.lpf", "scripts/pinplan.py"]),
    ("tests/unit/common/run", 35, ["rtl/common/reset_sync.sv", "rtl/common/sync_bit.sv",
                                   "rtl/common/async_fifo.sv"]),
    ("tests/unit/capture/run", 60, ["rtl/capture/*.sv", "rtl/common/sync_pulse.sv"]),
    ("tests/unit/detect/run", 95, ["rtl/detect/*.sv", "rtl/phase/stream_fifo.sv"]),
    ("tests/unit/ctrl/run", 150, ["rtl/ctrl/*.sv"]),
    ("tests/unit/sram/run", 200, ["rtl/sram/*.sv"]),
    ("tests/unit/phase/run", 250, ["rtl/phase/*.sv"]),
    ("tests/unit/motion/run", 300, ["rtl/mc/*.sv"]),
    ("tests/unit/fft/run", 300, ["rtl/fft/*.sv"]),
    ("tests/unit/engines/run", 350, ["rtl/range/*.sv", "rtl/doppler/*.sv", "rtl/azimuth/*.sv"]),
    ("tests/unit/eth/run", 360, ["rtl/eth/*.sv"]),
    ("tests/synth/run", 600, ["flow/synth.sh", "flow/synth.tcl", "flow/stage_hash.sh", "flow/pnr.sh"]),
    ("tests/top/run", 900, ["rtl/*/*.sv"]),
]


def check_for(path):
    for check, _, patterns in CHECKS:
        if any(fnmatch.fnmatch(path, p) for p in patterns):
            return check
    return None


def cost_of(check):
    return next((cost for name, cost, _ in CHECKS if name == check), 600)


def unit_of(check):
    """Short name of a check (detect, pins, synth)"""
    parts = check.split("/")
    return parts[-2]


# text fields

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t").replace("\n", "\\n")


def unescape(text):
    out = []
    i = 0
    while i < len(text):
        if text[i] == "\\" and i + 1 < len(text):
            out.append({"t": "\t", "n": "\n", "\\": "\\"}.get(text[i + 1], text[i + 1]))
            i += 2
        else:
            out.append(text[i])
            i += 1
    return "".join(out)


def read(path, fields):
    if not path.exists():
        return []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != fields:
        raise SystemExit(f"{path}: header must be {' '.join(fields)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        cells = line.split("\t")
        if len(cells) != len(fields):
            raise SystemExit(f"{path}:{number}: {len(cells)} fields, {len(fields)} expected")
        rows.append(dict(zip(fields, (unescape(c) for c in cells))))
    return rows


def append(path, fields, rows):
    """Add rows at the end, never touching the ones already there"""
    new = not path.exists() or not path.read_text().strip()
    text = path.read_text() if path.exists() else ""
    if text and not text.endswith("\n"):
        text += "\n"
    if new:
        text = "\t".join(fields) + "\n"
    for row in rows:
        text += "\t".join(escape(str(row[f])) for f in fields) + "\n"
    path.write_text(text)


def read_table():
    return read(TABLE, TABLE_FIELDS)


def read_notes():
    return read(NOTES, NOTE_FIELDS)


def current(rows, notes):
    """Each row as it applies now: its latest follow, and any equivalence or retirement"""
    by_id = {row["id"]: dict(row, state="active", reason="") for row in rows}
    for note in notes:
        row = by_id.get(note["id"])
        if row is None:
            raise SystemExit(f"{NOTES}: note for unknown row {note['id']}")
        if note["action"] not in ACTIONS:
            raise SystemExit(f"{NOTES}: unknown action {note['action']}")
        if note["action"] == "follow":
            row.update(file=note["file"], anchor=note["anchor"], mutated=note["mutated"])
        else:
            row.update(state=note["action"], reason=note["reason"])
    return list(by_id.values())
