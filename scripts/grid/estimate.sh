#!/bin/sh
# usage: scripts/grid/estimate.sh DEF OUT PARTITION_VIEWS LOAD PARTITION_MW OWN_MW SRAM_MW
set -e
def=$1 out=$2 views=$3 load=$4
mkdir -p $out/$load
partition=$(basename $views/*_partition.lef .lef)
GRID_LEFS="$TECH_LEF $CELL_LEF $SRAM_LEF $views/$partition.lef" \
GRID_LIBERTY="$CELL_LIB_TYP $SRAM_LIB_TYP $views/${partition}_typ.lib" \
GRID_DEF=$def GRID_SDC=constraints/$(echo $partition | sed 's/_partition/_top/')_func.sdc GRID_OUT=$out/$load \
GRID_PARTITION_MW=$5 GRID_OWN_MW=$6 GRID_SRAM_MW=$7 \
  openroad -exit -no_init -threads 4 scripts/grid/estimate.tcl > $out/$load/estimate.log 2>&1
grep -E "ACTIVITY|Worstcase|Average|Supply voltage" $out/$load/estimate.log | sed "s/^/$load: /"
