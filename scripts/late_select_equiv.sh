#!/bin/bash
# Own check: proves that tex_replay_return, with its texel_ready decisions
# split by tex_late_select, is sequentially equivalent to the unit before the
# split (tests/cases/late_select_gold, the RTL of commit 22576ce). Registers
# are matched by name and every matched point is proven by equiv_simple, so
# the proof is inductive over all cycles; any unproven point fails the check.
# It holds only where the compared nets keep their names: the clock gates'
# enables and the register files' inputs are required among the matched
# points, and the clock gate is modelled as GCLK = CLK & (ENA | SE), so the
# enable's timing against the clock is left to static timing.
# Usage: scripts/late_select_equiv.sh [replacement tex_replay_return.sv] work_dir
set -euo pipefail
new_return=rtl/tex_replay_return.sv
if [ $# -eq 2 ]; then
  new_return=$1
  shift
fi
work=$1
mkdir -p "$work"
gold=tests/cases/late_select_gold
common="rtl/rr_assembler.sv rtl/rr_dispatch_control.sv rtl/rr_lane_fifo.sv rtl/tex_rf_128x64.sv rtl/tex_clock_gate.sv \
  tests/cases/late_select_icg_comb.v tests/cases/late_select_regfile_blackbox.v"
cat > "$work/equiv.ys" <<SCRIPT
read_slang --top tex_replay_return $gold/rr_merge.sv $gold/rr_replay.sv $gold/rr_output_buffer.sv $gold/tex_replay_return.sv $common
prep -flatten -top tex_replay_return
memory
opt_clean
rename tex_replay_return gold
design -stash gold
read_slang --top tex_replay_return rtl/rr_merge.sv rtl/rr_replay.sv rtl/rr_output_buffer.sv $new_return rtl/tex_late_select.sv sim/AO21x2_ASAP7_75t_R.v $common
prep -flatten -top tex_replay_return
memory
opt_clean
rename tex_replay_return gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_status -assert
SCRIPT
if ! timeout 900 yosys -s "$work/equiv.ys" > "$work/equiv.log" 2>&1; then
  grep -E "Unproven|ERROR|unproven" "$work/equiv.log" | head -20
  echo "late-select-equiv: FAIL ($work/equiv.log)"
  exit 1
fi
# Points are matched by name, so a clock gate's enable or a register file
# input that lost its name would not be compared at all: each must be among
# the matched points (a finding of the change's review).
for point in u_output.g_entry[0].u_gate.u_icg.ENA u_output.g_entry[1].u_gate.u_icg.ENA \
  u_replay.u_issue_gate.u_icg.ENA \
  u_fifo.u_dispatch.write u_fifo.u_dispatch.write_addr u_fifo.u_dispatch.wdata u_fifo.u_dispatch.read u_fifo.u_dispatch.read_addr \
  u_fifo.u_rows.write u_fifo.u_rows.write_addr u_fifo.u_rows.wdata u_fifo.u_rows.read u_fifo.u_rows.read_addr; do
  if ! grep -qF -- "-> $point" "$work/equiv.log"; then
    echo "late-select-equiv: FAIL, $point is not a compared point"
    exit 1
  fi
done
grep -E "equiv cells in equiv|are proven" "$work/equiv.log"
if ! grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  echo "late-select-equiv: FAIL, no proof line in $work/equiv.log"
  exit 1
fi
echo "late-select-equiv: PASS"
