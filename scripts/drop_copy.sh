#!/usr/bin/env bash
# Patched source copy of the revision drop

set -u
cd "$(dirname "$0")/.."

copy="$1"
design="$2"
shift 2
patches=("$@")
stamp="$(dirname "${copy}")/copy.sha256"

# Refuse to build a drop without its patch
if [ "${#patches[@]}" -eq 0 ]; then
  echo "drop-copy: FAIL, eco/ holds no patch, so there is no revision drop to build"
  exit 1
fi
for patch_file in "${patches[@]}"; do
  if [ ! -s "${patch_file}" ]; then
    echo "drop-copy: FAIL, ${patch_file} is missing or empty"
    exit 1
  fi
done

# Hash the copied sources, this script, the patches in their order and the patch tool
hash=$( {
  find rtl tb model -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
  sha256sum design.json scripts/drop_copy.sh "${patches[@]}"
  patch --version | head -1
} | sha256sum | cut -c1-64 )

if [ -f "${design}" ] && [ -f "${stamp}" ] && [ "$(cat "${stamp}")" = "${hash}" ]; then
  echo "drop-copy: inputs unchanged ($(echo "${hash}" | cut -c1-12)), keeping ${copy}"
  exit 0
fi

# Copy the base sources
echo "drop-copy: copying rtl, tb, model and design.json into ${copy}"
rm -rf "${copy}" "${design}" "${stamp}"
mkdir -p "${copy}"
cp -r rtl tb model design.json "${copy}/"

# Apply the patches without fuzz, stopping at the first that fails
for patch_file in "${patches[@]}"; do
  echo "drop-copy: applying ${patch_file}"
  if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
      -d "${copy}" -i "$(realpath "${patch_file}")"; then
    echo "drop-copy: FAIL, ${patch_file} does not apply to the base sources"
    exit 1
  fi
done

# Point the design description at the copy
# Sign-off and the flow read paths from the project's root, so each path
# that the copy holds is rewritten to its place in the copy.
python3 - "${copy}" "${copy}/design.json" "${design}" <<'EOF' || { echo "drop-copy: FAIL, cannot write the design description"; exit 1; }
import json
import os
import sys

copy, source, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return os.path.join(copy, path) if os.path.exists(os.path.join(copy, path)) else path


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design.get(key) or []]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"].get(key) or []]
if design.get("model"):
    design["model"] = moved(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"drop-copy: wrote {target} with {len(design['files'])} RTL files")
EOF

echo "${hash}" > "${stamp}"
echo "drop-copy: done, stamp $(echo "${hash}" | cut -c1-12)"
