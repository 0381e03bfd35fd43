"""The cell and SRAM views that flow/config.tcl names, for the Python scripts.

flow/config.tcl is the one place that names the Liberty views; this module
sources it in tclsh and returns its paths, so that no script names a view
folder of its own.
"""
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAMES = ("kit", "cell_views", "macro_views", "macro_master",
         "cell_lib_slow", "cell_lib_typ", "cell_lib_fast",
         "macro_lib_slow", "macro_lib_typ", "macro_lib_fast")


class ViewsError(Exception):
    pass


def views(config="flow/config.tcl"):
    """Return the view names of a flow settings file as a dict of strings."""
    script = f"source {config}\n" + "".join(f'puts "{name}\\t${name}"\n' for name in NAMES)
    env = dict(os.environ)
    env.setdefault("PDK_ROOT", "/opt/pdk")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, env=env)
    if result.returncode != 0:
        raise ViewsError(f"tclsh could not source {config}: {result.stderr.strip()}")
    found = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        found[name] = value
    missing = [name for name in NAMES if not found.get(name)]
    if missing:
        raise ViewsError(f"{config} names no {', '.join(missing)}")
    for name in NAMES:
        if name.startswith(("cell_lib", "macro_lib")) and not Path(found[name]).is_file():
            raise ViewsError(f"{name} {found[name]} is missing")
    return found
