#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import io
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# The inputs of a release are the tracked files that its build and its checks read, found by following its make
# files: the targets of its chain in CI, its flow and views in make signoff, its sign-off run and its own checks.
# That covers the sources (all of rtl/ and tb/, which are copied whole), the patches it applies, the benches,
# checkers and test data that its checks run, its constraints, the flow settings and every Tcl file that they
# source, the make files whose rules and variables its targets use, the scripts those rules run, the pending
# list and the committed pin order. Release 1.0's constraints and flow settings belong to every release,
# because the frozen checks and the views compare against release 1.0's layout.
#
# The sign-off configuration adds itself, every file it includes and every tracked file or folder named in
# them, and its design JSON with every tracked file or folder that the JSON names. Paths under build/ are made
# by the build and are not inputs.
#
# Three files are read in part. Of the top Makefile only the rules and variables that build or check something
# count: its includes, comments, .PHONY lines, the ci and signoff targets and the variables and macros named
# CI_*, SIGNOFF_*, ci_*, signoff_* and *_OWN_CHECKS are orchestration and are left out. Of runs/signoff.csv
# only the header and the release's own rows count, since the record check reads no other. The design JSON's
# spec is checked for its presence alone.
#
# Each wildcard of the make files (rtl/**, eco/eco1_*.patch and the like) and each folder named by the sign-off
# files is matched again in the working tree at each compare, so that a file added since the release commit
# counts as a difference. A new make include, script or bench of a release must be added below, and a change of
# this rule fails every compare until the list is recorded again.

ROOT = Path(__file__).resolve().parent.parent
LIST = ROOT / "runs/release_inputs.txt"
KINDS = ("file", "recipes", "rows", "present")

COMMON_PATTERNS = ["rtl/**", "tb/**", "eco/eco1_*.patch"]

COMMON_FILES = [
    "tools/tools.mk", "tools/synth.tcl", "tools/final_timer.tcl", "tools/reset_sim.mk", "tools/scan_sim.mk",
    "tools/latency_sim.mk",
    "flow/flow.mk", "flow/views.mk", "flow/eco1.mk", "flow/config.mk",
    "flow/outline.tcl", "flow/scan_cells.tcl", "flow/scan_swap.tcl", "flow/pins.tcl", "flow/macros.tcl",
    "flow/taps.tcl", "flow/pdn.tcl", "flow/save_floorplan.tcl", "flow/scan_stitch.tcl", "flow/save_place.tcl",
    "flow/clock_tree.tcl", "flow/clock_wires.tcl", "flow/post_cts.tcl", "flow/clock_nets.tcl",
    "flow/balance_srams.tcl", "flow/balance_taps.tcl", "flow/timing_summary.tcl", "flow/post_grt.tcl",
    "flow/post_final.tcl", "flow/image.tcl",
    "flow/views_lef.tcl", "flow/views_load.tcl", "flow/views_timing.tcl", "flow/views_sdc.tcl",
    "flow/views_sdc_check.tcl",
    "constraints/ivanhoe_tre.sdc",
    "scripts/vt_mix.py", "scripts/broadcast_depth.py", "scripts/check_floorplan.tcl", "scripts/flow_gate.py",
    "scripts/scan_clock_gates.tcl", "scripts/path_groups.tcl", "scripts/clock_report.tcl",
    "scripts/fold_clock_gates.py", "scripts/scan_netlist.tcl", "scripts/pin_order.py", "scripts/check_views.py",
    "scripts/check_lib_ports.py", "scripts/check_lib_ports.tcl", "scripts/compare_latency.py",
    "tests/reset/reset_x_tb.sv", "tests/scan/scan_shift_tb.sv", "tests/scan/trace_chains.py",
    "tests/latency/port_trace.sv", "tests/unit/models/icg_cell.sv",
    "signoff/pending", "doc/ivanhoe_tre.pins",
]

RELEASES = {
    "2.0": {
        "config": "signoff/ivanhoe_tre_fast.toml",
        "patterns": COMMON_PATTERNS + ["fast/fast_rtl.patch", "fast/rtl/*.sv"],
        "files": COMMON_FILES + ["flow/fast.mk", "tools/fast_equiv.mk", "flow/config_fast.mk",
                                 "constraints/ivanhoe_tre_fast.sdc"],
    },
    "1.2": {
        "config": "signoff/ivanhoe_tre_lp.toml",
        "patterns": COMMON_PATTERNS + ["lp/lp_rtl.patch"],
        "files": COMMON_FILES + ["flow/lp.mk", "tools/lp_clock_sim.mk", "flow/config_lp.mk",
                                 "tests/lp/memory_clocks.sv"],
    },
}


class Failure(Exception):
    pass


class Commit:
    def __init__(self, name):
        self.name = git("rev-parse", "--verify", "--quiet", f"{name}^{{commit}}").strip()
        self.files = {path for path in git("ls-tree", "-r", "--name-only", "-z", self.name).split("\0") if path}

    def read(self, path):
        return git("cat-file", "blob", f"{self.name}:{path}", binary=True)


class WorkTree:
    def __init__(self):
        self.files = set()
        for folder, subfolders, files in os.walk("."):
            if folder == ".":
                subfolders[:] = [name for name in subfolders if name not in (".git", "build")]
            self.files |= {os.path.relpath(os.path.join(folder, name)) for name in files}

    def read(self, path):
        return Path(path).read_bytes()


def git(*words, binary=False):
    done = subprocess.run(["git", *words], capture_output=True)
    if done.returncode:
        raise Failure(f"git {' '.join(words)}: {done.stderr.decode().strip() or 'failed'}")
    return done.stdout if binary else done.stdout.decode()


def matches(pattern, path):
    wanted, parts = pattern.split("/"), path.split("/")
    if wanted[-1] == "**":
        return len(parts) >= len(wanted) and all(map(fnmatch.fnmatchcase, parts, wanted[:-1]))
    return len(parts) == len(wanted) and all(map(fnmatch.fnmatchcase, parts, wanted))


def orchestration_name(name):
    return re.match(r"(CI|SIGNOFF|ci|signoff)_", name) or name.endswith("_OWN_CHECKS")


def orchestration_target(name):
    return re.fullmatch(r"(ci|signoff)(-[\w.%-]*)?", name) is not None


# the Makefile without its includes, comments, .PHONY lines, CI and sign-off targets and their variables
def recipes_of(text):
    lines, logical = text.split("\n"), []
    while lines:
        line = lines.pop(0)
        while line.endswith("\\") and lines:
            line += "\n" + lines.pop(0)
        logical.append(line)

    kept, dropping, defining = [], False, None
    for line in logical:
        if defining is not None:
            if re.match(r"\s*endef\b", line):
                if not defining:
                    kept.append(line)
                defining = None
            elif not defining:
                kept.append(line)
            continue
        if line.startswith("\t"):
            if not dropping:
                kept.append(line)
            continue
        stripped = line.replace("\\\n", " ").strip()
        if not stripped or stripped.startswith("#"):
            continue
        dropping = False
        if match := re.match(r"(?:override\s+|export\s+)*define\s+([\w.-]+)", stripped):
            defining = bool(orchestration_name(match[1]))
            if not defining:
                kept.append(line)
        elif re.match(r"(-include|sinclude|include)\s", stripped):
            pass
        elif match := re.match(r"(?:override\s+|export\s+)*([\w.-]+)\s*(?::{1,3}=|\?=|\+=|!=|=)", stripped):
            if not orchestration_name(match[1]):
                kept.append(line)
        elif ":" in stripped and not re.match(r"(ifn?eq|ifn?def|else|endif)\b", stripped):
            targets = stripped.split(":", 1)[0].split()
            dropping = targets == [".PHONY"] or bool(targets) and all(map(orchestration_target, targets))
            if not dropping:
                kept.append(line)
        else:
            kept.append(line)
    if defining is not None:
        raise Failure("Makefile: define without endef")
    return "\n".join(kept).encode()


def rows_of(text, config):
    table = list(csv.reader(io.StringIO(text)))
    if not table or table[0][:1] != ["name"]:
        raise Failure("runs/signoff.csv: no header row")
    chosen = [table[0]] + [row for row in table[1:] if row[:1] == [config]]
    return "\n".join(",".join(row) for row in chosen).encode()


def digest_of(kind, data, release):
    if kind == "present":
        return "-"
    if kind == "recipes":
        data = recipes_of(data.decode())
    elif kind == "rows":
        data = rows_of(data.decode(), Path(RELEASES[release]["config"]).stem)
    return hashlib.sha256(data).hexdigest()


def strings_in(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings_in(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings_in(item)


def named_paths(value, tree):
    found = set()
    for text in strings_in(value):
        name = text.strip().rstrip("/")
        if not name or name.startswith("build/") or "/" not in name and name not in tree.files:
            continue
        found |= {path for path in tree.files if path == name or path.startswith(name + "/")
                  or "*" in name and matches(name, path)}
    return found


# the sign-off configuration, its includes and the design JSON, with what they name
def signoff_inputs(release, tree):
    kinds, pending = {}, [RELEASES[release]["config"]]
    while pending:
        name = pending.pop()
        if name in kinds:
            continue
        kinds[name] = "file"
        if name not in tree.files:
            continue
        try:
            table = tomllib.loads(tree.read(name).decode())
        except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
            raise Failure(f"{name} cannot be read: {error}")
        includes = table.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        for path in named_paths({key: item for key, item in table.items() if key not in ("include", "design")},
                                tree):
            kinds.setdefault(path, "file")
        if (design := table.get("design")) and design not in kinds:
            kinds[design] = "file"
            if design not in tree.files:
                continue
            try:
                stated = json.loads(tree.read(design))
            except (json.JSONDecodeError, UnicodeDecodeError) as error:
                raise Failure(f"{design} cannot be read: {error}")
            for path in named_paths({key: item for key, item in stated.items() if key != "spec"}, tree):
                kinds.setdefault(path, "file")
            for path in named_paths(stated.get("spec"), tree):
                kinds.setdefault(path, "present")
    return kinds


def inputs_of(release, tree):
    spec = RELEASES[release]
    kinds = signoff_inputs(release, tree)
    kinds.update({path: "file" for path in tree.files if any(matches(glob, path) for glob in spec["patterns"])})
    kinds.update({path: "file" for path in spec["files"]})
    kinds.update({"Makefile": "recipes", "runs/signoff.csv": "rows"})
    return kinds


def record(release, commit):
    tree = Commit(commit)
    entries = {}
    for path, kind in sorted(inputs_of(release, tree).items()):
        if path not in tree.files:
            raise Failure(f"{path} is an input of release {release} but not a file at {tree.name[:7]}")
        data = b"" if kind == "present" else tree.read(path)
        entries[path] = (kind, digest_of(kind, data, release))
    return tree.name, entries


def read_list(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    lines = path.read_text().split("\n")
    if not lines[0].startswith("# generated by "):
        raise Failure(f"{path}: the first line does not say how the list was generated")
    sections, current = {}, None
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        words = line.split(" ")
        if words[0] == "release":
            if len(words) != 4 or words[1] not in RELEASES or not re.fullmatch(r"[0-9a-f]{40}", words[2]) \
                    or not words[3].isdigit() or words[1] in sections:
                raise Failure(f"{path}:{number}: a release line not understood: {line[:70]}")
            current = sections[words[1]] = {"commit": words[2], "count": int(words[3]), "entries": {}}
            continue
        valid = current is not None and len(words) == 3 and words[0] in KINDS \
            and words[2] not in current["entries"] \
            and (words[1] == "-" if words[0] == "present" else re.fullmatch(r"[0-9a-f]{64}", words[1]))
        if not valid:
            raise Failure(f"{path}:{number}: a line not understood: {line[:70]}")
        current["entries"][words[2]] = (words[0], words[1])
    for release, section in sections.items():
        if len(section["entries"]) != section["count"]:
            raise Failure(f"{path}: release {release} states {section['count']} inputs and lists "
                          f"{len(section['entries'])}")
    return sections


def write_list(path, sections):
    done = ", ".join(f"--record {release} {sections[release]['commit'][:7]}"
                     for release in RELEASES if release in sections)
    lines = [f"# generated by python3 scripts/release_inputs.py ({done}); never edited by hand"]
    for release in (release for release in RELEASES if release in sections):
        entries = sections[release]["entries"]
        lines.append(f"release {release} {sections[release]['commit']} {len(entries)}")
        lines += [f"{kind} {digest} {name}" for name, (kind, digest) in sorted(entries.items())]
    path.write_text("\n".join(lines) + "\n")


def compare(release, path):
    sections = read_list(path)
    if release not in sections:
        raise Failure(f"{path} has no list for release {release}")
    section = sections[release]
    commit, recorded = section["commit"], section["entries"]
    # A shallow clone lacks the release commit, and then the committed list alone decides.
    if subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], cwd=ROOT, capture_output=True).returncode:
        print(f"the clone lacks {commit[:7]}, so the list was not derived again from it")
    elif record(release, commit)[1] != recorded:
        raise Failure(f"{path}: the list of release {release} is not what --record {release} {commit[:7]} "
                      "gives now, so record it again")

    tree = WorkTree()
    now = inputs_of(release, tree)
    differences = []
    for name in sorted(set(now) | set(recorded)):
        if name not in recorded:
            differences.append(f"new      {name}")
        elif name not in tree.files:
            differences.append(f"missing  {name}")
        else:
            kind, digest = recorded[name]
            data = b"" if kind == "present" else tree.read(name)
            if digest_of(kind, data, release) != digest:
                differences.append(f"changed  {name}")
    if differences:
        print("\n".join(differences))
        print(f"{len(differences)} of its {len(recorded)} inputs differ from those of {commit[:7]}")
        return 1
    print(f"its {len(recorded)} inputs equal those of {commit[:7]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="input lists of the releases that CI rebuilds only on a change")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--record", nargs=2, metavar=("RELEASE", "COMMIT"))
    action.add_argument("--compare", metavar="RELEASE")
    parser.add_argument("--list", type=Path, default=LIST)
    args = parser.parse_args()
    listed = args.list.resolve()
    if listed.is_relative_to(ROOT):
        listed = listed.relative_to(ROOT)
    os.chdir(ROOT)
    release = args.record[0] if args.record else args.compare
    try:
        if release not in RELEASES:
            raise Failure(f"no input rule for release {release} (known: {', '.join(RELEASES)})")
        if args.compare:
            return compare(release, listed)
        sections = read_list(listed) if listed.exists() else {}
        commit, entries = record(release, args.record[1])
        sections[release] = {"commit": commit, "count": len(entries), "entries": entries}
        write_list(listed, sections)
        print(f"release {release}: {len(entries)} inputs at {commit[:7]} written to {listed}")
        return 0
    except (Failure, OSError) as error:
        print(f"release_inputs: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"release_inputs: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
