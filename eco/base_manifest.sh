#!/usr/bin/env bash
# Writes the checksums that pin release 1.2's base under the metal-only patch of release 1.3:
#   eco/base_sources.sha256  the flow's inputs as committed at the release commit (RTL, design file,
#                            constraints, stage scripts and settings)
#   eco/base_layout.sha256   the final netlist and DEF of the release's ECO round, from its build
# Usage: eco/base_manifest.sh RELEASE_COMMIT RELEASE_BUILD_DIR
set -euo pipefail
commit=$1
build=$2
results=flow/results/ihp-sg13g2/crozon_fep/eco

files=$(git ls-tree -r --name-only "$commit" rtl flow design.json constraints/crozon_fep.sdc scripts/handoff_spef.tcl \
    | grep -v '^flow/flow\.mk$')
: > eco/base_sources.sha256
for file in $files; do
    echo "$(git show "$commit:$file" | sha256sum | cut -d' ' -f1)  $file" >> eco/base_sources.sha256
done

: > eco/base_layout.sha256
for file in 6_final.v 6_final.def; do
    echo "$(sha256sum < "$build/$results/$file" | cut -d' ' -f1)  build/$results/$file" >> eco/base_layout.sha256
done
echo "base_manifest: $(wc -l < eco/base_sources.sha256) sources from $commit, $(wc -l < eco/base_layout.sha256) layout files from $build"
