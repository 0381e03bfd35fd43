import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import ViewsError, views  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
# The flow platform's Liberty folder, written as a path, a Python join or a
# Tcl file join.
PLATFORM_LIBERTY = re.compile(r"platforms\W{1,6}ihp-sg13g2\W{1,6}lib\b")
# The information run of mk/views.mk times a database on that folder's
# views, and the bad case names it on purpose.
ALLOWED = {"mk/views.mk": 1, "tests/cases/views_platform_liberty.sed": 1}
CONFIGURATIONS = ("signoff/pds.toml", "signoff/pds_eco.toml")


def fail(message):
    print(f"FAIL views {message}")
    sys.exit(1)


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"git cannot list the files: {result.stderr.strip() or 'no files'}")
    return [name for name in result.stdout.splitlines() if not name.startswith("build/")]


def platform_mentions(path):
    try:
        text = Path(path).read_bytes().decode("utf-8", errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return [number for number, line in enumerate(text.splitlines(), 1) if PLATFORM_LIBERTY.search(line)]


def expand(value):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.normpath(value.replace("$PDK_ROOT", pdk_root))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.tcl", help="flow settings that name the views")
    args = parser.parse_args()

    # FOLDER NAMES
    faults = []
    files = tracked_files()
    if args.config not in files:
        files.append(args.config)
    for name in files:
        if not (ROOT / name).is_file():
            continue
        lines = platform_mentions(ROOT / name)
        if lines and len(lines) > ALLOWED.get(name, 0):
            faults.append(f"{name} names the flow platform's Liberty folder on line {', '.join(map(str, lines))}")
        elif lines:
            print(f"views: {name} line {lines[0]} names the platform's Liberty folder (allowed)")
    print(f"views: {len(files)} files read for the platform's Liberty folder")

    # ONE SET OF VIEWS
    try:
        named = views(args.config)
    except ViewsError as error:
        fail(str(error))
    for configuration in CONFIGURATIONS:
        try:
            settings = tomllib.loads((ROOT / configuration).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {configuration}: {error}")
        variables = settings.get("vars", {})
        for key in ("cell_views", "macro_views"):
            if key not in variables:
                faults.append(f"{configuration} sets no [vars] {key}")
            elif expand(variables[key]) != os.path.normpath(named[key]):
                faults.append(f"{configuration} {key} {expand(variables[key])} is not {args.config}'s {named[key]}")
        corners = settings.get("corner", [])
        roles = {corner.get("role") for corner in corners}
        if roles != {"slow", "typical", "fast"}:
            faults.append(f"{configuration} lists corners of roles {sorted(r for r in roles if r)}, not slow, typical and fast")
        for corner in corners:
            if not corner.get("lib", "").startswith("$cell_views/"):
                faults.append(f"{configuration} corner {corner.get('name')} takes its lib from outside $cell_views")
        for macro in settings.get("macro", []):
            for role, path in macro.get("lib", {}).items():
                if not path.startswith("$macro_views/"):
                    faults.append(f"{configuration} macro {macro.get('name')} {role} lib is outside $macro_views")
        print(f"views: {configuration} checked against {args.config}")

    for fault in faults:
        print(f"FAIL views {fault}")
    if faults:
        sys.exit(1)
    print(f"views: one set, {named['cell_views']} and {named['macro_views']}")


if __name__ == "__main__":
    main()
