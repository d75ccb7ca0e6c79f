#!/usr/bin/env python3
"""Builds the coder bench with Verilator, writes vectors from the model and runs every case."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SOURCES = [
    "ht_coder.sv", "ht_lane.sv", "ht_refine.sv", "ht_distortion.sv",
    "byte_packer.sv", "byte_stuffer.sv", "sync_fifo.sv",
]
CASES = ["edges", "random", "stress", "fullscale", "sustained", "highrate", "shortvlc"]


def run(command, **kwargs):
    print("+", " ".join(command), flush=True)
    return subprocess.run(command, check=False, **kwargs).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "coder"))
    parser.add_argument("--rtl", action="append", default=[],
                        help="extra folder searched for modules before rtl/")
    parser.add_argument("--model", default=os.path.join(ROOT, "model"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--cases", nargs="*", default=CASES)
    args = parser.parse_args()
    for folder in args.rtl:
        if not os.path.isdir(folder):
            parser.error(f"--rtl {folder} is not a folder")

    vectors = os.path.join(args.build, "vectors")
    objects = os.path.join(args.build, "obj")
    os.makedirs(vectors, exist_ok=True)

    status = run([sys.executable, os.path.join(HERE, "check_model.py"), "--seed", str(args.seed)])
    if status:
        return status

    status = run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", vectors,
                  "--seed", str(args.seed), "--blocks", str(args.blocks), "--model", args.model])
    if status:
        return status

    # A listed source is taken from the first folder that holds it. Searching
    # with -y alone would not do, because a file named on the command line
    # wins over the search.
    folders = [os.path.abspath(folder) for folder in args.rtl] + [os.path.join(ROOT, "rtl")]
    sources = []
    for name in SOURCES:
        path = next(os.path.join(folder, name) for folder in folders
                    if os.path.isfile(os.path.join(folder, name)))
        if os.path.dirname(path) != folders[-1]:
            print(f"{name} replaced by {path}")
        sources.append(path)

    search = []
    for folder in folders:
        search += ["-y", folder]
    command = ["verilator", "--cc", "--exe", "--build", "-j", "4", "-O2", "--assert",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "ht_coder", "-Mdir", objects,
               "-CFLAGS", "-O2", "-o", "tb_coder"] + search
    command += sources
    command += [os.path.join(HERE, "tb_coder.cpp")]
    status = run(command, stdout=subprocess.DEVNULL)
    if status:
        return status

    failed = 0
    for name in args.cases:
        status = run([os.path.join(objects, "tb_coder"), os.path.join(vectors, f"{name}.txt"), str(args.seed)])
        failed += 1 if status else 0
    print(f"{len(args.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
