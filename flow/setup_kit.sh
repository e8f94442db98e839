#!/usr/bin/env bash
set -euo pipefail

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
platform="$FLOW_HOME/platforms/asap7"
withdrawn=fakeram_256x128

if [ ! -d "$platform" ]; then
  echo "setup_kit: no ASAP7 platform at $platform" >&2
  exit 1
fi

# withdrawn by the current memory release
for file in \
  "$platform/lef/$withdrawn.lef" \
  "$platform/lib/NLDM/$withdrawn.lib" \
  "$platform/verilog/$withdrawn.v"; do
  if [ -e "$file" ]; then
    rm -f "$file"
    echo "setup_kit: removed $file"
  fi
done

# nothing of the withdrawn shape may be left in the kit
left=$(find "$platform" -name "$withdrawn*" -print)
if [ -n "$left" ]; then
  echo "setup_kit: still in the kit:" >&2
  echo "$left" >&2
  exit 1
fi
echo "setup_kit: $withdrawn is not in $platform"
