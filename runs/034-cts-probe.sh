#!/bin/bash
# Run 034's probe of the clock tree stage (runs/034-cts-probe.tcl) on a placed database, from the top of the
# repository with the flow's Liberty unpacked in build/flow/lib:
#   runs/034-cts-probe.sh OUT_DIR PLACED_ODB [KNOB=VALUE ...]
set -e
out=$1; place=$2; shift 2
mkdir -p "$out"
env PROBE_PLACE="$place" FLOW_OUT="$out" FLOW_LIB_DIR=build/flow/lib FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_THREADS=3 \
  FLOW_SDC=sdc/tsu_flow.sdc FLOW_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R" FLOW_DETAIL_PAD=1 TSU_CORE_PERIOD_PS=1219.5 TMPDIR=/tmp \
  FLOW_CTS_ROOT_BUF=BUFx12_ASAP7_75t_L FLOW_CTS_MACRO_BUF=BUFx8_ASAP7_75t_L FLOW_CTS_MACRO_LEAD=40 FLOW_CTS_MACRO_WINDOW=60 \
  FLOW_CTS_BALANCE_BUF=BUFx4_ASAP7_75t_L FLOW_CTS_BALANCE_STEP=25 FLOW_CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  FLOW_CTS_CLUSTER_SIZE=20 FLOW_CTS_CLUSTER_DIAMETER=25 FLOW_CTS_DELAY_BUF=BUFx4_ASAP7_75t_L FLOW_CTS_TREE_ONLY=1 "$@" \
  openroad -no_init -no_splash -threads 3 -exit runs/034-cts-probe.tcl > "$out/cts.log" 2>&1
