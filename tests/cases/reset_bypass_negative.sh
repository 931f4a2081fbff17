#!/bin/sh
# ==============================================================================
# reset_bypass_negative.sh  Synchronizer whose output ignores scan mode
# ==============================================================================

mkdir -p "$(dirname "$1")"
sed 's/assign rst_n_out = scan_mode ? rst_n_in : rst_stage2_q;/assign rst_n_out = rst_stage2_q;/' \
  rtl/wcb_rst_sync.sv > "$1"
grep -q 'assign rst_n_out = rst_stage2_q;' "$1"
