#!/usr/bin/env python3
# ============================================================================
# release_manifest.py : content hashes of what a release run signed off
# ============================================================================
"""Write or check the manifest of a release run.

write REPORT LEVEL_DIR OUT
    From a sign-off run's report.json and the level's build folder, write
    the SHA-256 of every layout file that the run signed off:

    * the layout inputs that the report itself lists under build/ (routed
      DEF, synthesized or patched netlist, GDS, the start DEF of an ECO,
      and for a top the slice's LEF, Liberty and GDS), each checked
      against the hash that the report holds, so that a file changed
      since the run is refused;
    * the level's routed netlist and the flow's extraction (routed.v,
      routed.spef) and, where the level has them, its hand-off views
      (views/*.lef, *.lib, *.gds);
    * the run's own extraction for each corner (parasitics/*.spef), as
      "signoff" entries: only a sign-off run makes these, so a check that
      rebuilds the layout does not compare them and says so.

    The run must be a release run with the verdict PASS.

check MANIFEST [MANIFEST ...]
    Compare the files of each manifest with their hashes. Exit 1 when any
    "build" entry is missing or differs, or when a manifest cannot be read.
"""

import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def write(report_path, level_dir, out_path):
    with open(report_path) as stream:
        report = json.load(stream)
    if report.get("verdict") != "PASS" or report.get("release") is not True:
        print(f"release_manifest: {report_path} is not a release run that passed "
              f"(verdict {report.get('verdict')}, release {report.get('release')})", file=sys.stderr)
        return 1
    entries = []
    for path, digest in sorted(report["inputs"].items()):
        if not path.startswith("build/") or path.startswith("build/signoff/"):
            continue
        now = sha256(path)
        if now != digest:
            print(f"release_manifest: {path} changed since the run of {report_path}", file=sys.stderr)
            return 1
        entries.append(("build", digest, path))
    listed = {path for _, _, path in entries}
    extra = [os.path.join(level_dir, name) for name in ("routed.v", "routed.spef")]
    views = os.path.join(level_dir, "views")
    if os.path.isdir(views):
        extra += [os.path.join(views, name) for name in sorted(os.listdir(views))
                  if name.endswith((".lef", ".lib", ".gds"))]
    for path in extra:
        if path in listed:
            continue
        if not os.path.isfile(path):
            print(f"release_manifest: {path} is missing", file=sys.stderr)
            return 1
        entries.append(("build", sha256(path), path))
    run_dir = os.path.dirname(report_path)
    parasitics = os.path.join(run_dir, "parasitics")
    corners = sorted(name for name in os.listdir(parasitics) if name.endswith(".spef"))
    if not corners:
        print(f"release_manifest: no extraction in {parasitics}", file=sys.stderr)
        return 1
    for name in corners:
        path = os.path.join(parasitics, name)
        entries.append(("signoff", sha256(path), path))
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as stream:
        stream.write(f"# Manifest of the release run {report['name']} (top {report['top']}), "
                     f"sign-off {report['version']}, verdict {report['verdict']}\n")
        stream.write("# Written by scripts/release_manifest.py from the run's report.json;\n")
        stream.write("# 'build' entries are rebuilt and compared by make manifest-check,\n")
        stream.write("# 'signoff' entries are the run's own extraction, made only by sign-off.\n")
        for kind, digest, path in entries:
            stream.write(f"{kind} {digest} {path}\n")
    print(f"release_manifest: {out_path}: {len(entries)} files")
    return 0


def check(manifests):
    failed = 0
    for manifest in manifests:
        compared = skipped = 0
        try:
            with open(manifest) as stream:
                lines = [line.split() for line in stream if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"manifest-check: {manifest}: {error}")
            return 1
        for fields in lines:
            if len(fields) != 3 or fields[0] not in ("build", "signoff"):
                print(f"manifest-check: {manifest}: unreadable line {' '.join(fields)}")
                return 1
            kind, digest, path = fields
            if kind == "signoff":
                skipped += 1
                continue
            compared += 1
            if not os.path.isfile(path):
                print(f"manifest-check: {manifest}: MISSING {path}")
                failed += 1
            elif sha256(path) != digest:
                print(f"manifest-check: {manifest}: DIFFERS {path}")
                failed += 1
        print(f"manifest-check: {manifest}: {compared} files compared, "
              f"{skipped} sign-off extractions not compared (made only by a sign-off run)")
    if failed:
        print(f"manifest-check: FAIL, {failed} files missing or different")
        return 1
    print("manifest-check: PASS")
    return 0


def main(args):
    if len(args) == 4 and args[0] == "write":
        return write(*args[1:])
    if len(args) >= 2 and args[0] == "check":
        return check(args[1:])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
