import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        sys.exit("handoff_manifest: cannot read the commit")
    return head + (" with uncommitted changes" if changes else "")


def source_of(view, database, layout, sources):
    name = os.path.basename(view)
    if name in sources:
        return shown(sources[name])
    if name.endswith(".gds"):
        return shown(layout)
    if name.endswith(".sdc"):
        return os.path.join("flow", "constraints", name)
    return shown(database)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="VIEW=FILE")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    for path in [arguments.database, arguments.layout] + arguments.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")

    sources = {}
    for pair in arguments.source:
        view, separator, path = pair.partition("=")
        if not separator or not os.path.isfile(path):
            sys.exit(f"handoff_manifest: cannot use the source {pair}")
        sources[view] = path

    parasitics = {
        "signoff": "sign-off's parasitics of each corner, copied unchanged",
        "estimate": "estimated from placement, not extracted",
    }
    if arguments.parasitics not in parasitics:
        sys.exit(f"handoff_manifest: unknown parasitics mode {arguments.parasitics}")
    if arguments.parasitics == "signoff" and not any(name.endswith(".spef") for name in sources):
        sys.exit("handoff_manifest: sign-off's parasitics are named but no SPEF source is given")

    rows = [(os.path.basename(view), str(os.path.getsize(view)), sha256(view),
             source_of(view, arguments.database, arguments.layout, sources)) for view in arguments.views]
    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256", "source")]) for column in range(3)]

    lines = [
        "design    crowbar_rsq",
        f"commit    {commit()}",
        f"database  {shown(arguments.database)}  sha256 {sha256(arguments.database)}",
        f"layout    {shown(arguments.layout)}  sha256 {sha256(arguments.layout)}",
        f"SPEF      {parasitics[arguments.parasitics]}",
        "",
    ]
    for row in [("file", "bytes", "sha256", "source")] + rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
