#!/usr/bin/env python3
# Hand-off views and their manifest

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import textwrap

from budgets import read_config

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "scripts/handoff.py"

# Content of each view, by the end of its name
DESCRIPTIONS = [
    (r"sortie_sb\.gds$", "Layout of the top with the eight banks merged, for the chip's layout."),
    (r"sb_bank\.gds$", "Layout of the bank partition, as the top places it."),
    (r"\.lef$", "Abstract with pins and blockages."),
    (r"_(SS|TT|FF)\.lib$", "Timing model at the kit's {0} corner, written in a session of that corner alone."),
    (r"_insertion_(SS|TT|FF)_ps\.txt$", "Mean core clock latency from the clock pin to the bank's registers at {0}, in ps."),
    (r"\.v$", "Netlist after routing and scan stitching, without taps and fill."),
    (r"_(SS|TT|FF)\.spef$", "Extracted wires, named for {0}. The kit has one set of extraction rules, so the three corners' files are alike."),
    (r"\.(func|shift)\.sdc$", "Sign-off constraints of the {0} mode."),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, ROOT) if absolute.startswith(ROOT + os.sep) else absolute


def describe(name):
    for pattern, text in DESCRIPTIONS:
        match = re.search(pattern, name)
        if match:
            return text.format(*match.groups())
    return ""


# The sign-off SDC of each level, as its configuration names them by mode
# A level's files go in the folder of its design's top, so that an ECO's
# configuration hands off under the same names as the release it edits.
def signoff_sdcs(configs):
    found = {}
    for config in configs:
        settings = read_config(config, pathlib.Path(ROOT))
        level = os.path.splitext(os.path.basename(config))[0]
        with open(os.path.join(ROOT, settings["design"])) as handle:
            folder = json.load(handle)["top"]
        entry = found.setdefault(level, {"folder": folder, "modes": []})
        for mode in settings.get("mode", []):
            sdcs = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
            for sdc in sdcs:
                entry["modes"].append((mode["name"], sdc))
    return found


# Read one level's verdict from its sign-off report and from the log of make signoff
def read_verdict(level, reports, signoff_out, problems):
    report_path = os.path.join(reports, level, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"no sign-off report of {level}: {error}")
        return None, None
    verdict = report.get("verdict")
    if report.get("early") or report.get("not_run"):
        problems.append(f"{shown(report_path)} is from a partial run (--early or --only), not a sign-off")
    if verdict not in ("PASS", "OPEN", "FAIL"):
        problems.append(f"{shown(report_path)} holds no verdict ({verdict})")
    checks = report.get("checks", {})
    parts = [f"{sum(1 for c in checks.values() if c.get('status') == 'pass')} passed"]
    for words, states in (("failed", ("fail", "error")), ("open", ("open",)), ("not applicable", ("n/a",))):
        names = [name for name, check in checks.items() if check.get("status") in states]
        if names:
            parts.append(f"{words}: {', '.join(names)}")
    line = f"SIGNOFF {verdict} {report.get('name', level)}: {'; '.join(parts)}"

    # The log's verdict line is the command's own words, where make signoff kept it
    log_path = os.path.join(signoff_out, f"signoff-{level}.log")
    if os.path.exists(log_path):
        logged = [text.strip() for text in open(log_path, errors="replace") if text.startswith("SIGNOFF ")]
        if not logged:
            problems.append(f"{shown(log_path)} has no verdict line")
        elif logged[-1].split()[1] != verdict:
            problems.append(f"{shown(log_path)} reads '{logged[-1]}', but {shown(report_path)} reads {verdict}; "
                            "a later run has replaced the report")
        else:
            line = logged[-1]
    return line, report


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def paragraph(text, indent=""):
    return textwrap.wrap(text, 100, initial_indent=indent, subsequent_indent=" " * len(indent)) + [""]


def write_readme(path, run, release, commit, dirty, verdicts, files, sdcs, flow_sdcs):
    title = f"Sortie-SB{f' release {release}' if release else ''} hand-off views, run {run}"
    out = [title, "=" * len(title), ""]
    target = "watermark-handoff" if release else "handoff"
    out += paragraph(f"This folder was generated by ``make {target}`` (``{GENERATOR}``) from the build of run {run} "
                     f"at commit {commit}{' with uncommitted changes' if dirty else ''}. Make it again rather than "
                     "edit it.")
    out += paragraph("Sortie-SB is the release-consistency store buffer of one GPU memory partition, in ASAP7 at "
                     "1.0 GHz. The top level ``sortie_sb`` holds the ports, the dispatch crossbar and the fence "
                     "sequencer, and places eight ``sb_bank`` partitions in one row.")

    # Sign-off status
    out += ["Sign-off", "--------", ""]
    out += paragraph("Each level ended its sign-off run with this verdict:")
    for level, line in verdicts:
        out.append(f"* ``{level}``: {line}")
    out.append("")
    unsigned = [level for level, line in verdicts if not line.startswith("SIGNOFF PASS")]
    if unsigned:
        out += paragraph(f"The block is **not signed off**, since {' and '.join(unsigned)} did not end SIGNOFF PASS. "
                         "The views come from the best routed databases.")
    else:
        out += paragraph("Both levels are signed off.")

    # Views
    out += ["Views", "-----", "", ".. list-table::", "   :header-rows: 1", "   :widths: 35 65", "",
            "   * - File", "     - Content"]
    for target in files:
        out += [f"   * - ``{target}``", f"     - {describe(target)}"]
    out.append("")

    # Estimates
    out += ["Estimates", "---------", ""]
    out += paragraph("The register file ``fakeregfile_128x64`` has a single timing view, a typical one, which "
                     "every corner reads, and its layout is an abstract. These views rest on it or on another "
                     "abstract, so their figures are estimates:")
    for text in (
            "``sb_bank/sb_bank_SS.lib``, ``sb_bank_TT.lib`` and ``sb_bank_FF.lib``: every arc through a register "
            "file takes its typical delays, with the cell derate widened to 10% in the SDC.",
            "``sortie_sb/sortie_sb_SS.lib``, ``sortie_sb_TT.lib`` and ``sortie_sb_FF.lib``: the same, and each "
            "bank is timed through its timing model rather than its netlist and wires. The sign-off figures across "
            "both levels are those of flat timing (``make check-flat-timing``).",
            "``sortie_sb/sortie_sb.lef`` and ``sb_bank/sb_bank.lef``: abstracts, with pins and blockages only.",
            "``sortie_sb/sortie_sb.gds`` and ``sb_bank/sb_bank.gds``: each register file is an empty cell, since "
            "the kit ships it as an abstract. You must put the register file's layout in its place.",
            "``sortie_sb/sortie_sb_*.spef``: the banks are blocks here, so these files hold the top's wires alone, "
            "and ``sb_bank/sb_bank_*.spef`` holds each bank's."):
        out += paragraph(text, "* ")[:-1]
    out.append("")

    # Constraints
    out += ["Constraints", "-----------", ""]
    out += [".. list-table::", "   :header-rows: 1", "   :widths: 20 15 65", "",
            "   * - Level", "     - Mode", "     - File"]
    for level, entry in sdcs.items():
        for mode, sdc in entry["modes"]:
            out += [f"   * - ``{level}``", f"     - ``{mode}``",
                    f"     - ``{entry['folder']}/{os.path.basename(sdc)}``"]
    out.append("")
    text = ("These are the constraints that sign-off reads. The bank's port budgets are the input and output "
            "delays of its SDC, which ``make check-budgets`` holds in all eight placed contexts.")
    if flow_sdcs:
        text += (f" The flow alone reads {' and '.join(f'``{name}``' for name in flow_sdcs)}, which tightens its "
                 "margins and is not handed off.")
    out += paragraph(text)
    out += paragraph("The bank's timing models come from ``sb_bank.func.sdc`` with its port drivers left out and "
                     "``scan_en`` free, so that one model serves both modes. The top's come from "
                     "``sortie_sb.func.sdc`` with its port drivers left out. That file holds ``scan_en`` and "
                     "``test_mode`` at 0, so the top's models serve the functional mode only.")
    out += paragraph("Every SDC sources ``/opt/signoff/sdc.tcl``, the sign-off command's file, for "
                     "``at_mean_arrival``, which counts each budget from the register nearest the mean clock "
                     "arrival. Your timing tool needs that file.")

    # Checking a copy
    out += ["Checking a copy", "---------------", ""]
    out += paragraph("Run ``sha256sum -c MANIFEST.sha256`` in this folder. ``MANIFEST.txt`` names the run, the "
                     "commit and the sign-off verdicts, and lists every file with its size.")
    with open(path, "w") as handle:
        handle.write("\n".join(out[:-1]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views with a manifest of checksums")
    parser.add_argument("--run", required=True, help="name of the run, such as r24")
    parser.add_argument("--out", required=True, help="hand-off folder, replaced only when every view is there")
    parser.add_argument("--build", required=True, help="build folder that the views come from")
    parser.add_argument("--reports", required=True, help="folder of the sign-off runs' reports, one folder a level")
    parser.add_argument("--signoff-out", required=True, help="folder of make signoff's logs")
    parser.add_argument("--config", action="append", required=True, help="a level's sign-off configuration")
    parser.add_argument("--stamp", action="append", default=[], help="checksums of a view's inputs")
    parser.add_argument("--release", default="", help="release that the views are of, such as 1.1")
    parser.add_argument("views", nargs="+", metavar="SOURCE:TARGET")
    arguments = parser.parse_args()
    problems = []
    staging = arguments.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    print(f"handoff {arguments.run}: copying into {shown(staging)}")

    # Add the sign-off SDC of each level, and name the flow's own
    sdcs = signoff_sdcs(arguments.config)
    pairs = [view.split(":", 1) for view in arguments.views]
    for level, entry in sdcs.items():
        pairs += [(sdc, f"{entry['folder']}/{os.path.basename(sdc)}") for _, sdc in entry["modes"]]
    named = {os.path.basename(sdc) for entry in sdcs.values() for _, sdc in entry["modes"]}
    flow_sdcs = sorted(name for name in os.listdir(os.path.join(ROOT, "constraints"))
                       if name.endswith(".sdc") and name not in named)

    # Copy every view
    copied = []
    for source, target in pairs:
        if not os.path.isfile(source):
            problems.append(f"missing {shown(source)}")
            continue
        if os.path.getsize(source) == 0:
            problems.append(f"empty {shown(source)}")
            continue
        destination = os.path.join(staging, target)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        copied.append((source, target))
        print(f"handoff: {target} from {shown(source)}")
    digests = {target: sha256(os.path.join(staging, target)) for _, target in copied}

    # Read each level's verdict
    verdicts = []
    inputs = {}
    for level in sdcs:
        line, report = read_verdict(level, arguments.reports, arguments.signoff_out, problems)
        if line:
            verdicts.append((level, line))
            print(f"handoff: {level}: {line}")
        if report:
            for path, digest in report.get("inputs", {}).items():
                inputs.setdefault(path, []).append((level, digest))

    # Hold each view that sign-off read to the content that it judged
    # Sign-off names its inputs from the project's root, with the build
    # folder as build/. A view copied from such an input, as the bank's GDS
    # is, counts as read where its content is the same.
    judged = {}
    build = os.path.abspath(arguments.build)
    read = {}
    for entries in inputs.values():
        for level, digest in entries:
            read.setdefault(digest, set()).add(level)
    for source, target in copied:
        absolute = os.path.abspath(source)
        key = shown(source)
        if absolute.startswith(build + os.sep):
            key = "build/" + os.path.relpath(absolute, build)
        for level, digest in inputs.get(key, []):
            if digest != digests[target]:
                problems.append(f"{shown(source)} has changed since the sign-off run of {level}")
        if digests[target] in read:
            judged[target] = sorted(read[digests[target]])

    # Hold each view to the inputs that it was written from
    cache = {}
    for stamp in arguments.stamp:
        if not os.path.isfile(stamp):
            problems.append(f"missing {shown(stamp)}, the checksums of a view's inputs")
            continue
        lines = [text for text in open(stamp) if text.strip()]
        if not lines:
            problems.append(f"{shown(stamp)} lists no inputs")
        for text in lines:
            digest, path = text.rstrip("\n").split(None, 1)
            path = path.lstrip("*")
            if path not in cache:
                cache[path] = sha256(path) if os.path.isfile(path) else None
            if cache[path] != digest:
                problems.append(f"{shown(path)} is not the file that {shown(stamp)} was written from")

    # Name the commit
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line]
    except (OSError, RuntimeError) as error:
        problems.append(f"no commit: {error}")
        commit, changed = "unknown", []

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        shutil.rmtree(staging, ignore_errors=True)
        print(f"handoff {arguments.run}: FAIL ({len(problems)} problem{'' if len(problems) == 1 else 's'}), {shown(arguments.out)} left as it was")
        return 1

    # Write the guide, the header with its file list, and the checksums
    sizes = [(target, os.path.getsize(os.path.join(staging, target))) for _, target in copied]
    write_readme(os.path.join(staging, "README.rst"), arguments.run, arguments.release, commit, bool(changed), verdicts,
                 [target for _, target in copied], sdcs, flow_sdcs)
    release = f" release {arguments.release}" if arguments.release else ""
    header = [f"Sortie-SB{release} hand-off views, run {arguments.run}",
              f"Generated by make {'watermark-handoff' if arguments.release else 'handoff'} ({GENERATOR})",
              f"Commit: {commit}",
              f"Tree: {f'dirty, {len(changed)} changed path' + ('s' if len(changed) > 1 else '') if changed else 'clean'}"]
    commit_file = os.path.join(arguments.signoff_out, "commit.txt")
    if os.path.isfile(commit_file):
        header.append("Sign-off run: " + " ".join(open(commit_file).read().split()))
    else:
        header.append(f"Sign-off run: commit not recorded in {shown(arguments.signoff_out)}")
    header += ["", "Sign-off verdicts:"] + [f"  {level}: {line}" for level, line in verdicts]
    steps_file = os.path.join(arguments.signoff_out, "steps.txt")
    if os.path.isfile(steps_file):
        header += ["", f"Steps of make signoff ({shown(steps_file)}):"]
        header += [f"  {line.strip()}" for line in open(steps_file) if line.strip()]
    header += ["", "Files (bytes, file, source, read by sign-off):"]
    sizes.append(("README.rst", os.path.getsize(os.path.join(staging, "README.rst"))))
    sources = dict((target, source) for source, target in copied)
    for target, size in sizes:
        source = shown(sources[target]) if target in sources else GENERATOR
        header.append(f"  {size:>13,}  {target}  {source}  {','.join(judged.get(target, ['-']))}")
    with open(os.path.join(staging, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(header) + "\n")
    listed = [target for target, _ in sizes] + ["MANIFEST.txt"]
    with open(os.path.join(staging, "MANIFEST.sha256"), "w") as handle:
        for target in listed:
            digest = digests.get(target) or sha256(os.path.join(staging, target))
            handle.write(f"{digest}  {target}\n")

    # Replace the previous hand-off
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.rename(staging, arguments.out)
    print(f"handoff {arguments.run}: {len(listed)} files in {shown(arguments.out)}, "
          f"checksums in MANIFEST.sha256, commit {commit[:12]}{' (dirty)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
