#!/usr/bin/env bash
# Pictures of a placed level
set -euo pipefail

level=$1
results=$2
stage=${3:-8_place}
build=$(dirname "$results")
mkdir -p "$results/pictures"

lefs="$(tr '\n' ' ' < "$build/tech/lefs.txt")"
if [ "$level" = upr_top ]; then
  lefs="$lefs $build/upr_slice/views/upr_slice.lef"
fi
export PICTURE_LEFS="$lefs"
export PICTURE_DEF="$results/$stage.def"
export PICTURE_IMAGE="$results/pictures/$stage.png"
export PICTURE_GRID="$results/pictures/${stage}_grid.png"
export PICTURE_WIDTH=${PICTURE_WIDTH:-2000}

# Draw the density and congestion maps of the top, the latter from a global route
if [ "$level" = upr_top ]; then
  export PICTURE_CONGESTION="$results/pictures/${stage}_congestion.png"
  export PICTURE_DENSITY="$results/pictures/${stage}_density.png"
  export PICTURE_CONGESTION_REPORT="$results/reports/${stage}_congestion.rpt"
  export PICTURE_LAYERS=M2-M7
fi

echo "layout_picture: $level $stage"
QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 8 -exit scripts/layout_picture.tcl
