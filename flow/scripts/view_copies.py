"""Command line shared by the scripts that write run-time copies of kit views."""

import argparse
import os
import sys
from pathlib import Path


def parse(description, name):
    """Return the kit root and the output folder, made if needed.

    The copies are build products, so a folder of the tracked tree is
    refused; build/ and folders outside the repository are taken.
    """
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("outdir", type=Path, help="folder for the copies, under build/ or outside the repository")
    parser.add_argument("--pdk-root", type=Path, default=os.environ.get("PDK_ROOT"),
                        help="kit root (default: $PDK_ROOT)")
    args = parser.parse_args()

    if args.pdk_root is None:
        sys.exit(f"{name}: set PDK_ROOT or give --pdk-root")
    repo = Path(__file__).resolve().parents[2]
    outdir = args.outdir.resolve()
    build = (repo / "build").resolve()
    inside_repo = outdir == repo or repo in outdir.parents
    inside_build = outdir == build or build in outdir.parents
    if inside_repo and not inside_build:
        sys.exit(f"{name}: {args.outdir} lies in the tracked tree")
    outdir.mkdir(parents=True, exist_ok=True)
    return args.pdk_root, outdir
