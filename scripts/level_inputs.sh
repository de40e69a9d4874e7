#!/usr/bin/env bash
#-------------------------------------------------------------------------------
# level_inputs.sh
# Keeps a level's build only while its inputs' content is unchanged
#-------------------------------------------------------------------------------

# level_inputs.sh LEVEL BUILD_DIR
#
# The flow orders its stages by file dates, which neither a fresh checkout
# nor an edited hook script keeps in step with the build. The digest of the
# level's inputs is kept in BUILD_DIR/LEVEL/inputs_VARIANT.sha; when it
# differs, the flow's folders of that variant are removed, and the level is
# built again from synthesis.
#
# The top's inputs count the slice's by the digest of the slice's own inputs,
# from which the slice's build repeats byte for byte at its pinned thread
# count, and not by the slice's hand-off views, whose Liberty, SPEF and GDS
# carry the date on which they were written.

set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
build=$2
case $level in
  cre_slice) extra=() ;;
  cre_top)   extra=("$build"/cre_slice/inputs_base.sha) ;;
  *) echo "level_inputs.sh: unknown level $level" >&2; exit 1 ;;
esac

files=(Makefile flow/common/* "flow/$level"/* constraints/"$level"_*.sdc
       "designs/$level.json" rtl/*.sv rtl/models/*.sv "${extra[@]}")
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "level_inputs.sh: missing input $file" >&2
    exit 1
  fi
done

# The flow's own folders of this variant (FLOW_VARIANT, base by default). A
# level's final results are those of its last repair round (eco_N), and the
# rounds start from the base variant, so they are removed with it.
variant=${FLOW_VARIANT:-base}
folders=()
shopt -s nullglob
for kind in results logs reports objects; do
  folders+=("$build/$level/$kind/asap7/$level/$variant")
  if [ "$variant" = base ]; then
    folders+=("$build/$level/$kind/asap7/$level"/eco_*)
  fi
done
shopt -u nullglob

digest=$(sha256sum "${files[@]}" | sed "s#$build/##" | sha256sum | cut -d' ' -f1)
stamp=$build/$level/inputs_$variant.sha
if [ "$digest" != "$(cat "$stamp" 2>/dev/null || true)" ]; then
  if [ -d "${folders[0]}" ]; then
    echo "$level: inputs changed since the last build, building again from synthesis"
  fi
  rm -rf "${folders[@]}"
  mkdir -p "$build/$level"
  echo "$digest" > "$stamp"
fi
