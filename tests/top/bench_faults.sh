#!/bin/bash
# Top bench runs that must fail
# Usage: tests/top/bench_faults.sh [expectations|copies|all]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/bench_faults
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
jobs=${JOBS:-2}
which=${1:-all}
mkdir -p "$work"
cd "$root"

# The kit's fakeram models OR a write into the stored word. Simulate with a
# run-time copy that replaces the word, as the SRAM does.
for macro in fakeram_256x128 fakeram_256x64; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit/$macro.v" > "$work/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v"
done

read -r -a rtl <<< "$(python3 -c "import json; print(' '.join(json.load(open('designs/tumaco_lin.json'))['files']))")"
read -r -a bench <<< "$(python3 -c "import json; print(' '.join(json.load(open('designs/tumaco_lin.json'))['bench']['files']))")"

# build the bench into work/NAME, with FILE=SED pairs patched into copies
build() {
  local name=$1
  shift
  local folder=$work/$name
  local files=("${rtl[@]}")
  mkdir -p "$folder/rtl"
  for patch in "$@"; do
    local file=${patch%%=*}
    local script=${patch#*=}
    local copy=$folder/rtl/$(basename "$file")
    sed -e "$script" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
      echo "FAIL $name: the patch changes nothing in $file"
      exit 1
    fi
    for i in "${!files[@]}"; do
      [ "${files[$i]}" = "$file" ] && files[$i]=$copy
    done
  done
  echo "building $name"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module tumaco_lin_tb --Mdir "$folder/obj" -o bench \
    "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" models/fakeram7_64x256.sv \
    "${files[@]}" "${bench[@]}" > "$folder/build.log" 2>&1 || {
    tail -20 "$folder/build.log"
    echo "FAIL $name: build"
    exit 1
  }
}

# Run a test that must fail on a mismatch or an assertion that names the
# check. The ordering and port_resets runs fail on clean RTL too, so the
# verdict alone says nothing there.
failures=0
must_fail() {
  local name=$1
  local test=$2
  local pattern=$3
  shift 3
  local log=$work/$name/$test${1:+.${1#+}}.log
  "$work/$name/obj/bench" +verilator+seed+1 "+test=$test" "$@" +period_ns=0.94118 > "$log" 2>&1 || true
  local line
  line=$(grep -m 1 -E "(mismatch: .*|Assertion failed.*)$pattern" "$log" || true)
  if ! grep -q '^BENCH PASS' "$log" && [ -n "$line" ]; then
    echo "caught  $name $test $*: ${line#*mismatch: }"
  else
    echo "MISSED  $name $test $*: $(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log" || echo 'no verdict')"
    failures=$((failures + 1))
  fi
}

# build and run only the broken copies named in ONLY, when it is set
wanted() {
  [ -z "${ONLY:-}" ] || [[ ",$ONLY," == *",$1,"* ]]
}

# wrong expectations, one for each check of the corrections, ordering and status_polls runs, the ID,
# and the reset, SOFT_RESET, CLAMPED and LOAD_FRAMES checks of port_resets and correction_flags
if [ "$which" != copies ]; then
  build bench
  while read -r check pattern; do
    must_fail bench corrections "$pattern" "+wrong=$check"
  done <<'LIST'
pair the table has no window
estimate d_eps
drift_now DRIFT_NOW
status STATUS
load_m LOAD_M
outputs from the load cycle
counters counted
delay_now F_NOW_LO
LIST
  while read -r check pattern; do
    must_fail bench ordering "$pattern" "+wrong=$check"
  done <<'LIST'
r15 R15 trial
soft_reset_write soft reset then SRAM write
one_release out_valid low at edge
clear_pulse COUNTER_CLEAR with a pulse in every cycle
refused_clear after a refused COUNTER_CLEAR
abort_capture after an aborted capture
refused_command during PROFILE_LOAD accepted
latched_profile PROFILE changed during the load
latched_delay DRIFT written behind DELAY_LOAD
load_wrap load on
hresetn_command hresetn in a DELAY_LOAD write
reset_commands after a soft reset in a capture
training_refusals during a training window
aborted_step after the aborted Newton step
estimator_wait after an aborted step starts
aborted_window after ABORT in a window
status_write STATUS write of PROFILE_DONE
open_srams SRAM write 0 during PROFILE_LOAD
status_read STATUS read in the cycle of the PROFILE_DONE set
long_count SATS_
hold_read HOLDS_
LIST
  must_fail bench status_polls "(neither busy nor done|busy bit was never seen)" +wrong=busy_until_done
  must_fail bench ahb "major version" +wrong=id
  must_fail bench port_resets "once READY is set again" +wrong=reset_effect
  must_fail bench port_resets "(the word reads|shows a TRAIN)" +wrong=hresetn_data
  must_fail bench port_resets "the family was (not )?reset" +wrong=soft_reset_hresetn
  must_fail bench port_resets "released [0-9]+ times" +wrong=soft_reset_releases
  must_fail bench correction_flags "CLAMPED" +wrong=clamped
  must_fail bench correction_flags "nothing loaded, but LOAD_FRAMES" +wrong=load_frames
fi

# broken copies of the RTL
if [ "$which" != expectations ]; then
  if wanted skip_loses_drift; then
    build skip_loses_drift \
      "rtl/lane/lane_delay_accumulator.sv=s/assign step_skip_next = (drift_source <<< 3)/assign step_skip_next = (drift_source <<< 2)/"
    must_fail skip_loses_drift corrections "corrections round 2" +keep_going
  fi

  if wanted correction_wraps_late; then
    build correction_wraps_late \
      "rtl/lane/lane_delay_accumulator.sv=s/end else if (crosses_four) begin/end else if (crosses_four \&\& !load_now) begin/;s/end else if (crosses_zero) begin/end else if (crosses_zero \&\& !load_now) begin/"
    must_fail correction_wraps_late corrections "corrections round 0" +keep_going
  fi

  if wanted skip_counts_one_frame; then
    build skip_counts_one_frame \
      "rtl/top/delay_tracker.sv=s/index_next = pending_q ? index_q + 16'd1 : index_q + 16'd2;/index_next = index_q + 16'd1;/"
    must_fail skip_counts_one_frame corrections "corrections round 2: the table has no window" +keep_going
  fi

  if wanted live_ref_phase; then
    build live_ref_phase \
      "rtl/top/reference_readout.sv=s/^    end else if (reference_read) begin$/    end else if (reference_read) begin\n      rotation <= first_index[1:0];/"
    must_fail live_ref_phase corrections "corrections round 1: d_eps" +keep_going
  fi

  if wanted write_without_merge; then
    build write_without_merge \
      "rtl/top/register_bank.sv=s/if (slot == 3'(w) \&\& byte_enable\[b\]) begin/if (byte_enable[b]) begin/"
    must_fail write_without_merge ordering "R15" +keep_going
  fi

  if wanted pulse_beats_clear; then
    build pulse_beats_clear \
      "rtl/top/status_counters.sv=s/if (clear_now) begin/if (clear_now \&\& !events[k]) begin/"
    must_fail pulse_beats_clear ordering "COUNTER_CLEAR with a pulse" +keep_going
  fi

  if wanted live_profile_number; then
    build live_profile_number \
      "rtl/top/profile_loader.sv=s/assign profile_address = base + /assign profile_address = {profile_number, 2'b00} + {2'b00, profile_number} + /"
    must_fail live_profile_number ordering "PROFILE changed during the load" +keep_going
  fi

  if wanted skip_beats_load; then
    build skip_beats_load \
      "rtl/lane/lane_delay_accumulator.sv=s/end else if (load_now \&\& load_absolute) begin/end else if (load_now \&\& load_absolute \&\& !crosses_four) begin/"
    must_fail skip_beats_load ordering "load on a skip" +keep_going
  fi

  if wanted clear_counts_pulse; then
    build clear_counts_pulse \
      "rtl/top/status_counters.sv=s/          count_next = '0;/          count_next = 16'(events[k]);/"
    must_fail clear_counts_pulse ordering "COUNTER_CLEAR with a pulse" +keep_going
  fi

  if wanted clear_beats_set; then
    build clear_beats_set \
      "rtl/top/register_bank.sv=s/status_sticky <= (status_sticky \& ~sticky_clear) | sticky_set;/status_sticky <= (status_sticky | sticky_set) \& ~sticky_clear;/"
    must_fail clear_beats_set ordering "STATUS write of PROFILE_DONE 0 cycles" +keep_going
  fi

  if wanted window_ignores_estimator; then
    build window_ignores_estimator \
      "rtl/top/training_control.sv=s/assign evaluate = state == WAIT_WINDOW \&\& !solve_busy;/assign evaluate = state == WAIT_WINDOW;/"
    must_fail window_ignores_estimator ordering "(after an aborted step starts|sums_held_while_solving)" +keep_going
  fi

  if wanted waiting_in_step; then
    build waiting_in_step \
      "rtl/top/training_control.sv=s/assign waiting = state == WAIT_WINDOW \&\& !solve_busy;/assign waiting = state == WAIT_WINDOW;/"
    must_fail waiting_in_step ordering "WAITING set while TRAIN waits for the estimator" +keep_going
  fi

  if wanted soft_reset_ignores_hresetn; then
    build soft_reset_ignores_hresetn \
      "rtl/top/ahb_slave.sv=s/if (soft_reset_taken\[1\] \&\& reset_n) begin/if (soft_reset_taken[1]) begin/"
    must_fail soft_reset_ignores_hresetn port_resets "the family was reset .*but hresetn fell before the data phase ended" +keep_going
  fi

  # The copy drops the soft reset only when it sees the release fall, which
  # never happens for a write made while rst_n holds the family in reset.
  if wanted soft_reset_waits_for_fall; then
    build soft_reset_waits_for_fall \
      "rtl/top/ahb_slave.sv=s/^  \/\/ keep the soft reset until the release is seen withdrawn\$/  logic release_was_seen;\n\n  always_ff @(posedge hclk) begin\n    release_was_seen <= release_seen;\n  end\n\n&/;s/end else if (!reset_n || !release_seen) begin/end else if (!reset_n || (release_was_seen \&\& !release_seen)) begin/"
    must_fail soft_reset_waits_for_fall port_resets "released 0 times" +keep_going
  fi

  # The copy reads SOFT_RESET as release 1.3 did, with the write and the
  # request shown also while the family is in reset.
  if wanted soft_reset_reads_in_reset; then
    build soft_reset_reads_in_reset \
      "rtl/top/ahb_slave.sv=s/(soft_reset_request || soft_reset_pending || soft_reset_write) \&\& release_seen}/soft_reset_request || (soft_reset_pending \&\& release_seen) || soft_reset_write}/"
    must_fail soft_reset_reads_in_reset port_resets "reads SOFT_RESET 0x00000001 with the family in reset" +keep_going
  fi

  # The copy stops the correction and CLAMPED with an ABORT that reaches
  # LOAD_SEND, so an ABORT served in the period before it loads nothing.
  if wanted correction_stopped_early; then
    build correction_stopped_early \
      "rtl/top/training_control.sv=s/assign correction_load = state == LOAD_SEND;/assign correction_load = state == LOAD_SEND \&\& !abort;/;s/clamped <= state == LOAD_SEND \&\& flag_clamped;/clamped <= state == LOAD_SEND \&\& flag_clamped \&\& !abort;/"
    must_fail correction_stopped_early abort_windows "TRAIN: ABORT .* gives 'stopped before the correction'" +keep_going
  fi

  # The copy drops every sticky bit that sets while an ABORT is taken, so an
  # ABORT served in a command's last step loses its done bit.
  if wanted done_lost_to_abort; then
    build done_lost_to_abort \
      "rtl/top/register_bank.sv=s/status_sticky <= (status_sticky \& ~sticky_clear) | sticky_set;/status_sticky <= (status_sticky \& ~sticky_clear) | (sticky_set \& ~{8{abort}});/"
    must_fail done_lost_to_abort abort_windows "TRAIN: ABORT .* gives 'correction sent, no done bit', expected 'complete'" +keep_going
  fi

  # The copy sends a profile's delay only without an ABORT, so no ABORT
  # loads the delay without the apply.
  if wanted profile_delay_stopped; then
    build profile_delay_stopped \
      "rtl/top/profile_loader.sv=s/assign abs_request = step == APPLY_STEP \&\& profile_read_data\[255\];/assign abs_request = step == APPLY_STEP \&\& profile_read_data[255] \&\& !abort;/"
    must_fail profile_delay_stopped abort_windows "PROFILE_LOAD: (no ABORT gave 'delay without the apply'|ABORT .* gives 'nothing loaded')" +keep_going
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures runs passed that must fail"
  exit 1
fi
echo "every run failed as it must"
