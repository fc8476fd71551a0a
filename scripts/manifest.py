import argparse
import hashlib
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="copy the hand-off files into one folder and write its manifest")
parser.add_argument("--out", required=True, help="package folder, created here and empty before")
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run that judged the layout")
parser.add_argument("--database", required=True, help="routed database that the views were written from")
parser.add_argument("--file", action="append", default=[], metavar="NAME=SOURCE", help="a file copied as it is")
parser.add_argument("--view", action="append", default=[], metavar="NAME=SOURCE",
                    help="a file written from the routed database, which must not be older than it")
arguments = parser.parse_args()

CHUNK = 1 << 22


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


errors = []

# the sign-off run
with open(arguments.signoff) as file:
    report = json.load(file)
for key in ("name", "verdict", "inputs"):
    if key not in report:
        sys.exit(f"{arguments.signoff} has no '{key}'")
verdict = f"SIGNOFF {report['verdict']}"
inputs = report["inputs"]

# files, copied and summed in one pass
if os.path.exists(arguments.out) and os.listdir(arguments.out):
    sys.exit(f"{arguments.out} is not empty")
os.makedirs(arguments.out, exist_ok=True)
database_time = os.path.getmtime(arguments.database)
entries = []
for option, views in ((arguments.file, False), (arguments.view, True)):
    for pair in option:
        name, _, source = pair.partition("=")
        if not name or not source or os.sep in name:
            sys.exit(f"not NAME=SOURCE: {pair}")
        if not os.path.isfile(source):
            errors.append(f"{name}: source {source} does not exist")
            continue
        if views and os.path.getmtime(source) < database_time:
            errors.append(f"{name}: {source} is older than {arguments.database}, so it was not written from it")
        digest = hashlib.sha256()
        with open(source, "rb") as reader, open(os.path.join(arguments.out, name), "wb") as writer:
            while block := reader.read(CHUNK):
                digest.update(block)
                writer.write(block)
        entries.append({"name": name, "sha256": digest.hexdigest(), "bytes": os.path.getsize(source),
                        "source": os.path.abspath(source)})
files = {entry["name"]: entry for entry in entries}

# the packaged layout against what sign-off read
layout = {}
for extension in (".def", ".gds"):
    judged = [path for path in inputs if path.endswith(extension)]
    packaged = [name for name in files if name.endswith(extension)]
    if len(judged) != 1 or len(packaged) != 1:
        errors.append(f"{extension}: sign-off read {len(judged)} such files and the package holds {len(packaged)}, "
                      "where one of each is needed")
        continue
    name = packaged[0]
    if inputs[judged[0]] == files[name]["sha256"]:
        layout[name] = f"equal to {judged[0]} as sign-off read it"
    else:
        layout[name] = f"differs from {judged[0]} as sign-off read it ({inputs[judged[0]][:12]})"
        errors.append(f"{name} is not the layout that sign-off judged: {inputs[judged[0]][:12]} there, "
                      f"{files[name]['sha256'][:12]} here")

# sources of this checkout that differ from those that sign-off read; a note, since the layout is what counts
changed = []
for path, digest in sorted(inputs.items()):
    if path.startswith("build/") or os.path.isabs(path):
        continue
    if not os.path.isfile(path):
        changed.append(f"{path} (absent here)")
    elif checksum(path) != digest:
        changed.append(path)

# parasitics: sign-off's own extraction, which its timing judged, where the SPEF comes from its run, else the layout's
run = os.path.dirname(os.path.abspath(arguments.signoff))
parasitics = {}
for name, entry in files.items():
    if name.endswith(".spef"):
        if entry["source"].startswith(run + os.sep):
            source = os.path.relpath(entry["source"], run)
            parasitics[name] = f"sign-off's extraction of the layout, {source} of its run, as its timing read it"
        else:
            parasitics[name] = "the layout's own extraction, not the parasitics that sign-off timed"

status = git("status", "--porcelain").splitlines()
manifest = {
    "generated_by": "scripts/manifest.py, run by make handoff; rebuild the package rather than edit this file",
    "design": report["name"],
    "commit": git("rev-parse", "HEAD").strip(),
    "tree_clean": not status,
    "tree_changes": status,
    "signoff": {
        "report": os.path.abspath(arguments.signoff),
        "verdict": verdict,
        "release": bool(report.get("release")),
        "not_run": report.get("not_run", []),
        "layout": layout,
        "sources_changed_since": changed,
    },
    "parasitics": parasitics,
    "files": entries,
    "errors": errors,
}
with open(os.path.join(arguments.out, "manifest.json"), "w") as file:
    json.dump(manifest, file, indent=2)
    file.write("\n")

print(f"{len(entries)} files in {arguments.out}, {sum(entry['bytes'] for entry in entries) / 1e6:.0f} MB")
print(f"commit {manifest['commit'][:12]}, tree {'clean' if not status else f'with {len(status)} changes'}")
print(f"sign-off run {arguments.signoff}: {verdict}{' (release)' if manifest['signoff']['release'] else ''}")
for name, text in layout.items():
    print(f"{name}: {text}")
if changed:
    print(f"sources changed since the sign-off run: {' '.join(changed)}")
for error in errors:
    print(f"error: {error}")
sys.exit(1 if errors else 0)
