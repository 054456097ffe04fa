"""Settings of the flow as it sets them for one level."""
import os
import re
import subprocess

from simulation import ROOT, CheckFailure

CORNER_LIBRARIES = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}


def flow_variable(level, name, work=None):
    """A variable of the level's flow. The top's Liberty lists hold the partitions' views
    where its own flow copied them, under its work folder."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailure("FLOW_HOME is not set")
    config = os.path.join(ROOT, "flow", level, "config.mk")
    if not os.path.isfile(config):
        raise CheckFailure(f"no flow configuration {config}")
    command = ["make", "--no-print-directory", "-s", "-C", flow_home, f"DESIGN_CONFIG={config}",
               f"WORK_HOME={os.path.abspath(work or os.path.join(ROOT, 'build', level))}", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    match = re.fullmatch(rf"{name}: ?(.*)", result.stdout.strip())
    if result.returncode != 0 or not match:
        raise CheckFailure(f"the flow gave no {name} for {level}: {result.stderr.strip()[:200]}")
    return match.group(1).split()


def libraries(level, corner, work=None):
    paths = flow_variable(level, CORNER_LIBRARIES[corner], work)
    if not paths:
        raise CheckFailure(f"the flow gave no Liberty files for {level} at {corner}")
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailure(f"missing Liberty file {path}")
    return paths


def tool_environment():
    """What the project's flow scripts expect from the flow when run on their own."""
    return dict(PROJECT_DIR=ROOT, PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
