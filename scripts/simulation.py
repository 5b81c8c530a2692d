"""Run a bench in the simulator and judge it by its exit and its own PASS line."""

import re
import shlex
import subprocess
from pathlib import Path


def run_bench(template, files, top, seed, plusargs, work, prefix):
    """Return (passed, log). Lines of the log that start with prefix are printed."""
    file_list = Path(work) / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = template.format(files=file_list, top=top, seed=seed)
    command += "".join(f" +{name}={value}" for name, value in plusargs.items())
    print(f"{prefix}: {command}")
    log = Path(work) / "sim.log"
    with log.open("w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(prefix):
            print(line)
    passed = status == 0 and re.search(rf"^{prefix}: PASS", text, re.M) is not None
    if not passed:
        print("\n".join(text.splitlines()[-15:]))
        print(f"{prefix}: the simulator ended with exit {status}, see {log}")
    return passed, log
