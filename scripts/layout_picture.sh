#!/bin/bash
# Layout picture

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LAYOUT.def PICTURE.png [EXTRA.lef ...]" >&2
  echo "PICTURE_WIDTH sets the width in pixels (default 1600)." >&2
  exit 2
fi
def=$(realpath "$1")
png=$(realpath -m "$2")
shift 2
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# Draw at about four pixels a micron or more, below which the viewer leaves the cells out
width=${PICTURE_WIDTH:-1600}

# Collect the LEFs
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28; do
  lefs="$lefs $platform/lef/$macro.lef"
done
for extra in "$@"; do
  lefs="$lefs $(realpath "$extra")"
done

# Draw the layout
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
{
  for lef in $lefs; do
    echo "read_lef $lef"
  done
  echo "read_def $def"
  echo "save_image -width $width \\"
  echo "  -display_option {Nets/Power false} -display_option {Nets/Ground false} \\"
  echo "  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \\"
  echo "  -display_option {Layers/M3 false} $png"
} >"$script"
echo "Drawing $def into $png"
log="${def%.def}_picture.log"
QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit "$script" >"$log" 2>&1 || {
  tail -20 "$log" >&2
  exit 1
}
echo "Wrote $png"
