#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a build stage only when its inputs' content changes
# ============================================================================
"""Usage: stage.py NAME STAMP_DIR --in FILE... [--out FILE...] -- COMMAND...

The stage is skipped when the SHA-256 of the command line and every input file
matches the stamp left by the last successful run and every output still exists.
"""

import hashlib
import os
import subprocess
import sys


def main(argv):
    if len(argv) < 4 or "--" not in argv:
        sys.exit(__doc__)
    name, stamp_dir = argv[0], argv[1]
    split = argv.index("--")
    spec, command = argv[2:split], argv[split + 1:]
    inputs, outputs, target = [], [], None
    for item in spec:
        if item in ("--in", "--out"):
            target = inputs if item == "--in" else outputs
        elif target is None:
            sys.exit(f"stage.py: {item}: expected --in or --out first")
        else:
            target.append(item)

    digest = hashlib.sha256("\0".join(command).encode())
    for path in sorted(inputs):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: {name}: input {path} is missing")
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    key = digest.hexdigest()

    stamp = os.path.join(stamp_dir, name + ".sha256")
    if os.path.isfile(stamp) and all(os.path.exists(p) for p in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {name}: inputs unchanged, kept")
                return 0

    os.makedirs(stamp_dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [p for p in outputs if not os.path.exists(p)]
    if missing:
        sys.exit(f"stage.py: {name}: outputs not written: {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
