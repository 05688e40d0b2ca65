"""Build gate for mutated copies"""

import py_compile
import re
import subprocess

PACKAGES = ["rtl/pkg/sar_pkg.sv", "rtl/pkg/focuser_config_pkg.sv"]


def lint_sv(tree, path, log):
    """Errors of a lint of the file's module, with the rest of the design found by directory"""
    text = (tree / path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    packages = [p for p in PACKAGES if p != path]
    extra = sorted(str(p.relative_to(tree)) for p in tree.glob("rtl/*/*.sv")
                   if re.search(r"^package\s", p.read_text(), re.M) and str(p.relative_to(tree)) != path
                   and str(p.relative_to(tree)) not in PACKAGES)
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing", "+libext+.sv+.v"]
    for folder in sorted(tree.glob("rtl/*/")) + [tree / "sim" / "prims"]:
        command += ["-y", str(folder.relative_to(tree))]
    if module:
        command += ["--top-module", module.group(1)]
    errors = None
    # add the slow packages only when the module needs them
    for packages_used in (packages, packages + extra):
        result = subprocess.run(command + packages_used + [path], cwd=tree, capture_output=True, text=True,
                                stdin=subprocess.DEVNULL, timeout=300)
        log.write_text(result.stdout + result.stderr)
        errors = sorted({re.sub(r":\d+:\d+:", ":", line) for line in (result.stdout + result.stderr).splitlines()
                         if line.startswith("%Error")})
        if result.returncode == 0 or not any("not found" in e for e in errors):
            break
    return errors


def build_errors(tree, path, log):
    if path.endswith(".sv"):
        return lint_sv(tree, path, log)
    if path.endswith(".py"):
        try:
            py_compile.compile(str(tree / path), doraise=True, cfile=str(log.with_suffix(".pyc")))
        except py_compile.PyCompileError as error:
            return [str(error)]
        return []
    if path.endswith(".sh"):
        result = subprocess.run(["bash", "-n", str(tree / path)], capture_output=True, text=True)
        return [result.stderr.strip()] if result.returncode else []
    return []
