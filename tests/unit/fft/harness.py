"""Shared testbench plumbing for the FFT and engine tests"""

import os
import pathlib
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

FFT_FILES = [
    "rtl/pkg/sar_pkg.sv", "rtl/fft/fft_twiddle_pkg.sv", "rtl/fft/fft_pkg.sv",
    "rtl/fft/fft_fifo.sv", "rtl/fft/fft_delay.sv", "rtl/fft/fft_bfly.sv",
    "rtl/fft/fft_rotate.sv", "rtl/fft/fft_mult18.sv", "rtl/fft/fft_twiddle.sv",
    "rtl/fft/fft_w8.sv", "rtl/fft/fft_sdf.sv", "rtl/fft/fft_reorder.sv",
    "rtl/common/stream_slice.sv", "sim/prims/MULT18X18D.v",
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}", flush=True)
        return ok

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed or not self.passed else 0)


def need_tools(results, *tools):
    missing = [t for t in tools if shutil.which(t) is None]
    for tool in missing:
        results.check(f"tool {tool}", False, "not found")
    if missing:
        results.finish()


def build(build_dir, top, sources, params, tag):
    """Build a Verilator binary, return its path or None."""
    obj = pathlib.Path(build_dir) / f"obj_{tag}"
    cmd = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-O2", "--top-module", top, "-Mdir", str(obj), "-o", f"V{top}"]
    cmd += [f"-G{k}={v}" for k, v in params.items()]
    cmd += [str(ROOT / s) for s in sources]
    print(f"building {tag}", flush=True)
    log = pathlib.Path(build_dir) / f"build_{tag}.log"
    with open(log, "w") as handle:
        done = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        print(log.read_text()[-3000:])
        return None
    return obj / f"V{top}"


def simulate(binary, args, log):
    if int(os.environ.get("PLANT", 0)) == 4:
        args = [a if not a.startswith("+in=") else "+in=/nonexistent" for a in args]
    with open(log, "w") as handle:
        done = subprocess.run([str(binary)] + args, stdout=handle, stderr=subprocess.STDOUT)
    return done.returncode == 0


def rand18(rng, shape, amplitude=1 << 17):
    return rng.integers(-amplitude, amplitude, size=shape, dtype=np.int64)


def sample_rows(frame, channels):
    """Input rows of one frame: re im sol eol sob eob block line inverse."""
    re, im = frame["re"], frame["im"]
    n = re.shape[-1]
    rows = []
    for p in range(n):
        for ch in range(channels):
            rows.append([0, int(re[ch, p]), int(im[ch, p]), int(p == 0 and ch == 0),
                         int(p == n - 1 and ch == channels - 1), frame["sob"], frame["eob"],
                         frame["block"], frame["line"], frame.get("inverse", 0)])
    return rows


def write_rows(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(v) for v in row) + "\n")


def read_outputs(path):
    rows, sat = [], None
    for text in pathlib.Path(path).read_text().split("\n"):
        if text.startswith("sat"):
            sat = int(text.split()[1])
        elif text.strip():
            rows.append([int(v) for v in text.split()])
    return rows, sat


def expected_rows(frame, out_re, out_im, channels):
    """Output rows: re im pos chan sol eol sob eob block line."""
    n = out_re.shape[-1]
    rows = []
    for p in range(n):
        for ch in range(channels):
            rows.append([int(out_re[ch, p]), int(out_im[ch, p]), p, ch,
                         int(p == 0 and ch == 0), int(p == n - 1 and ch == channels - 1),
                         frame["sob"], frame["eob"], frame["block"], frame["line"]])
    return rows


PLANT = int(os.environ.get("PLANT", 0))


def planted(rows, column=0):
    """Flip one reference bit when PLANT asks for it, to show that a check fails."""
    if rows:
        rows = [list(r) for r in rows]
        rows[len(rows) // 2][column] ^= 1
    return rows


def compare(results, name, got, want, skip_block=None):
    """Rows of every block but skip_block must match exactly; rows of skip_block
    must be a prefix of their own frames."""
    if PLANT == 1:
        want = planted(want)
    if skip_block is not None:
        got_main = [r for r in got if r[8] != skip_block]
        want_main = [r for r in want if r[8] != skip_block]
        got_skip = [r for r in got if r[8] == skip_block]
        want_skip = [r for r in want if r[8] == skip_block]
        if PLANT == 3 and want_skip:
            got_skip = got_skip + planted(want_skip[:1])
        ok_skip = True
        by_line = {}
        for r in want_skip:
            by_line.setdefault(r[9], []).append(r)
        seen = {}
        for r in got_skip:
            k = seen.get(r[9], 0)
            ref = by_line.get(r[9], [])
            if k >= len(ref) or ref[k] != r:
                ok_skip = False
                break
            seen[r[9]] = k + 1
        results.check(f"{name} aborted block prefix", ok_skip)
        got, want = got_main, want_main
    if len(got) != len(want):
        return results.check(name, False, f"{len(got)} rows, expected {len(want)}")
    for k, (g, w) in enumerate(zip(got, want)):
        if g != w:
            return results.check(name, False, f"row {k}: got {g}, expected {w}")
    return results.check(name, True)


def env_int(name, default):
    return int(os.environ.get(name, default))
