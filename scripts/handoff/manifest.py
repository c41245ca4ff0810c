"""Write the hand-off manifest: every view, its source database and sign-off run, and the checks' results."""
import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--slice-run", required=True)
parser.add_argument("--top-run", required=True)
parser.add_argument("--identity", default="build/run_identity.txt")
parser.add_argument("--top-build", default="build/top", help="the top's build folder (build/eco_top for release 1.2)")
parser.add_argument("--top-level", default="kelvin_sce", help="the top's name in the run identity")
args = parser.parse_args()

CORNERS = ("SS", "TT", "FF")
LEVELS = {
    "kelvin_slice": {"database": "build/slice/final.odb", "run": args.slice_run, "views": "build/slice/views"},
    "kelvin_sce": {"database": f"{args.top_build}/final.odb", "run": args.top_run, "views": None},
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def modes(level):
    """The level's modes, from its configuration or the files that it includes."""
    found = {}
    pending = [f"signoff/{level}.toml"]
    while pending:
        with open(pending.pop(0), "rb") as file:
            settings = tomllib.load(file)
        for mode in settings.get("mode", []):
            found.setdefault(mode["name"], mode["sdc"])
        included = settings.get("include", [])
        pending += [included] if isinstance(included, str) else included
    if not found:
        sys.exit(f"FAIL manifest: no mode in signoff/{level}.toml or the files it includes")
    return found


# view, file in the hand-off, source
rows = []
for level, setting in LEVELS.items():
    database = setting["database"]
    folder = os.path.join(args.handoff, level)
    if setting["views"]:
        rows.append(("abstract", f"{level}/{level}.lef", f"{setting['views']}/{level}.lef"))
        rows.append(("layout", f"{level}/{level}.gds", "build/slice/final.gds"))
        for corner in CORNERS:
            rows.append((f"timing {corner}", f"{level}/{level}_{corner}.lib", f"{setting['views']}/{level}_{corner}.lib"))
        rows.append(("timing FF, early (for hold)", f"{level}/{level}_FF_early.lib", f"{setting['views']}/{level}_FF_early.lib"))
        for corner in CORNERS:
            rows.append((f"parasitics {corner}", f"{level}/{level}_{corner}.spef", f"{setting['views']}/{level}_{corner}.spef"))
    else:
        rows.append(("abstract", f"{level}/{level}.lef", f"write_abstract_lef on {database}"))
        rows.append(("layout", f"{level}/{level}.gds", f"{args.top_build}/final.gds, with the slice's layout"))
        for corner in CORNERS:
            rows.append((f"parasitics {corner}", f"{level}/{level}_{corner}.spef", f"extract_parasitics on {database}"))
    rows.append(("netlist", f"{level}/{level}.v", f"write_verilog on {database}"))
    rows.append(("netlist with supplies", f"{level}/{level}.pg.v", f"write_verilog -include_pwr_gnd on {database}"))
    for mode, files in modes(level).items():
        for path in files:
            rows.append((f"constraints {mode}", f"{level}/constraints/{os.path.basename(path)}", path))
        for corner in CORNERS:
            rows.append((f"constraints {mode} {corner}, numeric", f"{level}/constraints/{level}.{mode}.{corner}.sdc",
                         f"numeric_sdc.tcl on {database}"))
    ports = f"constraints/{level}.ports.sdc"
    rows.append(("constraints, both modes", f"{level}/constraints/{level}.ports.sdc", ports))

missing = [row[1] for row in rows if not os.path.exists(os.path.join(args.handoff, row[1]))]
if missing:
    sys.exit(f"manifest: missing {' '.join(missing)}")
for level in LEVELS:
    for path in glob.glob(os.path.join(args.handoff, level, "constraints", f"{level}.*.sdc")):
        if os.path.basename(path).count(".") == 2 and not any(row[1] == os.path.relpath(path, args.handoff) for row in rows):
            sys.exit(f"manifest: {path} is not a mode of signoff/{level}.toml")

commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
lines = ["Kelvin-SCE hand-off views", "=========================", ""]
state = f", with local changes to {len(changed)} tracked file{'s' if len(changed) > 1 else ''}" if changed else ""
lines += [f"Built by ``make handoff`` at commit ``{commit}``{state}.", ""]

lines += [".. list-table::", "   :header-rows: 1", "", "   * - view", "     - file", "     - sha256", "     - source"]
for view, path, source in rows:
    digest = sha256(os.path.join(args.handoff, path))
    lines += [f"   * - {view}", f"     - ``{path}``", f"     - ``{digest}``", f"     - {source}"]
lines.append("")

# the run that built the databases, as make signoff recorded it
folders = {"kelvin_slice": "build/slice", args.top_level: args.top_build}
identity, machine = {}, {}
try:
    with open(args.identity) as file:
        for line in file:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if len(words) == 5 and words[0] in folders:
                identity[os.path.join(folders[words[0]], words[3])] = words[4]
            else:
                machine[words[0]] = " ".join(words[1:])
except OSError as error:
    sys.exit(f"manifest: no run identity ({error}); make run-identity writes it")
sources = [setting["database"] for setting in LEVELS.values()]
sources += [source.split(",")[0] for _, _, source in rows if source.startswith("build/")]
copies = {source.split(",")[0]: os.path.join(args.handoff, path) for _, path, source in rows if source.startswith("build/")}
parted = []
for source in sources:
    if source not in identity:
        sys.exit(f"manifest: {source} is not in {args.identity}")
    if sha256(source) != identity[source] or (source in copies and sha256(copies[source]) != identity[source]):
        parted.append(source)
if parted:
    sys.exit(f"manifest: {', '.join(parted)} differ from {args.identity}")
lines += ["Run identity", "------------", "",
          f"The databases and the copied views equal the checksums of ``{args.identity}``, written "
          f"at commit ``{machine.get('commit', '?')}`` on {machine.get('cpu', '?')}, with "
          f"{machine.get('openroad_threads', '?')} OpenROAD threads. Its checksums are those of every stage of "
          f"both levels, and ``scripts/run_identity compare`` names the first stage at which two runs part.", ""]

# runs
lines += ["Runs", "----", ""]
for level, setting in LEVELS.items():
    database = setting["database"]
    digest = sha256(database)
    report_path = os.path.join(setting["run"], "report.json")
    text = f"``{level}`` comes from ``{database}`` (sha256 ``{digest[:16]}``)."
    if os.path.exists(report_path):
        with open(report_path) as file:
            report = json.load(file)
        judged = report["inputs"].get(database)
        same = "this database" if judged == digest else "another database" if judged else "no database named in its inputs"
        text += f" Its sign-off run ``{setting['run']}`` ends in SIGNOFF {report['verdict']} and judged {same}."
        stale = [path for path, value in report["inputs"].items()
                 if path.startswith("constraints/") and os.path.exists(path) and sha256(path) != value]
        if stale:
            text += f" It read other versions of {', '.join(f'``{path}``' for path in stale)}."
        text += " The run does not record the ports SDC that the mode SDCs source."
    else:
        text += f" There is no sign-off run at ``{setting['run']}``."
    lines += [text, ""]
    views_stamp = "build/slice/views.sha"
    if setting["views"] and os.path.exists(views_stamp):
        with open(views_stamp) as file:
            stamped = dict(reversed(line.split()) for line in file if len(line.split()) == 2)
        differ = [path for path, value in stamped.items()
                  if path.startswith("constraints/") and os.path.exists(path) and sha256(path) != value]
        if differ:
            lines += [f"The slice's abstract, timing views and parasitics were written with a version of "
                      f"{', '.join(f'``{path}``' for path in differ)} other than the one in the hand-off.", ""]

lines += [
    "The netlists leave out fill and tap cells, which carry no signal and have no timing view, as the sign-off "
    "command's export does. The top's parasitics are one extraction written for each corner, because the kit's "
    "extraction rules hold a single process corner, and the slice's three files likewise differ only in their date.",
    "",
    "The source SDCs are read from their level's folder, where ``constraints/`` holds the ports SDC that they source, "
    "and need ``/opt/signoff/sdc.tcl`` of the sign-off command to find the reference pins of the port budgets. "
    "The numeric copies need neither, and name each reference pin and its arrivals in their header. Where a "
    "``set_max_delay -ignore_clock_latency`` reaches an output, the copy adds the same bound, less the reference "
    "arrival, to those outputs alone, since the bound does not count the arrival that the output delay now holds.",
    "",
]

# slack of each mode and corner, from the numeric SDC check
lines += ["Slack", "-----", "",
          "Worst slack (ps) under the source constraints, from the hand-off's parasitics, beside the sign-off run's.", "",
          ".. list-table::", "   :header-rows: 1", "",
          "   * - level", "     - mode", "     - corner", "     - setup", "     - hold", "     - sign-off setup",
          "     - sign-off hold"]
differing = {}
for level, setting in LEVELS.items():
    figures = {}
    report_path = os.path.join(setting["run"], "report.json")
    if os.path.exists(report_path):
        with open(report_path) as file:
            figures = json.load(file)["figures"]
    for mode in modes(level):
        for corner in CORNERS:
            with open(os.path.join(args.handoff, "reports", f"{level}.{mode}.{corner}.source.slack")) as file:
                design = next(line.split() for line in file if line.startswith("design "))
            run = [figures.get(f"{side}_slack_{mode}_{corner}_ns") for side in ("setup", "hold")]
            run = [f"{value * 1000:.3f}" if value is not None else "-" for value in run]
            lines += [f"   * - {level}", f"     - {mode}", f"     - {corner}", f"     - {design[1]}",
                      f"     - {design[2]}", f"     - {run[0]}", f"     - {run[1]}"]
            for ours, theirs in zip(design[1:3], run):
                if theirs == "-" or ours == "none" or abs(float(ours) - float(theirs)) > 0.1:
                    differing[level] = differing.get(level, 0) + 1
lines.append("")
for level, count in differing.items():
    lines += [f"{count} of the {4 * len(CORNERS)} figures of ``{level}`` differ from its sign-off run's by more "
              f"than 0.1 ps.", ""]

# checks
lines += ["Checks", "------", "", "::", ""]
for path in sorted(glob.glob(os.path.join(args.handoff, "logs", "check_*.log"))):
    with open(path) as file:
        verdicts = [line.strip() for line in file if line.startswith(("PASS ", "FAIL "))]
    if not verdicts:
        sys.exit(f"manifest: no verdict in {path}")
    lines.append(f"   {verdicts[-1]}")
lines.append("")

with open(os.path.join(args.handoff, "manifest.rst"), "w") as file:
    file.write("\n".join(lines))
print(f"wrote {os.path.join(args.handoff, 'manifest.rst')}: {len(rows)} views")
