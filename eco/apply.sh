#!/usr/bin/env bash
# Usage: eco/apply.sh DEST
# Copies the released RTL, model, testbench and design description to DEST
# (a folder under the project root), applies the ECO's patches there and
# writes the patched model's test cases into DEST/tests/cases.
set -euo pipefail
cd "$(dirname "$0")/.."

dest=${1:?usage: eco/apply.sh DEST}
python=${PYTHON:-python3}

# COPY
rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl model tb designs "$dest"/

# PATCHES
for part in rtl model cases tb; do
  if [ -f "eco/$part.patch" ]; then
    patch --quiet --forward --no-backup-if-mismatch -p1 -d "$dest" < "eco/$part.patch"
  fi
done
if find "$dest" -name '*.rej' | grep -q .; then
  echo "eco/apply.sh: a patch did not apply" >&2
  exit 1
fi

# CASES
"$python" "$dest/model/make_cases.py" --out "$dest/tests/cases" --summary "$dest/cases.txt" > "$dest/cases.log"

# DESIGN DESCRIPTION
# Sources, bench and cases are read from the copy.
"$python" - "$dest" <<'EOF'
import json
import sys

dest = sys.argv[1].rstrip("/")
path = dest + "/designs/bdd_top.json"
design = json.load(open(path))


def moved(name):
    return dest + "/" + name if name.split("/")[0] in ("rtl", "tb", "model") else name


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [dest + "/tests/cases"]
bench["plusargs"] = [args + " +cases=" + dest + "/tests/cases" for args in bench["plusargs"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
