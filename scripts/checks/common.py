"""Paths, commands and CHECK lines for the project's own checks."""
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("tkp_slice", "tkp_top")
# CHECK_THREADS lowers it beside other long runs
THREADS = int(os.environ.get("CHECK_THREADS") or 4)


class CannotRun(Exception):
    """A tool, file or report section that a check needs is missing."""


def pdk():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2")


def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CannotRun("FLOW_HOME is not set")
    return os.path.join(home, "platforms", "ihp-sg13g2")


def need_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"{what} not found: {path}")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"tool not on PATH: {name}")
    return path


def in_root(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def build(level, *parts):
    return os.path.join(ROOT, "build", level, *parts)


def latest_netlist(level):
    """The final netlist once the flow has written one, else the placed one."""
    for name in ("6_final.v", "4_place.v"):
        path = build(level, name)
        if os.path.isfile(path):
            return path
    raise CannotRun(f"no netlist of {level}: neither build/{level}/6_final.v nor build/{level}/4_place.v")


def work_folder(name, given=None):
    """A scratch folder outside the repository, for run-time copies and simulator output."""
    if given:
        # KLayout saves a report relative to its own working folder, so a relative path lost the
        # strict deck's report after half an hour of checking (hand-off of run R20)
        given = os.path.abspath(given)
        os.makedirs(given, exist_ok=True)
        return given
    base = os.environ.get("TMPDIR", "/tmp")
    return tempfile.mkdtemp(prefix=f"tkp_{name}_", dir=base)


def run(command, log, cwd=ROOT, env=None, timeout=None):
    """Run a command with its output in a log; returns the log's text, or raises when the command fails."""
    need_tool(command[0])
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} ran past {timeout} s; see {log}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"{os.path.basename(command[0])} stopped with code {result.returncode}; see {log}\n{tail}")
    return text


def figure(value):
    if isinstance(value, float):
        return f"{value:.3f}".rstrip("0").rstrip(".") if abs(value) < 1e6 else f"{value:.0f}"
    return str(value)


class Checks:
    """Collects CHECK lines and gives the exit code."""

    def __init__(self):
        self.failed = []

    def line(self, name, value, limit, passed):
        print(f"CHECK {name} {figure(value)} {figure(limit)} {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            self.failed.append(name)

    def cannot_run(self, name, reason):
        print(f"cannot run {name}: {reason}", flush=True)
        self.line(name, "none", "run", False)

    def take(self, text):
        """CHECK lines printed by a tool; returns their names."""
        names = []
        for match in re.finditer(r"^CHECK (\S+) (\S+) (\S+) (PASS|FAIL)\s*$", text, re.M):
            print(match.group(0), flush=True)
            names.append(match.group(1))
            if match.group(4) != "PASS":
                self.failed.append(match.group(1))
        return names

    def finish(self, title, scratch=None):
        """Exit with the verdict; a scratch folder goes once everything has passed."""
        if scratch and not self.failed:
            shutil.rmtree(scratch, ignore_errors=True)
        if self.failed:
            print(f"{title}: FAIL ({len(self.failed)}: {', '.join(self.failed[:8])}{' ...' if len(self.failed) > 8 else ''})")
            sys.exit(1)
        print(f"{title}: PASS")
        sys.exit(0)
