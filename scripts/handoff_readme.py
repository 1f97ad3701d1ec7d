#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

FILES = [
    ("bnd.gds", "layout of the block with the SRAM cells merged"),
    ("bnd.lef", "abstract: outline, pins, obstructions on Metal1 to Metal5"),
    ("bnd_slow.lib", "timing model, slow corner (1.08 V, 125 C), mode func"),
    ("bnd_fast.lib", "timing model, fast corner (1.32 V, -40 C), mode func"),
    ("bnd.v", "routed netlist"),
    ("bnd_slow.spef", "extracted parasitics, slow corner"),
    ("bnd_fast.spef", "extracted parasitics, fast corner"),
    ("sdc/bnd_func.sdc", "constraints of mode func, standalone"),
    ("sdc/bnd_shift.sdc", "constraints of mode shift, standalone"),
    ("bnd.scandef", "scan chains in stitched order"),
]


# The mainline builds the current releases, one for each grade. Earlier releases are rebuilt from their
# own commits ('make releases'), and their Liberty and LEF stay committed under handoff/ with the
# release in the name.
RELEASES = {
    "bnd": ("1.7", [
        "The Liberty and LEF are also committed under handoff/ as bnd.lef and bnd_*.lib, beside those of",
        "earlier releases (bnd-1.6.lef and so on). Release 1.7 mends three faults of release 1.6: the output",
        "queue's merge, which could drop RS erasures, the interval index of a late frame start at K = 16, and",
        "a MAC reset that could half write a channel's settings or a descriptor. It is laid out anew in",
        "release 1.2's slot, with 85 clusters of spare cells; the integration notes give the spare map.",
    ]),
    "bnd133": ("1.7, the 133 MHz grade", [
        "The Liberty and LEF are also committed under handoff/ as bnd133.lef and bnd133_*.lib, beside those",
        "of earlier releases. Release 1.7 of the 133 MHz grade has the same RTL as the 115 MHz grade's, laid",
        "out anew for clk_core at 7.5 ns. It takes the same slot as the 115 MHz grade.",
    ]),
}


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_readme: FAIL no commit: {error}")
        sys.exit(1)
    return head + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--run", required=True, help="name of the run that built it")
    parser.add_argument("--config", required=True, choices=sorted(RELEASES), help="the configuration built")
    arguments = parser.parse_args()
    release, notes = RELEASES[arguments.config]

    folder = Path(arguments.dir)
    made = commit()
    rows = []
    for name, what in FILES:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"handoff_readme: FAIL {path} is missing or empty")
            return 1
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        rows.append((name, what, path.stat().st_size, digest))

    width = max(len(name) for name, *_ in rows)
    lines = [
        f"Hand-off of bnd, release {release}",
        "=" * len(f"Hand-off of bnd, release {release}"),
        "",
        f"Built from commit {made} by `make handoff`, "
        f"run {arguments.run}.",
        "Every file below was made by that build.",
        *notes,
        "The sign-off compares the committed views with these.",
        "",
        f"{'File':{width}}  {'Bytes':>11}  {'SHA-256 (first 16)':18}  Contents",
    ]
    for name, what, size, digest in rows:
        lines.append(f"{name:{width}}  {size:11d}  {digest:18}  {what}")
    (folder / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_readme: {len(rows)} files listed, commit {made}, run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
