#!/usr/bin/env bash
# icic trial, outside the flow and outside make signoff: route the base's
# global routing stage again with each SRAM input's ANTENNAGATEAREA scaled
# by 0.59 in run-time copies of the kit's macro LEFs, then read the routed
# GDS with the strict antenna reading (scripts/strict_antenna.sh). The
# scale makes OpenROAD's antenna checker, which counts none of the metal
# inside a macro, hold an SRAM input to 59% of the limit.
# Usage: scripts/trial_gate_area.sh BUILD_FOLDER TRIAL_FOLDER
set -euo pipefail
build=$(realpath "$1")
trial=$(realpath -m "$2")
mkdir -p "$trial/lef"
for master in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
  awk '{ if ($1 == "ANTENNAGATEAREA") printf "      ANTENNAGATEAREA %.5f LAYER %s ;\n", $2 * 0.59, $4; else print }' \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef" > "$trial/lef/$master.lef"
  grep -q 'ANTENNAGATEAREA' "$trial/lef/$master.lef"
done
cat > "$trial/write_def.tcl" <<TCL
source flow/settings.tcl
read_lef \$tech_lef
read_lef \$cell_lef
foreach lef \$macro_lefs { read_lef \$lef }
read_db $build/5_4_groute.odb
write_def $trial/5_4.def
TCL
openroad -no_init -exit "$trial/write_def.tcl" > "$trial/write_def.log" 2>&1
TRIAL_DIR=$trial GUIDES=$build/route.guide openroad -no_init -exit scripts/trial_gate_area_route.tcl > "$trial/route.log" 2>&1
grep -E 'ANT-0002|GRT-0015|Number of violations' "$trial/route.log" | tail -12
$PYTHON_EXE scripts/stream_gds.py "$trial/6_1_route.def" "$trial/6_1_route.gds" > "$trial/stream.log" 2>&1
scripts/strict_antenna.sh "$trial/6_1_route.gds" "$trial/strict"
