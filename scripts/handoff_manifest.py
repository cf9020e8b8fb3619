import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--signed", nargs="*", default=[],
                        help="FILE=KEY: a delivered file and the [files] key whose input the report sums")
    parser.add_argument("--design", default="vblk_xlat")
    parser.add_argument("--release", required=True)
    options = parser.parse_args()

    missing = [name for name in options.files if not os.path.isfile(os.path.join(options.folder, name))]
    if missing:
        print("manifest: missing views: %s" % ", ".join(missing))
        sys.exit(1)
    sums = {name: digest(os.path.join(options.folder, name)) for name in options.files}

    # COMMIT
    commit = git("rev-parse", "HEAD") or "unknown"
    changes = git("status", "--porcelain", "--untracked-files=no")
    if changes is None:
        state = "state of the working tree unknown"
    elif changes:
        state = "working tree differs from it in %d files" % len(changes.splitlines())
    else:
        state = "clean working tree"

    # SIGN-OFF RUN
    # A report names this hand-off only if it judged exactly the delivered layout.
    with open(options.config, "rb") as config:
        files = tomllib.load(config).get("files", {})
    run = "none yet (no sign-off report at %s)" % options.report
    if os.path.isfile(options.report):
        with open(options.report) as report:
            judged = json.load(report)
        inputs = judged.get("inputs", {})
        matches = []
        for pair in options.signed:
            name, key = pair.split("=")
            source = files.get(key)
            matches.append(source is not None and inputs.get(source) == sums.get(name))
        if judged.get("verdict") == "PARTIAL" or judged.get("not_run"):
            run = "none yet (the report at %s is of a partial run)" % options.report
        elif matches and all(matches):
            run = "%s, sha256 %s, verdict SIGNOFF %s" % (options.report, digest(options.report),
                                                        judged.get("verdict", "unknown"))
        else:
            run = "none yet (the report at %s judged another layout)" % options.report

    lines = ["# %s hand-off, written by make handoff and make signoff (scripts/handoff_manifest.py)" % options.design,
             "release %s" % options.release,
             "commit %s, %s" % (commit, state),
             "sign-off run: %s" % run,
             "",
             "%-64s  %12s  %s" % ("sha256", "bytes", "file")]
    for name in options.files:
        lines.append("%s  %12d  %s" % (sums[name], os.path.getsize(os.path.join(options.folder, name)), name))
    with open(os.path.join(options.folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
