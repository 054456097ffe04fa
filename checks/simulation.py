"""Tool runs common to the four-state and scan shift checks."""
import os
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "checks")


class CheckFailure(Exception):
    pass


def find_tool(name):
    path = os.environ.get(name.upper()) or shutil.which(name)
    if not path or not os.access(path, os.X_OK):
        raise CheckFailure(f"{name} not found")
    return path


def run_logged(command, log, timeout):
    """Runs a tool into its log. A time-out stops the tool's whole process group, since
    iverilog leaves its compiler running in a process of its own."""
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailure(f"{os.path.basename(command[0])} still running after {timeout} s (log {log})")
    with open(log) as stream:
        text = stream.read()
    if code != 0:
        errors = [line for line in text.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        raise CheckFailure(f"{os.path.basename(command[0])} exited with {code} (log {log})")
    return text, time.time() - start


def cell_library(out):
    path = os.path.join(out, "asap7_cells.v")
    result = subprocess.run([sys.executable, os.path.join(CHECKS, "cell_models.py"), "--out", path])
    if result.returncode != 0:
        raise CheckFailure("no cell models")
    return path
